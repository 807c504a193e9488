ECO of the routed top for release 1.1, runs eco-11 to eco-17
============================================================

Runs eco-11 to eco-17 take the release 1.0 top (``build/top/11_final.odb``)
through the ECO flow again. The build folder was made anew on this machine
from an empty folder; its lane DEF, release synthesis, release top DEF and
netlist and patched synthesis have the SHA-256 of run make-signoff-1's and
run eco-10's (``make_signoff_2.rst``). Run make-signoff-2 had left the
ECO's own goals as the only open check of the
ECO's top: 11,088 cells added against at most 6,678, and 1,382 release cells
moved against at most 668 (``make_signoff_2.rst``). The RTL patch, the
synthesized top (47,744 cells) and the cone comparison's endpoints are those
of run eco-10; only the way the patch lands in the layout changed.

Runs eco-11 to eco-15 are ``make ECO_DIR=... eco-final eco-gds`` with
``ECO_DIR`` under ``/var/cache``; runs eco-16 and eco-17 are ``make
THREADS=4 eco-final eco-gds`` in the build folder. The cell counts are those of the frozen
check's figures, counted the same way from the release's and the ECO's final
DEF (cells added and moved; taps and fill aside). Slacks are in ps, the worst
of the whole top on the layout's own extraction after routing, setup at SS
and hold at FF, as the ECO's stages print them.

Where the cells came from
-------------------------

Of run eco-10's 11,088 added cells, 6,513 were the changed cones rebuilt from
the new netlist and about 4,000 came from the repairs. Counting each built
cell against the endpoints that reach it showed the rebuilt cones were
mostly release logic built again: 1,925 cells were the data path of the
demappers' ``held`` registers (648 endpoints), 1,133 the TX mappers'
``sram_wdata`` (256) and 643 the register read multiplexer, while the change
to ``held`` is two control terms shared by all 81 bits of a lane. A cone
counted as changed was rebuilt whole, down to the signals that an old gate
computes exactly, and the old gates were taken from the release synthesis,
whose cones the layout's repair had rebuilt in part (3,437 cones in the
release top's stages).

Of the repairs, ``repair_design`` on every net inserted 3,059 buffers, and
its own message named 2,624 nets "into or over blocks that need sharper
edges" (RSZ-9972). The same call on the release top alone, with no patch,
inserts 128 buffers in 124 nets. No limit of the specification and no check
of sign-off asks for those edges: ``electrical`` judges slew, capacitance
and fanout against Liberty and the constraints.

Run eco-11: the layout's gates kept where the cones line up
-----------------------------------------------------------

``flow/eco/cones.py`` now works on the layout's own netlist
(``build/top/final.v``). For each changed endpoint it walks the new cone and
the layout's cone together from the endpoint: a layout gate of the same
function as the new gate (sizes and buffers aside, symmetric inputs matched
by their simulated signals) is paired with it and keeps its place with the
new function, and only an input whose signal neither equals the new one nor
pairs in turn is rewired to the new signal. A paired gate changes its
function, so every load it has must be a paired gate or a changed endpoint
that reads the new value; a gate that breaks this, or would be paired with
two signals, is left alone and the walk is made again (three rounds, 277
gates left alone). Each equality that the walk relies on is proved with
z3, since random simulation misses signals that differ at one register
address alone (the first version, which took simulation's word, built a
patch that only the final proof refused, at ``u_regs.ahb_hrdata[0]``).

Before the patch is written, the patched layout netlist is simulated at all
63,428 endpoints of the layout, each changed one against the new netlist and
every other against the layout as it was, and z3 proves each of the 1,737
changed endpoints equal to the new netlist. ``make eco-cones-bad`` plants one
wrongly rewired pin and must see this check stop the patch (it stops at
``u_regs.ahb_hrdata[26]``).

600 layout gates keep their place with a new function, 1,943 of their pins
are rewired, and 502 of the 1,097 changed endpoints of release registers
keep their net. The cones to build fell from 6,513 to 5,057 cells and the
patch stage's additions from 7,165 to 5,710. The repairs were as before:
3,064 cells in the repair stage, 2,819 of them from ``repair_design``.
Added 8,820, moved 883; setup 21.3, hold 11.2 (full) and 10.5 (shift).

Trials on run eco-11's patch (repair stage alone)
-------------------------------------------------

- No ``repair_design``: 1,465 cells added, but 465 pins over the slew limit,
  most of them the new scan flops' ``SE`` pins on one scan-enable leaf.
- ``repair_design`` on the 42 nets that break a limit only, the others held
  (``repair_limits`` in ``flow/eco/eco.tcl``): 1,534 cells added, setup 20.9
  at the estimate; 13 slews over the limit were left by the setup repair,
  so the stage calls it again after setup repair. 1,073 release cells moved,
  all of them cells that the setup repair made larger.
- Release cells held during setup repair: -18.2 ps and 1,686 buffers.
  ``-match_cell_footprint`` changed nothing on this kit.
- The patch's cells sized first with the release held and buffers barred,
  then a repair in which no cell grows (``set_opt_config -limit_sizing_area
  1.0``), so that release cells change threshold in place: 383 release cells
  moved, 1,774 cells added in the stage.

