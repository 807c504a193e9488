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

<img src="runs/lane_routed.png" alt="routed lane" height="300">

The picture is the routed lane, 62.7 x 188.5 um (run lane-route-1).

## Status

**Not signed off at this commit.** Both levels gave SIGNOFF PASS in whole
runs at commit ffeba25 (lane-route-5 and top-signoff-2). Revision 2 then
changed the RTL of both levels for three cases of the design review
(Specification, RTL freeze): bin 14 carries one of four codes and a frame
start every 32 data symbols, so a lost symbol damages at most the rest of
its frame and the next one; a transfer's end is flushed by a padded symbol
after 64 idle cycles; and each lane tells the PHY its rate on `phy_rate_N`
and trains only after `phy_rate_ack_N`, with a time-out on `fab_clk` that
returns a lane to `pll_a` and drops its host beats. Both levels were laid
out again on this RTL (runs lane-route-6 and top-route-2 to top-route-4,
record `runs/revision_2.rst`) and judged by parts of the sign-off command.
The lane passed every part that was run. The top met setup and hold in
every mode and corner and passed DRC and LVS, but failed slew on 89 pins of
one `scan_en` branch (371 ps against 320 ps) and static IR drop (2.02%
against 2%). The bench runs of revision 2 (`lost_symbol`, `padding`,
`phy_rate`, `one_sided_reset`) pass and are listed for sign-off, each seen
to fail on a planted fault and on the RTL of ffeba25. No whole
run of either level and no one-piece `make signoff` from an empty build
folder have been made on this RTL. Items still open are in
`signoff/pending`.

<img src="runs/top_routed.png" alt="routed top" width="700">

