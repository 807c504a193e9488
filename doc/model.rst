Reference model
===============

The reference model is a bit-exact fixed-point description of one lane and
of the host mappers, written in Python 3 with NumPy. It follows the
Specification chapter unit by unit, so that every RTL unit can be compared
with the function of the same name. Values are Python integers, a complex
value is a pair (real, imaginary), and every unit takes the word width W as
an argument (9 to 12, default 10). The transmit chain has no state beyond the
marker phase, so a symbol's DAC samples depend only on its four FIFO words
and its own marker phase.

Units
-----

.. list-table::
   :header-rows: 1

   * - Function
     - Unit
     - Output
   * - ``map_transfers``
     - top, transmit
     - FIFO words with their codes, 4 a symbol, the points and code of each
       symbol and the bits left, for transfers of beats each followed by a
       pause, padded symbols included, and with ``restart_mark`` the restart
       mark of release 1.1 first
   * - ``mapper``
     - top, transmit
     - the same for one transfer
   * - ``tx_fetch``
     - transmit
     - 12 slots in W bits, the marker phase and bin 14
   * - ``spreader``
     - transmit
     - tones of bins 2 to 13
   * - ``herm_map``
     - transmit
     - 16 inputs of the inverse FFT
   * - ``ifft16``
     - transmit
     - ``z[0]`` to ``z[15]`` in natural order
   * - ``tx_prefix``
     - transmit
     - 36 DAC samples, prefix first
   * - ``tx_schedule``
     - transmit
     - the FIFO symbol sent in each symbol period, or none for a training
       symbol, with a padded symbol right after a frame start held back one
       period behind a training symbol
   * - ``rx_timing``
     - receive
     - chosen offset and the 36 metrics
   * - ``rx_strip``
     - receive
     - 16 FFT inputs of the symbol that starts at a given sample
   * - ``fft16``
     - receive
     - ``Z[0]`` to ``Z[15]`` in natural order
   * - ``herm_unmap``
     - receive
     - bins 2 to 14
   * - ``equalizer``
     - receive
     - products V of the 12 tones
   * - ``equalizer_update``, ``equalizer_write``
     - receive
     - rounded update ``rnd(E conj(Y), s)``, with the shift ``s`` of ``update_shift`` for a training or a
       data decision, and the written coefficient
   * - ``despread``
     - receive
     - 12 slot values
   * - ``marker_code``
     - receive
     - code of a symbol from its bin 14 and the one before
   * - ``slicer``
     - receive
     - 12 decisions and the symbol's code
   * - ``respread``
     - receive
     - references R of the 12 tones
   * - ``rx_store``
     - receive
     - RX FIFO words of a data symbol with its code, and bit 63 when the
       symbol decided before it was training
   * - ``clean_store``
     - receive
     - the words that a trained lane stores of a list of symbol periods on a
       clean link, bit 63 included
   * - ``demapper``
     - top, receive
     - release 1.0: 64-bit beats, restarted at each frame start and ended by
       each padded symbol, and the count of beats delivered before each
       symbol
   * - ``FrameDemapper``, ``frame_demapper``
     - top, receive
     - release 1.1: the beats delivered, the frame state after each symbol,
       the frame errors, overflows and halts with their symbols, the status
       bits and both counts of ``FRAME_ERRORS``

``transmit_lane`` and ``receive_lane`` chain the units for a whole lane from
reset. ``transmit_lane`` takes its symbol periods from ``tx_schedule``, and
with ``hold=False`` it sends as a lane of release 1.0 does, a padded symbol
right after a frame start included. The receive loop reads the coefficients of symbol n before it writes
the update of symbol n-1, so the update of symbol n first acts on symbol n+2
and is subtracted from the coefficient as stored at write time, as the
equalizer section of the Specification chapter requires. A symbol that does
not adapt writes no update. Every saturation is counted by unit in
``dmt_model.saturations``. For the framing checks ``receive_lane`` can replace
the bin 14 of chosen symbols (``bin14_faults``).

Readings
--------

Where the Specification chapter leaves a choice, the model reads it as
follows. The RTL must take the same reading for the vectors to match.

.. list-table::
   :header-rows: 1

   * - Unit
     - Reading
   * - all
     - ``rnd`` and ``sat`` of a complex value act on each part. A product with
       ``+j`` or ``-j`` is exact and is taken before any rounding.
   * - all
     - Twiddle parts are rounded half up. No twiddle of these sizes falls on
       a tie.
   * - ifft16, fft16
     - The twiddle product is ``rnd(., W-1)`` and is saturated to W bits like
       each butterfly stage. In stage 4 the factor ``+j`` (``-j`` in fft16)
       goes on the second operand of the half that left stage 3 as a
       difference.
   * - tx_fetch
     - The training points are taken to W bits with ``scale``, like data
       points.
   * - tx_fetch
     - The hold looks only at the symbol sent in the period before. Where a
       training symbol already lies between a frame start and a padded
       symbol (an empty FIFO or ``training_at``), no period is added. A held
       back period sends the training symbol exactly, marker step 2
       included.
   * - mapper
     - A pause is counted in the mapper's idle cycles, so a pause of ``p``
       cycles sends at most ``p // 64`` padded symbols, and a pause of 63
       sends none.
   * - mapper
     - A padded symbol keeps code 3 where the count of 32 or a padded symbol
       before it calls for a frame start, and the frame start moves to the
       next symbol that is not padded. A frame start in its place would take
       the padding as data.
   * - frame_demapper
     - A frame error in search enters out of frame, as every frame error
       does. The state after the mark's fifth symbol has been checked
       decides, so a mark that the count of 33 ends in before its fifth
       symbol sets ``far_restart``. On its fifth symbol the mark wins.
       In frame the mark's first data symbol leaves the frame, and the fifth
       symbol halts the demapper out of frame.
   * - frame_demapper
     - A mark in search sets nothing and starts the count of 33 again, as
       the RTL does.
       Only the symbol right after it opens a frame when it is padded, and a
       padded symbol that opens a frame is packed as in frame. A padded
       symbol read in search otherwise opens none.
   * - frame_demapper
     - The mark of a loss is read with each stored symbol and takes effect
       before that symbol is checked, so a frame error at the same symbol is
       already an overflow, and no mark is taken from five symbols of which
       one but the first has it.
   * - frame_demapper
     - Code 2, where it is stored, counts as data in the cadence, in the
       count of 33 and in the mark.
   * - frame_demapper
     - Stored symbols are counted as they are read. The window of a frame
       error at symbol e holds symbols e+1 to e+96. A halted demapper reads
       symbols but checks and counts none.
   * - frame_demapper
     - The drain is one event between two stored symbols, after which the
       demapper is in search. The design's drain acts in the cycle of the
       ``LANE_CMD`` write, between two beats, so where a symbol completes
       two beats the design can deliver the first and drop the second, and
       the model can differ from it by that beat. The symbols that the drain drops are left out
       of the input, and no mark is taken across the drain. The status bits
       and counts stay until ``clear``.
   * - frame_demapper
     - In frame, every symbol read since the frame start is packed, and 32
       of them hold whole beats, so leaving the frame at a frame error, a
       mark or a loss of frame finds no open beat. Only a drain drops open
       bits.
   * - demapper
     - The code is read from the first word of a symbol. A padded symbol
       that cannot complete the open beat, which happens only after a fault,
       gives all its bits to that beat, and the beat is dropped as
       incomplete. Code 2 is never stored and would be taken as data.
   * - tx_prefix
     - The shift by W - 9 truncates towards minus infinity.
   * - rx_timing
     - Acquisition ends with sample 322 (counted from its start), the last
       that the metric uses. The first symbol received is the first that
       starts after it, at sample ``d + 324``, or at 323 for ``d = 35``.
   * - rx_timing
     - Sample 0 of acquisition is the pair that the lane captures
       ``settled_start(RESET_SETTLE)`` (38) cycles after the edge at which
       its reset falls, and ``settled_start(SWITCH_SETTLE)`` (56) cycles
       after the edge at which the synchronized rate acknowledge matches.
   * - equalizer
     - The update uses the unequalized bin Y of the same symbol.
   * - equalizer
     - An update takes the shift of its own symbol's decision. The symbol
       that completes the training count updates as training.
   * - slicer
     - The first symbol after lock is decided as data, because the bin 14
       before it is taken as 0. Before the receiver is trained it is neither
       counted, stored nor used to adapt.
   * - rx_store
     - Bit 63 follows the symbol decided just before, whether it was stored,
       dropped or decided as training. It is 1 on the first symbol stored
       after the receiver is trained, because the symbol that completes the
       training count is not trained.
   * - frame_demapper
     - Bit 63 is read from the first word of a padded symbol. It is checked
       only where the symbol checked before was a frame start, so a padded
       symbol that opens a frame after a restart mark in search is not
       checked for it.
   * - rx_store
     - The model's RX FIFO never fills. The framing checks drop a symbol
       from its output, and mark the next one or not, to model a full FIFO.

