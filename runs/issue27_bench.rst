Bench runs of the idle far end at 66 bits a symbol
==================================================

A far end that is reset alone and then idles sends training after its
restart mark. On the old symbol timing the near end decides that training
as pairs of codes, and where a pair is a frame start and a padded symbol,
the old padding check found it only through the padding bits. At 66 bits a
symbol (``TX_BITLOAD`` 0xBFEFBF, slots 3, 6 and 11 at 16-QAM) the padding of
such a padded symbol is the 4 bits of slot 11, which the stale decisions
read as 0 at some shifts of the new timing. The mended lane sends a training
symbol between a frame start and a padded symbol that follows it, marks
every stored word whose symbol follows a training decision in bit 63, and
the demapper takes a padded symbol right after a frame start without that
mark as bad padding (Specification, Frame check).

Test
----

``idle_66_bits`` pairs lanes 0 and 1 at 0xBFEFBF both ways, with the
reset ``TRAIN``. Lane 1 (B) sends three frames, idles and is reset alone,
and the delay to lane 0 (A) changes within B's reset zeros so that B's new
timing reaches A exactly ``s`` samples after A's old boundary. The test
sweeps ``s`` from 1 to 35 (``+idle_first`` and ``+idle_last`` narrow it),
and after each round A is recovered by the Interface's procedure and B's
next frame must come through as sent. It uses the rounds of
``far_end_idle`` (``idle_reset_round``). A must report ``frame_lost`` or
``far_restart`` within ``tx_train + 129`` stored symbols and deliver no beat
after the report.

The rounds without a report changed. The bench counts stored symbols from
bin 14 of B's DAC words through the delay, and takes a step within 37
degrees of the training step as training, where the lane decides training
within 45 degrees. Near that edge A decides B's idle training as training
and stores nothing, while the count goes past the bound. A round without a
report now watches A for 32 symbol periods past the bound and fails only if
A delivers a wrong beat there, since a lane that stores the stale windows
delivers about one beat a symbol. At WIDTH 10 the shifts 11 and 14 are
such rounds, on both RTLs, with 2 and 9 wrong beats in all and none past
the bound. They end in a note. Both rounds of ``far_end_idle`` report, so
the change does not touch it.

A WIDTH 12 build cannot run in the sign-off command's bench, which builds
at the default width. ``make bench-width12`` writes the model's vectors at
WIDTH 12 into ``build/width12/cases`` (``model/gen_cases.py --width 12``,
and ``--mark``), builds the bench with ``+define+DMT_WIDTH=12`` in the
simulator and runs ``idle_66_bits`` with seed 16 and ``+cases`` set to that
folder. It passes on exit 0 with ``BENCH PASS`` in the log. The bench reads
its vectors from ``+cases`` (``tests/cases`` unless set), and its DAC check
compares every lane's training symbols with them, so a build that is not at
WIDTH 12 fails at the first training symbol. The test also joins the
sign-off bench at WIDTH 10, after ``far_end_idle`` in the run with seed 16,
with the shifts 9 to 16 only (``+idle_first=9 +idle_last=16``). The whole
sweep there took 41 s of that run's Verilator time, against about 10 s for
the other three tests, and every mutant of the sign-off command runs the
bench again.

Results
-------

Before the mend (release 1.1 RTL with ``WIDTH`` set to 12 in a copy of the
package, as the release RTL has no ``DMT_WIDTH`` macro), ``make
bench-width12`` fails at the two shifts of the issue and at no other::

   ERROR at 46600.481 ns: lane 0: neither frame_lost nor far_restart within tx_train + 129 = 193 stored symbols of lane 1's reset at 11 samples from the old boundary; seen 236 symbols stored on the old timing, LANE_STATUS 001c, FRAME_ERRORS 2 and 0 overflows, 227 wrong beats delivered, 37 of them past the bound
   ERROR at 60523.481 ns: lane 0: neither frame_lost nor far_restart within tx_train + 129 = 193 stored symbols of lane 1's reset at 14 samples from the old boundary; seen 236 symbols stored on the old timing, LANE_STATUS 001c, FRAME_ERRORS 2 and 0 overflows, 234 wrong beats delivered, 37 of them past the bound
   build/width12_old/run.log: BENCH FAIL (exit 1)
   WIDTH 12 FAIL