The picture is the routed top, 785.3 x 261.9 um, on M4 and M5 (run
top-route-4, revision 2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane payload rate | at least 4.0 bits a lane cycle | 4.0000 | bench workload, top-signoff-2 |
| sign-off of both levels, all three modes | SIGNOFF PASS | not run on revision 2; SIGNOFF PASS, both levels, at ffeba25 | lane-route-5, top-signoff-2 |
| lane setup slack at SS (full, reduced, shift) | at least 0 | 27.2, 72.4, 136.0 ps | lane-route-6 (`make lane-timing`, and sign-off's slack check) |
| lane hold slack at FF | at least 0 | 9.5 ps | lane-route-6 |
| top setup slack at SS (full, reduced, shift) | at least 0 | 27.0, 36.6, 78.7 ps | top-route-4 (sign-off's slack check) |
| top hold slack at FF | at least 0 | 8.4 ps | top-route-4 |
| flat timing of both levels, paths between registers, 9 mode and corner runs | at least 0 | setup 29.5 ps at SS, hold 8.3 ps at FF | `make top-flat-timing`, commit 86f0318 |
| lane clock to the DAC flops, inside the lane, SS | about 185 ps | 126 ps | lane-route-2, `make lane-clocks` |
| lane clock skew inside the lane, SS | at most 80 ps | 53.9 ps | lane-route-2, `make lane-clocks` |
| lane static IR drop | at most 1% | 0.35% | lane-route-2 |
| lane clock insertion from the pll pin to the DAC flops, SS (full, reduced) | at most 345 ps | 288.9, 286.2 ps | `make top-clocks`, commit af45c39 |
| lane clock insertion to any lane flop or SRAM port, SS | at most 595 ps | 342.2 ps | `make top-clocks`, commit af45c39 |
| lane clock skew, within a lane and with its SRAM ports, SS | 80 and 100 ps | 70.8 and 70.8 ps | `make top-clocks`, commit af45c39 |
| fab_clk insertion and skew, SS | 350 and 80 ps | 313.1 and 64.0 ps | `make top-clocks`, commit af45c39 |
| DRC, LVS, routing of both levels | clean | lane clean (lane-route-6); top DRC and LVS clean (top-route-4) | sign-off's checks by parts, runs/revision_2.rst |
| top slew on every pin, SS | at most 320 ps | 371 ps on 89 scan_en pins; open | top-route-4 |
| top static IR drop | at most 2% | 2.02%; open | top-route-4 |
| SLVT share, all levels | at most 32% | 0.8% | `make slvt-share`, commit 5e33400 |
| idle standard-cell power against full-rate load | at most 15% | 4.77% (11.52 of 241.25 mW, estimate at TT) | `make idle-power` on the routed netlists, commit 5e33400 |
| lane clock phases in the switch simulation, RTL and routed netlists | at least 444 ps | 444 ps, no symbol lost | `make switch-sim` at commit 2c423cf, `make switch-sim-routed` at commit 8f9dae1, both on RTL 710d60e |
| control outputs known after reset | all | all, both levels | `make xreset-sim`, commit 2c423cf (RTL 710d60e) |
| scan shift through every chain | 36 chains | 36 pass (routed netlists) | `make scan-sim`, commit 8f9dae1 |
| mutants caught (all, control) | 85%, 70% | top 93.3%, 80%; lane 93.3%, 95% | sign-off's mutants check, bench of 8562354 |
| RTL lines and branches covered at this commit | 90% | top 99.8%, 99.5%; lane 99.7%, 99.1% | sign-off's coverage check, bench of 8562354 |
| RTL lines and branches covered | 90% | passes | top-signoff-2 |
| lane utilization | 58% | 57.9% at the floorplan | lane flow, commit 7719b55 |
| top utilization | 52% | 52.0% at the floorplan | top flow, commit b466aef |
| channels between lanes | at most 12 um | 11.61 um | top flow, commit b466aef |
| lane cells (W = 10) | about 30,000 | 39,281 synthesized | lane-route-6 |
| lane outline | at most 12,050 um2 | 11,825 um2 | lane-route-6 |
| top cells | about 16,000 | 45,397 synthesized | top-route-2 |
| top outline | at most 208,100 um2 | 205,676 um2 | top-route-2 to top-route-4 |
| lane clock phases with SDF delays at the lane and SRAM clock pins (SS, FF) | at least 444 ps | 398, 419 ps, all steady duty distortion; open | `make switch-sim-sdf`, layout of ffeba25, `runs/switch_sim_sdf.rst` |

Rows that name a run or commit from before revision 2 (ffeba25 and older)
were not measured again on the RTL of revision 2. The bench's lane payload
rate, coverage and mutants at this commit are those of the landing check
(`make ci`).

## Using it

`make ci` runs the landing checks: the reference model's self-check, the
function checks of the sign-off command (bench, coverage, mutants), the
lane's flow through placement with its equivalence check, the early sign-off
of both levels, the floorplan check and the scan check on a broken chain.
`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command on each level, and runs the project's own checks: clock
insertion and skew, flat timing of the whole hierarchy, the switch
simulation on RTL and on the routed netlists, the reset and scan
simulations, idle power and the SLVT share. Each of these checks has a bad
input on which it is seen to fail. The figures above come from its parts, run one
by one on one build folder; the whole target has not been run in one piece
from an empty folder.

The project needs the machine's `signoff` command, the ASAP7 kit in
`$PDK_ROOT/asap7` with its flow platform in `$FLOW_HOME/platforms/asap7`,
and the synthesis, layout, simulation and equivalence tools that `tools/`
names, with their versions and the steps they run (`tools/README.rst`).
Python 3 with NumPy runs the reference model, and OpenROAD and KLayout the
reports, pictures and the GDS merge.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, model, design review |
| `rtl/` | SystemVerilog of both levels and the shared wrappers |
| `model/` | bit-exact reference model and the vector generator |
| `tb/` | testbench and the project's own simulations |
| `tests/` | vectors and bad inputs that the project writes, and the simulation targets |
| `constraints/` | SDC of both levels for every mode |
| `flow/` | layout scripts of both levels, one per stage, and the measurement scripts |
| `tools/` | tool commands and the synthesis script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
