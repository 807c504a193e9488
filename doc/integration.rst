Integration
===========

``dmt_dsp`` is a hard block of 785.160 x 261.900 um with its signal pins on
the north and south edges and its supply pins on the M7 straps of its own
grid. The eight lane partitions ``dmt_lane`` stand in a row along the south
edge, each with its converter pins, its PHY rate pair and its clock switch
below it. The host, register, fabric clock and test pins are on the north
edge. Sizes and positions are read from the routed databases of runs
lane-route-6 and top-route-4, the layouts of revision 2, whose pin and
macro positions are those of run make-signoff-1 as well, and every other
measured figure names its run or commit. Ports, registers and their
behaviour are defined in the Interface chapter, and the derivation of the
floorplan is in the Floorplan and clocking chapter.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``dmt_dsp`` die
     - 785.160 x 261.900 um, core equal to the die, 52% utilization at the
       floorplan
   * - ``dmt_lane`` die
     - 62.748 x 188.460 um (11,825 um2)
   * - lane placement
     - eight instances ``u_lane_0`` to ``u_lane_7``, orientation R0, at
       y = 8.640 um, pitch 74.304 um, channel 11.556 um
   * - SRAMs
     - 16 ``fakeregfile_64x64`` of 8.36 x 28 um at y = 203.040 um, the TX
       SRAM mirrored (MY) in the west half of its lane and the RX SRAM
       unmirrored in the east half
   * - south strip
     - 8.640 um under the lanes for the clock switches, the PLL trunks and
       the converter port buffers
   * - signal routing
     - M2 to M7 at the top, M2 to M6 inside the lane

The die is derived from the synthesized area at each floorplan, so a new
netlist changes it (782.028 x 260.820 um on the netlists that first placed
both levels, Floorplan and clocking, section Top). The lane origins lie on a
1.728 x 8.64 um grid that puts the lanes' pins on the top's tracks.

.. csv-table:: Lanes, SRAMs and south pins by lane (x in um, top-route-4)
   :header-rows: 1

   Lane, Lane x, TX SRAM x, RX SRAM x, ``dac_data_N``, ``adc_data_N``, "``phy_rate_N``, ``phy_rate_ack_N``"
   0, 100.224, 102.144, 150.744, 110.316 to 112.524, 134.028 to 145.836, "146.700, 146.796"
   1, 174.528, 177.744, 226.344, 184.620 to 186.828, 208.332 to 220.140, "221.004, 221.100"
   2, 248.832, 253.344, 301.944, 258.924 to 261.132, 282.636 to 294.444, "295.308, 295.404"
   3, 323.136, 323.544, 372.144, 333.228 to 335.436, 356.940 to 368.748, "369.612, 369.708"
   4, 397.440, 399.144, 447.744, 407.532 to 409.740, 431.244 to 442.956, "406.572, 406.668"
   5, 471.744, 474.744, 523.344, 481.836 to 484.044, 505.548 to 517.356, "481.068, 481.164"
   6, 546.048, 550.344, 598.944, 556.140 to 558.348, 579.852 to 591.660, "555.180, 555.276"
   7, 620.352, 620.544, 669.144, 630.444 to 632.652, 654.156 to 665.964, "629.484, 629.580"

Signal pins
-----------

Every signal pin is a 0.024 x 0.084 um shape on M5 at the die edge, 275 on
the south edge and 302 on the north edge. The east and west edges carry no
signal pins. ``pll_a``, ``pll_b`` and ``phy_rst_n`` are placed by the
floorplan at the middle of the south edge (x = 391.596, 393.564 and
395.580 um). Each lane's converter buses and rate pair are held to the span
of that lane's own converter and rate pins, 1 um wider each side, and the
rate pair stands side by side. The remaining ports may take any place on the
north edge at least 5 um from the corners. Within these regions the pin
placer chooses each position, so the positions below hold for top-route-4 and make-signoff-1
and can move when the top is laid out again.

