One-piece sign-off of revision 2, run make-signoff-1
====================================================

Run make-signoff-1 is one ``make -k -j3 THREADS=4 SIGNOFF_ARGS=--record
signoff`` on a clean clone of commit c5b2439 whose ``build`` was a link to a
new, empty folder under ``/var/cache``. It synthesized both levels, laid
them out to GDS, built the hand-off views, ran the sign-off command on the
lane and then on the top, and ran every project check of the target. It
ended with exit 0 after 8,519 s, and both levels gave SIGNOFF PASS::

  SIGNOFF PASS dmt_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dmt_dsp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The check lines of both reports are in ``make_signoff_1_lane.txt`` and
``make_signoff_1_top.txt``. ``SIGNOFF_ARGS=--record`` wrote the figures of
both levels to ``runs/signoff.csv``, which is committed from this run, so
``record`` was not compared in it. The clone has no specification lock
beside it, so ``lock`` had nothing to compare. ``signoff lock`` in the
working repository passed (``LOCK PASS``, 0 of 2 locked files missing or
changed).

Starts that stopped
-------------------

Two earlier starts from an empty folder found faults of the makefiles that
a build folder grown stage by stage had hidden. Both were fixed, and the run
was started again from an empty folder each time.

- The lane netlist for the flat runs (``build/top/flat/dmt_lane.v``) was
  written into a folder that nothing made, so the clock, flat timing, scan
  and routed switch checks had no lane netlist (fixed in c6891bb).
- The top chose the lane's views when the makefile was read. In an empty
  folder the routed lane's views did not exist yet, so the top was placed
  on the placed lane's abstract and timing view and timed on the routed
  ones from the repair stage on. Shift then missed setup by 3.5 ns at
  repair, and the flat runs failed. The top now always takes the routed
  lane's views, which make builds first (fixed in c5b2439).

A third start, on c5b2439 without ``--record`` for the lane, failed the
lane's ``record`` alone, since the figures of ``runs/signoff.csv`` were
those of ffeba25 (the bench's windows moved by 280 ns with revision 2, and
the lane's power from 15.939 to 16.296 mW). With the lane failed, make did
not start the top's whole run.

The top of make-signoff-1 is the same layout as the development build
top-route-5: every stage's slacks at global route agreed to 0.1 ps, and the
lane views had the same checksums.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``dmt_lane``
     - ``dmt_dsp``
   * - setup slack at SS, full, reduced, shift (ps)
     - at least 0
     - 27.2, 72.4, 136.0
     - 27.2, 36.7, 81.9
   * - hold slack at FF, full, reduced, shift (ps)
     - at least 0
     - 9.5, 9.5, 9.5
     - 11.0, 11.0, 2.3
   * - worst slew at SS (ps)
     - at most 320
     - passed
     - 279 (0 pins over)
   * - static IR drop, VDD and VSS
     - 1% (lane), 2% (top)
     - 0.47%
     - 1.63% and 1.59%
   * - die area (um2)
     - 12,050 and 208,100 (goals)
     - 11,825
     - 205,633
   * - cells (synthesized, placed)
     -
     - 39,281 and 41,204
     - 44,861 and 64,964
   * - power at TT, bench workload (mW)
     -
     - 16.3
     - 244.0 (228.5 of it in the SRAMs)
   * - RTL lines and branches covered
     - 90%
     - top bench
     - 99.8% and 99.5%
   * - mutants caught, all and control
     - 85% and 70%
     - top bench
     - 93.3% and 80%

Timing of every mode and corner is in ``timing_tables.rst``.

The top's ``scan_en`` branch that failed slew on top-route-4 now reads
279 ps at its worst pin, and the VDD drop fell from 2.02% to 1.63% with the
M5 straps over the SRAMs (section top-route-5 of ``revision_2.rst``). Setup
at SS kept its margin (27.2 ps against 27.0 on top-route-4). Hold at FF is
11.0 ps in full and reduced, against 8.4 ps before, but 2.3 ps in shift,
on ``scan_in[4]`` into lane 1's ``scan_in[0]``::

  hold/shift/FF 0.002288 ns (at least 0), scan_in[4] to u_lane_1/scan_in[0]

This path has no register at the top. Its budget counts from the mean
clock arrival at the fabric registers, which the constraints take at a
reference register chosen on the final layout, and it ends at the lane's
first scan flop through the lane's timing view. On top-route-4 the same path
had 24.1 ps and the worst hold at FF was on a mapper's shift path (8.4 ps).
The reference register moved from ``u_port_6.u_tx_mapper.head[47]`` on
top-route-4 to ``u_port_2.u_tx_mapper.head[29]`` here. The layout's own
hold repair keeps 14 ps in hand and reported 14.0 ps of hold at FF in shift
after global route, so about 12 ps were lost between the layout's estimate
and sign-off's reading of these port paths. That difference was not traced
in this run; a later trace on this build is in ``port_hold_trace.rst``. The four worst shift holds at FF are all such port paths (2.3 to
5.3 ps, then ``s_axis_tdata`` into the router at 6.2 ps). They pass, and
they were not repaired further in this run.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Figure
     - Result
   * - lane clock inside the lane, SS: to the DAC flops, insertion, skew
     - 185, 435, 80 ps
     - 128.2, 178.2, 50.5 ps
     - pass
   * - top clocks, SS: pll pin to DAC flops, to any lane flop or SRAM port, skew with SRAM ports
     - 345, 595, 100 ps
     - 291.0 (full), 340.9, 67.9 ps; shift 453.6 ps to a lane flop (no DAC limit)
     - pass, 9 mode and corner runs
   * - ``fab_clk`` insertion and skew, SS
     - 350 and 80 ps
     - 309.6 and 57.0 ps
     - pass
   * - flat timing, paths between registers, 9 runs
     - at least 0
     - setup 27.0 ps at SS (full), hold 9.5 ps at FF
     - pass
   * - scan shift through every chain, routed netlists
     - 36 chains
     - 4 lane chains, 32 top chains, all pass
     - pass
   * - switch simulation: RTL (3 seeds, two simulators), routed netlists (3 seeds)
     - 444 ps, no symbol lost
     - 444 ps, 0 lost
     - pass
   * - switch simulation with SDF delays, SS and FF
     - 444 ps at the pins
     - 397 and 421 ps, all steady duty distortion; 0 symbols lost
     - bench passes; the 444 ps limit at the pins is open (``switch_sim_sdf.rst``)
   * - four-state reset simulation
     - control outputs known
     - 0 unknown outputs, both levels
     - pass
   * - idle power against full-rate load, TT
     - 15%
     - 5.46% (13.234 of 242.510 mW)
     - pass (``idle_power.rst``)
   * - SLVT share, all levels
     - 32%
     - 0.7%
     - pass

Every bad input of the target failed as it must (SLVT share, interlock
removed, ``rate_sel`` reset removed, lane and top clocks on the placed lane,
flat timing on its five bad inputs, idle power on its two, the routed
switch with one leg open, the delayed switch with one gate held open, and
the timing table without a figure). The scan check's bad inputs run in
``make ci``, not in this target.

Not checked or open
-------------------

- ``signoff run --release`` passed on the lane (SIGNOFF PASS, ``record``
  compared and passing, ``release_1_lane.txt``), run on a clean clone of
  47743fe with this run's build folder. It was not run on the top.
- The 444 ps phase limit at the lane and SRAM clock pins, with delays
  (``signoff/pending``).
- Hold of 2.3 ps at FF on the shift-mode scan input ports of the top, above
  0 but below the 8 ps of the earlier layouts.