Running
-------

Every command runs from the top of the repository on ``python3`` or
``/usr/bin/python3``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/check_model.py``
     - self-check, exit status 1 on any failure
   * - ``python3 model/check_model.py --plant marker``
     - the link and framing checks with a planted fault (``marker``,
       ``twiddle``, ``update``, ``gray``, ``restart``, ``padding`` or
       ``untrained``), which must fail
   * - ``python3 model/bounds.py --jobs 4``
     - the numerics checks below, exit status 1 on any failure
   * - ``python3 model/bounds.py --plant scaling``
     - the same with a planted fault (``scaling``, the transmit and receive
       scales without the halving, or ``step``, data updates at the training
       step and ``mu_shift`` taken as written), which must fail
   * - ``python3 model/gen_cases.py``
     - rewrites every file in ``tests/cases``
   * - ``python3 model/gen_cases.py --mark``
     - rewrites ``tests/cases/mark``, the received beats of the two link
       cases when the mapper sends the restart mark of release 1.1, taken
       from the frame check
   * - ``python3 model/loopback.py``
     - end-to-end figures, see below
   * - ``python3 model/loopback.py --sweep switch --sweep enable --sweep reset``
     - acquisition and traffic at every channel delay from 0 to 100 samples
       (``--longest``) after rate switches both ways, an enable and a lane
       reset, exit status 1 on any wrong offset or bit (see Acquisition
       over channel delays)
   * - ``python3 model/trace.py --case qam64 --symbol 2``
     - every unit's output for one symbol, for comparison with an RTL unit
   * - ``make model-frames THREADS=4``
     - the frame check runs A, B and C and the transfers through the frame
       check (``python3 model/frame_runs.py --jobs 4``), and the mark margin
       search, exit status 1 while a miss stands
   * - ``make model-frames-bad THREADS=4``
     - the frame check runs with a planted fault (``errors``, the loss rule
       at the second frame error, in run A, ``mark``, no halt at a restart
       mark, ``padding``, no padding check, and ``untrained``, no check of
       bit 63 after a frame start, in run B, ``fill`` in run C and
       ``hold``, a lane that sends a padded symbol right after a frame
       start, in the transfers), each of which must be caught, and the mark
       margin search on the mark PDDPP, which must exit 1
   * - ``python3 model/mark_margin.py --jobs 4``
     - the mark margin search, exit status 1 when the model's restart mark
       has no margin or a shorter sequence has one (``--mark`` tries
       another mark)

The self-check compares each transform with ``numpy.fft`` at W of 24, 12, 10
and 9 (the largest error is 5 steps, in fft16), runs the mappers both ways,
checks the codes and frame starts of the words and the padded symbols of the
example at 70 bits a symbol in the Interface chapter (Host streams),
regenerates the vectors into
a scratch folder and compares them with ``tests/cases`` and, with ``--mark``,
with ``tests/cases/mark``. It then checks that
rx_timing finds every delay from 0 to 35 on each channel without noise and
takes offset 0 when every metric is equal, loops the words of each vector
case back without noise, where no symbol may clip or be decided wrongly
and only the first symbol stored may carry bit 63,
runs eight links at noise 0.5 or less without a bit error and runs the
framing checks below. Four planted faults (inverted marker rule, which adds
2 to every code, conjugate twiddle in herm_unmap, wrong update sign, no Gray
decoding) must each give bit errors, and two more must fail a framing check:
``restart`` (the demapper reads frame starts as data) fails the lost-symbol
check and ``padding`` (the demapper reads padded symbols as data) fails the
transfer checks. It then checks the frame check rules on 36 code
sequences, three of them on a padded symbol right after a frame start with
and without a training symbol decided between them, and on a padded symbol
without padding at 64 bits a symbol, the
status bits and their clear, the overflow count stopping at 0xFFFF, and
that beats are delivered only in frame. At 36, 70 and 72 bits a
symbol it sends the restart mark before two transfers, once with a first
transfer of one beat, which the mapper flushes by a padded symbol right
after the mark above 64 bits a symbol. The frame check must deliver every
beat without a status. A release 1.0 demapper must deliver five beats of
one bits first (one at 36 bits a symbol) and, where a padded symbol
follows the mark, a first host beat whose lowest ``B - 64`` bits are the
mark's one bits, since the last data symbol of the mark leaves them open.
The transfers of these checks are stored as a clean looped lane stores
them (``clean_store`` of ``tx_schedule``). The planted faults ``window`` (a
window of 64 symbols), ``overflow`` (the lane's mark of a loss ignored),
``mark`` (no halt at a restart mark) and ``untrained`` (a padded symbol
right after a frame start checked for its padding only) must each fail
the rules. ``untrained`` fails two of them, the frame starts and padded
symbols in turn among them. With ``--plant marker`` it exits 1
with 14102 of 14400 bits wrong on the first link.

The self-check passes, in about 45 s.

Framing
-------

The framing checks loop a lane to itself on the ``through`` channel at noise
0.5 with 64-QAM on every slot, and read the stored words with the release
1.0 ``demapper``. Without a fault the receiver stores every word
as sent (bit 63 aside), and five frames of data (160 symbols, 180 beats) arrive as sent. After
a fault, the beats are as sent from the first beat of the longest run at the
end of the received beats that matches the end of the sent beats, and a check
names the frame start after the fault from which that holds. The
Specification chapter (Marker and framing) bounds the damage of one lost symbol or one wrong decision by
the rest of its frame and the whole next frame, so the beats must be as sent
from the second frame start after the fault, and every beat before the fault
must be as sent.

.. list-table::
   :header-rows: 1

   * - Check
     - Faults
     - Beats as sent from
     - Result
   * - lost symbol
     - one data symbol dropped from the RX FIFO, at each of the 96 positions
       of frames 0 to 2
     - the first frame start after it, in every case
     - pass
   * - bin 14
     - bin 14 of one symbol turned by ``+j``, ``-1`` or ``-j`` or set to 0,
       at each symbol from 3 before to 3 after frame start 2 (28 cases)
     - the first or the second frame start after it, in every case
     - pass
   * - transfers
     - seven transfers of n beats for each n from 1 to 12, followed by
       pauses of 64, 63, 128, 127, 0 and 200 idle cycles and the last by a
       pause without end, at 70 bits a symbol (slot 11 at 16-QAM) and at 72
     - every beat delivered once (63 and 55 padded symbols)
     - pass

The second frame start is reached only where a frame start is decided one
symbol early. A lost symbol costs the rest of its own frame only. The bin-14
check failed in 9 of its 28 cases while a trained receiver still adapted on
symbols decided as training: a data symbol, or two in a row, decided as
training pulled the coefficients 0.57 to 1.46 away from 1.0, and 5 to 11
slots of every later symbol stayed wrong. The Specification's equalizer
section has since limited a trained receiver to updates on data decisions,
and all 28 cases pass.

Frame check
-----------

``FrameDemapper`` models the demapper's frame check (Specification, Marker
and framing, Frame check). It reads stored symbols one at a time, with the
lane's mark of a loss in bit 62 of their words (``LOST_BIT``), and takes a
drain and a clear of the status (``LANE_CMD`` bits 0 and 2) as events
between two symbols. Beats are packed as by ``demapper`` in frame and not
at all in the other states. A padded symbol that it packs has bad padding
when it carries no bit past the open beat or one of those bits is 1, or
when it comes right after a frame start and bit 63 of its first word
(``TRAINED_BIT``) is 0, that is, when no training symbol was decided
between the two. The symbol after it is checked for that. The mark is taken from the last
five stored symbols whose codes are ``RESTART_MARK`` (padded, data, data,
padded, data) and none of which but the first follows a loss.
``frame_demapper`` runs the model over a list of words, with a list of the
symbols that follow a loss. The mapper sends the mark, five symbols of one
bits, only when ``map_transfers`` is given ``restart_mark``, so the release
1.0 streams, the vectors and the framing checks above are unchanged.

