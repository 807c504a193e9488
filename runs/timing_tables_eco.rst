Timing of the release 1.1 top
=============================

Setup and hold slack of the ECO top of release 1.1 in every mode and corner,
from its whole sign-off run (run eco-signoff-2, on the database of run eco-10).
WNS is the sign-off command's figure and TNS the sum of the negative end
slacks of its timing tables. The table is written by ``flow/timing_table.py``
(``make eco-tables``) and copied here. The lane is that of release 1.0, whose
table is in ``timing_tables.rst``.

.. list-table:: Slack of ``dmt_dsp`` by mode and corner in build/signoff/eco (sign-off report 1.6d, verdict FAIL), TNS summed over the negative end slacks of each STA table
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
     - 33.4
     - 0.0
   * - full
     - TT
     - 42.0
     - 0.0
     - 21.0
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
     - 33.4
     - 0.0
   * - reduced
     - TT
     - 51.3
     - 0.0
     - 21.0
     - 0.0
   * - reduced
     - FF
     - 61.3
     - 0.0
     - 11.0
     - 0.0
   * - shift
     - SS
     - 82.2
     - 0.0
     - 33.4
     - 0.0
   * - shift
     - TT
     - 178.4
     - 0.0
     - 21.0
     - 0.0
   * - shift
     - FF
     - 220.2
     - 0.0
     - 11.0
     - 0.0
