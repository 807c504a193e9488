Frame check at short padding, run rel11-4
=========================================

A far end that is reset alone and then idles sends training after its
restart mark. On the old symbol timing the near end's windows straddle two
training symbols, bin 14 of consecutive windows is ``L + (-1)**k M``, and
the codes come in conjugate pairs. Where the pair is a frame start and a
padded symbol, release 1.1 found the pattern only through the padding bits
of the padded symbol. At W = 12 and 66 bits a symbol (``TX_BITLOAD``
0xBFEFBF, slots 3, 6 and 11 at 16-QAM) a frame start completes one beat and
leaves 2 bits open, so the padded symbol's padding is the last 4 bits, all
in slot 11. At shifts of 11 and 14 samples the stale decision of that slot
is -96-96j, the padding reads 0, and the near end delivered a wrong beat
every symbol with no status for as long as the far end idled.

Repair
------

The detection no longer rests on data decisions. The lane never sends a
padded symbol right after a frame start: tx_fetch sends a training symbol
in that period and the padded symbol in the next. The receiving lane sets
bit 63 of a stored symbol's words when the symbol decided before it was
training. A padded symbol read right after a frame start without bit 63
has bad padding. In ordinary framing such a padded symbol always follows a
training symbol, and the stale pattern never has one between its symbols,
so every frame start of the pattern after the first is a frame error and
``frame_lost`` follows within a few stored symbols at every W and bit
loading (Specification, Points and words, Marker and framing, Frame check,
Damage before detection; Interface, Host streams). The Specification, the
Reference model and the RTL changed together (``rtl/lane/tx_fetch.sv``,
``rtl/lane/rx_store.sv``, ``rtl/top/rx_demapper.sv``). ``dmt_pkg`` takes
``WIDTH`` from the macro ``DMT_WIDTH`` (default 10), so that a bench can be
built at another width.

The cost is one symbol period on a transfer that ends one symbol into its
frame while the TX FIFO holds a backlog. A far end of release 1.0 sends such
a pair back to back, and this end then counts a frame error at the frame
start after it (Specification, Frame check).

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Before the repair
     - After it
   * - bench ``idle_66_bits`` at W = 12 (``make bench-width12``, in ``make
       ci`` and ``make signoff``), shifts 1 to 35
     - no report at 11 and 14 samples: LANE_STATUS 001c, FRAME_ERRORS 2,
       227 and 234 wrong beats
     - every shift reports; at 11 and 14 ``frame_lost`` after 9 stored
       symbols
   * - bench DAC framing check (run ``padding``)
     - lanes 5 and 6 send a padded symbol right after a frame start
     - a training symbol between them
   * - model run B, idle far end at 66 bits, W = 12 and 10, four channels,
       phases 0 to 35
     - 7 cases without status at W = 12 (268 wrong beats at phase 11 on
       ``through``)
     - every case detected within 12 stored symbols, none delivered after
   * - model planted faults ``untrained`` and ``hold``
     - not present
     - ``untrained`` leaves the 7 cases undetected; ``hold`` makes 7
       transfer streams count frame errors

The bench runs are in ``issue27_bench.rst`` and the model's in the
Reference model chapter. The WIDTH 12 test ran before the repair on a copy
of the package with ``WIDTH`` set to 12, since the old package has no
macro. At W = 10 no failing case was found in 40 loadings of 66 to 70 bits
at 35 shifts, so the sign-off bench runs ``idle_66_bits`` at shifts 9 to 16
only. Run A of the model (one fault around every frame boundary and in
short transfers at 48, 66, 70 and 72 bits) still gives at most two frame
errors a fault and no loss of frame with the training symbols that the lane
now holds back.

Layout
------

Both levels were laid out again by the release flow, unchanged since
commit 4f8f254, from the repaired RTL (run rel11-4, ``make top-gds`` from an
empty build folder, about 15 minutes at 4 threads).

The top's routed hold stage now also repairs slew and capacitance on the
routes' own extraction, with the test controls freed from their case
analysis and only on the nets that break a limit, at 95% of the slew limit.
On the first top of run rel11-4 a BUFx2 of the ``scan_en`` tree drove 40
loads in port 2 and read 357 ps at SS in sign-off's electrical check
(limit 320 ps), which the global-route repair had not seen with ``scan_en``
held. The stage repaired 2 nets, the worst slew on the layout's extraction
fell to 280 ps, and sign-off's electrical check passed on the new top.

.. list-table:: Run rel11-4
   :header-rows: 1

   * - Level
     - Sign-off command
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Mutants (all, control)
   * - ``dmt_lane``
     - SIGNOFF PASS, 27 checks (``lane_signoff_rel11_4.txt``)
     - 24.4
     - 9.0
     - 86.7%, 95%; 90%, 95% with the bench of commit 4090239
   * - ``dmt_dsp``
     - SIGNOFF PASS, 29 checks, with ``--record`` (``top_signoff_rel11_4.txt``,
       run at commit 0e1ffc5 on the same layout, its GDS and views written
       again from the same stage databases)
     - 77.2
     - 10.5
     - 86.7%, 95%

The project's checks of the target are in ``checks_rel11_4.txt``. Every one
passed but ``switch-sim-routed``: the switch bench on the routed top with
the routed lanes, without delays, was stopped in each seed at the 900 s
limit after about 3 us of its 90 us. Runs of seed 1 by hand, up to 0.4, 0.6,
1 and 2 us, all beside the top's sign-off, showed where the time goes: a run
to 0.4 us took 22 s with its build, and once the lanes carry traffic in
their loops (from about 0.4 us) the netlists advance about 5 ns a second (2
us in 379 to 490 s), or 9 to 16 ns a second with the simulator writing the
top's toggles as SAIF (2 us in 125 to 220 s). In the SAIF of 1.9 to 2.0 us every lane toggled
about 0.7 to 1.0 million times in the 100 ns, most in ``u_equalizer``
(about 0.38 million over its 21,850 nets in lane 0), ``u_ifft16``,
``u_fft16`` and ``u_rx_timing``, and no net toggled more often than its
clock, so the nets settle once a step and nothing oscillates. Copies of both
netlists without their filler and tap cells took a quarter to nearly half
less time; the check keeps those cells. The target now runs each seed as a
make job of its own, writes the SAIF, and has a limit of 10,800 s a seed
(commit 23475fd); on run rel11-4 the three seeds passed unchanged
(``switch_routed_rel11_4.txt``: shortest phase 444 ps, no symbol lost,
6,892, 6,615 and 6,173 s, beside the top's sign-off). Release 1.0's
netlists ran the same bench in 99 s for three seeds; they were not run
again beside these to compare their activity, so why they ran a hundred
times faster is not known.

After the top's sign-off, ``make timing-tables timing-tables-bad
top-cell-units`` wrote ``timing_tables_rel11_4.rst`` and
``top_cell_units_rel11_4.rst``; the timing table failed on its bad input, as
expected.

Not run or open
---------------

- Why the routed switch simulation runs a hundred times slower than
  release 1.0's is not known, as above.
- The release run of release 1.1 was not run.

- W = 9 and 11 were not run in the bench or in run B; W = 12 only at 66
  bits a symbol. Loadings of 68 and 70 bits were run in the bench at W = 10
  only.
- Run B's far end of release 1.0 sends one long transfer, so the frame
  error that a release 1.0 far end makes with a padded symbol right after a
  frame start is stated, not exercised.
- Only ``padding`` makes the lane hold a padded symbol back, through a TX
  FIFO backlog; no test aims at the hold alone.
- The bench's WIDTH 12 build runs in the four-state simulator only, not in
  Verilator.
