Switch simulation with delays
=============================

The switch bench ran on the routed top with its eight routed lanes, every
cell and wire delayed by the SDF that ``make views`` writes from the routed
databases and their parasitics. The layout is that of commit ffeba25, whose
RTL (710d60e) takes each switch's rate from the lane's ``rate_sel``. The top
is its final netlist, with the 16 SRAMs on their simulation model, and each
lane instance holds the routed lane netlist. Their SDF files time 58,565
and 40,917 cells. The targets are ``make switch-sim-sdf`` and ``make switch-sim-sdf-fault`` in
``tests/sim.mk``, and ``tools/`` holds the simulator command. Both corners
pass. A later layout of the RTL with ``phy_rate_ctrl`` was run the same way,
and it fails at test mode exit (section Layout with phy_rate_ctrl). The
layout of revision 2 passes at both corners (section Layout of revision 2,
run make-signoff-1).

Annotation
----------

Each run annotates the top's SDF at ``dut`` and the lane's SDF at each of
``dut.u_lane_0`` to ``dut.u_lane_7``, with the late delays at SS and the
early ones at FF. The files were written with one corner loaded, from the
mode full constraints with the case analysis of ``test_mode``, ``scan_en``
and ``scan_clk`` lifted, so that every arc that the bench exercises has a
delay. The on-chip derates of the constraints are kept.

The top's SDF times each lane by its Liberty view. Those 8 cells are taken
out of the simulation's copy, since the lanes run as netlists with their own
delays. The top's wires into the lane pins are then left without delay:
1,192 of them, at most 7.9 ps at SS (on ``cfg_rx_bitload``) and 0.36 ps on
``lane_clk``. Every other cell and wire of the nine files is annotated::

   annotation: 9 SDF files, every cell matched

The target fails unless each file matches all its cells, the lanes' with
every wire and the top's with all but those into the lane pins. A lane SDF
with one instance renamed failed it::

   annotation: .../dmt_lane_SS.sdf matched 40916 of 40917 cells ...
   SWITCH FAIL

Unknown clocks at the start
---------------------------

The first annotated run stopped at once with every lane clock unknown::

   0.041 us: error: lane 0 clock: lane_clk is x

With delays every net is unknown until the first values have passed
through its delays. The kit's flop models take an unknown state when their
data changes while their clock is still unknown, which happens in the first
nanosecond at most flops even though the state tables start at 0. Lane 0's
``rate_sel`` flop shows it::

   0.000 clk=x d=x iqn=0      state table at 0
   0.660 clk=x d=x iqn=x      clock still unknown, data changing
   3.252 clk=0 d=0 iqn=x      clock known, state lost

This RTL's switch opens a leg only for a known ``rate_sel``, and only the
lane clock resets ``rate_sel``, so no lane clock ever starts. Timing checks
were not the cause: the simulator runs them without notifiers, and a run
with every check off gave the same unknown clocks at 0.041 us. Silicon starts
with ``rate_sel`` at 0 or 1, either of which starts the lane. With
``+rate_start`` the bench holds each lane's ``rate_sel`` pin at 0 until the
lane's first reset has ended, and then lets it go::

   0.054 us: lane 0 rate_sel released at the end of its first reset

The target gives ``+rate_start`` only to a top without the PHY rate ports.
In the RTL with ``phy_rate_ctrl`` the switch's rate is the fabric flop
``clock_rate``, which ``fab_rst_n`` clears, and that layout started without
the hold.

Phases at the pins
------------------

