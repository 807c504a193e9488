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

<img src="runs/top_routed.png" alt="routed top" width="600">

The picture is the routed top, 785.160 x 261.900 um, on M4 and M5, with its
eight lanes and the 16 SRAMs above them (run make-signoff-1).

## Status

**Release 1.0, signed off at commit c5b2439.** One `make signoff` from
an empty build folder (run make-signoff-1) gave SIGNOFF PASS on both levels,
`dmt_lane` and `dmt_dsp`, in modes full, reduced and shift at SS, TT and
FF, on one layout, and every project check of the target passed. The RTL is
revision 2 (Specification, RTL freeze), which closed the second review's
function cases: bin 14 carries one of four codes and a frame start every 32
data symbols, so a lost symbol damages at most the rest of its frame and the
next one; a transfer's end is flushed by a padded symbol after 64 idle
cycles; and each lane tells the PHY its rate on `phy_rate_N` and trains only
after `phy_rate_ack_N`, with a time-out on `fab_clk`. Commits after c5b2439
change documents and records, and add one report target
(`make top-trace-port-hold`) that changes no built file. `signoff run
--release` then gave SIGNOFF PASS on both levels on the build of that run
(Release 1.0 below).

Open in `signoff/pending`, passing sign-off with a thin margin:

- Hold at FF in shift is 2.3 ps on the scan input ports into the lanes,
  above 0 but below the 8 ps of earlier layouts. Traced on one path
  (`runs/port_hold_trace.rst`): the layout picks the port budgets'
  reference register before loading its parasitics, 8 to 12 ps later than
  the one sign-off picks, and the routed clocks ran 14 ps from the
  global-route estimate on that path. The fix needs a new layout of the top,
  which was not made.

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

Figures of runs other than make-signoff-1 were not measured again on the
layout of revision 2. Timing of both levels by mode and corner is in
`runs/timing_tables.rst`, and the run record is `runs/make_signoff_1.rst`.

## Release 1.0

Release 1.0 is the design, constraints and flow of commit c5b2439, with
the records and documents of the commit tagged `release-1.0`, which adds
only the report target above. Its release run is one `make signoff` from a
clean checkout with an empty build folder
(run make-signoff-1, at c5b2439), followed by `signoff run --release` on
both levels on that build folder, from clean checkouts whose changes since
c5b2439 are documents, records and open items only:

| Level | Checkout | Result | Record |
|---|---|---|---|
| `dmt_dsp` | 47b075d | SIGNOFF PASS, 30 checks, locked limits compared, recorded figures within bounds | `runs/release_1_top.txt` |
| `dmt_lane` | 47b075d | SIGNOFF PASS, 28 checks, locked limits compared, recorded figures within bounds | `runs/release_1_lane.txt` |

The lane's first release run, on checkout 47743fe, where no locked limits
were found, passed as well but compared none; it is kept in the same
record. The timing tables of both release runs equal those of
make-signoff-1. Signed off are both levels in all three modes at SS, TT and
FF, and every project check of the `make signoff` target. Open are the two
items above: the lane clock phase with SDF delays, a miss of a project
target, and the thin shift hold on the scan input ports.

## Using it

`make ci` runs the landing checks: the reference model's self-check, the
function checks of the sign-off command (bench, coverage, mutants), the
lane's flow through placement with its equivalence check, the early sign-off
of both levels, the floorplan check and the scan check on a broken chain.
`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command on each level, and runs the project's own checks: clock
insertion and skew, flat timing of the whole hierarchy, the switch
simulation on RTL, on the routed netlists and with SDF delays, the reset and
scan simulations, idle power and the SLVT share. Each of these checks has a
bad input on which it is seen to fail. It also builds the hand-off views
(`make views`) and writes the timing tables and the top's cells by unit into
`build/tables`. `make -j3 THREADS=4 SIGNOFF_ARGS=--record signoff` from an
empty build folder took 8,519 s (2 h 22 min) on this machine (run make-signoff-1). The
layouts repeat exactly at a fixed thread count, and `THREADS=4` is the count
of every recorded run.

Release 1.1 is made as an ECO on the routed top of release 1.0
(`flow/eco.mk`), so the release's RTL, bench and layout scripts stay as they
are. After `make top-route top-gds`, `make eco-gds eco-equivalence` applies
the patches in `eco/` to a copy of the sources, synthesizes it, rebuilds the
changed cones in the routed top, repairs and routes them, repairs hold on
the scan inputs into the lanes on the routed extraction, and proves the
final netlist equal to the patched RTL. `make eco-frozen-except` writes the
except list of `signoff/dmt_dsp_eco.toml`. The flow was developed on a trial
patch (`runs/eco_1.rst`).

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
| `rtl/` | SystemVerilog of both levels and the shared wrappers |
| `model/` | bit-exact reference model and the vector generator |
| `tb/` | testbench and the project's own simulations |
| `tests/` | vectors and bad inputs that the project writes, and the simulation targets |
| `constraints/` | SDC of both levels for every mode |
| `flow/` | layout scripts of both levels, one per stage, and the measurement scripts |
| `tools/` | tool commands and the synthesis script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
