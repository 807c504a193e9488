Layouts of revision 2, runs lane-route-6 and top-route-2 to top-route-4
=======================================================================

Both levels were laid out again on the RTL of revision 2 (Specification, RTL
freeze), in the build folder that the earlier runs used, with the flow at 4
threads. Each layout was judged by parts of the sign-off command (``signoff
run --only``, each in a folder of its own) and by the flow's own timing
reports. No whole sign-off run was made on these layouts, because the
testbench runs of revision 2 were not yet in, so ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``power`` and ``ir`` of the lane, and ``levels`` of
the top, were not judged.

Lane, run lane-route-6
----------------------

The first layout of the new lane met timing (27.6 ps of setup at SS, 8.7 ps
of hold at FF), but sign-off's ``electrical`` check failed one item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rx_bitload[22]

The placement stage puts a buffer at each data port unless one already meets
it. ``cfg_rx_bitload[22]`` met a single buffer there, and the repairs of the
same stage then moved a slicer load back onto the port's net. The stage now
holds each port's net, and a buffer that already meets it, untouched
(commit 4701722). Laid out again, every one of the lane's 264 port nets has
one load, and the checks below passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-5 (RTL 710d60e)
     - lane-route-6
   * - cells synthesized
     - 39,033
     - 39,281
   * - die (um2)
     - 11,819
     - 11,825 (goal 12,050)
   * - setup at SS, full, reduced, shift (ps)
     - 29.7, 72.2, 133.3
     - 27.2, 72.4, 136.0
   * - hold at FF (ps)
     - 8.9
     - 9.5

Sign-off's ``lock``, ``placement``, ``grid``, ``lvs``, ``crossings``,
``equiv``, ``electrical``, ``slack``, ``routing``, ``constrained``,
``exceptions``, ``clocks``, ``sdc`` and ``drc`` passed on lane-route-6.
``power`` and ``ir`` need the bench's workload run and were not judged. The
worst setup path is in the despread, which revision 2 did not touch; three
layouts of nearly equal netlists gave 19.4 to 27.6 ps on it, so it moves with
placement.

Top, runs top-route-2 to top-route-4
------------------------------------

top-route-2, on the new lane's views, passed ``slack`` (25.3 ps of setup at
SS, 8.0 ps of hold at FF) and failed ``electrical`` on 37 pins of a scan_en
branch in lane 6's mapper, 3.5 ps over the 320 ps slew limit::

  fail slew/full/SS: 37 pins over; worst load_slew25511/A 0.3235 ns (at most 0.32)

The slew of nets held by case analysis is repaired at global route, where
the estimate came out 1% under the routed slew. That repair now keeps 5% of
each limit in hand (commit 9a786b6). The same layout then had 6.5 ps of hold
at FF, on a scan path into a gated entry of lane 0's mapper, whose clock
arrives 29 ps after the launching flop's; hold is now repaired to 14 ps in
place of 10.

top-route-3, with both changes, passed ``slack`` and ``electrical`` with 26.6
ps of setup at SS and 10.8 ps of hold at FF.

top-route-4 is the layout of commit 6495e40, whose RTL holds each clock
switch's select on ``pll_a`` through shift with two flops kept off the scan
chains (40 flops in all). Sign-off's checks other than those of the bench
(``bench``, ``coverage``, ``mutants``, ``gatesim``) and ``levels`` were run on
it in one partial run. Its setup slack at SS is 27.0, 36.6 and 78.7 ps in
full, reduced and shift, and its hold slack at FF 8.4 ps. ``lock``, ``size``, ``structure``, ``design``,
``equiv``, ``rtl``, ``placement``, ``lvs``, ``crossings``, ``grid``, ``drc``,
``macros`` and ``power`` passed, and ``ir`` failed by 0.02 points::

  FAIL  ir           0 of 2 items passed, 4306 s
          fail drop/VDD: 2.0214 % (at most 2), 14.1 mV at u_port_2.u_tx_sram.u_mem (257.524, 216.96)

``electrical`` failed on slew, on 89 scan enable pins at 371 ps against 320
ps at SS, all on one branch of the ``scan_en`` tree that feeds the mappers
and demappers of lanes 0 to 5::

  fail slew/full/SS: 89 pins over; worst u_port_5.u_rx_demapper.queue0_code[1]$_DFFE_PP_/SE 0.371 ns (at most 0.32)

top-route-3, with the same flow on the netlist before 6495e40, passed
``electrical``, so the repair at global route left this branch over its
limit on the new netlist. The branch was not traced before the end of this
work, and the item stands in ``signoff/pending``. ``slack`` and
``corners`` passed.

At ffeba25 the same grid and feed points gave 1.98%. Revision 2 added 10.8%
of standard-cell area to the top (6,746 to 7,473 um2), most of it in the
mappers and the registers, and the drop rose with it. The grid has not been
changed yet, and the item stands in ``signoff/pending``.

top-route-5: scan_en slew and the SRAMs' supply
-----------------------------------------------

The failing ``scan_en`` branch was traced on top-route-4 from the failing
pin back to the port. Its last buffer, ``rebuffer1387``, drives 43 scan
enables (48 fF) and was a BUFx3 in every database up to
``8_repair_shift``, and a BUFx2 from ``9_groute_full`` on. The global-route
stage repairs the slew of held nets first and then repairs setup, and the
setup repair sizes cells down for area. Nets that every mode holds by case
analysis are not timed, so nothing stopped it from shrinking that buffer.
The stage now marks the buffers and inverters of the ``scan_en`` and
``test_mode`` trees (1,494 cells) as not to be touched during setup repair
only (commit of this record). A first attempt that repaired held nets a
second time after setup repair added buffers to the ``phy_rst_n`` fan-out as
well, and cost 7.9 ps of setup at SS there. It was not kept.

All 16 SRAMs showed the same drop, 13.4 to 14.1 mV, against about 2.7 mV in
the cells around them, so the drop sat in each SRAM's own connection: 18
M4 supply rails per net, crossed by only two M5 straps of each net on the
core's 5.4 um pitch. The SRAM grid now lays M5 straps of both nets on a
1.8 um pitch over each SRAM, aligned with the core straps and tied to M6,
which doubles the M4-to-M5 vias of each SRAM (50 to 104 per net) and the
M5-to-M6 vias (14 to 29). The feed points of the configuration are again
those that the floorplan writes: five VSS points at x = 464.4 um, where no
M7 strap of the present grid lies, are gone.

Figures of the development build, from the flow's own extraction and a
timing session per mode and corner, and from the router's grid analysis
with each SRAM at 6.13 mW (the sign-off command's power for it on
top-route-4) and the other cells at the default activity. These are
development estimates, not sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
   * - worst slew on the held ``scan_en`` pins, SS (limit 320 ps)
     - 380 ps
     - 43 ps at the same pin, no pin over
   * - setup slack at SS, full
     - 21.1 ps
     - 21.3 ps
   * - hold slack at FF, full and shift
     - not read
     - 11.2 and 9.2 ps
   * - VDD drop, grid estimate
     - 2.31% (16.2 mV)
     - 1.92% (13.4 mV)

Sign-off's own ``electrical`` and ``ir`` checks were not run on the
development build. Run make-signoff-1, which built the same layout from an
empty folder, passed both in its whole sign-off: worst slew 279 ps at SS
with no pin over 320 ps, and static drop 1.63% on VDD and 1.59% on VSS
(``make_signoff_1.rst``).