``make model-frames THREADS=4`` runs four sets of cases on the model
(``model/frame_runs.py``) and then the mark margin search
(``model/mark_margin.py``). It lists every case that misses its rule and
ends with status 1 while one stands. The whole target takes about 9 min on
4 jobs: run A 70 to 80 s, run B 7 to 8.5 min, run C and the transfers a few
seconds each and the margin search 27 s. That is too long for the self-check, so it
is not part of CI. Every case passes. ``make model-frames-bad THREADS=4``
runs the planted faults below and takes about 3.5 min.

Run A
~~~~~

Run A puts one fault on a lane looped to itself (plain channel, noise 0.5)
after the restart mark, in two kinds of stream. The first is five frames of
one transfer at 72 bits a symbol and at 70 (slot 11 at 16-QAM), with a fault
at each of the last 3 symbols of frame 1, the 32 symbols of frame 2 and the
first 3 of frame 3. The second is 30 short transfers of 1, 2, 3, 1, 4 and 2
beats in turn, each flushed by a padded symbol and followed by 0, 1 or 3
training symbols in turn, at 48, 66 (slots 3, 6 and 11 at 16-QAM), 70 and
72 bits a symbol, with a fault at each of stored symbols 20 to 59. Above
64 bits a symbol every transfer of two beats is a frame start and a padded
symbol (one of one beat at 48), so the lane holds 10 padded symbols of each
stream (5 at 48 bits) back behind a training symbol, and the noisy values
fall on that training symbol too. A lost symbol is dropped from the stored
words, once with the next symbol unmarked and once marked as following a
loss. A noisy bin-14 value replaces bin 14 of one symbol, or of one of the
training symbols right after it, with a value that decides two codes of that
symbol and the next through ``marker_code``. The values are bin 14 turned in
1 degree steps and 0, and each distinct pair of codes is one case. Where a
code becomes training, or a training symbol is turned, the whole receive
chain runs again, because a training symbol is neither stored nor adapted
on. Otherwise only the two codes of the stored words change. Each case must
set neither ``frame_lost`` nor ``far_restart``, count at most 2 frame
errors, and deliver every beat as sent up to the fault and from the second
frame start after it.

.. list-table:: Run A (``make model-frames``)
   :header-rows: 1

   * - Bits a symbol
     - Stream
     - Fault
     - Cases
     - Frame errors, most
     - Beats as sent from frame start
   * - 70
     - frames
     - lost symbol, unmarked and marked
     - 38 and 38
     - 1 (1 overflow when marked)
     - the first after it
   * - 70
     - frames
     - noisy bin-14 value
     - 247
     - 2
     - the first or second after it
   * - 72
     - frames
     - lost symbol, unmarked and marked
     - 38 and 38
     - 1 (1 overflow when marked)
     - the first after it
   * - 72
     - frames
     - noisy bin-14 value
     - 236
     - 2
     - the first or second after it
   * - 48
     - transfers
     - lost symbol, unmarked and marked
     - 40 and 40
     - 1 (1 overflow when marked)
     - the first after it
   * - 48
     - transfers
     - noisy bin-14 value
     - 354
     - 2
     - the first or second after it
   * - 66
     - transfers
     - lost symbol, unmarked and marked
     - 40 and 40
     - 1 (1 overflow when marked)
     - the first after it
   * - 66
     - transfers
     - noisy bin-14 value
     - 489
     - 2
     - the first or second after it
   * - 70
     - transfers
     - lost symbol, unmarked and marked
     - 40 and 40
     - 1 (1 overflow when marked)
     - the first after it
   * - 70
     - transfers
     - noisy bin-14 value
     - 488
     - 2
     - the first or second after it
   * - 72
     - transfers
     - lost symbol, unmarked and marked
     - 40 and 40
     - 1 (1 overflow when marked)
     - the first after it
   * - 72
     - transfers
     - noisy bin-14 value
     - 491
     - 2
     - the first or second after it

Every case passes, with neither status set and a marked loss always counted
as an overflow. At most two frame errors follow one fault, as the
Specification derives, and many faults reach exactly two, so the loss rule
has one error of margin. The planted fault ``errors`` (``frame_lost`` at
the second frame error) sets ``frame_lost`` in 443 of the cases. With the
mark of two padded symbols, one noisy value at a frame boundary turned a
data symbol and a frame start into that pair in 8 of these cases, and the
five-symbol mark removes them.

The short transfers show why a frame start right after a frame start makes
no frame error. A noisy value that turns a padded symbol and the training
symbol after it into two frame starts, or a data symbol and the padded
symbol after it, gives three frame starts in a row before the next one, and
with the early frame start rule alone 15 of the cases on short transfers set
``frame_lost``. The padding check alone adds cases where a padded symbol
decided as data leaves the next padded symbol without padding, and a frame
start after a padded symbol with bad padding must open a new frame to keep
the beats as sent from the second frame start.

Transfers
~~~~~~~~~

The transfers of the framing checks above are sent after the restart mark
and stored as a clean looped lane of release 1.1 stores them
(``clean_store`` of ``tx_schedule``), at 36, 66, 70 and 72 bits a symbol. At more than 64 bits a symbol
the mapper puts two padded symbols in a row in ordinary framing (a transfer
that leaves more than 64 bits is flushed by two padded symbols, Interface,
Host streams), which the frame check accepts. A transfer that ends one
symbol into its frame puts a padded symbol right after a frame start, and
the lane sends a training symbol between the two. Every padded symbol has
good padding.

.. list-table:: Transfers through the frame check (``make model-frames``)
   :header-rows: 1

   * - Bits a symbol
     - Streams
     - Padded symbols
     - Padded right after padded
     - Padded right after a frame start
     - Streams with a status or a wrong beat
   * - 36
     - 12
     - 55
     - 0
     - 3
     - 0
   * - 66
     - 12
     - 60
     - 2
     - 5
     - 0
   * - 70
     - 12
     - 63
     - 5
     - 5
     - 0
   * - 72
     - 12
     - 55
     - 2
     - 5
     - 0

The planted fault ``hold`` sends these streams without the lane's hold
(``python3 model/frame_runs.py --run transfers --plant hold``). The streams
of transfers of one and two beats (of one beat at 36 bits a symbol) then
count frame errors, 7 streams in all, at the frame start that follows a
padded symbol sent right after a frame start. The hold is what keeps ordinary framing clear
of the check on bit 63.

Run B
~~~~~

