# DMT transceiver DSP

The digital core of an eight-lane short-reach optical transceiver in ASAP7.
Each lane carries a DFT-spread DMT link both ways at up to 4.5 Gb/s: a
4- and 8-point subband spreader, a 32-sample real IFFT with a cyclic prefix
toward the DAC, and prefix timing, FFT, a one-tap LMS equalizer and a
despreading slicer from the ADC. One hardened lane partition, `dmt_lane`, is
placed eight times in a row along the south edge of the top, `dmt_dsp`,
which holds the AHB-Lite registers, the 64-bit AXI4-Stream host ports, the
bit-loading mappers, the lane clock switches and 16 two-clock SRAMs. The
lanes run at 1.125 GHz (`pll_a`, mode full) or 750 MHz (`pll_b`, mode
reduced), the fabric at 1.0 GHz, and scan shifts at 200 MHz (mode shift).

<img src="runs/top_eco_routed.png" alt="routed top of release 1.1" width="600">

The picture is the routed top of release 1.1, 785.160 x 261.900 um, on M4
and M5, with its eight lanes and the 16 SRAMs above them (run eco-17, the
ECO on the top of release 1.0, commit 19ff983).

## Status

**Release 1.0 is signed off**: the design, constraints and flow of commit
c5b2439, with its records at commit ac26c64 (section Release 1.0 below).

**Release 1.1 is built and not signed off.** It adds the demapper's frame
check, the loss of frame, overflow and far-end restart status, the mapper's
restart mark and the FRAME_ERRORS register (Specification, Marker and
framing, Frame check; Interface, Frame status and recovery), and its own
goal is to bring the top's hold at FF in shift back to 8 ps or more (2.3 ps
in release 1.0, on the scan inputs into the lanes; 7.2 ps on run eco-17,
below). It is made as a functional ECO on the routed top of release 1.0 (`flow/eco.mk`,
`eco/rtl.patch`, `eco/tb.patch`); the lane is that of release 1.0.

Since run make-signoff-2, the ECO keeps 600 gates of the release layout in
place with a new function, rewires only the inputs where the changed cones
part from the layout's, and repairs only what a limit asks for
(`runs/eco_4.rst`). Its layout (run eco-17, commit 19ff983) adds 6,499
cells and moves 309 release cells, inside the ECO's own goals of 6,678 and
668, where run eco-10 of make-signoff-2 added 11,088 and moved 1,382.

The whole sign-off run of that ECO top (run eco-signoff-3, `signoff run -j 4
--record signoff/dmt_dsp_eco.toml` in the build folder at commit 34dcbef,
`runs/eco_signoff_3.txt`) gave SIGNOFF FAIL with 28 checks passing and two
failing:

- electrical: 21 pins over the 320 ps slew limit at SS, up to 334 ps, on
  scan-enable nets that took new scan flops. The layout's timer had given
  them 33 ps, since `scan_en` is held by case analysis in every mode. The
  fix, the ECO's limit repair with the test controls freed (run eco-18, in
  the flow at this README's commit), leaves no pin over the limit on the
  layout's own extraction, which reads the same 21 pins on eco-17. Run
  eco-18 adds 6,658 cells and moves 298, inside the goals, and the frozen
  check passes on it (`signoff run --only frozen`); it has had no whole
  sign-off run.
- goals, hold in shift at FF: 7.2 ps against the ECO's own goal of 8 ps, on
  the path from `ahb_hwdata[27]` through its new port buffer to the new flop
  `u_regs.write_data[27]` (the layout's extraction read 10.4 ps, with
  another register as the port budgets' reference). Not repaired yet; the
  ECO's other goals pass (6,499 cells added, 309 moved).

Every other check passed on eco-17, among them frozen, slack in every mode
and corner, DRC, LVS, IR, clocks, mutants and coverage (figures below). The
project's checks of the target ran on eco-17 (run eco-checks-3,
`runs/eco_checks_3.txt`) and all passed. The lane's sign-off with
`--release` from an empty build folder passed on this machine (run
make-signoff-3, `runs/make_signoff_3_lane.txt`). Run make-signoff-2
(`runs/make_signoff_2.rst`) is the last whole `make signoff` from an empty
build folder, on the ECO of run eco-10. `runs/signoff.csv` holds run
eco-signoff-3's figures of the ECO top.

