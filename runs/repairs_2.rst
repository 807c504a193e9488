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

Not run or open
---------------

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