Run B resets the far end alone on each channel of the model, with this
end's receiver keeping its old timing. The far end's old stream (training,
its own restart mark and three frames) is cut just after its frame start
2, so the first symbol decided on stale timing is at position 1, where a
run of data codes takes longest to reach a frame error. Zero samples
follow, then the far end's ``tx_train`` training symbols and its restart
mark, starting 0 to 35 samples after a boundary of the old timing. A far
end with host data sends five new frames after its mark, after 8 symbol
periods of zero samples, at 72 and 48 bits a symbol. An idle far end sends
200 training symbols after its mark, after 5 symbol periods of zero
samples, at 72, 70, 64 and 48 bits a symbol, and at 66 bits a symbol
(``0xBFEFBF``, slots 3, 6 and 11 at 16-QAM) at W = 12 and at W = 10. Every
other row runs at W = 10. Each channel runs at the noise
and training of its link check (``quadrature`` at noise 0.25 with
``tx_train`` 255 and ``rx_train`` 200, the others at 0.5 with 64 and 32)
and without noise. A far end of release 1.0 runs the cases with data at 72 bits
a symbol without either mark. Detection is counted in stored symbols from
the first on stale timing to the one that sets the status, both included,
and must come within ``tx_train`` + 129 for a far end of release 1.1, or
for an idle one that stores more than that. A beat delivered after the first stale symbol is
wrong when it is not the next beat sent.

.. list-table:: Run B, far end of release 1.1, 36 phases a row (``make model-frames``)
   :header-rows: 1

   * - Far end
     - Channel
     - Noise
     - ``frame_lost``
     - ``far_restart``
     - None
     - Stored symbols to detection, most
     - ``tx_train`` + 129
     - Wrong beats before detection, most
   * - data, 72
     - ``through``
     - 0.5 and 0
     - 28 and 17
     - 8 and 19
     - 0
     - 40 and 88
     - 193
     - 40 and 38
   * - data, 72
     - ``echo``
     - 0.5 and 0
     - 29 and 17
     - 7 and 19
     - 0
     - 39 and 100
     - 193
     - 24 and 43
   * - data, 72
     - ``inverted``
     - 0.5 and 0
     - 36 and 17
     - 0 and 19
     - 0
     - 40 and 88
     - 193
     - 40 and 38
   * - data, 72
     - ``quadrature``
     - 0.25 and 0
     - 30 and 27
     - 6 and 9
     - 0
     - 72 and 98
     - 384
     - 43 and 46
   * - data, 48
     - ``through``
     - 0.5 and 0
     - 28 and 16
     - 8 and 20
     - 0
     - 39 and 111
     - 193
     - 27 and 41
   * - data, 48
     - ``echo``
     - 0.5 and 0
     - 30 and 16
     - 6 and 20
     - 0
     - 25 and 105
     - 193
     - 17 and 37
   * - data, 48
     - ``inverted``
     - 0.5 and 0
     - 36 and 16
     - 0 and 20
     - 0
     - 11 and 111
     - 193
     - 5 and 41
   * - data, 48
     - ``quadrature``
     - 0.25 and 0
     - 29 and 27
     - 7 and 9
     - 0
     - 72 and 98
     - 384
     - 28 and 31
   * - idle, 72
     - ``through``
     - 0.5 and 0
     - 23 and 17
     - 13 and 19
     - 0
     - 69 and 98
     - 193
     - 37 and 35
   * - idle, 72
     - ``echo``
     - 0.5 and 0
     - 26 and 17
     - 10 and 19
     - 0
     - 69 and 98
     - 193
     - 37 and 35
   * - idle, 72
     - ``inverted``
     - 0.5 and 0
     - 23 and 17
     - 13 and 19
     - 0
     - 82 and 98
     - 193
     - 43 and 35
   * - idle, 72
     - ``quadrature``
     - 0.25 and 0
     - 27 and 24
     - 8 and 9
     - 1 and 3
     - 71 and 98
     - 384
     - 40 and 42
   * - idle, 70
     - ``through``
     - 0.5 and 0
     - 24 and 17
     - 12 and 17
     - 0 and 2
     - 69 and 98
     - 193
     - 37 and 34
   * - idle, 70
     - ``echo``
     - 0.5 and 0
     - 26 and 17
     - 10 and 17
     - 0 and 2
     - 69 and 98
     - 193
     - 37 and 34
   * - idle, 70
     - ``inverted``
     - 0.5 and 0
     - 23 and 17
     - 13 and 17
     - 0 and 2
     - 51 and 98
     - 193
     - 38 and 34
   * - idle, 70
     - ``quadrature``
     - 0.25 and 0
     - 26 and 24
     - 8 and 9
     - 2 and 3
     - 72 and 99
     - 384
     - 40 and 41
   * - idle, 64
     - ``through``
     - 0.5 and 0
     - 23 and 17
     - 13 and 19
     - 0
     - 69 and 98
     - 193
     - 34 and 31
   * - idle, 64
     - ``echo``
     - 0.5 and 0
     - 26 and 17
     - 10 and 19
     - 0
     - 69 and 98
     - 193
     - 35 and 31
   * - idle, 64
     - ``inverted``
     - 0.5 and 0
     - 23 and 17
     - 13 and 19
     - 0
     - 51 and 98
     - 193
     - 35 and 31
   * - idle, 64
     - ``quadrature``
     - 0.25 and 0
     - 26 and 24
     - 8 and 9
     - 2 and 3
     - 71 and 98
     - 384
     - 36 and 38
   * - idle, 48
     - ``through``
     - 0.5 and 0
     - 23 and 17
     - 13 and 19
     - 0
     - 69 and 98
     - 193
     - 26 and 24
   * - idle, 48
     - ``echo``
     - 0.5 and 0
     - 27 and 17
     - 9 and 19
     - 0
     - 37 and 98
     - 193
     - 26 and 24
   * - idle, 48
     - ``inverted``
     - 0.5 and 0
     - 24 and 17
     - 12 and 19
     - 0
     - 51 and 98
     - 193
     - 26 and 24
   * - idle, 48
     - ``quadrature``
     - 0.25 and 0
     - 25 and 24
     - 9
     - 2 and 3
     - 71 and 98
     - 384
     - 27 and 29
   * - idle, 66, W = 12
     - ``through``
     - 0.5 and 0
     - 25 and 17
     - 11 and 19
     - 0
     - 69 and 98
     - 193
     - 35 and 32
   * - idle, 66, W = 12
     - ``echo``
     - 0.5 and 0
     - 25 and 18
     - 11 and 18
     - 0
     - 69 and 98
     - 193
     - 45 and 32
   * - idle, 66, W = 12
     - ``inverted``
     - 0.5 and 0
     - 25 and 17
     - 11 and 19
     - 0
     - 68 and 98
     - 193
     - 36 and 32
   * - idle, 66, W = 12
     - ``quadrature``
     - 0.25 and 0
     - 27 and 24
     - 8 and 11
     - 1
     - 72 and 99
     - 384
     - 48 and 39
   * - idle, 66
     - ``through``
     - 0.5 and 0
     - 23 and 16
     - 13 and 18
     - 0 and 2
     - 69 and 98
     - 193
     - 35 and 32
   * - idle, 66
     - ``echo``
     - 0.5 and 0
     - 25 and 17
     - 11 and 18
     - 0 and 1
     - 69 and 98
     - 193
     - 35 and 32
   * - idle, 66
     - ``inverted``
     - 0.5 and 0
     - 23 and 16
     - 13 and 18
     - 0 and 2
     - 70 and 98
     - 193
     - 36 and 32
   * - idle, 66
     - ``quadrature``
     - 0.25 and 0
     - 27 and 24
     - 7 and 9
     - 2 and 3
     - 72 and 99
     - 384
     - 38 and 39

Every case that stores more than ``tx_train`` + 129 symbols after the first
stale one is detected within that bound, and no beat is delivered after a
detection. On stale timing each window straddles two training symbols of
the far end, and bin 14 of consecutive windows is ``L + (-1)**k M``, so
the codes come in pairs ``c`` and ``-c``. Where they are frame starts and
padded symbols, no training symbol is decided between them, so bit 63 of
every such padded symbol is 0 and it has bad padding whatever its data
decisions read. Each frame start after one is a frame error. At phases 11
to 16 on ``through`` at 66 bits and W = 12, for example, ``frame_lost``
comes 8 to 12 stored symbols after the first stale one. The most wrong beats before detection, 48, come at
phase 21 on ``quadrature`` with noise at 66 bits a symbol and W = 12. In 37
idle cases, on ``quadrature`` in every idle row and at phase 11 or 14 on
the other channels at 70 and 66 bits and W = 10 without noise, the far
end's training decides as training on stale timing, so only 9 to 19
symbols are stored, those of the cut and of the zero samples, and 1 to 12
of their beats pass with no status until the far end sends data. Without
noise the zero samples decide as data symbols, and where the far end's
training decides as training, the mark sets ``far_restart``. Over all rows
``far_restart`` comes 5 to 77 stored symbols after the first stale one.

