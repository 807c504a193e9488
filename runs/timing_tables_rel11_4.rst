Timing by mode and corner, run rel11-4
======================================

Setup and hold slack of both levels in every mode and corner, from the whole
sign-off runs of run rel11-4: the lane's of 2026-12-28 and the top's of
2026-12-29 (``lane_signoff_rel11_4.txt``, ``top_signoff_rel11_4.txt``), both
SIGNOFF PASS. WNS is the sign-off command's figure and TNS the sum of the
negative end slacks of its timing tables. The tables are written by
``flow/timing_table.py`` (``make timing-tables``) and copied here unchanged;
``make timing-tables-bad`` failed on a report with a figure taken out, as
expected.

Lane
----

.. list-table:: Slack of ``dmt_lane`` by mode and corner in build/signoff/lane (sign-off report 1.6d, verdict PASS), TNS summed over the negative end slacks of each STA table
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - full
     - SS
     - 24.4
     - 0.0
     - 28.3
     - 0.0
   * - full
     - TT
     - 81.4
     - 0.0
     - 16.3
     - 0.0
   * - full
     - FF
     - 89.0
     - 0.0
     - 9.0
     - 0.0
   * - reduced
     - SS
     - 79.6
     - 0.0
     - 28.3
     - 0.0
   * - reduced
     - TT
     - 90.8
     - 0.0
     - 16.3
     - 0.0
   * - reduced
     - FF
     - 97.9
     - 0.0
     - 9.0
     - 0.0
   * - shift
     - SS
     - 151.6
     - 0.0
     - 28.3
     - 0.0
   * - shift
     - TT
     - 223.3
     - 0.0
     - 16.3
     - 0.0
   * - shift
     - FF
     - 264.6
     - 0.0
     - 9.0
     - 0.0

Top
---

.. list-table:: Slack of ``dmt_dsp`` by mode and corner in build/signoff/top (sign-off report 1.6d, verdict PASS), TNS summed over the negative end slacks of each STA table
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - full
     - SS
     - 77.2
     - 0.0
     - 34.8
     - 0.0
   * - full
     - TT
     - 94.3
     - 0.0
     - 21.2
     - 0.0
   * - full
     - FF
     - 93.9
     - 0.0
     - 10.5
     - 0.0
   * - reduced
     - SS
     - 77.2
     - 0.0
     - 34.8
     - 0.0
   * - reduced
     - TT
     - 101.4
     - 0.0
     - 21.2
     - 0.0
   * - reduced
     - FF
     - 101.3
     - 0.0
     - 10.5
     - 0.0
   * - shift
     - SS
     - 77.2
     - 0.0
     - 34.8
     - 0.0
   * - shift
     - TT
     - 172.7
     - 0.0
     - 21.2
     - 0.0
   * - shift
     - FF
     - 222.1
     - 0.0
     - 10.5
     - 0.0
