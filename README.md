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

<img src="runs/top_rel11_routed.png" alt="routed top of release 1.1" width="600">

The picture is the routed top of release 1.1, on M4 and M5, with its eight lanes along the south edge and the 16 SRAMs above
them (run rel11-4, the RTL of commit d289bd8 and the flow of commit
addb6d3; a die of 788.8 x 263.0 um in the layout).

## Status

**Release 1.0 is signed off**: the design, constraints and flow of commit
c5b2439, with its records at commit ac26c64 (section Release 1.0 below).

**Release 1.1 is laid out again for the frame check at short padding
(run rel11-4), and both levels pass the sign-off command (SIGNOFF PASS, all
three modes); the release run from an empty build folder is still to
come.** It adds the demapper's
frame check, the loss of frame, overflow and far-end restart status, the
mapper's restart mark and the FRAME_ERRORS register (Specification, Marker
and framing, Frame check; Interface, Frame status and recovery), and the
repairs of `runs/repairs_1.rst`: the equalizer's data step and least
`mu_shift`, the transmit halving that keeps every symbol inside the DAC, the
receiver's wait for the channel after a rate switch and a reset (longest
channel delay 100 samples), the padding check and the lane's mark of a lost
symbol in the frame check, the host and AHB outputs closed at the fall of
`fab_rst_n`, the DAC gated by the lane's reset, the converter budgets
counted from the PLL pin and the SRAMs' hold checks derated.

Run rel11-4 adds the repair of `runs/repairs_2.rst`: a far end reset alone
that idled was never reported at 66 bits a symbol and W = 12, since its
stale training passed the padding check. The lane now sends a training
symbol between a frame start and a padded symbol and marks every stored
symbol that follows a training symbol (bit 63), and a padded symbol right
after a frame start without that mark has bad padding, so the detection
rests on the codes alone. Both levels are laid out again by the release
flow from that RTL (RTL of commit d289bd8, flow of commit addb6d3, whose
routed hold stage now also repairs slew on the routes' own extraction with
the test controls freed). Results:

- the lane: SIGNOFF PASS with `--record`, 27 checks, setup 24.4 ps at SS,
  hold 9.0 ps at FF, mutants 86.7% and 95% (`runs/lane_signoff_rel11_4.txt`);
  with the bench of commit 4090239, which also compares every
  training symbol at the DAC with the model's, the lane's mutants read 90%
  and 95% (`runs/mutants.rst`);
- the top: SIGNOFF PASS with `--record` (`signoff run -j 6 --record` at
  commit 0e1ffc5, 29 checks, 13,858 s), setup 77.2 ps at SS and hold 10.5 ps
  at FF in every mode, mutants 86.7% and 95% (survivors 2, 7, 8, 13 and 94,
  the survivors of run rel11-3 under new numbers), coverage passed
  (`runs/top_signoff_rel11_4.txt`; both levels by mode and corner in
  `runs/timing_tables_rel11_4.rst`, the top's cells by unit in
  `runs/top_cell_units_rel11_4.rst`). The layout is the build of run
  rel11-4, its GDS and views written again from the same stage databases.
- the project's checks of the `make signoff` target on run rel11-4
  (`runs/checks_rel11_4.txt`): every one passed, each bad case failing as
  expected. Clock check in every mode and corner,
  flat timing (setup 24.4 ps at SS, hold 9.0 ps at FF between registers),
  switch simulations on the RTL and with SDF delays (steady duty
  distortion at most 45.4 ps at SS and 26.4 ps at FF), reset X checks, scan (36 chains), idle power 5.95%,
  SLVT 0.7%, views, the model's frame runs with their planted faults, and
  `make bench-width12`; `switch-sim-routed` passed all three seeds
  (shortest phase 444 ps, no symbol lost) once it ran each seed as a make
  job of its own under a limit of 10,800 s (commit 23475fd,
  `runs/switch_routed_rel11_4.txt`; 6,173 to 6,892 s a seed), since with the
  lanes' equalizer, FFT and IFFT toggling every cycle the routed netlists
  simulate about 12 to 16 ns a second, and the 900 s limit had stopped each
  seed after about 3 us; the timing tables and their bad input, and the
  top's cells by unit, were written after the top's sign-off;
