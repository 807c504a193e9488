Mutation runs
=============

The sign-off command draws 30 mutants over all modules and 20 in control
logic, and the bench must catch 26 and 14 of them. The draw depends only on
the text of each expression, so it stayed the same between the rounds
below.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - All
     - Control
     - Result
   * - mutants-1
     - ``dmt_dsp``
     - eleven runs, commit aadc4d5
     - 22 of 30 (73.3%)
     - 15 of 20 (75%)
     - FAIL
   * - mutants-2
     - ``dmt_dsp``
     - twelve runs, commit aeacbd6
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - PASS
   * - lane-route-3
     - ``dmt_lane``
     - workload and switch runs only
     - 23 of 30 (76.7%)
     - not reported as failing
     - FAIL

Round 1 left survivors in the equalizer, despread, respread, slicer, symbol
timing and the transmit prefix, all in lanes whose data the bench did not
compare exactly. The bench then gained its twelfth run (``equalizer``),
which loops every lane to itself through a dispersive channel and through a
diverging equalizer and compares every received beat with the model's
prediction, and a bit-exact DAC check on every lane after every enable and
reset. Five survivors of round 2 are listed in the bench's record as
unreachable or equivalent at the ports: a saturation bound that no
constellation point reaches, two control flops whose inversions cancel
before they are read, a one-cycle packing delay with no stated drain rate,
and a lost reset on a clock switch synchronizer that only shows when
``phy_rst_n`` falls inside a handover.

The lane's own run draws its mutants in ``u_lane_0`` and ran only two of the
bench runs (run lane-route-3). ``designs/dmt_lane.json`` now lists all
twelve, and the lane is run again.
