ECO of the routed top on the trial patch, run eco-1
===================================================

Run eco-1 takes the release 1.0 top (``build/top/11_final.odb`` of run
make-signoff-1) through the ECO flow with the trial RTL patch
``tests/cases/eco_trial/rtl.patch`` in place of release 1.1's own patch,
which was not yet in ``eco/``. The trial patch is of the same kind: a frame
check with an error count in each RX demapper, a restart mark in each TX
mapper, a FRAME_ERRORS register per lane, IRQ bits 31:24 and
``ahb_hwdata[31:24]`` read. The run was::

  make THREADS=4 ECO_PATCHES=tests/cases/eco_trial/rtl.patch eco-gds eco-equivalence eco-frozen-except

followed by the sign-off command on ``signoff/dmt_dsp_eco.toml`` with
``--only frozen,timing -j 4`` and, once the except list was written,
``--only frozen,goals``. ``designs/dmt_dsp_eco.json`` did not exist
yet, so both runs read a copy of the configuration whose design file lists
the patched sources under ``build/eco/src``. The figures below are those
of the trial patch.

The change
----------

Synthesis of the patched top gave 45,710 cells against 44,885 for release
1.0. The cone comparison (``make eco-cones``) compared 34,072 endpoints.
Synthesis had restructured the cones of 4,875 of them, but 4,650 of those
were proved equal by z3, which leaves 225 changed endpoints: 160 new
registers, 65 existing ones (16 of ``u_regs.ahb_hrdata``, ``u_regs.irq``,
the five ``frame_count`` bits and ``sram_wdata[62]`` of each TX mapper) and
no macro pin or port. No register was removed. The patch builds 985 cells
and takes 343 signals from old gates that z3 proves equal.

Layout
------

Each stage ran in a layout session of 4 threads. Slacks are the worst of
the whole top at each stage, in ps, on the global-route estimate up to
``2_repair_shift`` and on the layout's own extraction after that.

.. list-table::
   :header-rows: 1

   * - Stage
     - Changes
     - Slack after the stage
     - Time (s)
   * - ``1_patch``
     - 1,153 cells added (985 cone cells, 160 scan flops, 8 port buffers for
       ``ahb_hwdata[31:24]``), 539 gates swept, 457 new loads taken from
       nearer buffered copies of their signals, 160 flops stitched into
       chains 32 to 35
     - full SS setup -176.2
     - 16
   * - ``2_repair_full``
     - 1,215 cells added, 1,445 resized, 376 moved
     - full SS setup 16.3, FF hold 12.8
     - 21
   * - ``2_repair_shift``
     - 111 hold cells
     - shift FF hold from 2.8 to 14.0
     - 11
   * - ``3_route``
     - 466 routed nets lost their wires, 6,424 nets routed, no violation,
       no antenna fault
     - full SS setup -16.6 (routed)
     - 16
   * - ``4_routed_full``
     - 18 cells resized, 3 moved
     - full SS setup 21.3, FF hold 10.3
     - 12
   * - ``5_route``
     - 38 nets routed again
     -
     - 7
   * - ``6_routed_shift``
     - 6 delay buffers on scan inputs into the lanes
     - shift FF hold 10.3
     - 10
   * - ``7_route``, ``8_final``
     - 12 nets routed, fill, final files
     -
     - 12

Synthesis took 6 s, the cone comparison 25 s, the GDS about a minute, and
the whole chain from the patched sources to GDS under 5 minutes.