.. csv-table:: North pins (x in um, top-route-4)
   :header-rows: 1

   Ports, Pins, x
   "``m_axis_tdata``, ``m_axis_tid``, ``m_axis_tvalid``, ``m_axis_tready``", 69, 304.812 to 311.724
   "``s_axis_tdest``, ``s_axis_tvalid``, ``s_axis_tready``", 5, 397.644 to 398.124
   ``s_axis_tdata``, 64, 399.660 to 491.532
   "``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``", 3, 391.212 to 391.884
   "``ahb_haddr``, ``ahb_htrans``, ``ahb_hsize``, ``ahb_hwdata``", 49, 385.356 to 780.012
   "``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``", 34, 389.292 to 420.300
   ``irq``, 1, 392.652
   "``fab_clk``, ``fab_rst_n``", 2, "395.148, 388.524"
   "``scan_clk``, ``test_mode``, ``scan_en``", 3, "392.364, 387.468, 424.140"
   ``scan_in[35:0]``, 36, 5.100 to 777.324
   ``scan_out[35:0]``, 36, 113.004 to 677.772

Power
-----

The top's grid is built by the floorplan stage and its pins are the M7
straps, which run north to south over the whole height of the die. There
are 72 straps of each net, 0.544 um wide on a pitch of 10.88 um, VSS centred
at x = 2.000 + 10.88k um and VDD at x = 3.088 + 10.88k um (k = 0 to 71).

.. csv-table:: Top grid (um)
   :header-rows: 1

   Layer, Width, Spacing, Pitch, Offset, Use
   "M1, M2", 0.018, , 0.54, 0, rails along the cell rows
   M5, 0.12, 0.072, 5.4, 0.3, straps over the standard cells
   M6, 0.288, 0.096, 5.4, 0.513, straps over the standard cells
   M7, 0.544, 0.544, 10.88, 2.0, "straps, pins of the block"
   M5 over each SRAM, 0.12, 0.072, 1.8, 0.756, "stripes joined to the SRAM's M4 rails and to M6, within a 1 um halo"

Over each lane the M7 straps are joined to the lane's own M6 straps, which
are the lane's supply pins (35 of each net, 0.288 um wide on a pitch of
5.4 um, from x = 1.620 to 61.128 um in the lane). The lane's grid below them
has M1 and M2 rails and M5 and M6 straps.

The chip grid feeds the block on its M7 straps. The top's IR-drop check
feeds them at points every 40 um along each strap from y = 20 um, seven a
strap, as the floorplan stage writes them, spaced like a chip grid's upper
straps. The block's drop figures are measured from those points, so they
hold for a chip grid that feeds every strap at least that densely, and the
chip grid's own drop to the points is not part of them. The lane's check
feeds its M6 straps where the top's M7 straps cross them.

The abstract also lists the ends of the M1 and M2 rails and of the M6 straps
at the east and west edges as shapes of ``VDD`` and ``VSS``. They are not
feed points.

.. csv-table:: Static IR drop
   :header-rows: 1

   Level, Limit, Measured, Run
   ``dmt_lane``, 1% of the supply, 0.47%, make-signoff-1
   ``dmt_dsp``, 2% of the supply, "1.63% on VDD, 1.59% on VSS (11.4 mV at the TX SRAM of lane 2)", make-signoff-1

The static drop limit is 3% per rail, shared as 1% for the lane and 2% for
the top (Floorplan and clocking, section Power grid). The configuration
gives each SRAM 1.5 mW (``power.macro_mw``), and the sign-off command's
drop analysis of top-route-4 took 6.13 mW for each, as its generated script
shows. The top's drop was 2.02% on top-route-4, before the
M5 straps over the SRAMs. Standard-cell power under full-rate load is
242.51 mW and idle power 13.23 mW, estimates at TT without the SRAMs
(``make idle-power``, run make-signoff-1).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Modes
     - Uncertainty, setup and hold (ps)
   * - ``pll_a``
     - port, south
     - 0.8889
     - all
     - 26.7, 8
   * - ``pll_b``
     - port, south
     - 1.3333
     - all
     - 40, 8
   * - ``lane_clk_0`` to ``lane_clk_7``
     - generated at the OR3 output of each lane's clock switch
     - 0.8889 from ``pll_a`` in full, 1.3333 from ``pll_b`` in reduced
     - full, reduced
     - as the master
   * - ``fab_clk``
     - port, north
     - 1.0
     - full, reduced
     - 30, 8
   * - ``scan_clk``
     - port, north
     - 5.0
     - shift
     - 150, 8
   * - ``lane_clk`` of ``dmt_lane``
     - port ``lane_clk``, middle of the lane's south edge
     - as ``lane_clk_N``, and 5.0 as ``scan_clk`` in shift
     - all
     - as the top's clock