The clock trees shorten the low phase of every PLL pulse. In a timing
session of the routed top at SS (mode full), the late fall at lane 0's
``lane_clk`` pin comes 35.3 ps later than its late rise, half a period
apart (25 ps of it in the switch's OR3 cell), and 46.8 ps later at the TX
SRAM's ``rclk``::

   u_lane_0/lane_clk              (lane_clk_0 ^) r 142.95:168.62   (lane_clk_0 v) f 618.47:648.37
   u_port_0.u_tx_sram.u_mem/rclk  (lane_clk_0 ^) r 279.18:324.94   (lane_clk_0 v) f 764.76:816.20

The steady ``pll_a`` low phase is then 409 ps at ``lane_clk`` and 398 ps at
the SRAM pins, below the 444 ps of the Specification (section Clocks),
which holds at the switch's logic (RTL and zero-delay routed runs) but not
at the pins. The delayed runs therefore give ``+pin_allowance_ps=60``: a
phase under 384 ps stops the run at once, the rate check takes 60 ps of
tolerance, and at the end every phase at a pin must be at least the
shortest steady phase of that pin, less 2 ps. A switch, reset or test mode
visit can then make no phase shorter than the PLL's own pulses at the same
pin.

Results
-------

The runs take seed 1 with the scripted events (every lane switches both
ways), one switch round, one ``phy_rst_n`` pulse and one test mode visit,
under traffic, with ``+rounds=1 +phy_pulses=1 +test_visits=1``.

.. list-table:: Shortest phase (ps), layout of ffeba25
   :header-rows: 1

   * - Lane
     - SS ``lane_clk``
     - SS TX ``rclk``
     - SS RX ``wclk``
     - FF ``lane_clk``
     - FF TX ``rclk``
     - FF RX ``wclk``
   * - 0
     - 409
     - 399
     - 398
     - 427
     - 419
     - 420
   * - 1
     - 412
     - 402
     - 402
     - 429
     - 421
     - 421
   * - 2
     - 414
     - 402
     - 402
     - 430
     - 422
     - 422
   * - 3
     - 417
     - 405
     - 406
     - 430
     - 425
     - 424
   * - 4
     - 418
     - 407
     - 406
     - 431
     - 424
     - 424
   * - 5
     - 414
     - 401
     - 401
     - 429
     - 424
     - 424
   * - 6
     - 411
     - 398
     - 399
     - 428
     - 423
     - 423
   * - 7
     - 409
     - 399
     - 398
     - 427
     - 421
     - 422

At every pin the shortest phase under an event (enable, switch, phy reset,
test mode) equals its shortest steady phase, so every short phase is the
trees' and none is the switch's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Switches
     - Handovers, gap (ns)
     - Beats checked
     - Symbols lost
     - Unknown clock pins
     - Time (s)
     - Result
   * - SS
     - 45
     - 26, 2.13 to 4.84
     - 4,998
     - 0
     - 0
     - 1,862
     - PASS
   * - FF
     - 47
     - 26, 2.04 to 4.85
     - 4,982
     - 0
     - 0
     - 1,704
     - PASS

``make switch-sim-sdf-fault`` runs the copy of the top with lane 0's
``pll_b`` gate held open through its test enable, at SS. It fails on lane 0
alone::

   0.041 us: error: lane 0 clock: low phase of 173 ps (enable), under 384 ps
   0.041 us: error: lane 0 rx sram: low phase of 162 ps (enable), under 384 ps
   lane 0 pll_b gate held open, with delays: SWITCH FAIL on lane 0, as expected

The zero-delay runs were repeated with the bench's three pins a lane and
gave the figures of the record of the routed-netlist simulations: every
phase 444 ps, 181, 171 and 172 switches and 16,123, 16,243 and 15,462 beats
for seeds 1 to 3, and the held-open gate failing on lane 0 alone.
``make switch-sim`` on the RTL of ca4816c, with the bench's PHY model
answering ``phy_rate_N`` after 20 to 200 ns, passed all six runs in both
simulators, and ``make switch-sim-fault`` still fails.

Layout with phy_rate_ctrl
-------------------------

The layout of the RTL with ``phy_rate_ctrl`` that ``build/top`` and
``build/lane`` held at the time of these runs (its commit is not recorded
with it) was annotated the same way, without ``+rate_start``. Every lane
clock started from the unknown nets, and the traffic ran without error, but
both corners fail on lane 4 at the end of the test mode visit, and so does
a zero-delay run of the same netlists, on lanes 4 and 7::

   24.451 us: error: lane 4 clock: low phase of 181 ps (test mode), under 384 ps      SS
   24.483 us: error: lane 4 clock: low phase of 337 ps (test mode), under 384 ps      FF
   24.451 us: error: lane 4 clock: low phase of 18 ps (test mode), under 444 ps       no delays

In the zero-delay run both of lane 4's open flops set together once
``test_mode`` falls, and both legs pulse::

   24444.720 tm=0 rate=1 open_a=0 open_b=0
   24445.907 tm=0 rate=0 open_a=0 open_b=0
   24448.579 tm=0 rate=0 open_a=0 open_b=1
   24448.828 tm=0 rate=0 open_a=1 open_b=1
   24450.606 gclk_a=1
   24451.258 gclk_b=1

``clock_rate`` is a scan flop in that netlist, so the shift moves it, and
it changes on the first ``fab_clk`` edge after ``test_mode`` falls, while
the legs' test views are being released. The two legs' rate views then
differ and both see the other closed. The Interface (section Test) says that
the flops of the lane clock switches are not on a scan chain, which
``clock_rate`` now feeds. The RTL runs cannot show it, as the RTL has no
scan chains.

.. list-table:: Shortest phase (ps), layout with phy_rate_ctrl
   :header-rows: 1

   * - Lane
     - SS ``lane_clk``
     - SS TX ``rclk``
     - SS RX ``wclk``
     - FF ``lane_clk``
     - FF TX ``rclk``
     - FF RX ``wclk``
   * - 0
     - 409
     - 397
     - 397
     - 428
     - 423
     - 424
   * - 1
     - 411
     - 398
     - 399
     - 429
     - 422
     - 423
   * - 2
     - 414
     - 402
     - 403
     - 430
     - 422
     - 423
   * - 3
     - 417
     - 405
     - 406
     - 430
     - 423
     - 424
   * - 4
     - 181 (miss)
     - 170 (miss)
     - 170 (miss)
     - 337 (miss)
     - 332 (miss)
     - 332 (miss)
   * - 5
     - 415
     - 404
     - 405
     - 429
     - 420
     - 421
   * - 6
     - 413
     - 402
     - 401
     - 428
     - 422
     - 423
   * - 7
     - 411
     - 401
     - 401
     - 427
     - 421
     - 422

Both runs checked about 5,100 beats with no symbol lost, and the PHY model
acknowledged 70 rate changes. They took 2,029 s (SS) and 1,845 s (FF).

Layout of revision 2, run make-signoff-1
----------------------------------------

The one-piece ``make signoff`` of commit c5b2439 (run make-signoff-1, from
an empty build folder) built the views and ran both corners and the fault
run. Its RTL is that of 6495e40, which holds each switch's select on
``pll_a`` through shift and for 16 ``fab_clk`` cycles after it, with the
select and its count off the scan chains. Every lane clock started from the
unknown nets without ``+rate_start``, each SDF file matched all its cells
(the lane's 41,197 at both corners), and the test mode exit that failed on
the layout with ``phy_rate_ctrl`` now passes. Both corners pass.

.. list-table:: Shortest phase (ps), run make-signoff-1
   :header-rows: 1

   * - Lane
     - SS ``lane_clk``
     - SS TX ``rclk``
     - SS RX ``wclk``
     - FF ``lane_clk``
     - FF TX ``rclk``
     - FF RX ``wclk``
   * - 0
     - 408
     - 397
     - 397
     - 428
     - 422
     - 423
   * - 1
     - 410
     - 398
     - 399
     - 429
     - 423
     - 424
   * - 2
     - 414
     - 403
     - 403
     - 430
     - 424
     - 424
   * - 3
     - 416
     - 405
     - 405
     - 430
     - 425
     - 424
   * - 4
     - 417
     - 405
     - 406
     - 431
     - 425
     - 425
   * - 5
     - 416
     - 405
     - 404
     - 429
     - 422
     - 422
   * - 6
     - 414
     - 403
     - 403
     - 428
     - 423
     - 425
   * - 7
     - 412
     - 402
     - 402
     - 427
     - 421
     - 422

.. list-table::
   :header-rows: 1

   * - Corner
     - Switches
     - Rate acknowledges
     - Handovers, gap (ns)
     - Beats checked
     - Beats dropped by PHY resets
     - Symbols lost
     - Result
   * - SS
     - 44
     - 72
     - 26, 2.21 to 4.80
     - 5,108
     - 318
     - 0
     - PASS
   * - FF
     - 46
     - 72
     - 26, 2.10 to 4.89
     - 5,113
     - 320
     - 0
     - PASS

The PHY model of the bench follows each ``phy_rate_N`` only after its
acknowledge. The beats dropped are those still in the lanes when
``phy_rst_n`` resets them (Interface, section Resets), which the bench
counts and then finds the next epoch's first beat. The shortest phase at every
pin is again its steady phase, 397 ps at SS and 421 ps at FF, so the switch
adds no short phase, and the 444 ps limit at the pins stays a miss from the
trees' duty distortion. The fault run, with lane 0's ``pll_b`` gate held
open, failed on lane 0 alone, as it must::

   lane 0 pll_b gate held open, with delays: SWITCH FAIL on lane 0, as expected

Timing check violations, listed and not judged as before:

.. list-table::
   :header-rows: 1

   * - Corner
     - All
     - First 40 ns
     - Synchronizer stages after
     - Other flops after
   * - SS
     - 1,677
     - 452
     - 942
     - 283 (281 at 21.51 us, 2 at 24.48 us)
   * - FF
     - 4,845
     - 3,994
     - 641
     - 210 (198 at 21.52 us, 12 at 24.49 us)

The other flops fall at the same two events as on the layout of ffeba25:
the PHY reset (lane datapath flops, reset asynchronously by ``phy_rst_n``)
and the test mode visit (fabric flops behind the fabric clock mux).

Timing checks
-------------

The simulator runs the kit's timing checks without notifiers, so a
violation sets no unknown and is only reported. The target lists them and
does not judge them. On the layout of ffeba25, after the first 40 ns (the
start from unknown nets and the resets):

.. list-table::
   :header-rows: 1

   * - Corner
     - First 40 ns
     - Synchronizer stages after
     - Other flops after
   * - SS
     - 603
     - 913
     - 256
   * - FF
     - 1,619
     - 743
     - 97

The synchronizer stages are the first stages of the pointer, status and
rate synchronizers and the run and reset synchronizers, whose inputs cross
clocks. The other flops fall at two instants. At SS, 239 are on lane
datapath flops of four lanes within 0.5 ns at 20.135 us, in the phy reset
event, which fits the asynchronous assertion of the lane resets by
``phy_rst_n``. The other 17 are on fabric flops and an RX SRAM at
22.768 us, in the test mode visit, where the fabric clock mux may cut a
pulse (Interface, section Test). FF shows the same two instants.

Run times
---------

A delayed run simulates about 11 ns a second (single thread; four threads
ran slower), so its 27 us take about 30 minutes, where a zero-delay seed of
85 to 92 us takes 25 s. ``SWITCH_SDF_TIME_LIMIT`` is 5,400 s for these runs
in place of ``SIM_TIME_LIMIT`` (900 s). ``make -j 2 switch-sim-sdf`` runs
both corners side by side. The held-open gate stops after 20 clock errors
in 53 s.

Not checked
-----------

- The 444 ps limit at the pins is a miss at both corners on every layout,
  from the trees alone (398 ps at SS and 419 ps at FF on the layout of
  ffeba25, 397 and 421 ps on make-signoff-1). The runs judge the switch against each pin's own steady
  phases instead.
- The test mode exit of the layout with ``phy_rate_ctrl`` fails on lane 4
  at both corners and on lanes 4 and 7 without delays. It was not followed
  into the RTL or the scan stitching.
- One seed and a short scenario at each corner, not the three full seeds
  of the zero-delay runs, and TT was not run.
- Timing check violations are listed, not judged, and no run had notifiers
  that set unknowns, so a metastable first stage is never simulated.
- The top's 1,192 wires into the lane pins have no delay, and the SRAMs'
  delays are their typical view with the constraints' corner derates.
- The layout of ffeba25 needs ``+rate_start``. Its start from unknown nets
  without the hold fails, as described above.
- The layout with ``phy_rate_ctrl`` was taken as it stood. Its views were
  written with the scripts of ``make views`` but not by the target, and the
  commit it was built from is not recorded.

Rule at the pins and the duty figure
------------------------------------

A 50% PLL clock through a tree whose rise and fall delays differ has one
short phase in every pulse, so the 444 ps of the Specification (section
Clocks) holds at the switch's logic and cannot hold at the pins with delays.
The delayed runs hold each pin to its own steady phase less 2 ps, which the
runs of revision 2 passed at both corners, and the steady duty distortion of each pin is their
figure. ``make switch-sim-sdf`` writes it with ``tests/switch_duty.py`` from
the two run logs, and ``make switch-duty-bad`` shows the script failing on a
log whose table lacks one pin. From the logs of run make-signoff-1::

   steady duty distortion at SS, below the 444.4 ps half period of pll_a (ps)
   lane    lane_clk   tx rclk   rx wclk
      0        36.4      47.4      47.4
      1        34.4      46.4      45.4
      2        30.4      41.4      41.4
      3        28.4      39.4      39.4
      4        27.4      39.4      38.4
      5        28.4      39.4      40.4
      6        30.4      41.4      41.4
      7        32.4      42.4      42.4
   SS: worst 47.4 ps at lane 0 tx rclk, steady phase 397 ps, duty 44.7%
   steady duty distortion at FF, below the 444.4 ps half period of pll_a (ps)
   lane    lane_clk   tx rclk   rx wclk
      0        16.4      22.4      21.4
      1        15.4      21.4      20.4
      2        14.4      20.4      20.4
      3        14.4      19.4      20.4
      4        13.4      19.4      19.4
      5        15.4      22.4      22.4
      6        16.4      21.4      19.4
      7        17.4      23.4      22.4
   FF: worst 23.4 ps at lane 7 tx rclk, steady phase 421 ps, duty 47.4%