The first route lost 33 ps of setup against the global-route estimate on
the new read multiplexer, from ``u_regs.address`` through the cells of the
FRAME_ERRORS read near the lanes and back to ``u_regs.ahb_hrdata[5]``, at
SS on the layout's own extraction (lines of the report)::

      2    1.6   33.4   70.9  361.5 ^ u_regs.address[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      1    0.6   18.7   44.0  753.7 ^ eco_837/Y (OA332x1_ASAP7_75t_L)
      1   10.5   50.6   45.1  943.0 ^ load_slew28340/Y (BUFx3_ASAP7_75t_L)
                 14.0    0.1 1230.6 v u_regs.ahb_hrdata[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                             -16.6   slack (VIOLATED)

The repair on the routed layout's own extraction (``4_routed_full``)
resized 18 cells and left the release's own worst path (21.3 ps on this
extraction, 27.2 ps in sign-off) as the worst.

Three earlier versions of the patch and repair stages were tried on the
same patch. The new cells at the mean of their nets alone lay far apart
(-807.9 ps before repair, -236.7 ps after). Spread by the placer among the
locked cells they gave -353.6 ps before repair, mostly on release nets
such as ``u_reset_ctrl.port_rst[6]``, whose roots took the new loads
beside the old ones. Taking each new load from the nearest buffered copy of
its signal halved that to -176.2 ps, but with every release cell held fixed
the repair left -52.7 ps on the ``phy_rst_n`` tree. The flow keeps the
spreading and the nearest copies, and lets the repair size release cells.

Shift hold on the scan inputs into the lanes
--------------------------------------------

The repair stages read the constraints a second time once the parasitics
are in, so the port budgets' reference register is picked as sign-off picks
it. On the global routes the shift hold repair then saw the scan inputs
below its 14 ps margin and padded them. On the routed extraction six ports
were still under 12 ps and got one ``BUFx2_ASAP7_75t_R`` each ahead of
their lane pin. Hold at FF in shift, in ps, from sign-off:

.. list-table::
   :header-rows: 1

   * - Port
     - Lane pin
     - Release 1.0 (make-signoff-1)
     - eco-1
   * - ``scan_in[4]``
     - ``u_lane_1/scan_in[0]``
     - 2.3
     - 14.4
   * - ``scan_in[20]``
     - ``u_lane_5/scan_in[0]``
     - 2.7
     - 13.9
   * - ``scan_in[5]``
     - ``u_lane_1/scan_in[1]``
     - 4.6
     - 16.7
   * - ``scan_in[8]``
     - ``u_lane_2/scan_in[0]``
     - 5.3
     - 16.6
   * - ``scan_in[9]``
     - ``u_lane_2/scan_in[1]``
     - 7.3
     - 23.6
   * - ``scan_in[0]``, ``scan_in[1]``
     - ``u_lane_0/scan_in[0]``, ``[1]``
     - 7.6, 7.6
     - 19.6, 20.1
   * - ``scan_in[28]``
     - ``u_lane_7/scan_in[0]``
     - 8.3
     - 19.5

Sign-off took ``u_port_2.u_tx_mapper.g_entry[15].data[49]`` as the
reference (214.3 ps at FF), against ``u_port_2.u_tx_mapper.head[29]``
(213.8 ps) for release 1.0. The worst hold at FF in shift is now 9.9 ps, on
the chain path from ``u_port_1.u_rx_demapper.beat_valid`` to
``beat_data[33]/SI``, the same as in full and reduced.

Sign-off figures
----------------

.. list-table:: Slack of the ECO top by mode and corner in build/signoff/eco_try (sign-off report 1.6d, timing checks all passed), release 1.0 in brackets
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - full
     - SS, TT, FF
     - 27.2, 42.0, 52.3 (27.2, 42.0, 52.3)
     - 29.2, 19.1, 9.9 (29.3, 19.4, 11.0)
   * - reduced
     - SS, TT, FF
     - 36.7, 51.3, 61.3 (36.7, 51.3, 61.3)
     - 29.2, 19.1, 9.9 (29.3, 19.4, 11.0)
   * - shift
     - SS, TT, FF
     - 40.5, 144.9, 203.5 (81.9, 174.6, 220.1)
     - 29.2, 19.1, 9.9 (29.3, 16.9, 2.3)

TNS was 0 everywhere. The timing group (parasitics, electrical, slack,
corners, clocks, sdc, constrained, exceptions) passed, in 4,052 s beside
other runs on the machine. Setup in
shift at SS fell to 40.5 ps, on the crossing from
``u_port_4.u_phy_rate.clock_rate`` into ``u_lane_clock.u_view_sync_b``,
which keeps the 400 ps bound of a crossing within the top.

``frozen`` passed with the written except list, in 346 s:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 2,485
     - at most 6,678
   * - cells_removed
     - 539
     -
   * - cells_resized
     - 1,241
     -
   * - cells_moved
     - 201
     - at most 668
   * - nets_rerouted
     - 7,921
     -

The 160 new flops are the clock tree's only change. Chains 32 to 35 hold
3,631, 3,733, 3,673 and 3,641 flops, 160 more than release 1.0's 14,518,
as traced through the final netlist from each ``scan_out`` to its
``scan_in``.

The final netlist is equal to the patched RTL (``make eco-equivalence``,
exit 0 in 10 s), with ``scan_en`` and ``test_mode`` at 0, the scan outputs
left out, ``fab_rst_n`` and ``phy_rst_n`` as the reset, and the lanes and
SRAMs compared at their pins. Without the reset the checker gave no answer
(exit 2), and without the SRAM's box in the synthesis stages it ran out of
its 3,600 s.

What failed or was not checked
------------------------------

- The equivalence check's bad case on a copy of the final netlist with one
  AND2 of the new cones made an OR2 gave no answer within 30 minutes and
  was stopped, and one on the release netlist after 33 minutes. The bad
  case is now a copy whose ``irq`` port buffer is an inverter, which the
  checker found different (``make eco-equivalence-bad``, exit 1 in 139 s).
- A last run with ``--only frozen,timing,goals`` and the written except list
  passed frozen and every timing check with the figures above, and judged
  the three ECO goals met (cells added, cells moved, hold at FF in shift
  9.9 ps). Its other two goals, the lane payload rate and the die area,
  had no figure in a partial run, so it ended SIGNOFF FAIL on goals.
- No whole sign-off run was made, so the bench, gatesim, equiv, rtl,
  crossings, structure, power, IR drop, DRC and LVS of the ECO top were not
  run. The IR drop under 2% is unchecked.
- The figures are of the trial patch. Release 1.1's patch changes them, and
  the except list of ``signoff/dmt_dsp_eco.toml`` has to be written again
  for it (``make eco-frozen-except``).
- An early version of ``flow/eco.mk`` named the lane's SS timing view as a
  prerequisite. Make then found ``flow/lane/extract.tcl`` newer than the
  lane's parasitics and extracted them again, which rewrote
  ``build/lane/dmt_lane.spef`` in place in the hard-linked release build.
  A second extraction of the same DEF equals the rewritten file but for its
  ``*DATE`` line. The ECO now hashes the release files and makes none of
  them.