The rows at 66 bits a symbol are the case of a far end that idles after a
reset at W = 12. The padded symbol after a frame start then carries
``2B - 128 = 4`` padding bits, the two parts of slot 11 at 16-QAM, and the
stale decision of a training symbol reads them as 0, so the padding check
alone passes it. With the check on padding bits only, which the planted
fault ``untrained`` restores
(``python3 model/frame_runs.py --run B --plant untrained --idle --bits 66 --jobs 4``),
the run misses seven cases at W = 12, where ``FRAME_ERRORS`` stops at 2 and
about one wrong beat a symbol passes for as long as the far end idles.

.. list-table:: Run B, idle far end at 66 bits a symbol, cases with no status
   :header-rows: 1

   * - W
     - Channel
     - Noise
     - Padding bits only
     - With bit 63 (``make model-frames``)
   * - 12
     - ``through``
     - 0.5
     - phase 14, 214 stored, 207 wrong beats
     - none
   * - 12
     - ``through``
     - 0
     - phase 11, 273 stored, 268 wrong beats; phase 14, 273 stored, 268 wrong beats
     - none
   * - 12
     - ``echo``
     - 0.5
     - none
     - none
   * - 12
     - ``echo``
     - 0
     - phase 11, 273 stored, 268 wrong beats
     - none
   * - 12
     - ``inverted``
     - 0.5
     - phase 14, 213 stored, 203 wrong beats
     - none
   * - 12
     - ``inverted``
     - 0
     - phase 11, 273 stored, 268 wrong beats; phase 14, 273 stored, 268 wrong beats
     - none
   * - 12
     - ``quadrature``
     - 0.25
     - phase 15, 13 stored, 9 wrong beats
     - phase 15, 13 stored, 9 wrong beats
   * - 12
     - ``quadrature``
     - 0
     - phase 15, 10 stored, 8 wrong beats
     - phase 15, 10 stored, 8 wrong beats
   * - 10
     - ``through``
     - 0.5
     - phase 14, 97 stored, 90 wrong beats
     - none
   * - 10
     - ``through``
     - 0
     - phase 11, 13 stored, 8 wrong beats; phase 14, 12 stored, 7 wrong beats
     - phase 11, 13 stored, 8 wrong beats; phase 14, 12 stored, 7 wrong beats
   * - 10
     - ``echo``
     - 0.5
     - none
     - none
   * - 10
     - ``echo``
     - 0
     - phase 11, 12 stored, 7 wrong beats
     - phase 11, 12 stored, 7 wrong beats
   * - 10
     - ``inverted``
     - 0.5
     - phase 14, 91 stored, 82 wrong beats
     - none
   * - 10
     - ``inverted``
     - 0
     - phase 11, 13 stored, 8 wrong beats; phase 14, 12 stored, 7 wrong beats
     - phase 11, 13 stored, 8 wrong beats; phase 14, 12 stored, 7 wrong beats
   * - 10
     - ``quadrature``
     - 0.25
     - phase 8, 11 stored, 8 wrong beats; phase 15, 19 stored, 12 wrong beats
     - phase 8, 11 stored, 8 wrong beats; phase 15, 19 stored, 12 wrong beats
   * - 10
     - ``quadrature``
     - 0
     - phase 8, 9 stored, 8 wrong beats; phase 15, 10 stored, 8 wrong beats; phase 16, 10 stored, 8 wrong beats
     - phase 8, 9 stored, 8 wrong beats; phase 15, 10 stored, 8 wrong beats; phase 16, 10 stored, 8 wrong beats

Cases with at most 19 stored symbols are those where the far end's training
decides as training, and they stay as they were. At W = 10 the check on
padding bits alone left phase 14 on ``through`` and ``inverted`` with noise
undetected for the 97 and 91 symbols stored before the run ended, with 90
and 82 wrong beats. They were within the bound only because the run
ended before 193 symbols were stored, and with bit 63 they set ``frame_lost`` after 8 and 10 stored
symbols. Every other row of the table above is the same, case by case, as
before bit 63 and the lane's hold.

.. list-table:: Run B, far end of release 1.0, 36 phases a row (``make model-frames``)
   :header-rows: 1

   * - Channel
     - Noise
     - ``frame_lost``
     - ``far_restart``
     - None
     - Stored symbols to detection, most
     - Wrong beats before detection, most
     - Wrong beats without detection, most
   * - ``through``
     - 0.5
     - 29
     - 0
     - 7
     - 55
     - 57
     - 187
   * - ``through``
     - 0
     - 28
     - 1
     - 7
     - 83
     - 68
     - 193
   * - ``echo``
     - 0.5
     - 31
     - 0
     - 5
     - 81
     - 86
     - 186
   * - ``echo``
     - 0
     - 28
     - 1
     - 7
     - 85
     - 54
     - 190
   * - ``inverted``
     - 0.5
     - 29
     - 0
     - 7
     - 56
     - 57
     - 185
   * - ``inverted``
     - 0
     - 28
     - 1
     - 7
     - 83
     - 68
     - 193
   * - ``quadrature``
     - 0.25
     - 33
     - 0
     - 3
     - 70
     - 37
     - 189
   * - ``quadrature``
     - 0
     - 33
     - 0
     - 3
     - 75
     - 45
     - 190

A far end of release 1.0 sends no mark. Where the codes of its new stream
are decided right, near phase 0 and 35, the frame check cannot see the
reset, and up to 193 wrong beats pass there, every beat of the run. Every
detected case lies within ``tx_train`` + 129. The Specification (Damage
before detection) states that a far end of release 1.0 is detected only by
the loss rule, but the model also finds ``far_restart`` in three rows, from
codes decided on stale timing. Its stream of one long transfer has no
padded symbol right after a frame start, so the missing hold of its lane
does not show here.

``make model-frames`` prints each case's status, symbols and wrong beats by
phase. The planted faults of ``make model-frames-bad`` give:

.. list-table:: Planted faults of run B (``make model-frames-bad``)
   :header-rows: 1

   * - Fault
     - Rows and phases
     - Cases undetected
     - Wrong beats, most
   * - ``mark``, no halt at a restart mark
     - every row, phases 0 to 5
     - 64, every one with a far end of release 1.1
     - 191
   * - ``padding``, no padding check
     - idle at 72 bits, phases 0 to 20
     - 19, phases 12, 13, 15 and 20 on ``through`` among them
     - 464
   * - ``untrained``, no check of bit 63
     - idle at 66 bits and W = 12, phases 0 to 14
     - 7, the seven of the table above
     - 268

With ``untrained`` over all 36 phases of both rows at 66 bits, every case
reads exactly as the model did before bit 63 and the lane's hold.

Run C
~~~~~

Run C loads one lane of eight with back-pressure from the host on a clean
link. The lane decides a symbol every 16 ``fab_clk`` cycles and stores it
in a FIFO of 16 symbols, or drops it and marks the next one stored, as
the lane sees the read count three cycles late. The demapper takes a word a
cycle while it holds fewer than 64 bits or delivers a beat, and sees the
write count three cycles late. The host takes the lane's beat in a cycle
with the probability of its share of the cycles over eight lanes. In run A
the far end sends 400 beats after its restart
mark while the host takes beats in half the cycles, at 70 and 72 bits a
symbol. In run B it sends 40 rounds of 30 to 70 beats, each flushed by a
padded symbol, while the host takes beats in 10 to 30% of the cycles, and
then keeps up for 300 to 900 cycles, at 72 bits a symbol. Each stored
symbol carries bit 63 when the symbol period before it was training, and
a dropped symbol clears it as a data decision does. The far end's padded
symbols follow 4 periods of training, so none follows a frame start. The stored
symbols go through ``FrameDemapper``, which must count no frame error and
set neither ``frame_lost`` nor ``far_restart``.