- `make ci` (`.ci/run`'s `make ci` with an empty HOME on a clean clone of
  commit 8a881e2, at 4 sign-off jobs rather than 8 since the top's sign-off
  ran beside it) passed in 49 minutes.

Open for release 1.1:

- why the routed switch simulation runs about a hundred times slower than
  release 1.0's (99 s for three seeds) was not found: release 1.0's
  netlists were not run again beside these to compare their activity.
- the release run (`make signoff SIGNOFF_ARGS=--release` from an empty build
  folder) was not run; the figures above come from one build folder that
  was built stage by stage.
- mutant survivors of the top's draw (2, 7, 8, 13 and 94 of run rel11-4,
  reasoned in `runs/mutants.rst`), and of the lane's draw of run rel11-4 (5, 13 and
  17 reasoned, 106 equivalent) have no better test.
- port paths in shift mode at FF read negative hold in the flat timing
  (-11.8 ps at `ahb_hrdata[27]` on run rel11-4), which shows port paths for
  information only; the locked limits give the host ports no budget in
  shift, and sign-off does not judge them there.
- the weaknesses that `runs/repairs_1.rst` and `runs/repairs_2.rst` list:
  the clean-loop decision bound closes at W = 12 only, the slower data step
  needs `rx_train` 200 on the model's `quadrature` channel, an AHB transfer
  in its data phase at the fall of `fab_rst_n` completes after the release
  without being performed, the short-padding case runs at W = 12 only at 66
  bits a symbol, and a far end of release 1.0 that sends a padded symbol
  right after a frame start makes a frame error here.

| Target, release 1.1 | Limit | Measured | Run |
|---|---|---|---|
| sign-off of the lane, all three modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks, setup 24.4 ps, hold 9.0 ps | rel11-4 (`runs/lane_signoff_rel11_4.txt`) |
| sign-off of the top, all three modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks, setup 77.2 ps, hold 10.5 ps | rel11-4 (`runs/top_signoff_rel11_4.txt`) |
| bench, 12 runs with the tests of the repairs and `idle_66_bits` | pass, and each new test failing before its repair | 18 of 18 items; `idle_66_bits` failed at W = 12 before the repair (`runs/repairs_2.rst`) | rel11-4, and `make ci` |
| the idle far end at 66 bits a symbol, W = 12 (`make bench-width12`) | report within `tx_train` + 129 stored symbols | every shift 1 to 35 reports within 9 stored symbols | rel11-4 sources |
| mutants caught (all, control), lines and branches covered | 85%, 70%; 90% | top 86.7% and 95% (survivors 2, 7, 8, 13, 94); lane 90% and 95% with the bench of commit 4090239; top coverage 99.8% and 99.6% (lines and branches) | rel11-4 sign-off runs, `runs/mutants.rst` |
| model: clean loop, DAC peak, equalizer step at every mu_shift | no clip, no wrong decision, loop gain under 1 | met; the decision bound closes at W = 12 only, and W = 9 to 11 rest on 200,000 random symbols | `make model-check` |
| model frame check runs A, B, C | no loss of frame from one fault or from back-pressure; detection within `tx_train` + 129 stored symbols | met, the idle far end at 66 bits within 12 stored symbols | `make model-frames model-frames-bad` |
| lane clock skew within a lane and with its SRAM ports, SS, full | 80 and 100 ps | 66.8 and 73.6 ps | rel11-4 (`make top-clocks`, all modes and corners pass) |
| lane clock insertion from the PLL pin to the DAC flops, SS, full | at most 345 ps | 290.4 ps | rel11-4 (`make top-clocks`) |
| fab_clk insertion and skew, SS, full | 350 and 80 ps | 312.3 and 66.3 ps | rel11-4 (`make top-clocks`) |
| shift hold at FF, the top | at least 8 ps | 10.5 ps in sign-off's slack check in shift; flat timing 9.0 ps between registers | rel11-4 |
| lane clock phases in the switch simulation, routed netlists without delays | at least 444 ps | 444 ps, no symbol lost, three seeds | rel11-4 (`make switch-sim-routed`, `runs/switch_routed_rel11_4.txt`) |
| slew on every pin, SS | at most 320 ps | sign-off's electrical check passes on both levels | rel11-4 |
| synthesized cells, lane and top | about 30,000 and 16,000 (planned 60,000 and 32,000, ceiling 48,000 for the top) | 39,508 and 47,796 in synthesis's own count | rel11-4 |