Run eco-12
----------

Run eco-11 with repairs to the limit-breaking nets alone and the sizing
order of the last trial: added 7,545, moved 388; setup 21.3.

Run eco-13: one gate from the layout's own signal, sizes before buffers
-----------------------------------------------------------------------

Where a new signal lies within the layout's signal at the same pin, or
around it, one AND2 or OR2 of the layout's signal and a signal of the new
cone makes it, if that costs fewer cells than the cone; each such gate is
proved with z3 before it is built. 129 signals were made so (124 AND2, 5
OR2), and the cones to build fell to 4,966 cells. In the repair stage, a
pass with buffers barred went before the buffering one; that plain pass,
which sizes all cells together, then added 558 buffers to close 15 ps.
Added 6,988, moved 378; setup 21.3. A trial with ``-few_cells`` on the last
pass added 875 cells in the stage and left -12.9 ps.

Run eco-14
----------

``-few_cells`` on the last pass of the repair stage: 16.0 ps at the estimate,
but the routed layout read 2.0 ps and its repair, with no cell allowed to
grow, reached 4.5 ps with 237 cells: below release 1.0's setup margin.
Added 6,655, moved 303.

Run eco-15
----------

A new signal that a layout gate computes inverted takes that gate and one
inverter (33 signals; 4,926 cells to build). The repair stage's last pass
works on the ECO's own cells alone, larger sizes allowed there, 10 ps
beyond the stage's margin: 19.8 ps at the estimate, 876 cells added. The
routed layout read -10.0 ps, on the path from ``u_regs.write_address[8]``
through the register decode and the new frame-check terms into
``u_port_7.u_rx_demapper.held[9]`` (25 cells, captured 65 ps earlier than
launched), and the routed repair's plain pass with no cell allowed to grow
reached 17.1 ps with 372 cells. Added 6,790, moved 303.

Trials on run eco-15's routed layout (routed stage alone): ``-few_cells``
with larger sizes allowed for the cells of the failing paths, release cells
too, reached 21.3 ps with 2 cells added and 14 moved; the same without
``-few_cells`` gave the same; ``-few_cells`` with no cell allowed to grow
stayed at -3.0 ps.

Run eco-16
----------

Run eco-15's flow with that routed repair, in the build folder (commit
e8af0b5): added 6,420, moved 308, setup 21.3, hold 11.2 (full) and 10.4
(shift). A sign-off run of its top with ``--only
frozen,goals,slack,electrical,placement,routing,power,exceptions,constrained``
passed frozen, placement, power and slack (63 of 63 items), and failed
electrical: 55 pins over the 320 ps slew limit at SS in every mode, the
worst ``eco_4086/A2`` at 382 ps, on nets that the repair stage had judged on
the global-route estimate alone. The layout's own extraction of the final
layout read 57 such pins. That run was stopped before its last checks, and
its figures were not kept.

Run eco-17
----------

``repair_limits`` judges the slew limit at a share of the kit's, nine
tenths after setup repair and on the routed layout, repairs to it and sets
it back; the routed stage calls it on its own extraction before hold repair
(22 nets, 53 cells). On the layout's extraction of the final layout no pin
is over the slew limit and 23 are over nine tenths of it. It is the ECO of
commit 19ff983.

.. list-table::
   :header-rows: 1

   * - Stage
     - Changes
     - Slack after the stage
     - Time (s)
   * - ``1_patch``
     - 5,577 cells added (4,926 cone cells, 616 flops and clock gates,
       27 clock buffers, 8 port buffers), 600 layout gates kept with a new
       function, 1,943 of their pins rewired, 2,911 gates swept, 2,239 new
       loads taken from nearer buffered copies, 592 flops stitched into
       chains 32 to 35
     - full SS setup -692.4, FF hold -12.2 (estimate)
     - 61
   * - ``2_repair_full``
     - 51 nets that break a limit repaired before setup repair and 7 near
       or over one after it; 900 cells added, 287 removed, 4,086 resized
     - full SS setup 19.8 (estimate)
     - 66
   * - ``2_repair_shift``
     - 124 hold cells
     - shift FF hold 14.0 (estimate)
     - 17
   * - ``3_route``
     - the changed nets routed, no violation, no antenna fault
     - full SS setup -0.6, FF hold 11.2
     -
   * - ``4_routed_full``
     - 22 nets near or over a limit repaired; 53 cells added, 231 resized,
       15 moved
     - full SS setup 21.3, FF hold 11.2
     -
   * - ``5_route`` to ``8_final``
     - delay buffers on scan inputs into the lanes, fill, final files
     - shift FF hold 10.4; hold of the scan inputs into the lanes at least
       13.3 (layout's extraction)
     -

The frozen figures: 6,499 cells added (goal at most 6,678), 3,037 removed,
2,272 resized, 309 moved (goal at most 668). ``make eco-frozen-except``
wrote the except list of ``signoff/dmt_dsp_eco.toml`` from this layout:
3,037 removed cells, 309 moved ones and the 643 new flops, clock gates and
clock buffers on the clock tree. ``make eco-equivalence`` proves run
eco-17's final netlist equal to the patched RTL (eqcheck: EQUIVALENT, exit
0), as it did run eco-16's, and ``make eco-equivalence-bad`` finds the copy
with the ``irq`` buffer inverted different (exit 1).

