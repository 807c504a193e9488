Floorplan and clocking
======================

The eight lanes stand in one row along the south edge of the top, each
under its two SRAMs, with the converter buses leaving south and the host and
register ports north. The figures below come from the layout flow's own
derivation (the floorplan stages of both levels print it), on the netlists
synthesized at the commit that first placed both levels.

Lane
----

The lane is a 1:3 rectangle, long side north-south. Its core is sized from
the synthesized cell area with every flop costed as a scan flop (SDFHx1 is
0.073 um2 larger than DFFHQNx1), at 58% utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cell area, synthesized
     - 5,783 um2
   * - flops swapped to SDFHx1
     - 8,144 (the two flops of the reset synchronizer stay DFFASRHQN)
   * - core
     - 59.454 x 185.220 um
   * - die
     - 62.694 x 188.460 um
   * - utilization after placement
     - 59.9%
   * - routing layers
     - M2 to M6 for signals, M1 for cell pins and rails
   * - power
     - M1 and M2 rails, M5 and M6 straps, pins on the M6 straps
   * - taps
     - every 20 um, within the kit's 30 um

The transmit column runs down the west half from the TX SRAM pins (north) to
the DAC buffers (south), and the receive front runs up the east half from
the ADC capture. The equalizer loop takes 45% of the cell area and fills the
east side from mid-height up. No region or fence is used: placement puts the
units there from their connections to the pins. ``lane_clk`` is at the
middle of the south edge. The memory pins stand on the north edge between
10.5 um from the lane's corner and its middle, so that they face the pin
edge of the SRAM above, clear of its body.

Top
---

The top is about 3:1. Its utilization counts the top's standard cells, the
16 SRAMs and the eight lane outlines over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - top cells
     - 39,304, with 13,798 flops costed as SDFHx1, 7,737 um2
   * - lane outlines
     - 8 x 62.694 x 188.460 um = 94,523 um2
   * - SRAMs
     - 16 x 8.36 x 28 um = 3,745 um2
   * - core at 52%
     - 203,855 um2, 782.026 x 260.675 um
   * - die
     - 782.028 x 260.820 um (3.00:1)
   * - lane pitch and channel
     - 74.304 um, channel 11.610 um (12 um at most)
   * - south strip
     - 8.640 um, the 8 um of the plan rounded up to the placement grid
   * - routing layers
     - M2 to M7 for signals

The strip along the south edge holds the eight lane clock switches, the
``pll_a`` and ``pll_b`` trunks from their pins at the middle of the edge, and
the converter port buffers. Each lane's clock switch sits under the lane's
clock pin. Above each lane stand its SRAMs upright: the TX SRAM mirrored in
the lane's west half and the RX SRAM unmirrored in its east half, so their pin
edges face each other across the lane's north pin groups. Lane origins lie on
a 1.728 x 8.64 um grid, so that the lanes' pins fall on the top's tracks. The
gap between the lanes' north edges and the SRAMs is 4.32 um, widened after
global routing showed it over capacity.

The mappers, demappers, router, arbiter and registers are placed above and
beside the SRAMs under the host and AHB pins.

Clock budgets
-------------

The lane clock leaves its switch in the south strip, enters the lane at the
middle of its south edge, and also reaches the TX SRAM's ``rclk`` and the RX
SRAM's ``wclk`` north of the lane. The DAC budget sets the insertion:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - DAC output delay at full rate
     - 356
   * - clock period less the output delay (889 - 356)
     - 533
   * - setup uncertainty
     - 27
   * - clock edge to data at the pin
     - 506
   * - SLVT launch flop and two SLVT port buffers, derated
     - 119
   * - margin
     - 25
   * - insertion, derated by 5%
     - 362
   * - insertion left, pll pin to the DAC flops
     - 345

The top takes about 160 ps of that to the end lanes and the lane about
185 ps. The lane's north flops are later than its DAC flops, and each SRAM
branch is delay-matched to them, so that skew within a lane stays within
80 ps and within 100 ps with its SRAM ports. Every lane flop and SRAM port
must be reached within 595 ps of the block pin in both modes.

ADC data is captured on the falling edge of the lane clock. With the ADC's
400 ps input delay and 444 ps to the falling edge, setup and hold need no
delay cells for an insertion between 50 and 420 ps.

Power grid
----------

The top is fed at points spaced like a chip grid's upper straps, 40 um along
each M7 strap, and each lane at the crossings of the top's M7 straps with the
lane's M6 straps. The static drop limit of 3% per rail is shared: 1% for the
lane and 2% for the top. Each SRAM counts 1.5 mW.
