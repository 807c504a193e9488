ECO of the routed top for release 1.1, runs eco-2 to eco-4
========================================================

Runs eco-2 to eco-4 take the release 1.0 top (``build/top/11_final.odb`` of
run make-signoff-1) through the ECO flow with release 1.1's own patches,
``eco/rtl.patch`` of commit 00c35d8 and ``eco/tb.patch``, each with::

  make THREADS=4 eco-gds

The flow of run eco-1 (``runs/eco_1.rst``, on the trial patch) ran
unchanged in eco-2. Runs eco-3 and eco-4 each changed one script, as below.
Slacks are the worst of the whole top, in ps, on the global-route estimate
up to ``2_repair_shift`` and on the layout's own extraction after that.

The change
----------

Synthesis of the patched top gave 48,851 cells, 15,370 of them registers,
against 44,885 and 14,722 for release 1.0. The cone comparison compared
35,048 endpoints: 1,745 changed, and 3,818 that synthesis had restructured
were proved equal. The patch adds 648 registers (78 in each lane port and
24 in the register file), removes none, builds 7,372 cells and takes 2,203
signals from old gates that are proved equal.

Run eco-2: new flops on a few clock leaves
------------------------------------------

The patch stage joined each new flop to the nearest leaf of its clock tree
before the placer spread the new cells, so the 648 flops piled onto the
leaves nearest their starting means. Those leaf buffers ran late, and the
new flops' clock arrived 459 ps after the clock edge at FF against 177 ps at
the registers that launch into them::

   Startpoint: u_regs.ctl_tx_train[3]$_DFFE_PP_
   Endpoint: u_port_0.u_rx_demapper.symbol_count[0]$_DFFE_PP_
                      177.1  177.1   clock network delay (propagated)   launch
                      458.9  458.9   clock network delay (propagated)   capture
                            -235.9   slack (VIOLATED)

Hold repair then put chains of up to 16 buffers into these paths, which
setup needs, and after the routed repair full mode stood at -206.6 ps of
setup at SS (``u_port_7.u_rx_demapper.overflow_count[11]``, through
``hold44480`` to ``hold44484`` and seven more), with -35.4 ns of total
negative slack.

Fix: the patch stage joins each new flop's clock again once the placer has
spread the new cells, to the nearest leaf of its tree from where it stands,
with at most four new flops on one leaf (commit bcb569f).

Run eco-3: setup margin of the routed repair
--------------------------------------------

With the flops on 165 leaves the hold before repair was -67.6 ps at FF, and
the routed layout closed at 21.1 ps of setup at SS and 10.9 ps of hold at FF
in full, and at 28.9 and 10.1 ps in shift. A sign-off run of the frozen and
timing checks (``--only frozen,timing``, stopped after the full and reduced
modes) passed frozen and read 26.6 ps of setup at SS, under release 1.0's
27 ps, on a path that the own extraction read at 28.9 ps: the 400 ps
crossing from ``u_regs.lane_enable[1]`` to the leg synchronizers of lane
1, which had 103.2 ps on release 1.0. The ECO gave that flop's output a
third load in the new register read logic, and the design repair buffered
the path again with four more stages.

Fix: the routed repair aims setup at 30 ps (commit 88afff9). The patch
stage also writes the top's chain counts in the stitch stage's record
lines, which the scan simulation checks.

Run eco-4
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Changes
     - Slack after the stage
     - Time (s)
   * - ``1_patch``
     - 8,028 cells added (7,372 cone cells, 648 scan flops, 8 port buffers
       for ``ahb_hwdata[31:24]``), 4,507 gates swept, 3,621 new loads taken
       from nearer buffered copies of their signals, the new flops on 165
       clock leaves, 648 flops stitched into chains 32 to 35
     - full SS setup -610.5, FF hold -67.6
     - 16
   * - ``2_repair_full``
     - 4,007 cells added, 323 removed, 4,603 resized, 2,339 moved
     - full SS setup -9.7, FF hold -2.2
     - 27
   * - ``2_repair_shift``
     - 190 cells added, 36 resized, 50 moved
     - shift FF hold 14.0
     - 13
   * - ``3_route``
     - 1,923 routed nets lost their wires, 21,463 nets routed, no violation,
       no antenna fault
     - full SS setup -48.3 (routed)
     - 21
   * - ``4_routed_full``
     - 2 cells added, 193 resized, 25 moved
     - full SS setup 21.1, FF hold 10.9; the crossing from
       ``u_regs.lane_enable[1]`` 30.2
     - 13
   * - ``5_route``
     - 401 nets routed again
     -
     - 9
   * - ``6_routed_shift``
     - 8 delay buffers on scan inputs into the lanes
     - shift FF hold from 4.0 to 10.2
     - 12
   * - ``7_route``, ``8_final``
     - 32 nets routed, fill, final files
     -
     - 13

Shift hold on the scan inputs into the lanes, on the own extraction of
``6_routed_shift``, before its delay buffers (the release 1.0 layout read
the same inputs alike, and its sign-off gave 2.3 ps on ``scan_in[4]``)::

   eco routed: scan_in[4]     4.0 ps, 1 delay buffers,  15.9 ps before routing
   eco routed: scan_in[5]     6.4 ps, 1 delay buffers,  18.1 ps before routing
   eco routed: scan_in[8]     6.7 ps, 1 delay buffers,  18.1 ps before routing
   eco routed: scan_in[9]     8.5 ps, 1 delay buffers,  20.3 ps before routing

The frozen check's except list (``make eco-frozen-except``) holds 4,703
removed cells, 829 moved ones and the 648 new flops on the clock tree. The
top's chains 32 to 35 now hold 3,634, 4,201, 3,687 and 3,644 flops. The
patch stage stitches each new flop behind its nearest flop, and 575 of them
went to chain 33, so the top's shift is 569 cycles longer than in release
1.0. A stitch that balances the chains was not tried. ``make
eco-equivalence`` proved the final netlist equal to the patched RTL in
about 10 s (exit 0).