Chains 32 to 35 hold 3,638, 4,142, 3,688 and 3,642 flops; chain 33 again
took most of the new scan flops, and a stitch that balances the chains was
not tried.

Not done, and why it matters
----------------------------

- The nets of the patch into or over the lanes get no buffers for sharper
  edges (RSZ-9972): at the end of the repair stage laypnr warned that 436
  pins among the lanes have edges slower than its aim of 71 ps, on
  run eco-11's trial patch. No limit asks for it and sign-off does not judge
  crosstalk; a chip team with a crosstalk analysis should run it on these
  nets.
- The resubstitution takes one gate of two inputs only, and the pairing
  gives up where the top gates of two cones differ in function (such as an
  AO22 of the layout against an AO32 of the new netlist, 123 of the
  ``held`` endpoints): 595 changed endpoints of release registers are still
  rebuilt from the new netlist.

Run eco-18: the test controls freed while the limits are judged
----------------------------------------------------------------

The whole sign-off run eco-signoff-3 on run eco-17 (below) read 21 pins over
the slew limit at SS, up to 334 ps, on the scan-enable tree's nets that took
new scan flops (``net1461``, with ``max_length25210/A`` and the ``SE`` pins
of ``u_port_3.u_tx_mapper.mark_left[1:0]`` and others). The layout's timer
gave those pins 33 ps: ``scan_en`` is held by case analysis in every mode
(0 in full and reduced, 1 in shift), and on a held net it gives no real
slew, while sign-off judges the net's slew all the same. With the case
analysis of ``scan_en`` and ``test_mode`` taken off, the layout's own
extraction of run eco-17 reads the same 21 pins over the limit, the worst
``max_length25210/A`` at 341 ps.

``repair_limits`` now takes that case analysis off while it judges and
repairs, and reads the constraints again after. Run eco-18 (``make
ECO_DIR=... eco-final``): 6,658 cells added (goal at most 6,678), 3,026
removed, 2,109 resized, 298 moved (goal at most 668); setup 21.3 ps at SS,
hold 10.3 ps at FF in full and shift, hold of the scan inputs into the
lanes at least 12.1 ps on the layout's extraction. With the test controls
freed, the layout's extraction of run eco-18 has no pin over the slew limit
and none over nine tenths of it. Run eco-18 has had no sign-off run: the
whole run takes about three hours. Its cells added lie 20 under the goal.

Run eco-signoff-3: the whole sign-off of run eco-17
---------------------------------------------------

``signoff run -j 4 --record signoff/dmt_dsp_eco.toml`` in the build folder
at commit 34dcbef, on the ECO top of run eco-17, took 2:51:33 and held at
most 27.0 GB (``eco_signoff_3.txt``). A first start with ``-j 6``, beside
the project's checks, was ended by the kernel's out-of-memory killer after
about 20 minutes and was started again with ``-j 4``.

SIGNOFF FAIL, 28 checks passing. It failed electrical (21 pins over the slew
limit at SS, run eco-18 above) and one of the ECO's goals: hold at FF in
shift read 7.2 ps against 8 ps, on the path from the port
``ahb_hwdata[27]`` through its new port buffer to the new flop
``u_regs.write_data[27]``, whose clock comes from the new clock buffer
``eco_clock_buffer_26`` 40 ps after the port budgets' reference register
(``u_port_2.u_tx_mapper.g_entry[14].data[40]``). The routed stages took
another register as the reference and read 10.4 ps, above their hold margin
of 10 ps, so they left the path as it was. Run eco-18 has the same stages
for this path and was not changed for it.

Its figures: cells added 6,499 and moved 309 (goals pass); setup at SS
27.2, 36.7 and 80.0 ps (full, reduced, shift); hold at FF 10.3, 10.3 and
7.2 ps; clock slew 55.7 ps at TT; IR drop 1.63%; 47,720 synthesized cells;
mutants 93.3% and 95% (survivors 9, 14 and 94, as before); lines and
branches covered 99.6% and 99.4%; frozen, DRC, LVS, routing, clocks,
slack, equivalence and the bench pass. With ``--record`` its figures were
written to ``runs/signoff.csv`` and none was compared.

Run make-signoff-3, stopped
---------------------------

Run make-signoff-3 was a release run of commit e8af0b5 (run eco-16's flow):
``make -k -j3 THREADS=4 SIGNOFF_RUN_JOBS=4 SIGNOFF_ARGS=--release signoff``
in a clean clone whose ``build`` was a link to a new, empty folder. Its
builds matched the build folder's file for file (the release lane, top and
ECO top DEFs and the patch have the same SHA-256). It was stopped during
the lane's sign-off, once the electrical failure of run eco-16 was known;
the lane's sign-off with ``--release`` ran to its end and gave SIGNOFF PASS
with 28 checks, the locked limits and recorded figures compared
(``make_signoff_3_lane.txt``). The lane is the same in every later commit.
