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
and M5, with its eight lanes and the 16 SRAMs above them (run eco-10, the
ECO on the top of release 1.0).

## Status

**Release 1.0 is signed off**: the design, constraints and flow of commit
c5b2439, with its records at commit ac26c64 (section Release 1.0 below).

**Release 1.1 is built and not signed off**: its ECO top gives SIGNOFF
OPEN, with the ECO's own goals the only open check. It adds the demapper's frame check, the loss of frame, overflow and far-end
restart status, the mapper's restart mark and the FRAME_ERRORS register
(Specification, Marker and framing, Frame check; Interface, Frame status and
recovery), and it brings the top's shift hold on the scan inputs into the
lanes back above 8 ps. It is made as a functional ECO on the routed top of
release 1.0 (`flow/eco.mk`, `eco/rtl.patch`, `eco/tb.patch`); the lane is
that of release 1.0. Release 1.1 is the design, constraints, flow and
sign-off configuration of commit 738621e. Its release run is run
make-signoff-2 (`runs/make_signoff_2.rst`): one `make signoff` from a clean
checkout of 738621e with an empty build folder, which ended with exit 0
after 13,025 s. It rebuilt release 1.0's lane and top and run eco-10's ECO
top file for file, and gave:

| Level | Result | Report |
|---|---|---|
| `dmt_lane` | SIGNOFF PASS, 28 checks, locked limits and recorded figures compared | `runs/make_signoff_2_lane.txt` |
| `dmt_dsp_eco` | SIGNOFF OPEN, 30 checks pass, locked limits and recorded figures compared; open: goals | `runs/make_signoff_2_top.txt` |

Every project check of the target passed on the ECO's top in the same run.
The figures below come from run make-signoff-2.

Open for release 1.1 (`signoff/pending`):

- goals: the ECO's own goals of at most 6,678 cells added and 668 moved,
  set before the release 1.1 patch was written, are missed with 11,088 and
  1,382. The patch alone builds 6,513 cells of changed cones, and the
  repairs add about 4,000. The goals stay as set, so the ECO's top is
  SIGNOFF OPEN and not signed off.
- The ECO top's release run (`signoff run --release`) was not made, since
  the release bar allows nothing open. The lane's release run on the same
  build gave SIGNOFF PASS (28 checks, `runs/make_signoff_2_lane.txt`).

The top's chain 33 took 507 of the 592 new scan flops, so the top's shift
is 4,139 cycles, 507 more than in release 1.0; balancing the chains is not a
target and was not tried.

| Target, release 1.1 | Limit | Measured | Run |
|---|---|---|---|
| sign-off of the ECO top, all three modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF OPEN (goals alone); 30 checks pass | make-signoff-2 |
| sign-off of the lane (release 1.0's) | SIGNOFF PASS | SIGNOFF PASS, 28 checks | make-signoff-2 |
| top setup slack at SS (full, reduced, shift) | at least 27 ps, release 1.0's margin | 27.2, 36.7, 82.3 ps | make-signoff-2 |
| top hold slack at FF (full, reduced, shift) | at least 8 ps | 11.0, 11.0, 11.0 ps (release 1.0: 11.0, 11.0, 2.3) | make-signoff-2 |
| top IR drop | under 2% | 1.64% | make-signoff-2 |
| synthesized top cells | at most 48,000 | 47,720 | make-signoff-2 |
| clock slew, TT | at most 60 ps | 48.3 ps | make-signoff-2 |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | pass; 11,088 cells added, 4,881 removed, 2,987 resized, 1,382 moved, 27,459 nets rerouted | make-signoff-2 |
| ECO's own goals: cells added, cells moved | at most 6,678 and 668 | 11,088 and 1,382; open | make-signoff-2 |
| final netlist against the patched RTL | proved equal | equal (exit 0); a copy with the `irq` buffer inverted is found different | make-signoff-2 |
| bench, 12 runs with the 7 new tests of the frame check | pass | 18 of 18 items | make-signoff-2 |
| mutants caught (all, control) | 85%, 70% | 93.3%, 95% | make-signoff-2 (`runs/mutants.rst`) |
| RTL lines and branches covered | 90% | 99.6%, 99.4% | make-signoff-2 |
| fab_clk insertion and skew, SS | 350 and 80 ps | 320.2 and 65.3 ps (scan_clk in shift: 66.0 ps) | make-signoff-2 |
| flat timing of both levels, paths between registers | at least 0 | setup 27.0 ps at SS, hold 9.5 ps at FF | make-signoff-2 |
| scan shift through every chain | 36 chains | 36 pass | make-signoff-2 |
| switch simulation on RTL and the routed netlists, reset simulation | pass | pass | make-signoff-2 |
| idle standard-cell power against full-rate load, TT | at most 15% | 5.97% (14.520 of 243.248 mW) | make-signoff-2 |
| SLVT share, all levels | at most 32% | 0.7% | make-signoff-2 |
| hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDF, SDC) | built | built | make-signoff-2 |
| lane clock phases with SDF delays at the lane and SRAM clock pins | no phase under the pin's steady phase less 2 ps | met at SS and FF, no symbol lost; steady duty distortion at most 47.4 ps at SS (steady phase 397 ps) and 23.4 ps at FF (421 ps); the fault run is caught | make-signoff-2 |
| frame check of the reference model, runs A and B | no loss of frame from one fault; detection within `tx_train` + 129 stored symbols | met at every position and phase | make-signoff-2 (`make model-frames`) |

`make eco-tables` wrote the ECO top's timing table
(`runs/timing_tables_eco.rst`) and its table of cells by unit
(`runs/top_cell_units_eco.rst`); run make-signoff-2 wrote the same
tables. The ECO's layout runs are in `runs/eco_3.rst`, and its first
whole sign-off runs in `runs/eco_signoff_2.txt`. Figures of release 1.0 are
in the section below.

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
patches in `eco/` to a copy of the sources, synthesizes it, rebuilds the
changed cones in the routed top, gives the new flops and clock gates their
clock drivers beside the tree's leaves, sized by clock arrival, repairs and
routes them, repairs hold on
the scan inputs into the lanes on the routed extraction, and proves the
final netlist equal to the patched RTL; on the release 1.0 build it takes
about 3 minutes. `make eco-frozen-except` writes the except list of
`signoff/dmt_dsp_eco.toml`. `make signoff` is release 1.1's target: it
rebuilds the release 1.0 levels from a clean checkout, applies the ECO,
runs the sign-off command on the lane and on the ECO's top, the model's
frame check runs, and the project's own checks on the ECO's top (`make
eco-checks`: clock insertion and skew, flat timing of the whole hierarchy,
the switch simulation on RTL, on the routed netlists and with SDF delays,
the reset and scan simulations, idle power, the SLVT share and the hand-off
views), then the timing tables (`make eco-tables`). Each of these checks has
a bad input on which it is seen to fail. It was not run from an empty build
folder for release 1.1. `make signoff-1.0` is release 1.0's target, which
took 8,519 s from an empty build folder with `make -j3 THREADS=4
SIGNOFF_ARGS=--record` (run make-signoff-1). The layouts repeat exactly at
a fixed thread count, and `THREADS=4` is the count of every recorded run.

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