The modes are those of timing. In full every lane clock runs from ``pll_a``
and in reduced from ``pll_b``. At run time each lane takes its own rate
from ``LANE_CTRL.rate``. In shift ``test_mode`` is 1, ``fab_clk`` is
replaced by ``scan_clk`` at a static test mux and every lane clock comes
through the scan leg of its switch. The PLLs may keep running in shift,
where only the switches' own flops use them. Outside shift ``scan_clk``
must be held low.

``pll_a``, ``pll_b``, ``fab_clk`` and ``scan_clk`` are asynchronous to each
other, and each lane clock belongs to the group of its master. Signals
that cross between groups end at the first stage of a synchronizer, and
each Gray word or level must settle within one period of the faster clock
(888.9 ps), of which a crossing within the top has 400 ps. On-chip
variation is taken as a derate of 5% either way.

.. csv-table:: Clock insertion inside the block, SS
   :header-rows: 1

   Path, Limit (ps), Measured (ps)
   "PLL pin to the DAC launch flops, full and reduced", 345, "291.0, 288.5"
   PLL pin to any lane flop or SRAM clock pin, 595, 340.9
   "lane clock skew within a lane, and with its SRAM ports", "80, 100", "67.9, 67.9"
   ``fab_clk`` insertion and skew, "350, 80", "309.6, 57.0"

These figures were measured by ``make top-clocks`` in run make-signoff-1.

Lane clock switch
~~~~~~~~~~~~~~~~~

Each lane's switch stands in the south strip under the lane's clock pin. It
has three legs, ``pll_a``, ``pll_b`` and ``scan_clk``, each behind an
integrated clock gate, and an OR3 cell joins them into the lane clock, which
drives the lane's ``lane_clk`` pin, the TX SRAM's ``rclk`` and the RX SRAM's
``wclk``. The enable of a PLL leg is synchronized in that leg's own clock,
with an asynchronous clear from ``phy_rst_n``, and opens only after the
other PLL leg's enable, synchronized in the same clock, is seen closed. The
scan leg's enable is ``test_mode`` itself. The select comes from the flop
``clock_rate`` on ``fab_clk``, which changes at most once in 16 ``fab_clk``
cycles, and a handover takes at most three cycles of the old leg and four of
the new (Specification, section Clocks).