.. list-table:: Run C, 8 seeds a row (``make model-frames``)
   :header-rows: 1

   * - Run
     - Bits a symbol
     - Symbols dropped
     - Frame errors
     - Overflows
     - ``frame_lost``
     - Frame errors with the rule on the fill
   * - A
     - 70
     - 154
     - 0
     - 36
     - 0
     - 2 (in 2 seeds)
   * - A
     - 72
     - 220
     - 0
     - 45
     - 0
     - 2 (in 2 seeds)
   * - B
     - 72
     - 4335
     - 0
     - 223
     - 0
     - 26 (in 8 seeds)

The planted fault ``fill`` runs the rule of the Specification before the
lane marked its losses: the FIFO seen by the demapper with 14 or more
symbols makes the next frame error an overflow and is forgotten there. It
counts frame errors in 12 of the 24 runs, because a second symbol is
dropped at the same full FIFO before the demapper reads the one after the
first, and the frame error of that second loss comes after the overflow.

Mark margin
~~~~~~~~~~~

``model/mark_margin.py`` searches every code sequence of 2 to 5 symbols
over data, frame start and padded for one that no single fault makes out
of ordinary framing. The ordinary stored sequences are the 4095 runs of 11
symbols that the mapper's cadence writes from any state: after a frame
start a data or padded symbol, data up to position 32, where a frame start
is due, and after a padded symbol a frame start or another padded symbol.
Each of them is tried with one lost symbol, with one noisy bin-14 value
(``k`` quarter turns on one code and ``-k``, ``-k+1`` or ``-k-1`` on the
next, with the value before the first or on the last symbol turning one
code only) and with one noisy value next to a run of 1 to 3 training
symbols, which are not stored unless the value turns them. Every shorter
ordinary sequence with its fault lies within one of these. The search
exits with status 1 when ``RESTART_MARK`` (or the mark given with
``--mark``) has no margin, or when a sequence shorter than it has one.

.. list-table:: Mark margin (``python3 model/mark_margin.py --jobs 4``, 9 s)
   :header-rows: 1

   * - Symbols
     - Sequences
     - Ordinary
     - Made by a lost symbol
     - Made by a noisy value
     - With the margin
   * - 2
     - 9
     - 7
     - 2
     - 0
     - none
   * - 3
     - 27
     - 15
     - 10
     - 2
     - none
   * - 4
     - 81
     - 31
     - 34
     - 16
     - none
   * - 5
     - 243
     - 63
     - 98
     - 66
     - 16, padded, data, data, padded, data among them

A sequence is counted under the first of the columns that makes it. The 16
sequences of five with the margin are FFDFF, FFDPD, FFFDF, FFFFF, FFFPD,
FFPDF, FFPFF, FFPPD, PDDFF, PDDPD, PDFDF, PDFFF, PDFPD, PDPDF, PDPFF and
PDPPD (F frame start, D data, P padded). ``make model-frames-bad`` runs the
search with ``--mark PDDPP``, which must exit 1, and it reports that one
lost frame start makes it (ordinary DDDDDPFDDPP stored as DDDDDPDDPP).

Not checked
~~~~~~~~~~~

The FIFO timing of run C is a sketch of the RTL's, with the demapper
packing every symbol and the arbiter's round robin taken as a random share,
so it shows the rule on losses and not the RTL's cycles. The 96-symbol
window is checked at its end by the rules of the self-check (frame errors
at symbols 40, 100 and 136 halt, and at 40, 100 and 137 do not). The margin
search covers one fault of each kind, not two faults together and not
garbage decided on stale timing, which run B covers on the model's channels
only. Detection of stale training that decides as frame starts and padded
symbols rests on the codes and bit 63, not on the padding bits, and holds
at any bit loading where the lane decides no training symbol between the
pairs. Run B runs W = 12 at 66 bits a symbol only, and W = 9 and 11 not at
all. A far end of release 1.0 that sends a padded symbol right after a
frame start is not in run B, whose 1.0 far end sends one long transfer.

Channel
-------

The end-to-end runs put a channel between the DAC samples of one lane and
its ADC samples. The channel is an FIR of up to 4 integer taps over a power
of two, a delay in samples and Gaussian noise from NumPy's seeded generator,
given as an rms value in ADC steps. The result is rounded and clipped to
8 bits.

.. list-table::
   :header-rows: 1

   * - Channel
     - Taps
     - Delay
     - Phase of bins 2 to 14
     - Gain of bins 2 to 14
   * - ``through``
     - 1
     - 0
     - 0
     - 1
   * - ``echo``
     - (7, 1) / 8
     - 2
     - -3 to -8 degrees
     - 0.76 to 0.99
   * - ``quadrature``
     - (1, 0, -1) / 2
     - 1
     - 90 degrees after one sample of delay
     - 0.38 to 1
   * - ``inverted``
     - -1
     - 3
     - 180 degrees
     - 1

A run sends ``tx_train`` training symbols, the data symbols and 3 more
training symbols. The beats are random (seeded) and end in a pause, so a
last symbol that the beats do not fill is padded. Bit errors count every
wrong, missing or extra bit of the beats after the demapper. The EVM is
taken at the slicer over the stored data symbols against their decisions. A run has
converged at the first symbol after lock from which the EVM of every window
of 8 symbols stays below -25 dB.

Figures
-------

All figures are at W = 10 with the reset values of the ``TRAIN`` register
(``tx_train`` 64, ``rx_train`` 32, ``mu_shift`` 4), 64-QAM on every slot,
noise 0.5 and seed 1, unless the command says otherwise. The DAC carries
half of the IFFT output (Specification, tx_prefix), so noise in ADC steps
weighs twice as much against the points as it would at full swing.

``python3 model/loopback.py --symbols 5000 --limit --noise 0.5`` gives:

.. list-table::
   :header-rows: 1

   * - Channel
     - Offset
     - Clipped samples
     - EVM (dB)
     - Converged after (symbols)
     - Bit errors
     - First errors at noise
   * - ``through``
     - 0
     - 0 of 180000
     - -28.1
     - 1
     - 0 of 360000
     - 0.75
   * - ``echo``
     - 2
     - 0 of 180000
     - -27.2
     - 13
     - 0 of 360000
     - 0.75
   * - ``quadrature``
     - 1
     - 0 of 180000
     - -21.3
     - not converged
     - 19471 of 360000
     - 0.50
   * - ``inverted``
     - 3
     - 0 of 180000
     - -28.1
     - 23
     - 0 of 360000
     - 0.75

Every offset is the channel delay. The first symbol after lock is decided as
data and is not sliced against the training points, so no run converges
before symbol 1. No DAC sample clips, and none can (Numerics below). The
search for the first errors starts at noise 0.5 and goes up in steps of
0.25. At the noise of the first errors the EVM is -26.0 dB on ``through``
and -25.1 dB on ``echo``, and ``quadrature`` already has errors at noise
0.5. Without noise (``python3 model/loopback.py --noise 0 --symbols 2000``)
the EVM is -32.6 dB on ``through`` and ``inverted`` and -30.4 dB on
``echo``, which is the floor that the rounding of the 10-bit datapath and
the 8-bit converters leave.

``python3 model/loopback.py --acquire 200`` finds the channel delay in each
of 200 noise seeds on every channel, at noise 1.0 and at 0.5.

Acquisition over channel delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``loopback.py --sweep`` runs a lane looped to itself through a pure delay
and the ``through`` channel (``--channel`` picks another), at every delay
from 0 to ``--longest`` samples and ``--seeds`` seeds, and checks that the
receiver picks the symbol boundary of the new stream and delivers 24 data
symbols of random beats without a bit error. The lane's own cycles are
followed on each PLL's edges.