Open for release 1.1 (`signoff/pending` lists the first two):

- electrical on the ECO top: fixed in the flow (run eco-18), not signed off.
- the ECO's goal of 8 ps hold at FF in shift: 7.2 ps on eco-17.
- the release run of release 1.1 (`make signoff SIGNOFF_ARGS=--release`
  from an empty build folder).
- The ECO top's chain 33 took most of the 592 new scan flops (4,142 flops,
  510 more shift cycles than release 1.0); balancing the chains was not
  tried.

| Target, release 1.1 | Limit | Measured | Run |
|---|---|---|---|
| sign-off of the ECO top, all three modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF FAIL: electrical, goals (shift hold); 28 checks pass | eco-signoff-3 (eco-17) |
| slew on every pin, SS | at most 320 ps | 334 ps on 21 pins (eco-17); none over it on the layout's extraction of eco-18 | eco-signoff-3; eco-18 |
| ECO's own goals: cells added, cells moved | at most 6,678 and 668 | 6,499 and 309 (eco-17); 6,658 and 298 (eco-18) | eco-signoff-3; eco-18 |
| ECO's own goal: hold at FF in shift | at least 8 ps | 7.2 ps (eco-17) | eco-signoff-3 |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | pass on eco-17 and on eco-18 | eco-signoff-3; eco-18 (`--only frozen`) |
| top setup slack at SS (full, reduced, shift) | at least 27 ps, release 1.0's margin | 27.2, 36.7, 80.0 ps | eco-signoff-3 |
| top hold slack at FF (full, reduced, shift) | at least 8 ps | 10.3, 10.3, 7.2 ps | eco-signoff-3 |
| top IR drop | under 2% | 1.63% | eco-signoff-3 |
| synthesized top cells | at most 48,000 | 47,720 | eco-signoff-3 |
| clock slew, TT | at most 60 ps | 55.7 ps | eco-signoff-3 |
| DRC, LVS, routing | clean | clean | eco-signoff-3 |
| bench, 12 runs with the 7 new tests of the frame check | pass | 18 of 18 items | eco-signoff-3 |
| mutants caught (all, control) | 85%, 70% | 93.3%, 95% (survivors 9, 14, 94 as in `runs/mutants.rst`) | eco-signoff-3 |
| RTL lines and branches covered | 90% | 99.6%, 99.4% | eco-signoff-3 |
| fab_clk insertion and skew, SS | 350 and 80 ps | 325.7 and 71.0 ps (scan_clk in shift: 71.7 ps) | eco-checks-3 |
| flat timing of both levels, paths between registers | at least 0 | setup 25.7 ps at SS, hold 9.5 ps at FF | eco-checks-3 |
| scan shift through every chain | 36 chains | 36 pass | eco-checks-3 |
| switch simulation on RTL and the routed netlists, reset simulation | pass | pass | eco-checks-3 |
| lane clock phases with SDF delays at the lane and SRAM clock pins | no phase under the pin's steady phase less 2 ps | met at SS and FF; steady duty distortion at most 47.4 ps at SS and 23.4 ps at FF | eco-checks-3 |
| idle standard-cell power against full-rate load, TT | at most 15% | 5.95% (14.463 of 243.063 mW) | eco-checks-3 |
| SLVT share, all levels | at most 32% | 0.7% | eco-checks-3 |
| final netlist against the patched RTL | proved equal | equal on eco-16, eco-17 (and a bad copy found different) | `make eco-equivalence` |
| frame check of the reference model, runs A and B | no loss of frame from one fault; detection within `tx_train` + 129 stored symbols | met (make-signoff-2; the model is unchanged) | make-signoff-2 |

## Release 1.0

Release 1.0 is the design, constraints and flow of commit c5b2439, with
its records and documents at commit ac26c64, which adds only a report
target (`make top-trace-port-hold`) and changes no built file. Its release
run is one `make signoff` from a clean checkout with an empty build folder
(run make-signoff-1, at c5b2439; the target is now `make signoff-1.0`),
followed by `signoff run --release` on both levels on that build folder,
from clean checkouts whose changes since c5b2439 are documents, records and
open items only:

