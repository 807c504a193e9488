Timing by mode and corner
=========================

Setup and hold slack of both levels in every mode and corner, from the whole
sign-off runs of run make-signoff-1 (commit c5b2439, one ``make signoff``
from an empty build folder). WNS is the sign-off command's figure and TNS
the sum of the negative end slacks of its timing tables. The tables are
written by ``flow/timing_table.py`` (``make timing-tables``) and copied here
unchanged. The release runs of release 1.0 (``signoff run --release`` on the
same build) gave the same tables, written by the same script from their
reports and compared line by line apart from the title's folder.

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
     - 27.2
     - 0.0
     - 28.5
     - 0.0
   * - full
     - TT
     - 80.2
     - 0.0
     - 17.6
     - 0.0
   * - full
     - FF
     - 91.0
     - 0.0
     - 9.5
     - 0.0
   * - reduced
     - SS
     - 72.4
     - 0.0
     - 28.5
     - 0.0
   * - reduced
     - TT
     - 89.1
     - 0.0
     - 17.6
     - 0.0
   * - reduced
     - FF
     - 99.9
     - 0.0
     - 9.5
     - 0.0
   * - shift
     - SS
     - 136.0
     - 0.0
     - 28.5
     - 0.0
   * - shift
     - TT
     - 218.2
     - 0.0
     - 17.6
     - 0.0
   * - shift
     - FF
     - 265.1
     - 0.0
     - 9.5
     - 0.0

Top
---

The top's figures time each lane by its Liberty view. The flat runs of
``make top-flat-timing`` time both levels together (``runs/make_signoff_1.rst``).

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
     - 27.2
     - 0.0
     - 29.3
     - 0.0
   * - full
     - TT
     - 42.0
     - 0.0
     - 19.4
     - 0.0
   * - full
     - FF
     - 52.3
     - 0.0
     - 11.0
     - 0.0
   * - reduced
     - SS
     - 36.7
     - 0.0
     - 29.3
     - 0.0
   * - reduced
     - TT
     - 51.3
     - 0.0
     - 19.4
     - 0.0
   * - reduced
     - FF
     - 61.3
     - 0.0
     - 11.0
     - 0.0
   * - shift
     - SS
     - 81.9
     - 0.0
     - 29.3
     - 0.0
   * - shift
     - TT
     - 174.6
     - 0.0
     - 16.9
     - 0.0
   * - shift
     - FF
     - 220.1
     - 0.0
     - 2.3
     - 0.0
