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
   * - lane-route-4
     - ``dmt_lane``
     - twelve runs, commit 163a65b
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - PASS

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
bench runs (run lane-route-3). With all twelve listed in
``designs/dmt_lane.json``, run lane-route-4 caught 27 of 30 (90%) and 19 of
20 control mutants (95%), and the lane's whole sign-off run passed. Its
survivors are a stuck switch-done flag in lane control, one bit of the
symbol timing's pair sum, and one low bit of the Hermitian map's twiddle
product.