| Level | Checkout | Result | Record |
|---|---|---|---|
| `dmt_dsp` | 47b075d | SIGNOFF PASS, 30 checks, locked limits compared, recorded figures within bounds | `runs/release_1_top.txt` |
| `dmt_lane` | 47b075d | SIGNOFF PASS, 28 checks, locked limits compared, recorded figures within bounds | `runs/release_1_lane.txt` |

The lane's first release run, on checkout 47743fe, where no locked limits
were found, passed as well but compared none; it is kept in the same
record. Signed off are both levels in all three modes at SS, TT and FF, and
every project check of the target. Release 1.0 left the shift hold on the
scan inputs into the lanes at 2.3 ps at FF (`runs/port_hold_trace.rst`),
which release 1.1 addresses. Its figures:

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off of both levels, all three modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, lane and top | make-signoff-1 |
| lane payload rate | at least 4.0 bits a lane cycle | 4.0 | make-signoff-1 (bench workload) |
| lane setup slack at SS (full, reduced, shift) | at least 0 | 27.2, 72.4, 136.0 ps | make-signoff-1 |
| lane hold slack at FF | at least 0 | 9.5 ps | make-signoff-1 |
| top setup slack at SS (full, reduced, shift) | at least 0 | 27.2, 36.7, 81.9 ps | make-signoff-1 |
| top hold slack at FF (full, reduced, shift) | at least 0 | 11.0, 11.0, 2.3 ps | make-signoff-1 |
| flat timing of both levels, paths between registers, 9 mode and corner runs | at least 0 | setup 27.0 ps at SS, hold 9.5 ps at FF | make-signoff-1 (`make top-flat-timing`) |
| lane clock to the DAC flops, inside the lane, SS | about 185 ps | 128.2 ps | make-signoff-1 (`make lane-clocks`) |
| lane clock skew inside the lane, SS | at most 80 ps | 50.5 ps | make-signoff-1 (`make lane-clocks`) |
| lane clock insertion from the pll pin to the DAC flops, SS (full, reduced) | at most 345 ps | 291.0, 288.5 ps | make-signoff-1 (`make top-clocks`) |
| lane clock insertion to any lane flop or SRAM port, SS, full | at most 595 ps | 340.9 ps | make-signoff-1 (`make top-clocks`) |
| lane clock skew, within a lane and with its SRAM ports, SS | 80 and 100 ps | 67.9 and 67.9 ps | make-signoff-1 (`make top-clocks`) |
| fab_clk insertion and skew, SS | 350 and 80 ps | 309.6 and 57.0 ps | make-signoff-1 (`make top-clocks`) |
| slew on every pin, SS | at most 320 ps | 279 ps (top), lane passed | make-signoff-1 |
| static IR drop, lane and top | 1% and 2% | 0.47%; 1.63% VDD, 1.59% VSS | make-signoff-1 |
| DRC, LVS, routing of both levels | clean | clean | make-signoff-1 |
| SLVT share, all levels | at most 32% | 0.7% | make-signoff-1 (`make slvt-share`) |
| idle standard-cell power against full-rate load, TT | at most 15% | 5.46% (13.234 of 242.510 mW) | make-signoff-1 (`make idle-power`), `runs/idle_power.rst` |
| lane clock phases in the switch simulation, RTL and routed netlists | at least 444 ps | 444 ps, no symbol lost | make-signoff-1 (`make switch-sim`, `make switch-sim-routed`) |
| lane clock phases with SDF delays at the lane and SRAM clock pins (SS, FF) | no phase under the pin's steady phase less 2 ps | met, no symbol lost; steady duty distortion at most 47.4 ps at SS and 23.4 ps at FF (steady phases 397 and 421 ps) | make-signoff-1 (`make switch-sim-sdf`) |
| control outputs known after reset | all | all, both levels | make-signoff-1 (`make xreset-sim`) |
| scan shift through every chain | 36 chains | 36 pass (routed netlists) | make-signoff-1 (`make scan-sim`) |
| mutants caught (all, control) | 85%, 70% | 93.3%, 80% | make-signoff-1 (top bench) |
| RTL lines and branches covered | 90% | 99.8%, 99.5% | make-signoff-1 (top bench) |
| lane outline | at most 12,050 um2 | 11,825 um2 (62.748 x 188.460 um) | make-signoff-1 |
| top outline | at most 208,100 um2 | 205,633 um2 (785.160 x 261.900 um) | make-signoff-1 |
| lane cells (W = 10) | about 30,000 | 39,281 synthesized | make-signoff-1 |
| top cells | about 16,000 | 44,861 synthesized (Specification, section Top cells by unit) | make-signoff-1 |
| lane utilization | 58% | 57.9% at the floorplan | lane flow, commit 7719b55 |
| top utilization | 52% | 52.0% at the floorplan | top flow, commit b466aef |
| channels between lanes | at most 12 um | 11.556 um (pitch 74.304 um, lane 62.748 um) | make-signoff-1 |