The ECO of release 1.1 on the routed top of release 1.0 (`flow/eco.mk`,
`flow/eco/`, `flow/release.mk`, `eco/rtl.patch`, `eco/tb.patch`,
`signoff/dmt_dsp_eco.toml`, `designs/dmt_dsp_eco.json`, records in
`runs/eco_*.rst`) is no longer part of the build: its RTL is folded into
`rtl/` and `tb/`, and its scripts and patches run at commit 1bec4a3, where
`make eco-gds eco-equivalence` applies them to release 1.0's build. Its last
whole sign-off (run eco-signoff-3, on run eco-17) gave SIGNOFF FAIL with 28
checks passing.

## Release 1.0

Release 1.0 is the design, constraints and flow of commit c5b2439, with
its records and documents at commit ac26c64, which adds only a report
target (`make top-trace-port-hold`) and changes no built file. Its release
run is one `make signoff` from a clean checkout with an empty build folder
(run make-signoff-1, the `make signoff` of commit c5b2439),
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

`make ci` runs the landing checks: the reference model's self-check and
the bounds of the lane's numerics (each seen to fail with the old transmit
scale and the old equalizer step), the function checks of the sign-off
command on the design (bench, coverage, mutants), the lane's flow through
placement with its equivalence check, the early sign-off of both levels,
the floorplan check and the checks of the project's own scripts on bad
inputs.

`make signoff` is the release run: from a clean checkout it synthesizes
and lays out the lane and the top, runs the sign-off command on each, the
model's frame check runs (`make model-frames model-frames-bad`, about 12
minutes on 4 jobs) and the project's own checks of the targets that the
command does not measure (clock insertion and skew, flat timing of the
whole hierarchy, the switch simulation on RTL, on the routed netlists and
with SDF delays, the reset and scan simulations, idle power, the SLVT share
and the hand-off views), then the timing tables. Each of these checks has a
bad input on which it is seen to fail. `SIGNOFF_ARGS` passes options to both
levels' sign-off runs (`--release` for a release run, `--record` to renew
`runs/signoff.csv`). The layout of both levels takes about 20 minutes from
an empty build folder (`make -j3 THREADS=4 top-gds`); the lane's sign-off
takes 45 to 80 minutes and the top's three to four hours at 4 to 6 jobs;
`switch-sim-routed` takes about two hours a seed, so give `make signoff` -j3
or more to run its three seeds side by side. The
layouts repeat exactly at a fixed thread count, and `THREADS=4` is the
count of every recorded run. The count is one of every layout stage's
settings, so a make call with another count lays the stages out again.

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
| `eco/` | the RTL and bench patches of release 1.1's ECO, which run at commit 1bec4a3 |
| `model/` | bit-exact reference model, its numeric bounds and frame check runs, and the vector generator |
| `tb/` | testbench and the project's own simulations |
| `tests/` | vectors and bad inputs that the project writes, and the simulation targets |
| `constraints/` | SDC of both levels for every mode |
| `flow/` | layout scripts of both levels, one per stage, the measurement scripts, and the ECO's stages of commit 1bec4a3 |
| `tools/` | tool commands and the synthesis script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
