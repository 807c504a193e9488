Release run of release 1.1, run make-signoff-2
==============================================

Run make-signoff-2 is one ``make -k -j3 THREADS=4 SIGNOFF_RUN_JOBS=4
signoff`` on a clean clone of commit 738621e whose ``build`` was a link to
a new, empty folder under ``/var/cache``. It synthesized and laid out the
lane and the top of release 1.0, applied the ECO to that top, ran the
sign-off command on the lane and on the ECO's top, proved the ECO's final
netlist equal to the patched RTL, ran the model's frame check runs and every
project check of the target on the ECO's top, and wrote the timing tables.
It ended with exit 0 after 13,025 s. The largest process held 26.9 GB.

.. code-block:: text

   SIGNOFF PASS dmt_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN dmt_dsp_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults

Both runs compared the locked limits (``lock`` passed) and the recorded
figures of ``runs/signoff.csv`` (``record`` passed, 20 of 20 items on each
level). ``SIGNOFF_ARGS`` was empty, so nothing was recorded again. The check
lines of both reports are in ``make_signoff_2_lane.txt`` and
``make_signoff_2_top.txt``.

The ECO's top is not signed off. Its only open check is ``goals``, whose
items ``cells_added`` (11,088 against at most 6,678) and ``cells_moved``
(1,382 against at most 668) stand in ``signoff/pending``. The goals were set
before the release 1.1 patch was written and are kept as set.

A start that stopped
--------------------

The first start, on commit e767ad4, stopped the ECO at once with ``no
build/top/11_final.odb: the ECO starts from the release build``. The ECO's
start stamp hashed the release files without depending on them, so in an
empty folder make ran it before the release top existed, and ``make
eco-checks`` found no rule for the patch stage's log. Every earlier ECO run
had started in a build folder that already held the release top. Commit
738621e makes the release files order-only prerequisites of the stamp and
gives the log a rule, and the run was started again from an empty folder.

The same layouts
----------------

The run rebuilt release 1.0 and run eco-10 exactly. These files have the
same SHA-256 as those of run make-signoff-1 (release 1.0) and of run eco-10:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
     - Same as
   * - ``build/lane/dmt_lane.def``
     - 135fbead6b1080f9
     - make-signoff-1
   * - ``build/synth/dmt_dsp.v``
     - 51e67949308befe9
     - make-signoff-1
   * - ``build/top/final.def``
     - bcda2c96353c5ddf
     - make-signoff-1
   * - ``build/top/final.v``
     - 0439a4c682e5e885
     - make-signoff-1
   * - ``build/eco/synth/dmt_dsp.v``
     - d54313780b2570f6
     - eco-10
   * - ``build/eco/top/final.def``
     - 43139802f83712a0
     - eco-10
   * - ``build/eco/top/final.v``
     - c1689e6cf0cf181c
     - eco-10

The ECO top's figures therefore equal those of run eco-signoff-2, and the
timing table that ``make eco-tables`` wrote is the one in
``timing_tables_eco.rst`` line for line.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``dmt_lane``
     - ``dmt_dsp_eco``
   * - setup slack at SS, full, reduced, shift (ps)
     - at least 0 (top: 27, release 1.0's margin)
     - 27.2, 72.4, 136.0
     - 27.2, 36.7, 82.3
   * - hold slack at FF, full, reduced, shift (ps)
     - at least 0 (top: 8)
     - 9.5, 9.5, 9.5
     - 11.0, 11.0, 11.0
   * - clock slew at TT (ps)
     - at most 60
     - 26.8
     - 48.3
   * - IR drop
     - under 2% (top)
     - 0.47% (3.3 mV)
     - 1.64% (11.5 mV)
   * - synthesized cells
     - at most 60,000 (lane), 48,000 (top)
     - 39,281
     - 47,720
   * - mutants caught, all and control
     - 85%, 70%
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - RTL lines and branches covered
     - 90%
     - 99.7%, 99.1%
     - 99.6%, 99.4%
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - the listed cells only
     - not frozen
     - 11,088, 4,881, 2,987, 1,382; 27,459

The mutants check left survivors 9, 14 and 94 on the top, the same as in
run eco-signoff-2 (``mutants.rst``).

Project checks on the ECO's top
-------------------------------

Every project check of the target passed, with the figures of run
eco-checks-2:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clocks, fabric at SS in full
     - insertion 320.2 ps, skew 65.3 ps (limit 80); ``scan_clk`` in shift 66.0 ps
   * - flat timing, paths between registers
     - setup 27.0 ps at SS, hold 9.5 ps at FF, in every mode
   * - scan shift
     - every chain of both levels (15,110 scan flops on the top, 8,142 in a lane)
   * - switch simulation on the RTL, four-state and routed netlists; reset simulation
     - pass, and each fault run fails as it should
   * - switch simulation with SDF delays
     - pass at SS and FF; steady duty distortion at most 47.4 ps at SS and 23.4 ps at FF
   * - idle power, TT
     - 5.97% (14.520 of 243.248 mW)
   * - SLVT share, all levels
     - 0.7%
   * - equivalence of the ECO's final netlist and the patched RTL
     - equivalent; the copy with the ``irq`` buffer inverted is found different
   * - model frame check runs A and B
     - pass; the planted faults are found
   * - hand-off views, timing tables, cells by unit
     - built

Release runs
------------

After the run, ``signoff run signoff/dmt_lane.toml --release -j 6`` ran on
the same build folder from the same clone and gave SIGNOFF PASS with 28
checks, the locked limits and the recorded figures compared, in 1,655 s. Its
check lines follow the lane's in ``make_signoff_2_lane.txt``.

The ECO top's release run (``signoff run signoff/dmt_dsp_eco.toml
--release``) was not made. The release bar allows nothing open, so with the
goals open it can only fail, and a whole run of the top takes about 2.7
hours.