By this interlock no phase of a lane clock is shorter than the faster
clock's half period, 444 ps, at the switch's logic. The switch simulation
holds it on the RTL (``make switch-sim``) and on the routed netlists without
delays (``make switch-sim-routed``), both in run make-signoff-1 and again
in run rel11-4. With SDF
delays the rule is that no phase at a pin under a switch, reset or test
mode visit is shorter than that pin's steady phase less 2 ps, and it holds
(``make switch-sim-sdf``, run make-signoff-1). The steady duty distortion of
the OR3 cell and the trees, its figure, is at most 47.4 ps at SS (a steady
phase of 397 ps, 44.7% duty, at lane 0's TX SRAM ``rclk``) and 23.4 ps at FF
(421 ps, 47.4% duty, at lane 7's TX SRAM ``rclk``) in that run.

Port timing
-----------

In full and reduced the converters count from the clock edge at the PLL
pin. Their delays are set on the mode's PLL clock (``pll_a`` or ``pll_b``),
whose edge is at its pin, so the insertion from the PLL pin through the
switch to the converter registers counts against the budget. Every other port, and every port in shift, counts from
the mean arrival of the fabric clock (``fab_clk``, or ``scan_clk`` in shift)
at the block's fabric registers. A chip register that exchanges data with
these ports therefore meets the budgets when its clock arrives with the
block's fabric registers, whose insertion is given above. Minimum delays are
0 unless stated.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Ports
     - Modes
     - Input delay
     - Output delay
     - Reference
   * - ``dac_data_N``
     - full, reduced
     -
     - 356, 533
     - the mode's PLL at its pin
   * - ``adc_data_N``
     - full, reduced
     - 400, 600
     -
     - the mode's PLL at its pin, captured on the falling edge
   * - ``s_axis_*``, ``m_axis_*``, ``ahb_*``, ``irq``
     - full, reduced
     - 550
     - 550
     - mean ``fab_clk`` arrival
   * - every data and scan port, ``test_mode``, ``scan_en``
     - shift
     - 1000
     - 1000
     - mean ``scan_clk`` arrival
   * - ``phy_rate_N``
     - all
     -
     - at most 400 from the request flop, no hold check
     - asynchronous level
   * - ``phy_rate_ack_N``
     - all
     - at most 400 to each synchronizer, no hold check
     -
     - asynchronous level
   * - ``fab_rst_n``, ``phy_rst_n``
     - all
     - at most 800 to every endpoint, no hold check
     -
     - asynchronous assertion
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - full, reduced
     - at most 888.9, no hold check
     - at most 888.9, no hold check
     - not used (``scan_en`` is 0)
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - full, reduced
     - not timed
     - not timed
     - not used

Outside shift ``test_mode`` and ``scan_en`` are held at 0 by case analysis,
and in shift both at 1. The constraints load ``dac_data_*`` with 5 fF (10 fF
in shift) and every other output with 10 fF, and drive the clock inputs from
a BUFx4 and every other input from a BUFx2 of the kit's RVT library. The
Liberty views are written without those drivers.

PHY rate handshake
------------------

Each lane tells the PHY its rate on ``phy_rate_N`` (0 ``pll_a``, 1
``pll_b``), a level from a ``fab_clk`` flop. The PHY must set
``phy_rate_ack_N`` to that value once lane N's converters run on that rate,
and hold it until the request changes. The block reads the acknowledge
through two-flop synchronizers and the PHY must read the request through its
own. A request changes only in a ``fab_clk`` cycle in which the synchronized
acknowledge equals it, so an old acknowledge is never taken for a new
request, through lane and fabric resets alike. The lane trains, and its
reset is released, only once the handshake is settled.

If the synchronized acknowledge differs from the request for 1024
``fab_clk`` cycles in a row (1.024 us), the lane is in rate error. It is held in reset, its switch
returns to ``pll_a``, ``LANE_STATUS.rate_error`` and ``IRQ_STATUS`` bit 16+N
are set, and the host beats for the lane are dropped and counted in
``DROPPED`` while the other lanes run on. The error stands until
``LANE_CMD`` bit 1 is written or ``fab_rst_n`` or ``phy_rst_n`` is asserted.
Only ``phy_rst_n`` clears the request, within 3 ``fab_clk`` cycles, and it
stays 0 while ``phy_rst_n`` is low (Specification, section PHY rate
handshake, and Interface, section PHY rate handshake).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Minimum low time
     - After release
   * - ``fab_rst_n``
     - registers, router, arbiter, mappers, demappers, rate errors and every
       lane, but not the PHY rate requests
     - 20 ns
     - ``ahb_hreadyout`` and ``s_axis_tready``, low from the falling edge,
       rise after the third rising edge of ``fab_clk`` that follows the
       release, and every lane is
       disabled
   * - ``phy_rst_n``
     - every lane clock switch, every lane and, through ``ready``, every
       lane's fabric side
     - 30 ns
     - ``phy_rate_N`` is 0 within 3 ``fab_clk`` cycles of the falling edge,
       and each enabled lane's ``pll_a`` leg opens by handshake
   * - ``LANE_CTRL.reset``
     - one lane and its fabric side, with its clock running
     - 20 lane cycles and 4 ``fab_clk`` cycles
     - ready 16 ``fab_clk`` cycles and 22 lane cycles after the first
       ``fab_clk`` cycle in which the bit is 0 and the handshake is
       settled, plus 2 ``fab_clk`` cycles of synchronization, within one
       ``fab_clk`` cycle either way

Each reset asserts asynchronously and is released through synchronizers, so
its clocks must run for the release to act. A reset shorter than its minimum
may leave a synchronizer or a handshake in its old state (Interface, section
Resets).

The flops behind ``ahb_hreadyout``, ``s_axis_tready``, ``m_axis_tvalid`` and
``irq`` are scan flops, which reset only at a clock edge, so each of these
outputs passes through an AND gate with a third stage of the fabric reset
synchronizer. That stage clears with ``fab_rst_n`` and opens at the
``fab_clk`` edge after the fabric leaves reset, and the outputs are low from
the falling edge of ``fab_rst_n`` until then. Their fall is asynchronous and
is not timed against ``fab_clk``. A host that must see them low at a given
edge has to assert ``fab_rst_n`` early enough for the output path and its
own input budget, or reset its own port logic with the same signal.

Bring-up follows from these rules:

1. Assert ``fab_rst_n`` and ``phy_rst_n`` for at least their minimum times
   with ``fab_clk`` and the PLLs running, ``test_mode`` at 0 and
   ``scan_clk`` low.
2. After release every lane is disabled and ``phy_rate_N`` is 0. The PHY
   acknowledges 0 on ``phy_rate_ack_N`` once its converters run on
   ``pll_a``.
3. Software writes ``TX_BITLOAD``, ``RX_BITLOAD`` and ``TRAIN`` while the
   lane is disabled, and then sets ``LANE_CTRL.enable``.
4. The lane clock opens, the lane leaves reset 16 ``fab_clk`` cycles after
   the first cycle in which the handshake is settled, reports ``ready`` 22
   lane cycles and 2 ``fab_clk`` cycles of synchronization later, within one
   ``fab_clk`` cycle either way (36 to 38 ``fab_clk`` cycles at full rate),
   and sends ``tx_train`` training symbols before data.

Test mode and scan
------------------

In shift ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks every
flop on a chain at 200 MHz. ``scan_clk`` must be low while
``test_mode`` changes, and ``test_mode`` may change only after every PLL leg
has been given 4 of its own cycles to close or open (Interface, section
Test). On entry the scan leg opens with ``test_mode`` while the PLL legs
close through their synchronizers, so the first ``scan_clk`` pulse follows
those PLL cycles. On exit each switch's select stays on ``pll_a`` through
shift and for 16 ``fab_clk`` cycles after ``test_mode`` falls. Fabric state
is not kept across a change of ``test_mode``, because the test mux may cut a
``fab_clk`` pulse, so ``fab_rst_n`` must be applied after leaving test mode.

.. csv-table:: Scan chains
   :header-rows: 1

   Chains, Through, Flops, Clock in shift
   "4N to 4N+3, ``scan_in[4N+3:4N]`` to ``scan_out[4N+3:4N]``", lane N (N = 0 to 7), "2,037, 2,038, 2,038 and 2,038", ``scan_clk`` through the scan leg
   32 to 35, the top, "3,789, 3,783, 3,780 and 3,790", ``scan_clk`` through the test mux

The counts are those of the stitched netlists of run rel11-2.
The longest chain takes 3,790 cycles, 19.0 us at 200 MHz. Chain 4N+2 has 10
falling-edge flops at its head and chain 4N+3 has 6, which shortens their
latency by one cycle. The flops of the lane clock switches, each switch's
select and its test count on ``fab_clk``, and the reset synchronizers are on
no chain. ``make scan-sim`` shifted all 36 chains of the routed netlists in
run make-signoff-1, and on run rel11-1, whose chains differ from run
rel11-2's only in the top's counts. Capture, the entry into and exit from
test mode under a running ``fab_clk``, and fault coverage have not been
simulated or measured.

SRAMs
-----

Each of the 16 SRAMs is the kit's ``fakeregfile_64x64``, 1R1W with 64 words
of 64 bits and separate ``wclk`` and ``rclk``, with all pins on its west
edge on M4 (Specification, section Memories). The kit gives it an abstract
and a typical timing view only (0.7 V, 25 C), and no drawn layout, so its
instances are empty cells in the GDS of the top. Simulation uses the
project's own model.

The constraints scale the SRAM's delays and checks by the kit's median
cell-delay ratio to TT, 1.45 at SS and 0.73 at FF, and never by less than
10% either way, and sign-off times the SRAM paths with them. Setup and hold
checks both take the late factor, so the 50 ps hold check is 72.5 ps at SS
and 55 ps at TT and FF.

.. csv-table:: SRAM derates
   :header-rows: 1

   Corner role, Late (delays; setup and hold checks), Early (delays)
   slow (SS), 1.45, 0.90
   typical (TT), 1.10, 0.90
   fast (FF), 1.10, 0.73

Every figure that rests on the SRAM's timing is therefore an estimate: the
slack of each path to or from an SRAM pin, the lane's read data budget
(218 ps of typical clock to read data becomes 316 ps at SS), the SRAM delays
of the timing views and of the delayed switch simulation, and the SRAM
power that the power and IR-drop analyses count.

Hand-off views
--------------

``make views`` writes the views of both levels from their routed databases
into ``build/views/dmt_dsp`` and ``build/views/dmt_lane``. Each timing
view is written in a session of its own with one corner loaded, and the
Liberty views from constraints without ``set_driving_cell``.

.. list-table::
   :header-rows: 1

   * - View
     - ``dmt_dsp``
     - ``dmt_lane``
   * - GDS
     - ``dmt_dsp.gds``, the kit's cells and the routed lane, SRAM cells empty
     - ``dmt_lane.gds``
   * - LEF abstract
     - ``dmt_dsp.lef``, with every layer that the block uses blocked over
       the whole outline
     - ``dmt_lane.lef``, written the same way
   * - Liberty
     - ``dmt_dsp_SS.lib``, ``_TT.lib``, ``_FF.lib``, mode full, with the
       corner's SRAM derates
     - ``dmt_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``, mode full with the
       test controls free, so that one view serves every mode
   * - netlist
     - ``dmt_dsp.v``, the final netlist with the lanes as instances
     - ``dmt_lane.v``
   * - parasitics
     - ``dmt_dsp.spef``, one for all corners
     - ``dmt_lane.spef``, one for all corners
   * - SDF
     - ``dmt_dsp_SS.sdf``, ``_TT.sdf``, ``_FF.sdf``, mode full with the test
       controls and ``scan_clk`` free
     - ``dmt_lane_SS.sdf``, ``_TT.sdf``, ``_FF.sdf``, mode full with the
       test controls free
   * - SDC
     - ``dmt_dsp_MODE_CORNER.sdc``, nine files, since the SRAM derates
       depend on the corner
     - ``dmt_lane_MODE.sdc``, three files, written at SS

The parasitics come from the layout flow's extraction, one file a level,
because the kit's extraction rules hold a single model. The abstract blocks
M1 to M7 over the whole outline, so chip wiring can cross the block only
above M7. The Liberty and SDF views of the top hold mode full alone, so
reduced and shift need the netlist, the parasitics and the SDC of their
mode.

.. csv-table:: Routed databases
   :header-rows: 1

   Level, Database, Make target, Also written
   ``dmt_lane``, ``build/lane/8_route.odb``, ``make lane-route``, ``build/lane/dmt_lane.def`` and ``dmt_lane.v``
   ``dmt_dsp``, ``build/top/11_final.odb``, ``make top-route``, "``build/top/final.def``, ``final.v`` and ``final.spef``"

``make views`` brings these databases up to date first. The thread count
is one of the layout stages' settings, so make must be given ``THREADS=4``
to reuse the databases as built.

Release 1.1
-----------

Release 1.1 adds the demapper's frame check and the mapper's restart mark
(Specification, Marker and framing, Frame check) and the repairs that
followed them: the equalizer's data step, the transmit halving, the
receiver's wait for the channel, the frame check's padding rule with the
training symbol that the lane sends between a frame start and a padded
symbol, the lane's marks of a lost symbol and of a symbol after training, the host outputs closed at the fall of
``fab_rst_n``, the DAC gated by the lane's reset, and the two constraints
above. Both levels are laid out again by ``make`` from release 1.1's own
RTL. The lane's ports are those of release 1.0; the RX FIFO words carry
the mark of a lost symbol in bit 62 and that of a symbol decided after a
training symbol in bit 63 (Specification, Points and words).

Release 1.1 was first made as a functional ECO on the routed top of release
1.0. Its patches and scripts (``eco/``, ``flow/eco.mk``, ``flow/eco/``,
``flow/release.mk``) are no longer built and run at commit 1bec4a3.

New and changed registers (Interface, Registers):

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - bits 31:24, one per lane: ``frame_lost`` or ``far_restart`` set
   * - ``LANE_CMD``
     - bit 0 also drains the demapper; bit 2 clears the frame status and
       ``FRAME_ERRORS``
   * - ``LANE_STATUS``
     - bits 10 ``frame_lost``, 11 ``far_restart``, 12 ``rx_overflow``
   * - ``FRAME_ERRORS`` (0x11C + 0x20 N)
     - frame errors in bits 15:0 and overflows in bits 31:16, saturating

After ``IRQ_STATUS`` bit 24+N, software recovers both ends as the Interface
gives it (Frame status and recovery): on the end that reported, write
``LANE_CMD`` with bits 0 and 2 and set the far end's ``LANE_CTRL.tx_train``
until this end's ``rx_trained`` rises, then clear it; if the far end shows
``rx_wait``, set this end's ``tx_train`` until the far end is trained. A far
end of release 1.0 sends no restart mark, so a mixed link detects a reset of
its release 1.0 end only by the loss rule. It also sends a padded symbol
right after a frame start with no training symbol between them where its TX
FIFO holds the two back to back, and the release 1.1 end counts a frame
error there (Specification, Frame check).

Open items
----------

Release 1.0 gave SIGNOFF PASS on both levels in all three modes at SS, TT
and FF in one ``make signoff`` from an empty build folder (run
make-signoff-1, commit c5b2439), every project check of that target
passed, and its release runs passed with the locked limits compared.
Release 1.1 passed the sign-off command on both levels in run rel11-3. Run
rel11-4 lays both levels out again with the repair of the frame check at
short padding: both levels pass the sign-off command, and every project
check of the target passes, the routed switch simulation with a time limit
of 10,800 s a seed (about two hours a seed); the release run is still to
come (README, section Status).

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - the release run of release 1.1 (``make signoff`` from an empty build
       folder, then ``signoff run --release`` on both levels)
     - not run
   * - ``make switch-sim-routed`` on run rel11-4
     - passes, three seeds in 6,173 to 6,892 s each; why the routed
       netlists simulate about a hundred times slower than release 1.0's
       was not found, as release 1.0's were not run again to compare
       (``runs/repairs_2.rst``)
   * - ``fab_clk`` insertion at SS
     - 312.3 ps on run rel11-4 and 319.4 ps on run rel11-3 (full mode)
       against the 350 ps target; run rel11-2 read 355.7 ps
       (``runs/clock_fabric_1.rst``)
   * - hold of port paths in shift at FF
     - -11.8 ps at ``ahb_hrdata[27]`` in the flat timing of run rel11-4
       (-5.4 ps at ``m_axis_tvalid`` on run rel11-3), shown for information; the host ports
       have no budget in shift and sign-off does not judge them there
   * - the AHB transfer whose data phase meets the fall of ``fab_rst_n``
     - completes after the release with OKAY and is not performed
       (Interface, Resets)
