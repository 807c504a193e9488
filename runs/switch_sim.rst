Lane clock switch and reset simulations
=======================================

Both simulations run on the RTL. ``make switch-sim`` builds the switch bench
in Verilator and runs three seeds there and three in the four-state
simulator. ``make xreset-sim`` runs the reset bench in the four-state
simulator only. The targets are in ``tests/sim.mk``, and ``tools/`` holds the
simulator commands.

Switch simulation
-----------------

The bench drives ``dmt_dsp`` with every DAC wired straight to the ADC of its
own lane. ``pll_a`` runs at 0.8889 ns. ``pll_b`` runs at 1.3393 ns, which is
0.45% slower than 1.3333 ns, so its edges drift across those of ``pll_a``.
``fab_clk`` runs at 1.0 ns and ``scan_clk`` at 5.0 ns. Each seed draws new
start offsets. Host beats go to all eight lanes through ``s_axis`` with up
to 40 beats in flight per lane. ``m_axis_tready`` is low in one cycle of ten,
and every beat is checked in order against the sent stream of its lane.

Each run has five scripted switch events (one lane, three lanes together,
four lanes and then one more, one lane there and back, all eight lanes),
then ten random rounds. Six ``phy_rst_n`` pulses, some of them during
switches, and four test mode visits are placed between the rounds. Every
phase of ``dut.u_lane_N.lane_clk`` is measured, and a phase under 444 ps
fails the run.

With ``TRAIN`` at its reset value (guard 4), every run fails because a
switch under traffic loses a symbol. The clock switches themselves pass.
With guard 6 (``SWITCH_PLUSARGS=+guard=6``), every run passes. Verilator and
the four-state simulator give the same figures for each seed.

.. list-table::
   :header-rows: 1

   * - Run
     - Shortest phase (ps)
     - Switches
     - Beats checked
     - Symbols lost
     - Result
   * - seed 1, guard 4
     - 444
     - 154
     - 15,983
     - 72
     - FAIL
   * - seed 2, guard 4
     - 444
     - 144
     - 16,151
     - 69
     - FAIL
   * - seed 3, guard 4
     - 444
     - 141
     - 15,389
     - 60
     - FAIL
   * - seed 1, guard 6
     - 444
     - 154
     - 16,134
     - 0
     - PASS
   * - seed 2, guard 6
     - 444
     - 144
     - 16,256
     - 0
     - PASS
   * - seed 3, guard 6
     - 444
     - 141
     - 15,489
     - 0
     - PASS
   * - seed 1, interlock removed
     - 1
     - 27
     - 3,150
     - 19
     - FAIL

Every lane saw 444 ps as its shortest phase under every event kind (enable,
switch, phy reset, test mode and steady). That phase is the ``pll_a`` half
period at the bench's 1 ps resolution. The low phase that hands one leg over
to the other lasted between 2.0 and 4.9 ns across 85 to 109 handovers per
run. The switch counts are changes of ``rate_sel`` while the lane was ready.

Lost symbol at a switch
~~~~~~~~~~~~~~~~~~~~~~~

The bench reports the loss as follows::

   4.335 us: error: lane 0: 1 symbol(s) of 72 bits missing from beat 81 of epoch 0
   6.737 us: error: lane 1: 1 symbol(s) of 72 bits missing from beat 163 of epoch 0
   symbols lost or repeated by lane: 11 8 13 10 6 10 6 8

The last data symbol that is fetched before the guard is still in the
receive pipeline when the receiver restarts. On lane 0 of seed 1, the symbol
starts at ``tx_fetch`` in lane cycle 2741, ``rate_sel`` changes at 2831 and
``rx_restart`` pulses at 2864, 123 cycles after the start. The first word of
that symbol would reach ``rx_store`` at 2880. The restart comes
18 (guard + 1) + 33 cycles after the start of the last data symbol, and the
loopback needs 139 to 142 cycles to store it. Guard 5 passed in five seeds,
with no margin. A real link adds the channel delay, so it needs more.

The fix needs a change to the ``TRAIN`` reset value, to the switch sequence
in the Specification chapter (section Lane control), or to ``lane_ctrl``. One way is a
guard reset value of 6 or more, with the rule stated. Another is to hold the
receiver restart until the symbols in flight have been stored.

Interlock fault
~~~~~~~~~~~~~~~

``make switch-sim-fault`` runs a copy of ``lane_clock`` whose PLL legs open
without waiting for the other leg to close. The run stops after 20 clock
errors, and the target passes only on that failure::

   7.410 us: error: lane 4 clock: low phase of 169 ps (switch), under 444 ps
   shortest phase 1 ps (limit 444 ps), clock errors 20
   SWITCH FAIL

