Runs
====

Each run that decided something about the lane's layout has a record of its
own, titled with the run's name. Slacks are the worst over modes, setup at SS and
hold at FF, from extracted parasitics once the lane is routed and from
placement estimates before. Area is the standard-cell area without fillers
and taps. DRC is the count of the router's markers and of sign-off's drc
check.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane-cts-1
     - tree, no repair
     - -35.8
     - -540
     - -4.8
     - not routed
     - not routed
     - 6,598
     - Lane clock tree, run lane-cts-1
   * - lane-route-1
     - routed, sign-off run 1 (FAIL)
     - 29.7
     - 0
     - 8.9
     - 0
     - 0 and 0
     - 6,611
     - Routed lane and first sign-off, run lane-route-1
   * - lane-route-2
     - routed, sign-off run 2 (FAIL, mutants only)
     - 29.7
     - 0
     - 8.9
     - 0
     - 0 and 0
     - 6,611
     - Second sign-off of the routed lane, run lane-route-2
   * - lane-route-3
     - routed, sign-off run 3 (FAIL, mutants only: 23 of 30 with two bench runs)
     - 29.7
     - 0
     - 8.9
     - 0
     - 0 and 0
     - 6,611
     - Mutation runs
   * - lane-route-4
     - routed, sign-off run 4 (PASS, all twelve bench runs)
     - 29.7
     - 0
     - 8.9
     - 0
     - 0 and 0
     - 6,611
     - Mutation runs; report lines in ``lane_signoff_4.txt``
   * - top-route-1
     - top routed, partial sign-off (FAIL)
     - 26.4
     - 0
     - -19.3
     - 0
     - 0 and not run
     - 9,510
     - Routed top and partial sign-off, run top-route-1
   * - top-signoff-1
     - top routed, whole sign-off run 1 (FAIL, gatesim only)
     - 26.9
     - 0
     - 6.0
     - 0
     - 0 and 0
     - 9,528
     - Routed top and first whole sign-off, run top-signoff-1; report lines in ``top_signoff_1.txt``
   * - lane-route-5
     - routed, sign-off run 5 (PASS, RTL 710d60e with the armed assertions)
     - 29.7
     - 0
     - 8.9
     - 0
     - 0 and 0
     - 6,611
     - Reset release and second whole sign-off of the top, run top-signoff-2; report lines in ``lane_signoff_5.txt``
   * - top-signoff-2
     - top routed again after the reset release, whole sign-off run 2 (PASS)
     - 26.9
     - 0
     - 8.0
     - 0
     - 0 and 0
     - 9,593
     - Reset release and second whole sign-off of the top, run top-signoff-2; report lines in ``top_signoff_2.txt``
   * - lane-route-6
     - routed on the RTL of revision 2, sign-off by parts (PASS but power and ir, not judged without the bench)
     - 27.2
     - 0
     - 9.5
     - 0
     - 0 and 0
     - 6,625
     - Layouts of revision 2, runs lane-route-6 and top-route-2 to top-route-4 (``revision_2.rst``)
   * - top-route-2
     - top routed on revision 2, slack and electrical (FAIL, 37 scan_en pins over the slew limit)
     - 25.3
     - 0
     - 8.0
     - 0
     - 0 and not run
     - not read
     - Layouts of revision 2 (``revision_2.rst``)
   * - top-route-3
     - slew kept 5% in hand, hold repaired to 14 ps; slack and electrical (PASS)
     - 26.6
     - 0
     - 10.8
     - 0
     - 0 and not run
     - not read
     - Layouts of revision 2 (``revision_2.rst``)
   * - top-route-4
     - switch select held through shift (RTL 6495e40); sign-off by parts (FAIL, slew on 89 scan_en pins and IR drop 2.02%)
     - 27.0
     - 0
     - 8.4
     - 0
     - 0 and 0
     - not read
     - Layouts of revision 2 (``revision_2.rst``)
   * - top-route-5
     - ``scan_en`` tree held through setup repair, M5 straps over the SRAMs on a 1.8 um pitch; development timing and grid estimates only
     - 21.3 (development extraction)
     - 0
     - 9.2 (development extraction)
     - 0
     - 0 and not run
     - not read
     - Layouts of revision 2 (``revision_2.rst``)
   * - make-signoff-1
     - one ``make signoff`` from an empty build folder at c5b2439: SIGNOFF PASS, lane and top
     - 27.2 (lane), 27.2 (top)
     - 0
     - 9.5 (lane), 2.3 (top, shift)
     - 0
     - 0 and 0
     - 6,625 (lane), 10,451 (top)
     - One-piece sign-off of revision 2 (``make_signoff_1.rst``, ``make_signoff_1_lane.txt``, ``make_signoff_1_top.txt``, ``timing_tables.rst``)
   * - release-1
     - ``signoff run --release`` on both levels on the build of make-signoff-1, checkout 47b075d: SIGNOFF PASS, lane and top, locked limits compared
     - 27.2 (lane), 27.2 (top)
     - 0
     - 9.5 (lane), 2.3 (top, shift)
     - 0
     - 0 and 0
     - 6,625 (lane), 10,451 (top)
     - Release runs of release 1.0 (``release_1_lane.txt``, ``release_1_top.txt``)
   * - eco-1
     - the ECO flow on a trial patch, release 1.0 top to GDS; ``--only frozen,timing``
     - 27.2
     - 0
     - 9.9
     - 0
     - 0
     - not recorded
     - ECO flow on the trial patch (``eco_1.rst``)
   * - eco-2
     - the ECO on release 1.1's patch, to GDS, own extraction
     - -206.6
     - -35,382
     - 10.9
     - 0
     - 0
     - not recorded
     - new flops piled on a few clock leaves (``eco_2.rst``)
   * - eco-3
     - the same with the new flops spread over 165 leaves; ``--only frozen,timing`` stopped after full and reduced
     - 26.6 (sign-off)
     - 0
     - 10.4 (sign-off)
     - 0
     - 0
     - not recorded
     - setup at SS under release 1.0's margin on a crossing (``eco_2.rst``)
   * - eco-4, eco-signoff-1
     - the ECO with a 30 ps setup margin; whole sign-off of the ECO top: SIGNOFF FAIL on size, clocks (slew) and goals
     - 27.5
     - 0
     - 10.2
     - 0
     - 0
     - 11,290 (top)
     - Release 1.1's ECO and its sign-off (``eco_2.rst``, ``eco_signoff_1.txt``)
   * - eco-5
     - the ECO with the smaller RTL patch and a clock buffer for each group of new flops, own extraction
     - -55.7
     - -1,845.7
     - 10.1
     - 0
     - 0
     - not recorded
     - repair stopped at the default price of a period in area (``eco_3.rst``)
   * - eco-6
     - the same with the repairs' period priced higher, own extraction
     - 21.3
     - 0
     - 10.2
     - 0
     - 0
     - not recorded
     - fabric skew 103.2 ps from the new drivers' own delays (``eco_3.rst``)
   * - eco-7, eco-8
     - weaker buffers and gates a level up; then the choice by arrival with a level up allowed, own extraction
     - 21.3; 0.9
     - 0; 0
     - 10.4; 10.7
     - 0
     - 0
     - not recorded
     - a driver a level up slowed its subtree (``eco_3.rst``)
   * - eco-9, eco-10
     - each new clock driver sized and hung beside the leaves by arrival, own extraction
     - 21.3
     - 0
     - 10.6
     - 0
     - 0
     - not recorded
     - Release 1.1's ECO (``eco_3.rst``)
   * - eco-signoff-2
     - whole sign-off of the ECO top of run eco-10: SIGNOFF FAIL on record only (the figures of run eco-signoff-1, renewed afterwards by run eco-record-2), goals open
     - 27.2
     - 0
     - 11.0
     - 0
     - 0
     - 11,221 (top)
     - Release 1.1's sign-off (``eco_signoff_2.txt``, ``eco_checks_2.txt``)
   * - make-signoff-2
     - one ``make signoff`` from an empty build folder at commit 738621e, exit 0 after 13,025 s: the lane SIGNOFF PASS, the ECO top SIGNOFF OPEN (goals alone), record compared on both, layouts identical to release 1.0 and run eco-10
     - 27.2
     - 0
     - 11.0
     - 0
     - 0
     - 11,221 (top)
     - Release run of release 1.1 (``make_signoff_2.rst``)
   * - eco-11
     - cones paired with the layout's own gates (600 kept, 1,943 pins rewired), repairs as eco-10: 8,820 cells added, 883 moved
     - 21.3
     - 0
     - 10.5
     - 0
     - 0
     - not recorded
     - ECO of release 1.1 (``eco_4.rst``)
   * - eco-12
     - repairs to limit-breaking nets only, the ECO's cells sized first, no release cell larger: 7,545 added, 388 moved
     - 21.3
     - 0
     - 11.1
     - 0
     - 0
     - not recorded
     - ECO of release 1.1 (``eco_4.rst``)
   * - eco-13
     - one gate from the layout's own signal, sizes before buffers: 6,988 added, 378 moved
     - 21.3
     - 0
     - 11.4
     - 0
     - 0
     - not recorded
     - ECO of release 1.1 (``eco_4.rst``)
   * - eco-14
     - last pass of the repair stage on failing paths alone: 6,655 added, 303 moved, setup below the release's margin
     - 4.5
     - 0
     - 10.4
     - 0
     - 0
     - not recorded
     - ECO of release 1.1 (``eco_4.rst``)
   * - eco-15
     - complements of layout gates, last pass on the ECO's cells: 6,790 added, 303 moved
     - 17.1
     - 0
     - 10.5
     - 0
     - 0
     - not recorded
     - ECO of release 1.1 (``eco_4.rst``)
   * - eco-16
     - eco-15 with the routed repair letting the failing paths' cells grow: 6,420 added, 308 moved; sign-off's electrical check found 55 pins over the slew limit
     - 21.3
     - 0
     - 10.4
     - 0
     - 0
     - not recorded
     - ECO of release 1.1, commit e8af0b5 (``eco_4.rst``)
   * - eco-17
     - eco-16 with limits repaired at nine tenths of the slew limit on the routed extraction: 6,499 added, 309 moved
     - 21.3
     - 0
     - 10.4
     - 0
     - 0
     - not recorded
     - ECO of release 1.1, commit 19ff983 (``eco_4.rst``)
   * - make-signoff-3
     - ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder at e8af0b5, stopped during the lane's sign-off once eco-16's electrical failure was known; the lane's run ended: SIGNOFF PASS, 28 checks, lock and record compared
     - 27.2 (lane)
     - 0
     - 9.5 (lane)
     - 0
     - 0
     - not recorded
     - Lane release run (``make_signoff_3_lane.txt``, ``eco_4.rst``)
   * - eco-signoff-3
     - whole sign-off of the ECO top of run eco-17 with ``--record``: SIGNOFF FAIL, 28 checks pass; electrical (21 pins over the slew limit) and the shift hold goal (7.2 ps against 8) fail
     - 27.2
     - 0
     - 7.2
     - 0
     - 0
     - 10,960 (top)
     - Release 1.1's sign-off (``eco_signoff_3.txt``, ``eco_4.rst``)
   * - eco-checks-3
     - the project's checks of the target on run eco-17: all pass
     - 25.7 (flat)
     - 0
     - 9.5 (flat)
     - 0
     - 0
     - not recorded
     - ``eco_checks_3.txt``
   * - eco-18
     - eco-17 with the test controls freed while limits are repaired: 6,658 added, 298 moved; no pin over the slew limit on the layout's extraction; no sign-off run
     - 21.3
     - 0
     - 10.3
     - 0
     - 0
     - not recorded
     - ECO of release 1.1, commit b212ff6 (``eco_4.rst``)
   * - rel11-1
     - release 1.1 with its repairs, laid out by the release flow from its own RTL, the lane's DAC flops tapped three levels above their leaf; lane sign-off PASS; the top's clock check read 89.2 ps of skew within each lane, over 80
     - 24.4 (lane)
     - 0
     - 9.0 (lane)
     - 0
     - 0 and 0 (lane)
     - 6,658 (lane)
     - Release 1.1 repairs (``repairs_1.rst``, ``lane_signoff_rel11_1.txt``)
   * - rel11-2
     - rel11-1 with the DAC flops tapped two levels above their leaf; lane sign-off PASS; top not signed off, its ``fab_clk`` insertion 355.7 ps at SS against 350
     - 12.6 (lane)
     - 0
     - 8.7 (lane)
     - 0
     - 0 and 0 (lane)
     - 6,651 (lane)
     - Release 1.1 repairs (``repairs_1.rst``, ``lane_signoff_rel11_2.txt``)
   * - rel11-3
     - rel11-2 with the top's clock trees rebuilt (fabric test mux SLVT, 50 ps slew aim, late leaves moved up the fabric tree); top sign-off PASS with ``--record`` (29 checks); the project's checks all pass; fab_clk insertion 319.4 ps at SS
     - 44.3 (top)
     - 0
     - 9.1 (top)
     - 0
     - 0
     - 11,132 (top)
     - fab_clk insertion (``clock_fabric_1.rst``, ``top_signoff_rel11_3.txt``, ``checks_rel11_3.txt``)
   * - rel11-4
     - both levels from the RTL of the short-padding repair; the routed hold stage repairs slew with the test controls freed; lane sign-off PASS with ``--record`` (27 checks); top sign-off PASS with ``--record`` (29 checks); the project's checks all pass, ``switch-sim-routed`` with one seed a make job and 10,800 s a seed
     - 24.4 (lane), 77.2 (top)
     - 0
     - 9.0 (lane), 10.5 (top)
     - 0
     - 0
     - 6,654 (lane), 11,503 (top)
     - Frame check at short padding (``repairs_2.rst``, ``lane_signoff_rel11_4.txt``, ``top_signoff_rel11_4.txt``, ``checks_rel11_4.txt``, ``switch_routed_rel11_4.txt``, ``timing_tables_rel11_4.rst``, ``top_cell_units_rel11_4.rst``)
