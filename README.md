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
them (run rel11-3, the flow of commit 4f8f254; 787.2 x 263.9 um,
207,717 um2 in sign-off's figures).

## Status

**Release 1.0 is signed off**: the design, constraints and flow of commit
c5b2439, with its records at commit ac26c64 (section Release 1.0 below).

**Release 1.1 passes the sign-off command on both levels; its release run
is still to come.** It adds the demapper's
frame check, the loss of frame, overflow and far-end restart status, the
mapper's restart mark and the FRAME_ERRORS register (Specification, Marker
and framing, Frame check; Interface, Frame status and recovery), and the
repairs of `runs/repairs_1.rst`: the equalizer's data step and least
`mu_shift`, the transmit halving that keeps every symbol inside the DAC, the
receiver's wait for the channel after a rate switch and a reset (longest
channel delay 100 samples), the padding check and the lane's mark of a lost
symbol in the frame check, the host and AHB outputs closed at the fall of
`fab_rst_n`, the DAC gated by the lane's reset, the converter budgets
counted from the PLL pin and the SRAMs' hold checks derated. Both levels
are laid out by the release flow from release 1.1's own RTL (run rel11-2,
the flow of commit 2891269; `runs/repairs_1.rst`).

Run rel11-3 is run rel11-2 with the top's clock trees rebuilt
(`runs/clock_fabric_1.rst`): the lane's layout and views are byte for byte
those of run rel11-2. Both levels pass the sign-off command with `--record`:

- the lane of run rel11-2: SIGNOFF PASS, 27 checks, setup 12.6 ps at SS,
  hold 8.7 ps at FF (`runs/lane_signoff_rel11_2.txt`);
- the top of run rel11-3: SIGNOFF PASS, 29 checks, setup 44.3 ps, hold
  9.1 ps, mutants 86.7% and 95% (`runs/top_signoff_rel11_3.txt`).

`runs/signoff.csv` holds both levels' figures. Every project check of the
`make signoff` target ran on run rel11-3 and passed, each bad case failing
as expected (`runs/checks_rel11_3.txt`); `make ci` (`.ci/run` with an empty
HOME on a clean clone of commit 4f8f254) passed.

Open for release 1.1:

- the release run (`make signoff SIGNOFF_ARGS=--release` from an empty build
  folder) was not run; the figures above come from one build folder that
  was built stage by stage.
- mutant survivors 2 (the imaginary coefficient's negative saturation in
  lane 7, which no bench link reaches since `mu_shift` below 4 acts as 4)
  and 8 (lane 0's prefix metric squares the other sample's low nibble, and
  on every bench channel the metric at the true boundary is 0 either way)
  have no better test (`runs/mutants.rst`); 9, 14 and 94 stand as reasoned
  there.
- port paths in shift mode at FF read -5.4 ps of hold at `m_axis_tvalid`
  and -4.2 ps at `ahb_hreadyout` in the flat timing, which shows port paths
  for information only; the locked limits give the host ports no budget in
  shift, and sign-off does not judge them there.
- the weaknesses that `runs/repairs_1.rst` lists: the clean-loop decision
  bound closes at W = 12 only, the frame check's padding rule rests on the
  model's evidence, the slower data step needs `rx_train` 200 on the
  model's `quadrature` channel, and an AHB transfer in its data phase at the
  fall of `fab_rst_n` completes after the release without being performed.

| Target, release 1.1 | Limit | Measured | Run |
|---|---|---|---|
| sign-off of the lane, all three modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks, setup 12.6 ps, hold 8.7 ps | rel11-2 (`runs/lane_signoff_rel11_2.txt`) |
| sign-off of the top, all three modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks, setup 44.3 ps, hold 9.1 ps | rel11-3 (`runs/top_signoff_rel11_3.txt`) |
| bench, 12 runs with the 9 tests of the repairs and `rate_timeout_all` | pass, and each new test failing before its repair | 18 of 18 items; each new test failed on the RTL before the repairs (`runs/repairs_1.rst`) | rel11-2 sources, and `make ci` |
| mutants caught (all, control), lines and branches covered | 85%, 70%; 90% | 86.7% and 95% (survivors 2, 8, 9, 14, 94 as in `runs/mutants.rst`); 99.8% and 99.5% | `make ci` at commit 88ee15c; the top's sign-off of rel11-3 the same |
| model: clean loop, DAC peak, equalizer step at every mu_shift | no clip, no wrong decision, loop gain under 1 | met; the decision bound closes at W = 12 only, and W = 9 to 11 rest on 200,000 random symbols | `make model-check` |
| model frame check runs A, B, C | no loss of frame from one fault or from back-pressure; detection within `tx_train` + 129 stored symbols | met | `make model-frames model-frames-bad` |
| lane clock skew within a lane and with its SRAM ports, SS, full | 80 and 100 ps | 68.0 and 68.0 ps | rel11-3 (`make top-clocks`, all modes and corners pass) |
| lane clock insertion from the PLL pin to the DAC flops, SS, full | at most 345 ps | 302.7 ps (289.2 on rel11-2: the 50 ps slew aim reaches the PLL trees too) | rel11-3 (`make top-clocks`) |
| fab_clk insertion and skew, SS, full | 350 and 80 ps | 319.4 and 67.4 ps (355.7, over, and 75.3 on rel11-2) | rel11-3 (`make top-clocks`) |
| shift hold at FF, the top | at least 8 ps | sign-off's hold slack 9.1 ps over all modes at FF; flat timing 8.7 ps between registers | rel11-3 |
| DAC output budget from the PLL pin, SS, full | met | sign-off's slack check passes in full and reduced (74.1 ps of slack on rel11-1; the rel11-3 figure was not read out) | rel11-3 |
| synthesized cells, lane and top | about 30,000 and 16,000 (planned 60,000 and 32,000, ceiling 48,000 for the top) | 40,075 and 47,836 | rel11-3 (sign-off's figures) |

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
takes 45 to 80 minutes and the top's about three hours at 4 jobs. The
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