Timing of both levels by mode and corner is in `runs/timing_tables.rst`,
and the run record is `runs/make_signoff_1.rst`.

## Using it

`make ci` runs the landing checks: the reference model's self-check, the
function checks of the sign-off command on release 1.0's design (bench,
coverage, mutants) and on release 1.1's patched design (bench), the lane's
flow through placement with its equivalence check, the early sign-off of
both levels and of the ECO's top, the floorplan check and the checks of the
project's own scripts on bad inputs.

Release 1.1 is made as an ECO on the routed top of release 1.0
(`flow/eco.mk`, `flow/release.mk`), so the release's RTL, bench and layout
scripts stay as they are. `make eco-gds eco-equivalence` applies the
patches in `eco/` to a copy of the sources and synthesizes it; compares the
fan-in cones of every register, macro pin and output with the release's;
keeps the routed top's own gates where a changed cone lines up with them
and rewires only their differing inputs, builds the rest of the changed
cones from the new netlist, and checks the patched netlist by simulation at
every endpoint and by proof at each changed one before it is applied
(`flow/eco/cones.py`); gives the new flops and clock gates their clock
drivers beside the tree's leaves, sized by clock arrival; repairs the nets
that break a limit, setup with no release cell made larger, and hold;
routes incrementally, repairs again on the routed extraction, including
hold on the scan inputs into the lanes; and proves the final netlist equal
to the patched RTL. On the release 1.0 build it takes about 5 minutes.
`make eco-cones-bad` plants a wrongly rewired pin that the patch's check
must stop. `make eco-frozen-except` writes the except list of
`signoff/dmt_dsp_eco.toml`. `make signoff` is release 1.1's target: it
rebuilds the release 1.0 levels from a clean checkout, applies the ECO,
runs the sign-off command on the lane and on the ECO's top, the model's
frame check runs, and the project's own checks on the ECO's top (`make
eco-checks`: clock insertion and skew, flat timing of the whole hierarchy,
the switch simulation on RTL, on the routed netlists and with SDF delays,
the reset and scan simulations, idle power, the SLVT share and the hand-off
views), then the timing tables (`make eco-tables`). Each of these checks has
a bad input on which it is seen to fail. `SIGNOFF_ARGS` passes options to
both levels' sign-off runs (`--release` for a release run). `make
signoff-1.0` is release 1.0's target, which took 8,519 s from an empty
build folder with `make -j3 THREADS=4 SIGNOFF_ARGS=--record` (run
make-signoff-1). The layouts repeat exactly at a fixed thread count, and
`THREADS=4` is the count of every recorded run.

The integration notes for a chip team are in `doc/integration.rst`.

The project needs the machine's `signoff` command, the ASAP7 kit in
`$PDK_ROOT/asap7` with its flow platform in `$FLOW_HOME/platforms/asap7`,
and the synthesis, layout, simulation and equivalence tools that `tools/`
names, with their versions and the steps they run (`tools/README.rst`).
Python 3 with NumPy runs the reference model, and OpenROAD and KLayout the
reports, pictures and the GDS merge.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, model, design review, integration notes |
| `rtl/` | SystemVerilog of both levels and the shared wrappers, as in release 1.0 |
| `eco/` | release 1.1's RTL and bench patches, and the model's frame check targets |
| `model/` | bit-exact reference model and the vector generator |
| `tb/` | testbench and the project's own simulations |
| `tests/` | vectors and bad inputs that the project writes, and the simulation targets |
| `constraints/` | SDC of both levels for every mode |
| `flow/` | layout scripts of both levels, one per stage, the ECO's stages and the measurement scripts |
| `tools/` | tool commands and the synthesis script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
