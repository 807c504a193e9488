Lane clock tree, run lane-cts-1
===============================

The first trees were built on the placed lane (``5_place``) in scratch
sessions of the tree step, with SLVT buffers, clock wires priced on M5 and a
skew bound of 40 ps, and timed at SS on placement estimates without repair.
Four settings of the tree builder were tried: buffers only, inverters
allowed, leaves of up to 80 flops, and a slew aim of 55 ps.

Every tree came out between about 175 and 205 ps, so none of the settings
buys back the DAC path. The balanced tree puts the sixteen DAC launch flops
on an ordinary leaf, and ``dac_data`` then misses the lane's output budget.

.. code-block:: text

   0.0    0.0   clock lane_clk (rise edge)
   6.1    6.1 ^ lane_clk (in)
  26.1   32.2 ^ clkbuf_0_lane_clk/Y (BUFx24_ASAP7_75t_SL)
  41.9   74.1 ^ clkbuf_1_0_0_lane_clk/Y (BUFx12f_ASAP7_75t_SL)
  37.5  111.7 ^ clkbuf_2_2_0_lane_clk/Y (BUFx12f_ASAP7_75t_SL)
  37.4  149.1 ^ clkbuf_4_7__f_lane_clk/Y (BUFx16f_ASAP7_75t_SL)
  37.2  186.2 ^ clkbuf_leaf_118_lane_clk/Y (BUFx12f_ASAP7_75t_SL)
  61.4  248.7 v u_tx_prefix.dac_data[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
  29.2  277.9 ^ _1011_/Y (INVx2_ASAP7_75t_SL)
 -616.0  246.2   output external delay
        -35.8   slack (VIOLATED)

The tree runs from its root at the pin up to a trunk in the middle of the
lane and back down to the leaves, so the DAC flops, 20 um from the pin, wait
for the whole tree. The fix is a branch of their own: the DAC flops leave
their leaf for one buffer fed from the tree two levels above it, where the
edge arrives at about 112 ps. A BUFx8 there gave 148 ps at the flops and a
BUFx12f 140 ps, and the BUFx12f was kept.

.. list-table:: Tree settings at SS on placement estimates
   :header-rows: 1

   * - Tree
     - Insertion at the DAC flops (ps)
     - Slack of ``dac_data`` (ps)
   * - buffers, leaves of 64
     - 187
     - -35.8
   * - inverters allowed
     - 196
     - -44.6
   * - leaves of 80
     - 188
     - -36.8
   * - slew aim 55 ps
     - 211
     - -61.0
   * - DAC branch, BUFx8
     - 148
     - +5.6
   * - DAC branch, BUFx12f
     - 140
     - +14.5

The branch puts the DAC flops about 50 ps ahead of the mean arrival, more
than sign-off allows at ports (5% of the period, 44 ps at full rate), so
they are listed as offset registers in the sign-off configuration. A tap three levels up was not
tried, since two levels already meet the budget within the skew target.
These figures are estimates on placement wires; the routed figures are in
run lane-route-1.