Four-state reset simulation
---------------------------

The run starts from X. ``dmt_lane`` alone gets ``lane_rst_n`` low for
20 lane cycles with ``lane_clk`` running at 0.8889 ns, the shortest lane
reset that the Interface chapter allows (section Resets, ``LANE_CTRL.reset``).
``dmt_dsp`` gets ``fab_rst_n`` low for 20 ns and ``phy_rst_n`` for 30 ns.
Lanes 0 to 3 are then enabled at full rate through AHB and lanes 4 to 7 at
reduced rate, and nine beats go through each lane. From the release of the
resets, the run checks each output on every change.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs that must always be known
     - Outputs checked only while qualified
   * - ``dmt_lane``
     - ``rate_sel``, ``txm_ren``, ``txm_raddr``, ``rxm_wen``, ``rxm_waddr``,
       ``tx_rptr``, ``rx_wptr``, ``sts_*``, ``dac_data``
     - ``rxm_wdata`` while ``rxm_wen`` is high
   * - ``dmt_dsp``
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tid``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``irq``, ``dac_data_0`` to ``dac_data_7``
     - ``m_axis_tdata`` while ``m_axis_tvalid`` is high, ``ahb_hrdata`` at
       the end of each read

The ``dmt_dsp`` level passes. The ``dmt_lane`` level fails::

   17.538 ns: dmt_lane: first unknown output is rxm_waddr
   dmt_lane: 1 unknown outputs, dmt_dsp: 0 unknown outputs
   XRESET FAIL

``rx_store`` loads ``rxm_waddr`` only while it stores a symbol, and no reset
sets it. The RX SRAM write address therefore stays unknown from reset until
the first data symbol is stored. ``rxm_wen`` is low during that time, so
nothing is written. A reset value for ``rxm_waddr`` would fix this. The
other fix is to qualify ``rxm_waddr`` by ``rxm_wen`` as ``rxm_wdata`` is,
and this check would then change.

``make xreset-sim-fault`` takes the reset of ``rate_sel`` out of a copy of
``lane_ctrl``. It reports ``rate_sel`` at 17.538 ns as the first unknown
output of the lane, and ``ahb_hrdata`` at 147.130 ns at the top (the rate
bit of ``LANE_STATUS``).

After the fixes
---------------

Both failures were fixed in the RTL at commit 0e71632: the
``guard`` field of ``TRAIN`` now resets to 8, and ``rx_store`` resets
``rxm_waddr``. ``make switch-sim`` then passed all six runs (three seeds in
each simulator) with no symbol lost and every phase at least 444 ps, and
``make xreset-sim`` passed at both levels. The rule for the guard is stated
in the Specification chapter (section Lane control).

Run times
---------

``make switch-sim`` took 53 s. The Verilator build took about 30 s, each
Verilator seed 5 to 6 s and each four-state seed 2 to 3 s. ``make xreset-sim``
took under 2 s.

Rerun after the reset release
-----------------------------

``make switch-sim`` was run again at commit 2c423cf, on the RTL of commit
710d60e, whose lanes leave reset 16 fabric cycles after their run bit. All
three seeds passed in both simulators with every phase at 444 ps or more
and no symbol lost or repeated.

Not checked
-----------

- The RTL runs with zero delays and ideal gate and OR models, so glitches
  from cell delays or skew between the legs are not seen. The routed
  netlists were run later without delays (``make switch-sim-routed``, see
  the record of the routed-netlist simulations).
- ``pll_a`` is not detuned, so its phases equal the 444 ps limit, and a
  detuned ``pll_a`` faster than 0.8889 ns would fail the bound by design.
- Each lane's loopback is its own far end, so both ends of a link switch
  together. The channel delay of a real link is not modelled.
- A ``phy_rst_n`` pulse may drop the beats held in the mappers and demappers.
  The bench then accepts the loss of old beats and requires only the new
  stream to arrive complete and in order.
- After a test mode visit, ``fab_rst_n`` restarts everything, so nothing
  from before the visit is checked. Shift itself is unchecked because the
  RTL ties ``scan_out`` to 0.
- ``LANE_CTRL.reset``, ``LANE_CMD``, ``LANE_CTRL.tx_train`` and bit loadings
  other than 64-QAM on every slot are not exercised. The lane-level reset
  run carries no data, and ``scan_out`` is not checked at either level.
- ``tools/tools.mk`` has no simulate macro at this commit, so the
  four-state targets stop at once. The figures above were taken with the
  macro given on the make command line. The top-level ``Makefile`` does not
  include ``tests/sim.mk`` yet, so the targets run as
  ``make -f tests/sim.mk``.
