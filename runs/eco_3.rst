ECO of the routed top for release 1.1, runs eco-5 to eco-10
=========================================================

Runs eco-5 to eco-10 take the release 1.0 top (``build/top/11_final.odb`` of
run make-signoff-1) through the ECO flow again, after run eco-signoff-1
(``runs/eco_2.rst``, ``runs/eco_signoff_1.txt``) had failed on the
synthesized size, the clock slew at TT and the ECO's own goals, and the
project's clock check had failed on the fabric skew. Each run is::

  make THREADS=4 eco-gds

with ``ECO_DIR`` under ``/var/cache`` for runs eco-7 to eco-9, and in the
build folder for the others. Slacks are in ps, the worst of the whole top on
the layout's own extraction after routing, setup at SS and hold at FF.
Clock arrivals are late arrivals at SS in full with the 5% derates, read as
the project's clock report reads them (``flow/clock_top_report.tcl``).

The RTL patch: size
-------------------

Synthesis of the patch of run eco-4 gave 48,851 cells (sign-off counts
48,759 without buffers and ties) against the locked bound of 48,000. Trial
syntheses of the patched top (about 5 s each) showed where the frame check's
3,966 cells go: the two 16-bit saturating counts of each lane and their read
path are about 1,180 of them, and every register of the frame check that
holds its value between symbols costs a hold multiplexer on each bit, since
no flop of the kit has an enable. The patch (commit 3e8a147) now

- counts frame errors and overflows with one saturating incrementer a lane,
  since a frame error counts as one or the other, never both (-330 cells);
- clocks each count through a clock gate of its own and the frame check's
  state through a third, in place of a hold multiplexer on each bit, as the
  TX beat buffer of release 1.0 does (-500);
- counts the drain's 64 cycles in the loss window's count, which the drain
  resets and which is not read until the next frame error reloads it
  (-280).

The synthesized top has 47,744 cells (sign-off's size check: 47,720 against
48,000, pass), and the bench of the patched design passes 18 of 18 items
(``signoff run signoff/dmt_dsp_eco.toml --only lock,design,bench``). The
cone comparison finds 1,737 of 35,008 endpoints changed, adds 616 registers
(592 flops and 24 clock gates) and builds 6,513 cells.

Run eco-5: a clock buffer for each group of new flops
------------------------------------------------------

The patch stage now gives each group of new flops that lie together (at most
12 in a 20 um square, after the placer has spread the new cells) a clock
buffer of the leaves' kind, and each new clock gate drives its flops itself;
both hang on the net that feeds the nearest leaf buffer (commit 26d4255).
Setup repair then stopped at -56.1 ps at SS, on the register read path
(``u_regs.address[3]`` to ``u_regs.ahb_hrdata[3]``, 60 um out and back with
five repair buffers in a row) and the packer's path in lane port 7, and the
routed repair left -55.7 ps. The repair's own message named the cause: the
core had seven times the cells' area free, and at the default price of a
period in area further steps "gained less than they cost" (RSZ-9933).

Fix: both setup repairs price a period higher and close the ends within
reach (``set_opt_config -area_per_period 10 -close_reachable 1``).

Run eco-6: fabric skew from the drivers' own delays
---------------------------------------------------

Setup closed at 21.3 ps at SS and hold at 10.2 ps at FF, but the project's
clock check read 103.2 ps of fabric skew against 80 ps (insertion 352.1 ps
against 350). The latest registers were the 24 flops behind each frame
check gate: ICGx2 took 69 ps from CLK to GCLK with that load, so they came
40 ps after the tree's latest. The earliest were flops behind new buffers,
10 ps before the tree's earliest, since a BUFx8 with a dozen flops is
faster than a leaf's with thirty.

Run eco-7 gave every group a weaker buffer and hung the gates of more than
20 flops one level higher: other flops then left the tree's range (latest
335.5 ps). Guessing sizes was dropped.

Run eco-8: the choice by arrival, one level up allowed
------------------------------------------------------

The patch stage now times the clock on the placement's estimate: it reads
the late arrival at SS of the first flop on each of the tree's 208 leaves
(314.6 to 353.7 ps on that estimate), aims at the middle, and gives each new
driver the feed and size whose flops come nearest it. With the feed one
level up allowed, the skew fell, but a driver on that net slowed the net's
whole subtree: the output path from ``u_port_0.u_phy_rate.request`` to
``phy_rate_0``, at 29.0 ps in run eco-6, read -24.8 ps in the routed
repair, and setup stood at 0.9 ps after it.

Run eco-9: the choice by arrival beside the leaves
--------------------------------------------------

Each gate takes the feed of its nearest leaf buffer and the size of ICGx2
to ICGx5, and each buffer that feed or the leaf itself and a size of BUFx2
to BUFx12f, whichever brings its flops' mean arrival nearest the aim
(commit bbb154e). Every driver came within 14.4 ps of it. On the routed top
the new flops' clocks arrive between 265.7 and 320.2 ps, inside the release
flops' range (237.8 ps earliest), and setup and hold are as in run eco-6.

Run eco-10
----------

Run eco-10 is run eco-9's flow in the build folder; its final DEF is
identical to run eco-9's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Changes
     - Slack after the stage
     - Time (s)
   * - ``1_patch``
     - 7,165 cells added (6,513 cone cells, 592 scan flops, 24 clock gates,
       28 clock buffers, 8 port buffers for ``ahb_hwdata[31:24]``), 4,563
       gates swept, 3,514 new loads taken from nearer buffered copies of
       their signals, 592 flops stitched into chains 32 to 35, 52 clock
       drivers sized and hung by arrival
     - full SS setup -853.4, FF hold -5.2 (global-route estimate)
     - 41
   * - ``2_repair_full``
     - 3,921 cells added, 460 removed, 5,528 resized, 3,097 moved
     - full SS setup 20.1, FF hold 9.4 (estimate)
     - 27
   * - ``2_repair_shift``
     - 135 cells added, 25 resized, 35 moved
     - shift FF hold 14.0 (estimate)
     - 10
   * - ``3_route``
     - 1,743 routed nets lost their wires, 21,612 nets routed, no
       violation, no antenna fault
     - full SS setup 20.9, FF hold 9.8
     - 14
   * - ``4_routed_full``
     - 1 cell added, 127 resized, 2 moved
     - full SS setup 21.3, FF hold 11.7
     - 11
   * - ``5_route``
     - 263 nets routed again
     -
     - 6
   * - ``6_routed_shift``
     - 8 delay buffers on scan inputs into the lanes
     - shift FF hold from 2.9 to 10.6
     - 10
   * - ``7_route``, ``8_final``
     - 16 nets routed, fill, final files
     -
     - 12

The frozen check's except list (``make eco-frozen-except``) holds 4,881
removed cells, 1,382 moved ones and the 644 new flops, clock gates and
clock buffers on the clock tree. Chains 32 to 35 hold 3,638, 4,139, 3,691
and 3,642 flops: chain 33 took 507 of the 592 new scan flops, and a stitch
that balances the chains was not tried.