- ``switch``: the lane sends training through a switch each way. Its clock
  leaves the old PLL 4 to 13 ns after ``rate_sel`` changes and runs on the
  new one after a gap of 1 to 6 ns, while the converters stay on the old PLL
  until the PHY acknowledges, 22 to 304 ns after the change. The samples in
  between are repeated or lost as the two clocks give them. The receiver
  starts ``settled_start(SWITCH_SETTLE)`` cycles after the acknowledge has
  passed its synchronizer (``--settle`` sets the hold).
- ``enable``: the DAC sends 0 until the first training symbol, and the
  receiver starts ``settled_start(RESET_SETTLE)`` cycles after the reset
  falls (``--reset-settle``). With ``--stale WORD`` the reset gate is left
  out and the DAC holds the word until the lane's clock starts, 12 to 30
  cycles before the reset input rises.
- ``reset``: as ``enable``, after data symbols that the reset input cuts
  at a random cycle of the first 8, and 32 cycles of reset.

.. list-table:: Acquisition over channel delays, 2 seeds at each delay
   :header-rows: 1

   * - Run
     - Options
     - Delays (samples)
     - Links failed
     - First failing delay
   * - switch both ways, enable, reset
     - none (noise 1.0)
     - 0 to 100
     - 0 of 808
     -
   * - switch both ways, enable, reset
     - ``--noise 0``
     - 0 to 100
     - 0 of 808
     -
   * - switch, full to reduced
     - ``--noise 0 --longest 140``
     - 0 to 140
     - 0 of 282
     -
   * - switch, reduced to full
     - ``--noise 0 --longest 140``
     - 0 to 140
     - 7 of 282
     - 126
   * - switch both ways, no hold
     - ``--settle 1 --delay-step 2``
     - 0 to 100, every second
     - 83 of 204
     - 20
   * - enable, no hold after reset
     - ``--noise 0 --reset-settle -1 --longest 200 --delay-step 4``
     - 0 to 200, every fourth
     - 22 of 102
     - 156
   * - reset, no hold after reset
     - as above
     - 0 to 200, every fourth
     - 44 of 102
     - 116
   * - enable without the gate, no hold
     - ``--noise 0 --reset-settle -1 --stale 0xE44B --longest 160 --delay-step 4 --seeds 4``
     - 0 to 160, every fourth
     - 66 of 164
     - 80

Without the hold, acquisition after a switch picks a boundary of the samples
sent before the converters moved, and the failures start at 20 samples. A
stale DAC word before the lane's clock runs gives wrong offsets at bring-up
from 80 samples. With the holds of lane control every run passes up to 100
samples, and after a switch up to 125. On ``echo`` at noise 1.0
(``--channel echo --delay-step 4``) one link of 156 has one wrong bit with
the right offset, where the equalizer has not yet converged on the first
data symbols. With ``--settle 1`` the sweep exits 1.

The band edges of ``quadrature`` are 8.3 dB down, and the step is not
normalized per tone, so its weak tones converge slowly. The receiver adapts
on training only until it is trained, so at the reset values these tones
have only 32 training updates, and the updates on data decisions that
follow, at a quarter of the training step, do not bring them in. In the
run above it never converges. Without noise
(``python3 model/loopback.py --noise 0 --symbols 2000``) it has 8738 bit
errors of 144000 and does not converge, at an EVM of -21.7 dB. At noise
0.25 (``python3 model/loopback.py --channel quadrature --noise 0.25
--symbols 2000``) it has 7910 bit errors at the reset values, and with
``--tx-train 160 --rx-train 128`` added it has none and converges after 87
symbols at an EVM of -27.9 dB. With the same training lengths it has 1 bit
error of 144000 without noise (converged after 78 symbols, -29.7 dB), and at
noise 0.5 (``python3 model/loopback.py --channel quadrature --symbols 5000
--noise 0.5 --tx-train 160 --rx-train 128``) it has 22 bit errors of 360000
at an EVM of -25.6 dB. Such a channel needs the longer ``rx_train`` as well
as the longer ``tx_train``. With 255 and 128 the frame check runs found a
bit error in the data before a far-end reset at 70 bits a symbol and noise
0.25, so the self-check and the frame check runs take 255 and 200.

Because the update is rounded by ``s``, which grows with W, the reset value
of ``mu_shift`` gives the same step at every W. Runs on ``through`` and
``inverted`` over 2000 symbols
(``python3 model/loopback.py --width W --symbols 2000 --channel through
--channel inverted --noise 0.5``) give:

.. list-table::
   :header-rows: 1

   * - W
     - EVM (dB)
     - Converged after (symbols)
     - Bit errors (of 144000)
   * - 9
     - -25.2, -25.6
     - 2006, 2044
     - 7, 2
   * - 10
     - -28.0, -28.1
     - 1, 23
     - 0, 0
   * - 11
     - -28.7, -28.8
     - 1, 24
     - 0, 0
   * - 12
     - -29.0, -29.0
     - 1, 23
     - 0, 0

At W = 9 the datapath rounds at twice the step of W = 10, and at noise 0.5
the EVM of 64-QAM stays near the -25 dB limit with bit errors on both
channels. Without noise
(``python3 model/loopback.py --width 9 --noise 0 --symbols 5000``) 64-QAM is
error-free on ``through`` and ``inverted`` but has 1 bit error of 360000 on
``echo`` and 24319 on ``quadrature``, which has 57 with ``--tx-train 160
--rx-train 128``. 16-QAM at W = 9 runs error-free at noise 0.5
(``python3 model/loopback.py --width 9 --bitload 0xAAAAAA
--symbols 2000 --channel through --channel inverted --noise 0.5``, 0 of
96000 bits on each), and no converter sample clips.

Numerics
--------

``model/bounds.py`` checks the numbers that the Specification chapter gives
for the transmit scale (Transmit, tx_prefix), the decision margin (Receive,
slicer) and the equalizer step (Receive, equalizer) at W of 9 to 12, and
ends with status 1 on any miss. It runs the units of the model on values
that are linear forms of the 24 slot parts, each anywhere in +-112 (scaled),
which holds every level of every bit loading, at each of the four marker
phases. Each rounding adds a term of its own, as wide as the rounding can
move an integer that is known modulo a power of two. Every level and 0 is a
multiple of 16, so some roundings are exact. Where the bound of a value
reaches past the range of its saturation, the excess becomes one more term.
The largest value of a form is exact for its linear part, and its other
terms all at their worst, with the sign that hurts, bound the rest. A
receive unit is bounded the same way on a clean channel with every
coefficient at 1.0, where the product of the equalizer is exact.

.. list-table:: Bounds over every host data, bit loading and marker phase (10-bit units)
   :header-rows: 1

   * - W
     - DAC sample, linear part
     - DAC sample
     - Slot error
     - Half distance
     - Bin 14 error
     - Beyond receive saturation
     - ``|Y|``
   * - 9
     - 93.4
     - 97.6
     - 52.2
     - 32 (16-QAM)
     - 35.2
     - 24.4
     - 492.6
   * - 10
     - 92.3
     - 94.7
     - 25.9
     - 16
     - 20.8
     - 10.7
     - 467.8
   * - 11
     - 92.2
     - 93.6
     - 17.0
     - 16
     - 17.5
     - 7.3
     - 465.0
   * - 12
     - 92.3
     - 93.2
     - 12.7
     - 16
     - 15.9
     - 5.8
     - 463.5

The DAC bound stays inside 8 bits at every W, and no transmit unit can
saturate, so the check of the transmit chain holds for any host data. The
slot error bound closes against the half decision distance only at W = 12,
and the receive bound lets fft16 saturate at every W. The bound of bin 14
lies inside the 34.4 that keeps both of its codes at W of 10 to 12. The
check of decisions therefore runs the bit-exact chain on random symbols,
20,000 at each W by default (64-QAM, and 16-QAM at W = 9). The table gives
a run of 200,000 at each W, which takes 3.3 min on 4 jobs:

.. list-table:: Random symbols on the clean loop (``python3 model/bounds.py --jobs 4 --symbols 200000``)
   :header-rows: 1

   * - W
     - Slot error, largest
     - Bin 14 error, largest
     - Saturations
   * - 9
     - 14.0
     - 10.8
     - 0
   * - 10
     - 9.0
     - 9.1
     - 0
   * - 11
     - 6.5
     - 7.2
     - 0
   * - 12
     - 5.5
     - 6.3
     - 0

For the step, the largest ``|Y|`` of the table and the largest training
tone give ``a`` of at most 0.93 (W = 9, data at ``mu_shift`` 4) for every
``mu_shift`` from 0 to 15, and every product of up to 20 steps of the
recursion with ``a`` at 0 or 0.93 stays below 1.93 in norm. Looped lanes at
the reset training counts then deliver every beat as sent:

- 144 beats whose symbols repeat three contents with peaks beyond 8 bits at
  a scale of 1 (bits 71:64, then 63:0: 0x4C and 0x4120648619FC46B3, 0x83
  and 0x940197FC3A9251E5, 0x00 and 0x4606124F24AC0C49), through 0 to 4
  samples of delay, and each content alone at every marker phase
- 45 random beats, 45 beats of 0 and 45 random beats at every ``mu_shift``
  from 0 to 15
- 120 single beats, each followed by 150 idle cycles and so by a padded
  symbol, at 0xAAAAAA and 0xAAEEAB

The whole run takes 25 to 45 s on 4 jobs. ``--plant scaling`` puts back the
scale of 1 (``sat(unscale(x), 8)`` and ``scale(r)``), and 10 checks fail:
the DAC bound reaches 189.3 at W = 10, the bound of ``|Y|`` then passes the
step's limit, random symbols saturate at W = 10 and 12, each content is
decided wrongly at some phase, and 42 of the 144 beats arrive wrong at every
delay. ``--plant step`` updates on data decisions with the training step and
takes ``mu_shift`` as written, and 4 checks fail: the step reaches ``a`` of
3.3 at ``mu_shift`` 4 (59.2 at 0 and W = 9), and of the 135 beats 82 arrive
wrong at ``mu_shift`` 4 and 62 at 5, and none from 6, while 59 and 39 of the
single beats arrive wrong.

The search is not a proof. At W of 9 to 11 the decisions of every host
data rest on the bound not being reached, which would take more than 200
roundings at their worst with the same sign, and on the margin between the
largest error found and the half distance (9.0 against 16 at W = 10).

Test vectors
------------

``tests/cases`` holds the vectors for the testbench at W = 10, written by
``python3 model/gen_cases.py``. Each file is plain hex for ``$readmemh``,
one value a line, and starts with comment lines (``//``), the first naming
the generator. The files of one bit loading share its name. The beats of
each case are sent as one transfer followed by a pause of at least 64 idle
cycles, so the mapper pads the last symbol where the beats do not fill it.

.. list-table::
   :header-rows: 1

   * - Name
     - ``TX_BITLOAD``
     - Beats
     - Symbols
     - Padded symbols
   * - ``qam64``
     - 0xFFFFFF
     - 9
     - 8
     - 0
   * - ``mixed``
     - 0x639CE4
     - 5
     - 9
     - 1 (32 bits and 4 of padding)
   * - ``qpsk``
     - 0x555555
     - 4
     - 11
     - 1 (16 bits and 8 of padding)

The ``mixed`` loading has slots 0, 4 and 9 off, slots 1, 6 and 11 at QPSK,
slots 2, 7 and 10 at 16-QAM and slots 3, 5 and 8 at 64-QAM (36 bits). The
first two ``qam64`` symbols put every slot on the corner -112-112j and on
+112+112j, and the third puts every part on an outer level with the sign
that adds up at DAC sample 9 (68 to 79 at the four marker phases).

.. list-table::
   :header-rows: 1

   * - File
     - Values
   * - ``bitload.hex``
     - ``TX_BITLOAD`` of ``qam64``, ``mixed`` and ``qpsk``, 6 digits each
   * - ``NAME_beats.hex``
     - host beats of one lane in order, 16 digits each
   * - ``NAME_words.hex``
     - TX FIFO words that the mapper writes for the beats, padded symbols
       included, 16 digits each, word w of symbol s at FIFO address
       ``4 s + w`` from a cleared pointer, the symbol's code in bits 61:60
   * - ``NAME_dac_q0.hex`` to ``NAME_dac_q3.hex``
     - ``dac_data`` of every symbol of ``NAME_words.hex`` sent with marker
       phase 0 to 3, 18 words of 4 digits a symbol in the order sent, first
       sample in bits 7:0
   * - ``training_dac_q0.hex`` to ``training_dac_q3.hex``
     - ``dac_data`` of the training symbol sent with marker phase 0 to 3,
       18 words
   * - ``links.hex``
     - ``TRAIN`` of the two link cases, ``dispersive`` and ``divergent``,
       8 digits each
   * - ``LINK_beats.hex``, ``LINK_dac_q0.hex`` to ``LINK_dac_q3.hex``
     - host beats of a link case and the DAC words of its symbols at each
       marker phase, as above
   * - ``LINK_received.hex``
     - the beats that the receiver of a lane looped to itself delivers from
       reset on that link, errors included, 16 digits each
   * - ``mark/LINK_received.hex``
     - the same for release 1.1, where the restart mark follows the
       training and the frame check delivers the beats

The marker phase of a file is the symbol's own, the ``q`` whose value bin 14
carries, so the phase before the symbol is ``q`` less its code (mod 4).
After reset the transmitter sends ``tx_train`` training symbols at phases 2,
0, 2 and so on, so with an even count the phase is 0 before the first data
symbol. Sent right after that training, the symbols of each case take these
phases:

.. list-table::
   :header-rows: 1

   * - Name
     - Symbols at phase 0
     - Symbols at phase 1
     - Symbols at phase 2
   * - ``qam64``
     -
     - 0 to 7
     -
   * - ``mixed``
     - 8 (padded)
     - 0 to 7
     -
   * - ``qpsk``
     - 10 (padded)
     - 0 to 9
     -
   * - ``dispersive``
     -
     - 0 to 31 and 60 (padded)
     - 32 to 59
   * - ``divergent``
     -
     - 0 to 31
     -

A training symbol between data symbols adds 2 to the phase, so a testbench
that follows the phase symbol by symbol picks the file for each. Looped
back without noise at the reset values, the receiver stores the words of
``NAME_words.hex``, codes included, and no symbol clips
(``python3 model/check_model.py`` fails on any symbol that clips or is
decided wrongly).

The two link cases run a lane looped to itself from reset. ``dispersive``
uses the channel (4, 2, -1)/8 at the reset ``TRAIN`` value, so that the
equalizer is still converging when data arrives, and its 68 beats end in a
padded symbol, and 65 of them arrive wrong. ``divergent`` uses the plain
channel with ``mu_shift`` 0, which acts as 4, so every one of its 36 beats
arrives as sent, and they fill 32 symbols. The
received beats assume that the data symbols, the padded one included,
follow the training without a gap, as they do when the beats are pushed
during the training. They also depend on one pipeline figure: the receiver
starts to acquire 62 samples before the lane's first training symbol leaves
its DAC, after lane control's hold of 36 cycles after reset. A change of the
lane's latency or of that hold needs the cases generated again. The beats
depend on the figure only through the marker phase of the first symbol
after lock, so any lead from 36 to 70 samples gives the same files.

In release 1.1 the five symbols of the restart mark come between the
training and the first data symbol. The mark takes no host bits and leaves
the mapper as after a padded symbol, so the data words, and with them the
beats and DAC vectors of each link case, stay those of release 1.0, at
marker phases two quarters on. The received beats change, because the
receiver is trained when the mark arrives and adapts on its symbols, which
are decided as data. ``tests/cases/mark`` therefore holds only the received
beats of the two link cases. The generator stops with an error if the mark
moves a data word.