With the mend every shift reports, those two with ``frame_lost`` within 9
stored symbols::

   lane 1 restarted 11 samples after lane 0's old boundary; lane 0 reported LANE_STATUS 041c after 9 stored symbols, with 5 wrong beats before
   lane 1 restarted 14 samples after lane 0's old boundary; lane 0 reported LANE_STATUS 041c after 9 stored symbols, with 12 wrong beats before
   build/width12/run.log: BENCH PASS
   WIDTH 12 PASS

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
     - Wall time
   * - ``make bench-width12``
     - release 1.1 at WIDTH 12
     - FAIL at 11 and 14 samples
     - 8 s
   * - ``make bench-width12``
     - release 1.1 at WIDTH 10 (the define is not taken)
     - FAIL, no training symbol of WIDTH 12 at the DAC
     - 4 s
   * - ``make bench-width12``
     - mended
     - PASS, 35 of 35 shifts reported
     - 9 s
   * - ``idle_66_bits`` in the simulator at WIDTH 10
     - release 1.1 and mended
     - PASS, 33 shifts reported, 11 and 14 decided as training
     - 7 s
   * - the 12 sign-off runs in the simulator
     - release 1.1
     - ``padding,dac_clip`` FAIL (lanes 5 and 6), the others PASS
     - 2 to 7 s a run
   * - the 12 sign-off runs in the simulator
     - mended
     - PASS
     - 2 to 7 s a run
   * - sign-off bench check, whole sweep, without the new DAC check
     - mended
     - PASS, 18 of 18 items
     - 409 s, runs 118 s
   * - sign-off bench check, final bench
     - mended
     - PASS, 18 of 18 items
     - 378 s, runs 105 s

The simulated time of ``idle_66_bits`` is 139 to 144 us, and its watchdog
is eight times the usual 40 us. In the final sign-off check the run with
seed 16 took 18 s in Verilator, where shifts 11 and 14 end in the note and
the other six report. The wall times of ``make bench-width12`` include 2 s
for the vectors.

The DAC framing check
---------------------

The lane holds a padded symbol back only where it reads it from its TX FIFO
right behind a frame start. The mapper writes a padded symbol after 64 idle
cycles, in which the lane sends four symbols at full rate, so the two are
back to back only where the TX FIFO holds a backlog at the end of a short
transfer. Of the existing runs only ``padding`` makes that pair, on lanes 5
and 6 (36 and 48 bits a symbol), whose FIFOs fill. On the release 1.1 RTL
their DACs send a padded symbol right after a frame start, and on the mended
RTL a training symbol comes between them. The DAC check took training
anywhere, so ``padding`` passed on both. Where it follows a DAC symbol by
symbol, the bench now fails a padded symbol right after a frame start,
which on the release 1.1 RTL gives::

   ERROR at 1339.084 ns: lane 5: data symbol 1 at the DAC is a padded symbol right after a frame start, with no training symbol between
   ERROR at 1341.751 ns: lane 6: data symbol 1 at the DAC is a padded symbol right after a frame start, with no training symbol between

No other expectation changed. The model's vectors in ``tests/cases`` hold
no such pair, and every other run passes on both RTLs as it was. The padded
symbol counts and the latency bounds of ``padding`` hold with the extra
symbol period.

Not run
-------

No case at WIDTH 10 fails on the release 1.1 RTL. The test was run there at
0xBFEFBF and at 39 other loadings of 66, 68 and 70 bits (17 that vary the
sizes of slots 10 and 11, and 22 drawn at random), each at all 35 shifts,
on the plain channel with seed 16. In every round A
either reported or decided B's idle training as training. Other channels,
delays and seeds, and WIDTH 9 and 11, were not tried. The WIDTH 12 runs were
made in the four-state simulator only, not in Verilator, and the release
1.1 RTL ran in the simulator only, not through the sign-off check. The
coverage, mutants and gatesim checks were not run with the new test.
