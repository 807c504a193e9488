Second sign-off of the routed lane, run lane-route-2
====================================================

The layout of run lane-route-1 was kept unchanged: the same DEF, GDS and
netlist, rebuilt from the same stages with identical results. Only the
sign-off configuration changed, as that run's record gives: the unread
inputs under ``[[allow]]``, the despread under ``[[retimed]]``, and the port
budgets held against the ``lane_clk`` pin. The read-data budget of
``txm_rdata`` was also given its exact derivation, 134.14 to 376.1 ps, in
place of 134 to 376 ps. The rounded minimum asked the constraints for a
slightly earlier arrival than their own 218 x 0.73 - 30 + 5 ps, and sdc
failed it by 0.14 ps in a partial run:

.. code-block:: text

   fail input_delay/full: txm_rdata[0], txm_rdata[10], txm_rdata[11] and 57 more: [0.1341, 0.3761] ns against the pin edge at SS (min at most 0.134, max at least 0.376)

The whole run was made with ``--record``, which wrote the lane's row of
``runs/signoff.csv``.

.. code-block:: text

   PASS  sdc          29 of 29 items passed, 1840 s
   PASS  rtl          6 of 6 items passed, 2103 s
           note: not a full proof: 1292 of 24626 compare points rest on 20000 random cycles (u_equalizer.ei_high[10], ...)
   FAIL  mutants      1 of 2 items passed, 2171 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent); ...
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dmt_lane (not signed off): 25 passed; failed: mutants; ...

.. list-table:: Sign-off checks that changed
   :header-rows: 1

   * - Check
     - Run lane-route-1
     - Run lane-route-2
   * - structure
     - FAIL, 5 unread inputs
     - PASS
   * - rtl
     - FAIL, 28 registers differ
     - PASS, 1,292 points on random cycles
   * - sdc
     - FAIL, 6 items
     - PASS
   * - gatesim
     - FAIL, bench error in fabric reset
     - PASS, after the bench changed
   * - mutants
     - FAIL, 76.7%
     - FAIL, 76.7%
   * - record
     - ERROR, no row
     - N/A, row written

The bench passed gatesim this time with no change to the lane, so that
failure lay with the bench. The mutants score is the bench's, and stays
open in the pending list with its figure. Every layout, timing and deck
check passed as in run lane-route-1: setup 29.7 ps at SS, hold 8.9 ps at FF,
clock skew 48.5 ps by sign-off's midway latencies, clock slew 25.5 ps at the
registers at TT, 0.35% static drop on each rail, and no router or DRC
marker. DRC ran on 36 of the die's 133 windows, as sign-off does for a die
of this size. Not run here: flat timing with the top, and the top's own use
of the lane's views.
