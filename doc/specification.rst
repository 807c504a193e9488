Specification
=============

The block is the digital core of an eight-lane VCSEL transceiver in ASAP7.
Each lane carries one DFT-spread DMT link both ways. The hardened lane
partition ``dmt_lane`` is placed eight times in a row along the south edge of
the top level ``dmt_dsp``. The top holds the AHB-Lite registers, the host
streams, the bit-loading mappers and demappers, the lane clock switches and
16 two-clock SRAMs that carry symbols between ``fab_clk`` and each lane
clock. Ports and registers are given in the Interface chapter.

Symbols and rates
-----------------

A symbol is 32 real samples and a 4-sample cyclic prefix. The converters move
two samples a lane cycle, so a symbol takes 18 lane cycles each way. Twelve
data tones carry up to 6 bits each, 72 bits a symbol, which is 4 payload bits
a lane cycle: 4.5 Gb/s per lane at 1.125 GHz and 3.0 Gb/s at 750 MHz.

.. list-table::
   :header-rows: 1

   * - Bins
     - Use
   * - 0, 1, 15, 16
     - zero
   * - 2 to 5
     - subband 0, slots 0 to 3, 4-point DFT
   * - 6 to 13
     - subband 1, slots 4 to 11, 8-point DFT
   * - 14
     - marker tone, differential QPSK carrying the symbol's code

Notation
--------

``WIDTH`` (written W below) is the internal word width, 10 unless the sizing
section says otherwise, and 9 to 12 are accepted. Every value is a two's
complement integer. A complex value has a real and an imaginary part of the
same width.

- ``rnd(v, s)`` is ``(v + 2**(s-1)) >> s`` with an arithmetic shift, for
  ``s >= 1``, and ``v`` for ``s = 0``.
- ``sat(v, n)`` clamps ``v`` to ``[-2**(n-1), 2**(n-1) - 1]``.
- ``scale(v)`` takes a value in 10-bit units to W-bit units: ``v << (W-10)``
  for W of 10 or more, ``v >> 1`` (arithmetic) for W = 9.
- ``unscale(v)`` is the inverse for decisions: ``v >> (W-10)`` for W of 10 or
  more, ``v << 1`` for W = 9.
- Unless stated, each result is saturated to W bits with ``sat(., W)``.

Points and words
----------------

A point is a complex value in 10-bit units. Points cross the SRAMs three to
a 64-bit word: point p of the word has its real part in bits ``20p+9:20p``
and its imaginary part in bits ``20p+19:20p+10``. Bits 61:60 of every word
of a symbol hold the symbol's code (see Marker and framing). Bit 62 of every
word of a received symbol is 1 when the lane dropped one or more symbols at
its full RX FIFO after it stored the symbol before (see Frame check). Bit 63
of every word of a received symbol is 1 when the symbol that the lane
decided just before it was decided as training. Bits 63:62 are 0 in every
transmitted word. A symbol is 4 words, word w holding
slots ``3w`` to ``3w+2``, so each SRAM holds 16 symbols at any W.

A slot with ``b`` bits (0, 2, 4 or 6) uses ``b/2`` bits for each part. The
part's bits ``g``, first bit as least significant, are a Gray code. Its level
index is ``L = gray_to_binary(g)`` and its value is
``(2L - (2**(b/2) - 1)) * step`` with step 64 (QPSK), 32 (16-QAM) or 16
(64-QAM). The levels are therefore +-64, {+-32, +-96} and {+-16, +-48, +-80,
+-112}, and share the thresholds 0, +-32, +-64 and +-96. A slot that is off
carries the point 0. Every part therefore lies within +-112 at any bit
loading, and the bounds of the transmit scale, the decisions and the
equalizer step below rest on that.

Training symbol
---------------

The training symbol carries fixed points, with c = 90 (10-bit units):

- subband 0, slots 0 to 3: ``c * (1, 1, 1, -1)``
- subband 1, slots 4 to 11: ``c * (1, 1, 1, j, -1, 1, -1, j)``

Both sequences have a flat DFT, so every data tone of a training symbol has
magnitude 90 after the unitary spreading below (up to rounding). The same
points serve as the receiver's reference.

Marker and framing
------------------

Every symbol carries one of four codes on bin 14, as the phase step of bin
14 from the symbol before it.

.. list-table::
   :header-rows: 1

   * - Code
     - Value
     - Step of bin 14
     - Symbol
   * - data
     - 0
     - none
     - data symbol
   * - frame start
     - 1
     - ``+j`` (90 degrees)
     - first data symbol of a frame
   * - training
     - 2
     - ``-1`` (180 degrees)
     - training symbol
   * - padded
     - 3
     - ``-j`` (270 degrees)
     - data symbol that ends a transfer, filled with padding

A frame is a run of data symbols that starts with a frame start. The
transmitting mapper sends a restart mark after reset (five symbols that
carry no host bits, see Frame check below), so its first data symbol is a
frame start, and then marks every symbol that follows 32 symbols after
the last frame start or follows a padded symbol. A mapper of release 1.0
sends no mark and marks its first symbol after reset as a frame start. Every slot carries an even number of bits, so 32
symbols of ``B`` bits hold exactly ``B/2`` beats, and every frame starts on a
beat boundary of the host stream.

The receiving demapper restarts its beat at each frame start: it drops the
bits of an incomplete beat that it holds and packs the frame start's bits
from a beat boundary. A symbol that is lost (dropped at a full RX FIFO) or
decided wrongly therefore damages the beats from that symbol to the end of
its frame. One noisy bin-14 value turns two differential decisions, those of
its own symbol and the next, and around a frame boundary it can miss or move
the frame start. The damage of one lost symbol or one wrong decision is
bounded by the rest of its frame and the whole next frame. From the second
frame start after it, beats are delivered as sent.

The lane never sends a padded symbol right after a frame start. It sends a
training symbol between them (see tx_fetch), which costs the transfer one
symbol period and keeps the frame's cadence.

A padded symbol ends exactly one beat at the receiver. Its first ``r`` bits
are the rest of the beat that is open at the demapper (``r = 64`` when no
beat is open) and its other ``B - r`` bits, the padding, are 0. The mapper
sends one only while it holds fewer than ``B`` bits, so the padding is never
empty. The demapper delivers that beat, drops the padding and starts a new
beat, and the next symbol is a frame start. A padded symbol takes the padded code even where a frame start is due,
and the frame start then goes to the symbol after it. After a loss a padded
symbol may hold too few bits to complete the open beat; the demapper then
drops that incomplete beat with the padding. When and how the mapper sends one is given in the Interface chapter
(Host streams).

Frame check
~~~~~~~~~~~

From release 1.1 each demapper checks the cadence of the codes that it
reads, reports framing faults and stops delivering beats that may have been
decided on stale timing. Release 1.0 has none of this: it delivers every
beat that it packs.

The demapper is in one of four frame states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Beats
   * - search
     - after the demapper's reset, and at the end of the drain that a receive
       restart starts
     - none; a restart mark is taken as the far end's start and sets no status
   * - in frame
     - at a frame start read in search or out of frame
     - delivered as in release 1.0
   * - out of frame
     - at a frame error
     - none; a restart mark sets ``far_restart``
   * - halted
     - when ``frame_lost`` or ``far_restart`` is set
     - none, and no frame start is taken, until a receive restart or a reset
       of the lane's fabric side

Going out of frame, halting and a receive restart drop the bits of the open
beat. A beat that was complete before the event is delivered. Training
symbols are never stored, so the gaps of training in a far end's data and the
training of a rate switch keep the frame state, and a rate switch stays
lossless. A symbol that the lane drops at a full RX FIFO is never seen.

Symbols are counted from the last frame start, which is at position 0. In
frame, each symbol read is checked against the cadence that the mapper
writes.

.. list-table::
   :header-rows: 1

   * - Symbol read in frame
     - Result
   * - frame start at position 1 (right after a frame start) or 32, or right
       after a padded symbol with good padding
     - a new frame
   * - frame start at positions 2 to 31 right after a data symbol, or right
       after a padded symbol with bad padding
     - frame error (early frame start); a new frame starts there, so one
       wrong decision still heals at the second frame start after it
   * - data at positions 1 to 31 not right after a padded symbol, or padded
       at any position not right after a padded symbol with bad padding
     - none
   * - data at position 32, data right after a padded symbol, or padded
       right after a padded symbol with bad padding
     - frame error; out of frame

A padded symbol has good padding when it carries at least one bit past the
rest ``r`` of the open beat, every such bit is decided as 0, and, where it is
read right after a frame start, the lane decided a training symbol just
before it (bit 63, Points and words). Its padding
is known only after its last word, so the check falls on the symbol after
it, and a beat that it completes is delivered. The padding check finds
the far end's training decided on stale timing (see Damage before
detection). A frame start right after a frame start never occurs in
ordinary framing, and it is taken as a new frame without a frame error
because one noisy bin-14 value can turn a padded symbol and the training
symbol after it into two frame starts, which with the frame start after
them would otherwise make three frame errors.

Code 2 is never stored and counts as data. Out of frame and in search, 33
stored symbols in a row without a frame start are a frame error, after which
the count starts again (a restart mark read in search also starts it
again, even on its 33rd symbol), since ordinary framing puts at most 32 other symbols
between two frame starts. A demapper that decides garbage therefore keeps
finding frame errors even where its codes never show a frame start.

Overflow. The lane marks the first symbol that it stores after dropping one
or more at its full RX FIFO (bit 62, Points and words). A frame error from
a marked symbol up to the next frame start, frame error or restart mark that
the demapper reads, the marked symbol included, is an overflow. It is
handled as above, but counted as an overflow, not as a frame error, sets
``rx_overflow`` and is kept out of the loss rule. A loss moves the cadence
only until the next frame start that the demapper reads, which realigns it,
or until the frame error that it makes first, and every later loss marks
its own next symbol, however many symbols are lost before the demapper
reads one. Every frame error that a loss makes is therefore an overflow, and
the host that holds ``m_axis_tready`` low for long gets overflows, never a
loss of frame. A loss that makes no frame error (a data symbol lost before a
padded symbol) is forgotten at the next frame start, so that a later fault
is still counted. The lane forgets a drop while it is not trained, so
symbols dropped before a receive restart mark nothing after it.

Loss of frame. A window opens at a frame error that is not an overflow and
spans the 96 stored symbols that follow it. ``frame_lost`` is set, and the
demapper halts, at the third such frame error in an open window, the one
that opened it included. A window that ends with fewer closes, and the next
frame error opens a new one. The figures follow from two bounds. One lost
symbol or one noisy bin-14 value, at any position around a frame boundary,
makes at most two frame errors: a moved or missed frame start is met
again, as an early frame start or as data where one is due, at the next
frame start of the far end. The reference model checks this bound at every
position around a frame boundary at 70 and 72 bits a symbol, and at every
symbol of short transfers at 48, 66, 70 and 72 bits a symbol, with the
training symbols after their padded symbols and those that the lane sends
between a frame start and a padded symbol. A demapper that decides only data codes
after a loss finds a frame error every 33 stored symbols, so three of them
lie within 67 stored symbols, and the window of 96 catches them with room for
the position of the first.

Restart mark. A mapper just out of reset sends five symbols with the
codes padded, data, data, padded, data before its first data symbol. Every
data bit of them is 1 and none is a host bit. After the mark the mapper is in the state that follows a padded symbol, so
its first data symbol is a frame start, or a padded symbol where the first
transfer is flushed before it fills a symbol, and the first frame opens on a
beat boundary.

The demapper reads the mark in five stored symbols with those codes in a
row, none of them but the first marked as stored after a loss, since lost
symbols could make one. Marks may overlap: the
last two symbols of one are the first two of the next. Out of frame and in
frame (where the mark's first data symbol is a frame error) the mark sets
``far_restart``, unless that frame error sets ``frame_lost`` first. In
search it sets nothing, since the demapper's timing was then acquired after
its reset or receive restart: the demapper takes the mark as the far end's
start, and the symbol after it opens a frame, whether it is a frame start
or a padded symbol. A data symbol after it leaves the demapper in search.

Ordinary framing never puts a data symbol right after a padded one, and
around any frame boundary, with or without gaps of training, neither one
lost symbol nor one noisy bin-14 value makes the mark. A noisy bin-14
value turns the codes of its own symbol and the next by opposite angles, so
it changes two adjacent codes whose sum it keeps, or moves by one. Shorter
sequences do not have that margin: two padded symbols in a row are ordinary
(a flush of more than 64 bits sends them), and every pair of codes lies
within one noisy value of an ordinary pair. The margin was found by trying
every code sequence of five against every ordinary stored sequence of up to
11 symbols, with one lost symbol, and with one noisy value next to up to
three training symbols.

A release 1.0 demapper takes the mark as ordinary symbols. At 64 bits a
symbol or more it delivers up to five beats of one bits, the first of which
may complete the beat that it held open, and the mark's last data symbol
leaves ``B - 64`` one bits open. Where the far end's first transfer is then
flushed by a padded symbol before a frame start, its first host beat begins
with those bits and loses its last ``B - 64`` bits. A far end of release 1.0
sends no mark. Its lane also sends a padded symbol right after a frame start
with no training symbol between them where its TX FIFO holds the two back to
back, and this end then counts a frame error at the frame start that follows
the padded symbol. A host of such a far end that ends one short transfer
after another while its TX FIFO holds a backlog can therefore bring
``frame_lost``. A demapper of release 1.0 takes the training symbol between
a frame start and a padded symbol as a gap of training.

Receive restart. ``LANE_CMD`` bit 0 restarts the lane's receiver, and the
symbols already in the RX FIFO, or stored before the restart reaches the
lane, were decided on the old timing. The demapper therefore drains: it
reads and drops every symbol, takes no frame start and no mark, and enters
search once it has found the RX FIFO empty 64 or more ``fab_clk`` cycles after
the command. The command reaches the lane's receiver within 4 lane cycles, a
symbol in the lane's pipeline is stored within one symbol period (24 ns at
reduced rate), and the pointer returns through a two-stage synchronizer, so
64 ns covers every symbol decided on the old timing, and the new timing
stores nothing before its 8 symbol periods of acquisition and its training
count. The drain also releases a halted demapper, closes the loss window and
forgets a loss.

Damage before detection. A reset of the far end alone leaves this end's
receiver on the old symbol timing. While the far end is in reset its DAC
sends zero samples, which are decided as data symbols and, in frame, are
delivered until a frame start is due. Its training follows. On the old
timing each window straddles two of its symbols, and since every training
symbol has the same data tones, bin 14 of consecutive ones is
``L + (-1)**k M`` (leakage ``L`` of the data tones and the marker part
``M``). The differential decisions of consecutive symbols are then complex
conjugates, so the codes alternate between ``c`` and ``-c``: data and data,
which the count of 33 finds, training and training, which is never stored,
or a frame start and a padded symbol with no training decided between them.
In ordinary framing a padded symbol read right after a frame start always
follows a training symbol, so every padded symbol of the last pattern has
bad padding and every frame start after one is a frame error, whatever the
data decisions of the stale windows read. The detection therefore rests on
the codes alone, at every W and bit loading, and not on the padding bits. Where the decisions after that are
garbage, ``frame_lost`` comes within the 96 stored symbols after the first
frame error, so detection comes within ``tx_train + 129`` stored symbols of
the first symbol decided on the old timing, whether the far end sends data
or training after its mark. Where the codes are still decided correctly, the
mark is read five stored symbols after the far end's training and sets
``far_restart``. Only beats read in frame are delivered before detection,
and none after it. The Reference model chapter gives the figures of every
channel and phase of the model. Where the far end's training is decided as
training and its host stays idle, nothing after the zero samples is stored,
and their beats pass with no status until the far end sends data. Where the
codes are decided correctly but the mark is not (a symbol of it lost at a
full FIFO, or decided wrongly) and the data decisions are wrong, the frame
check cannot see it, and wrong beats flow with no status. A far end of
release 1.0 sends no mark. Its reset is detected by the loss rule, or where
the decisions of its reset output happen to form the mark, by
``far_restart``.

Transmit
--------

tx_fetch
~~~~~~~~

At the start of every symbol period tx_fetch decides between data and
training. It sends a data symbol when the TX FIFO holds a complete symbol
(read pointer behind the synchronized write pointer) and lane control does
not ask for training. It then reads the 4 words of the symbol at addresses
``{rptr[3:0], w[1:0]}``, passes 12 points on, and advances its Gray read
pointer ``tx_rptr`` by one symbol after the last read. Otherwise it sends the
training symbol. Points are taken to W bits with ``scale``.

Where the symbol read is a padded symbol and the symbol sent before it was a
frame start, tx_fetch sends the training symbol in that period and keeps the
padded symbol for the next one. The read pointer does not move, and the
marker steps by the training code.

The code of a data symbol is read from bits 61:60 of its first word, and a
training symbol has code 2. The marker phase ``q`` of symbol n is
``q[n] = (q[n-1] + code) mod 4``, with ``q = 0`` before the first symbol
after reset. Bin 14 carries ``scale(90) * j**q``, that is ``(scale(90), 0)``,
``(0, scale(90))``, ``(-scale(90), 0)`` and ``(0, -scale(90))`` for ``q`` = 0
to 3.

spreader
~~~~~~~~

Subband 0, slots ``s0..s3``, gives bins 2 to 5 by a unitary 4-point DFT:
``X[2+k] = rnd(sum_n s_n (-j)**(n k), 1)``.

Subband 1, slots ``s0..s7`` (slots 4 to 11), gives bins 6 to 13 by a unitary
8-point DFT, computed exactly as follows (r = 181, the 1/sqrt(2) of 8
fractional bits):

1. ``a_n = s_n + s_{n+4}``, ``b_n = s_n - s_{n+4}`` for n = 0 to 3.
2. ``t_0 = b_0``, ``t_1 = rnd(b_1 (1 - j) r, 8)``, ``t_2 = -j b_2``,
   ``t_3 = rnd(b_3 (-1 - j) r, 8)``.
3. ``E_k = sum_n a_n (-j)**(n k)``, ``O_k = sum_n t_n (-j)**(n k)`` for
   k = 0 to 3, without rounding.
4. ``X[6+2k] = rnd(E_k r, 9)``, ``X[7+2k] = rnd(O_k r, 9)``.

Intermediate values keep full precision. Only the outputs are saturated.

herm_map
~~~~~~~~

The real 32-point inverse DFT of bins 0 to 16 (Hermitian) is computed by a
16-point complex inverse DFT. For k = 0 to 15, with ``X[k]`` zero outside
bins 2 to 14:

- ``P = X[k] + conj(X[16-k])``, ``D = X[k] - conj(X[16-k])``
- twiddle ``T_k = e**(+j 2 pi k / 32)`` with parts ``round(cos, sin * 2**(W-1))``,
  held in W+1 bits
- ``Re Z[k] = rnd(Re P * 2**(W-1) - Im(D T_k), W)``
- ``Im Z[k] = rnd(Im P * 2**(W-1) + Re(D T_k), W)``

where ``Re(D T) = Re D Re T - Im D Im T`` and
``Im(D T) = Re D Im T + Im D Re T``. One complex multiply is used a cycle.
Z[0] to Z[15] leave in natural order, one a cycle.

ifft16
~~~~~~

A pipelined radix-2^2 single-path delay-feedback inverse FFT, one complex
word a cycle. With input index ``k = 8 k1 + 4 k2 + k3`` (k1, k2 in {0, 1},
k3 in 0..3) and output index ``m = m1 + 2 m2 + 4 m3``:

1. stage 1 (BF2I, distance 8): ``A = rnd(v[k] + v[k+8], 1)`` and
   ``rnd(v[k] - v[k+8], 1)``, giving the m1 = 0 and m1 = 1 halves.
2. stage 2 (BF2II, distance 4): the second operand of the m1 = 1 half is
   first multiplied by ``+j`` (exact); ``rnd(u + w, 1)`` and ``rnd(u - w, 1)``
   give m2 = 0 and m2 = 1.
3. twiddle: each value with inner index k3 and outer index ``e = m1 + 2 m2``
   is multiplied by ``T = e**(+j 2 pi k3 e / 16)``, parts
   ``round(cos, sin * 2**(W-1))`` in W+1 bits, result ``rnd(., W-1)``.
4. stage 3 (BF2I, distance 2) with ``rnd(., 1)``, and stage 4 (BF2II,
   distance 1, ``+j`` on the m1 = 1 half) without scaling.

Each stage's result is saturated to W bits. The output is
``z[m] = (1/8) sum_k Z[k] e**(+j 2 pi k m / 16)`` up to rounding, in
bit-reversed order. ``z[m]`` carries samples ``x[2m]`` (real part) and
``x[2m+1]`` (imaginary part).

tx_prefix
~~~~~~~~~

tx_prefix buffers a whole symbol and sends ``x[28]`` to ``x[31]`` and then
``x[0]`` to ``x[31]``, two samples a cycle, the earlier in ``dac_data[7:0]``.
Each sample is ``sat(x >> (W-9), 8)`` with an arithmetic shift, half of
``unscale(x)``. The buffer reorders the IFFT output, and a second buffer lets
one symbol be sent while the next is written. A lane in reset sends 0 from
the fall of ``lane_rst_n``: the output register clears only at a clock edge,
so the port is gated by ``lane_rst_n`` itself.

The halving keeps every symbol inside the DAC's 8 bits. Each sample is a
linear function of the 24 slot parts and of bin 14, up to rounding. With
every part at +-112 and each sign chosen to add, the largest sample at any
marker phase is 183.7 before the halving, where the DAC would clip, and
92.3 after it. Every rounding of the transmit chain at its worst adds at
most 2.4 at W = 10, so no sample of any symbol leaves +-94.7 (+-97.6 at
W = 9, +-93.7 at W = 11 and 12), and ``sat`` never acts on a data or a
training symbol. The largest power-of-two scale that does this is 1/2, and
it leaves 6 dB less swing at the converters than the scale of 1, so noise
at the converters counts twice as much against the decisions. The
reference model checks these bounds (Reference model, Numerics).

Receive
-------

rx_capture
~~~~~~~~~~

``adc_data`` is captured on the falling edge of the lane clock and then on
the rising edge. The first sample of a cycle is in bits 7:0.

rx_timing
~~~~~~~~~

Symbol timing is found by comparing each candidate prefix with the samples
32 later. Samples are numbered from the start of acquisition. For each of the
36 offsets d, the metric is
``C(d) = sum over 8 symbol periods of sum_{i=0..3} (r[i0+i] - r[i0+i+32])**2``,
with ``i0 = 36 q + d`` for period q, on the 8-bit samples. The chosen offset
is the d of the smallest C(d), the lowest d on a tie.

A plain correlation of the prefix with its copy is not used. Consecutive
training symbols differ only in the marker, so at a wrong offset it compares
the waveform with itself 4 samples earlier and can win. The model picked a
wrong offset on a channel that turns the band by 90 degrees in every seed it
ran, and the squared difference picked the right one in all of them.
Acquisition starts after reset, after a rate switch and on a receive
restart, in each case only once lane control releases the receiver (Lane
control), and ``rx_locked`` rises when it ends. The 8 symbol periods must
hold samples of one symbol timing, because samples of another timing in
any of them can move the smallest metric to a wrong offset.

rx_strip
~~~~~~~~

rx_strip drops the 4 prefix samples of each symbol that starts at the chosen
offset and pairs the next 32 as ``z[m] = r[2m] + j r[2m+1]``, re-pairing
across cycles when the offset is odd. Samples are taken to W bits as
``r << (W-9)``, twice ``scale(r)``, which undoes the halving of tx_prefix,
so the tones of a clean channel come out at the magnitude of the points
sent.

fft16
~~~~~

The forward counterpart of ifft16, with ``-j`` in place of ``+j`` and twiddles
``e**(-j 2 pi k3 e / 16)``. Only stage 1 scales (``rnd(., 1)``); stages 2, 3
and 4 do not. Each stage saturates to W bits. The output is
``Z[k] = (1/2) sum_m z[m] e**(-j 2 pi k m / 16)`` up to rounding.

herm_unmap
~~~~~~~~~~

For k = 2 to 14, with ``P = Z[k] + conj(Z[16-k])``,
``D = Z[k] - conj(Z[16-k])`` and ``T'_k = e**(-j 2 pi k / 32)``
(W+1 bits as above):

- ``Re Y[k] = rnd(Re P * 2**(W-1) + Im(D T'_k), W)``
- ``Im Y[k] = rnd(Im P * 2**(W-1) - Re(D T'_k), W)``

The bins leave one a cycle, bin 14 first and then bins 2 to 13, 13 cycles in
each 18-cycle symbol period.

equalizer
~~~~~~~~~

Each of the 12 data tones k has a complex coefficient ``C_k`` of W+6 bits with
W+2 fractional bits, set to 1.0 (``2**(W+2)``) by reset. A rate switch and a
receive restart keep the coefficients.

- product: ``Re V = rnd(Re C Re Y - Im C Im Y, W+2)``,
  ``Im V = rnd(Re C Im Y + Im C Re Y, W+2)``, saturated to W bits
- error, from respread: ``E_k = V_k - R_k``, W+1 bits, not saturated
- update: ``U = E conj(Y)``, that is ``Re U = Re E Re Y + Im E Im Y`` and
  ``Im U = Im E Re Y - Re E Im Y``, then
  ``C_k <= sat(C_k - rnd(U, s), W+6)``, with ``s = m + W - 10`` for a
  symbol decided as training and ``s = m + W - 8`` for one decided as data,
  where ``m = max(mu_shift, 4)``

The shift grows with W because U grows by two bits for each bit of W while
the coefficient gains one fractional bit, so the step stays the same at
every W. A ``mu_shift`` of 0 to 3 acts as 4.

Stability. With the right decisions on a channel that multiplies tone k by
g, the error ``d = C_k / 2**(W+2) - 1/g`` of a coefficient follows
``d[n+1] = d[n] - a[n-1] d[n-1]``, one symbol late as the schedule below
requires, with ``a = |Y|**2 / 2**(12+m)`` for a training update and
``|Y|**2 / 2**(14+m)`` for a data update (``|Y|`` of the symbol's own bin in
10-bit units), and ``a = 0`` where a symbol does not adapt. For a steady
``a`` the error decays when ``a < 1``, oscillating with a ratio of
``sqrt(a)`` a symbol once ``a > 1/4``, and grows when ``a > 1``. The
reference model finds that no sequence of up to 20 symbols whose ``a`` is 0
or 0.93, or anything between, gains more than 1.93 in the error's norm.

The tones of a training symbol have ``|Y|`` of 90, so a training update has
``a = 0.124`` at ``m = 4``, and the training counts of Lane control rest on
that step. A data symbol whose slots all sit on one outermost corner (host
zeros, or the zero padding of a padded symbol at 64-QAM) puts all its energy
on one tone of each subband, ``|Y|`` of 448 on bin 6 and 317 on bin 2. Over
every host data, bit loading and marker phase on a clean channel, ``|Y|``
stays below 467.8 at W = 10 and 492.6 at W = 9 with every rounding and
saturation at its worst, so a data update has ``a`` of at most 0.84 (0.93 at
W = 9) at ``m = 4`` and half of that for each step of ``mu_shift`` above 4.
The update is therefore stable for every value of ``mu_shift``, the reset
value 4 included, for any host data at every bit loading, on a channel whose
gain at no data tone exceeds 1.09 (1.03 at W = 9). The data step is a
quarter of the training step because a data tone can be five times the
training tone, and without it a data update would reach ``a = 3.3`` at
``m = 4``.

The coefficient that the update subtracts from is the one stored when the
update is written, never the one that the product read. Tone k of symbol n is
read at cycle t and its update is written at t + 23, while symbol n+1 reads
tone k at t + 18. Each update therefore first acts on symbol n+2. Once timing
is acquired and until the receiver is trained, the coefficients are updated
only on symbols decided as training, against the training points. Once it is
trained, they are updated only on symbols decided as data (codes 0, 1 and
3), against their decisions. A data symbol decided wrongly as training after
training would otherwise pull every coefficient toward the training points
and keep the later symbols wrong for good, which the damage bound of one
wrong decision does not allow.

.. list-table:: Equalizer loop, for the first tone of subband 1
   :header-rows: 1

   * - Step
     - Cycles
     - Ends at
   * - coefficient read, product
     - 4
     - t + 4
   * - wait for the last tone of subband 1
     - 7
     - t + 11
   * - despread, 8 points at once
     - 3
     - t + 14
   * - slice
     - 1
     - t + 15
   * - respread, error
     - 4
     - t + 19
   * - update product, add, write
     - 4
     - t + 23

Tones are updated one a cycle in arrival order, each 23 cycles after its
read. Subband 0 is padded to the same 23 cycles. The marker bin leaves
herm_unmap one cycle ahead of bin 2, so its decision is ready before subband
0 is sliced.

despread
~~~~~~~~

The inverse of the spreader, on the products V: subband 0 by
``s_n = rnd(sum_k V_k j**(n k), 1)``; subband 1 by the 8-point scheme of the
spreader with ``(1 + j)`` and ``(-1 + j)`` in step 2, ``+j b_2`` for ``t_2``,
and ``j**(n k)`` in step 3, giving ``s_{2n} = rnd(E_n r, 9)`` and
``s_{2n+1} = rnd(O_n r, 9)``.

slicer
~~~~~~

The code of symbol n is decided on the unequalized bin from
``d = Y14[n] conj(Y14[n-1])``, with ``Re d = Re Y14[n] Re Y14[n-1] +
Im Y14[n] Im Y14[n-1]`` and ``Im d = Im Y14[n] Re Y14[n-1] - Re Y14[n]
Im Y14[n-1]``, and the previous bin 14 taken as 0 after a reset or restart.
With ``a = Re d + Im d`` and ``b = Re d - Im d``, the code is 0 (data) when
``a >= 0`` and ``b >= 0``, 1 (frame start) when ``a >= 0`` and ``b < 0``, 2
(training) when ``a < 0`` and ``b < 0``, and 3 (padded) when ``a < 0`` and
``b >= 0``. The decision needs no coefficient, so it is used from the first
symbol after timing is acquired. Each despread slot is sliced per part on the grid of its bit
loading, scaled to W bits: the decision is the nearest level, a part exactly
on a threshold takes the upper level, and a part beyond the outermost level
takes that level. A slot that is off decides 0.
For a symbol decided as training the decisions are the training points.

Decision margin. On a clean channel with every coefficient at 1.0 a
despread part differs from the level sent only by rounding and saturation,
since the transforms with their rounded constants invert each other to
within 0.18 of a part (0.87 at W = 9). Every rounding of the transmit and
receive chains at its worst, with the sign that hurts, and every saturation
that the bound lets act, bound that error by 12.7 at W = 12, inside the half
decision distance of 16 at 64-QAM. At W = 11 the bound is 17.0, at W = 10
it is 25.9 and at W = 9 it is 52.2 against 32 at 16-QAM, so there it does
not by itself exclude a wrong decision. The bound also lets fft16 reach up
to 10.7 beyond its saturation at W = 10, and it needs more than 200
roundings at their worst with the same sign. Over 200,000 random symbols at
each width the largest error of a part is 9.0 at W = 10, 6.5 at W = 11, 5.5
at W = 12 and 14.0 at W = 9 (16-QAM), no receive unit saturates, and bin 14
stays within 9.1 (10.8 at W = 9) of its value, well inside the 34.4 (90 sin
22.5 degrees) that keeps both codes of it. The bin 14 bound with every
rounding at its worst is 20.8 at W = 10 and 35.2 at W = 9.

respread
~~~~~~~~

The decisions are spread again exactly as by the spreader, giving the
reference ``R_k`` of each tone.

rx_store
~~~~~~~~

Once the receiver is trained, each symbol decided as data (codes 0, 1 and
3) has its 12 decisions taken to 10-bit units with ``unscale`` and written as
4 words at ``{wptr[3:0], w[1:0]}``, with its code in bits 61:60 of every
word. Bit 63 of the words is 1 when the symbol decided just before was
training, and after the receiver is trained the first symbol stored counts
as following training. Symbols decided as training are never stored. The Gray write pointer
``rx_wptr`` advances after the fourth word. A symbol that finds the FIFO full
is dropped.

Lane control
~~~~~~~~~~~~

lane_ctrl holds the lane in reset for 20 cycles after its two-stage reset
synchronizer releases, 22 cycles after ``lane_rst_n`` rises with the clock
running, then raises ``ready``. It synchronizes the ``ctl_*`` inputs and the
PHY's rate acknowledge ``rate_ack``, counts training symbols, and sequences a
rate switch: end of symbol, ``guard`` training symbols, ``rate_sel`` changed,
then at least 32 cycles for the switch and until the synchronized
``rate_ack`` equals ``rate_sel``, then ``tx_train`` training symbols with the
receiver restarted. After every lane reset the transmitter sends ``tx_train``
training symbols and the receiver acquires. While ``rate_ack`` differs from
``rate_sel`` the transmitter sends training symbols without counting them
and the receiver is held at the start of acquisition, so neither training
count starts before the PHY's converters run on the lane's rate. In a switch
the receiver is held only after the first 32 cycles, so that it can still
store the far end's last data symbols. An acknowledge that is lost in normal
running has the same effect and reloads no count, and it ends in a rate
error at the top unless it returns.

The receiver is held longer than the transmitter's count. It takes its
first sample 56 cycles after the edge at which the synchronized ``rate_ack``
matches ``rate_sel`` (a hold of 54 cycles, then the restart pulse), and 38
cycles after the edge at which the lane's internal reset falls (a hold of 36
cycles). A receive restart has no hold: the far end's timing has not
changed, so the samples on the line already carry it.

Channel delay
^^^^^^^^^^^^^

The channel delay is counted in samples from ``dac_data`` to ``adc_data``
beyond the one lane cycle of a direct loop from the DAC register to the ADC
capture. The longest channel delay for which bring-up, a rate switch and the
guard at its reset value work is 100 samples (50 lane cycles, 44 ns at full
rate and 67 ns at reduced rate). Where the far end is another lane, the
delay also counts the time by which the far end's converters switch, and
its last data symbol before a switch starts, after this lane's.

The figures follow from four bounds, each at 100 samples.

- Rate switch. The PHY acknowledges once the converters run on the new
  rate, and the synchronizer sees the acknowledge at least one cycle later,
  so the receiver's first sample is captured at least 57 cycles after the
  converters switched. A sample sent before the switch reaches the capture
  within 50 + 1 cycles, which leaves 6 cycles for a PHY whose acknowledge
  runs ahead of its converters. The reference model acquires the right
  boundary after every switch with delays up to 125 samples.
- Bring-up and lane reset. The DAC sends 0 from the fall of ``lane_rst_n``,
  which stays low for at least 32 cycles (20 lane cycles and the top's
  release delay of 16 ``fab_clk`` cycles at reduced rate), and the receiver
  starts 22 + 38 cycles after the rise. At least 92 cycles of zero samples
  therefore separate the samples sent before the reset from the receiver's
  start, which covers 182 samples. In a direct loop the first training
  symbol reaches the capture 62 samples after the receiver's start, so at
  100 samples of delay the first 162 samples of acquisition are zero and
  the last 161 hold 4 whole symbol periods of training.
- Guard. The receiver is restarted at least ``18 (guard + 1) + 33`` cycles
  after the last data symbol starts, and it must have stored the last data
  symbol of the far end by then. In a direct loop that symbol is stored 139
  to 142 cycles after it starts, and the delay adds 50, so ``guard`` must be
  at least 8. Its reset value is 8, which leaves 3 cycles.
- Training. The transmitter's count must cover acquisition (8 symbol periods
  and up to 35 samples, so the first symbol received starts up to 324
  samples after acquisition begins), the pipeline (2 symbols), the
  receiver's count and the receiver's later start (56 cycles after a switch,
  about 3 symbols). The reset values (64 and 32) leave about 18 symbols of
  margin.

A longer channel needs a longer hold in lane_ctrl, since ``guard`` alone does
not move the receiver's start.

Once its timing is acquired, the receiver counts the symbols that it decides
as training. It is trained (``rx_trained``) when ``rx_train`` of them have
been seen, and only then stores data symbols. The symbol that completes the
count still adapts as training. ``rx_train`` must be at least 1, because a
receiver trained at once would store the first symbol after acquisition,
which is decided against a zero bin 14. Until then it waits for
training (``rx_locked`` high and ``rx_trained`` low), and symbols decided as
data are neither stored nor used to adapt. A receiver whose end alone was
reset, while the far end goes on sending data, therefore stores nothing and
shows that it waits; software then asks the far end for training with the
far end's ``LANE_CTRL.tx_train``. When the far end's data resumes, the
reset end's demapper, in search since its reset, delivers nothing before the
far end's next frame start (release 1.0 joined the frames at an arbitrary
symbol and could deliver up to a frame of wrong beats). The far end's own
receiver keeps the symbol timing that it had before the reset and decides
the reset end's symbols on the old boundaries. From release 1.1 its
demapper reports ``far_restart`` at the reset end's restart mark, or
``frame_lost`` where its decisions are garbage, and halts (Marker and
framing, Frame check); software then restarts it with ``LANE_CMD`` bit 0
while the reset end sends its training. The step is not normalized per
tone, so a channel whose tones differ by 8 dB or more needs a larger
``tx_train`` and ``rx_train`` (the model needed 132 symbols at an 8 dB tilt).

At W = 9 the datapath rounds at twice the step of W = 10, and 64-QAM is
not error-free on every channel even without noise. W = 9 carries 16-QAM
and below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Modes
   * - ``pll_a``
     - port, south
     - 0.8889
     - full, reduced, shift
   * - ``pll_b``
     - port, south
     - 1.3333
     - full, reduced, shift
   * - ``lane_clk_0`` to ``lane_clk_7``
     - generated at each lane_clock output
     - 0.8889 in full (from ``pll_a``), 1.3333 in reduced (from ``pll_b``)
     - full, reduced
   * - ``fab_clk``
     - port, north
     - 1.0
     - full, reduced
   * - ``scan_clk``
     - port, north
     - 5.0
     - shift

At the lane level the clock on ``lane_clk`` is named ``lane_clk`` in full and
reduced and ``scan_clk`` in shift. ``fab_clk`` is asynchronous to every lane
clock, and ``pll_a``, ``pll_b`` and ``scan_clk`` are asynchronous to each other.
In shift the PLLs keep running, their legs are held closed, and only the
switches' own flops run on them.

Each lane_clock has three legs, ``pll_a``, ``pll_b`` and ``scan_clk``, each
behind an integrated clock gate, ORed into the lane clock. The enable of a PLL
leg is synchronized in that leg's own clock (with an asynchronous clear from
``phy_rst_n``) and opens only after the other PLL leg's enable, synchronized
in the same clock, is seen closed. No phase is then shorter than the faster
clock's half period (444 ps) at the switch's logic. At the lane and SRAM
clock pins the trees and the OR cell add a steady duty distortion, which
shortens one phase of every pulse of a 50% PLL clock, however the switch is
set, since the two phases of a pulse add up to the period. With delays, the
switch simulation therefore holds every phase at a pin to at least that
pin's steady phase less 2 ps, so that a switch, a reset or a test mode visit
adds no phase shorter than the PLL's own pulses there, and it reports the
steady duty distortion of each pin and corner as a figure. Closing every leg is the root gate. The scan
leg's enable is ``test_mode`` itself, which is static in shift, and the PLL
legs see ``test_mode`` through their own synchronizers, so ``scan_clk`` must be
low while ``test_mode`` changes. The lane clock drives the lane's ``lane_clk``
pin, the TX SRAM's ``rclk`` and the RX SRAM's ``wclk``.

The switch selects ``pll_b`` while the flop ``clock_rate`` of the lane's
phy_rate_ctrl is 1. That flop runs on ``fab_clk``, follows the lane's
``rate_sel`` through a synchronizer, and is forced to 0 (``pll_a``) while the
lane is disabled, in rate error, or held in reset until its reset is
released, so the fabric can bring a lane back to ``pll_a`` when its own clock
has stopped, and a lane stopped on ``pll_b`` does not ask the PHY for it
again when it is enabled. It changes at most once in 16 ``fab_clk`` cycles,
which gives each handover of the legs (at most three cycles of the old leg
and four of the new, under 10 ns) time to end before the next change. The
fabric and PHY resets cut that hold short, since they also close the legs.

PHY rate handshake
------------------

Each lane's phy_rate_ctrl, on ``fab_clk``, tells the PHY which rate the lane
runs at and waits for the PHY's converters to follow. Its request flop drives
``phy_rate_N`` (1 for ``pll_b``), and ``phy_rate_ack_N`` returns the rate
once the converters of lane N run on it. Both are levels, synchronized by
two flops where they are read.

At each ``fab_clk`` edge where the synchronized acknowledge equals the
request, the request takes the value of ``clock_rate``. A request therefore
changes only after the acknowledge of the one before it, through lane and
fabric resets alike, and an old acknowledge is never taken for a new request.
Only ``phy_rst_n`` clears the request, through its synchronizer on
``fab_clk``, without any lane clock. The handshake is settled when the
synchronized acknowledge, the request and ``clock_rate`` are equal.

While the synchronized acknowledge differs from the request, a counter
on ``fab_clk`` runs, and at 1024 cycles the lane is in rate error. At the
port, through the synchronizer, an acknowledge 1021 cycles late sets the
error and one 1020 cycles late does not. The count is kept at the
top, because the lane clock stops when the requested PLL does not run. A
rate error holds the lane in reset, forces ``clock_rate`` to 0, sets the
lane's error status and interrupt, and makes the router drop and count the
lane's host beats, so the other lanes keep their traffic. It stands until
software clears it (Interface, Lane control).

The lane itself waits for the synchronized ``rate_ack`` to equal its
``rate_sel``, and holds its receiver for 54 more cycles (Lane control
above). The fabric releases a lane's reset only once its handshake is
settled.

Memories
--------

Each SRAM is the kit's ``fakeregfile_64x64``: 1R1W, 64 words of 64 bits,
separate ``wclk`` and ``rclk``, 8.36 x 28 um, all pins on its west edge on M4.
Its only timing view is typical (0.7 V, 25 C). The project writes its
simulation model. The TX SRAM is written on ``fab_clk`` and read on the lane
clock, and the RX SRAM the reverse. Writes use the full mask. The FIFO
pointers count symbols (a 4-bit index and a wrap bit, Gray coded), so a word
is never read while it can be written: the order of a read and a write of one
word in the same cycle cannot arise.

Sizing
------

W sets the size of the lane. Each lane was synthesized at the slow corner
with every flop kept (synthesis of the RTL at the commit that first
assembled ``dmt_lane``):

.. list-table::
   :header-rows: 1

   * - W
     - Cells
     - Registers
     - Cell area (um2)
   * - 9
     - 34,996
     - 7,625
     - 5,224
   * - 10
     - 39,270
     - 8,146
     - 5,783

No W in the accepted range comes near the estimate of 30,000 cells. W = 9
comes nearest, but the model shows that it cannot carry 64-QAM error-free on
the echo and quadrature channels even without noise, so it would cut the
line rate of 4.5 Gb/s. W stays at 10, 31% above the estimate. The
equalizer loop (about 19,000 cells with its despread, respread and store)
is half of the lane, and the transmit chain (about 11,500) and the receive
front (about 9,400) share the rest. The top holds about 39,300 cells, most
of them the 16-beat buffers of the eight mappers (8,192 flops).

The planned sizes that sign-off holds each level to are twice the
estimates, and the sign-off command allows up to 1.5 times a planned size.
Both levels lie within that ceiling.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Planned size (cells)
     - Synthesized (cells)
     - Reason for the difference from the estimate
   * - ``dmt_lane``
     - about 30,000
     - 60,000
     - 40,075
     - W = 10, needed for 64-QAM on every channel of the model
   * - ``dmt_dsp``
     - about 16,000
     - 32,000
     - 47,860
     - the eight 16-beat transmit buffers (8,192 flops) that carry a
       one-lane burst at the host's rate

The synthesized counts are those of runs rel11-1 and rel11-2. The top's count lies
within the ceiling of 48,000.

Top cells by unit
~~~~~~~~~~~~~~~~~

The top of revision 2 synthesizes to 44,885 cells, with its 16 SRAM macros
and eight lane partitions, which is 2.8 times the estimate of 16,000. The
table gives the cells of each unit in the synthesized netlist and in the
final netlist of run make-signoff-1.

.. list-table:: Cells of the top by unit
   :header-rows: 1

   * - Unit
     - Contents
     - Flops
     - Cells a lane, synthesized
     - Synthesized
     - Final
   * - ``u_port_N.u_tx_mapper``
     - host beat buffer, gearbox and bit-loading mapper
     - 10,736
     - 3,528 to 3,565
     - 28,340
     - 26,336
   * - ``u_port_N.u_rx_demapper``
     - bit-loading demapper and beat assembly
     - 1,984
     - 1,161 to 1,194
     - 9,464
     - 7,950
   * - ``u_port_N.u_phy_rate``
     - rate handshake with the PHY
     - 200
     - 94 to 103
     - 771
     - 766
   * - ``u_port_N.u_lane_clock``
     - lane clock switch
     - 160
     - 44
     - 352
     - 348
   * - ``u_port_N.u_tx_rptr_sync``
     - TX read pointer synchronizer
     - 80
     - 15
     - 120
     - 120
   * - ``u_port_N.u_rx_wptr_sync``
     - RX write pointer synchronizer
     - 80
     - 15
     - 120
     - 120
   * - ``u_port_N.u_status_sync``
     - status synchronizer
     - 80
     - 15
     - 120
     - 120
   * - ``u_port_N.u_tx_sram``
     - TX SRAM macro
     -
     - 1
     - 8
     - 8
   * - ``u_port_N.u_rx_sram``
     - RX SRAM macro
     -
     - 1
     - 8
     - 8
   * - ``u_regs``
     - AHB-Lite registers
     - 913
     -
     - 3,740
     - 3,599
   * - ``u_router``
     - host stream router
     - 217
     -
     - 605
     - 591
   * - ``u_arbiter``
     - host stream arbiter
     - 220
     -
     - 983
     - 892
   * - ``u_reset_ctrl``
     - reset control
     - 52
     -
     - 237
     - 232
   * - other
     - logic that reaches no unit
     -
     -
     - 9
     - 4
   * - ``dmt_lane``
     - lane partitions
     -
     -
     - 8
     - 8
   * - clock tree
     - added by the layout flow
     -
     -
     - 0
     - 924
   * - hold buffers
     - added by the layout flow
     -
     -
     - 0
     - 2,852
   * - repair buffers and gates
     - added by the layout flow
     -
     -
     - 0
     - 18,298
   * - port buffers
     - added by the layout flow
     -
     -
     - 0
     - 512
   * - tie cells
     - added by the layout flow
     -
     -
     - 0
     - 1,300
   * - total
     - without taps and fill
     - 14,722
     -
     - 44,885
     - 64,988
   * - taps
     - tap cells
     -
     -
     -
     - 22,636
   * - fill
     - filler and decap cells
     -
     -
     -
     - 3,110,816

The eight TX mappers alone hold 28,340 cells, 1.8 times the estimate for the
whole top, and 10,736 of the top's 14,722 flops. Each mapper keeps 16 host
beats of 64 bits (1,024 flops and 16 clock gates), a 64-bit head register
behind a 16-to-1 read multiplexer (742 cells) and an 81-bit gearbox register
with its shifters (838 cells). The eight RX demappers add 9,464 cells, about
half of them in each demapper's own 81-bit gearbox register (425 cells) and
64-bit beat register (171 cells). The registers, router and arbiter take
5,328 cells together.

.. list-table:: Synthesized cells of ``u_port_0.u_tx_mapper`` by register group
   :header-rows: 1

   * - Registers
     - Flops
     - Cells
   * - ``g_entry``
     - 1,024
     - 1,058
   * - ``held``
     - 81
     - 838
   * - ``head``
     - 64
     - 742
   * - ``sram_wdata``
     - 64
     - 297
   * - the rest
     - 109
     - 620
   * - total
     - 1,342
     - 3,555

.. list-table:: Synthesized cells of ``u_port_0.u_rx_demapper`` by register group
   :header-rows: 1

   * - Registers
     - Flops
     - Cells
   * - ``held``
     - 81
     - 425
   * - ``beat_data``
     - 64
     - 171
   * - ``queue1_bits``
     - 18
     - 142
   * - the rest
     - 85
     - 423
   * - total
     - 248
     - 1,161

The layout adds 23,886 cells, most of them repair buffers and gates
(18,298) and hold buffers (2,852). Repair also rebuilds and resizes
synthesized logic, which is why the units count fewer cells in the final
netlist (the TX mappers 2,004 fewer). The final netlist holds 64,988 cells
without taps and fill.

Registers, clock gates and macros carry their unit in their instance names,
the first level below the top or, inside a lane port, the second
(``u_port_N.u_tx_mapper``). Synthesis names combinational cells without
their module, so each is counted with the unit whose register and clock gate
inputs its logic reaches first. Logic that feeds several units, or none, is
counted with the unit that drives most of its inputs, so the router's push
data, fanned out to all eight mappers, is the router's. A range in the lane
column spans the eight copies of a unit. The register groups are those of
lane 0. Cells that the layout adds are counted by kind from their names,
with taps and fill apart from the total.

The tables are written by ``flow/cell_units.py`` (``make top-cell-units``)
from the synthesized netlist ``build/synth/dmt_dsp.v`` and the final netlist
``build/top/final.v`` of run make-signoff-1 (commit c5b2439).

RTL freeze
----------

The RTL is frozen at commit 14fd69f. Every unit of both levels is in, the
bench passes all its runs, and coverage of lines and branches and the
mutation scores meet their bars. From this commit on, a change to ``rtl/``
needs a reason from a report, a review or a failing test, named in its
commit message.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ca16f12
     - reset_ctrl releases a lane's reset 16 ``fab_clk`` cycles after its run
       bit and masks its ``ready`` until then
     - gate-level simulation of the synthesized top from a random start: a
       stopped lane whose reset was low from power-up reported ``ready``
   * - 710d60e
     - the assertions of equalizer, tx_fetch and tx_mapper start at the first
       reset
     - gate-level simulation of the final top from a random start: an
       assertion fired at a lane clock edge before any reset had acted
   * - 7736291
     - tx_mapper carries each symbol's code in its words, frames of 32
       symbols and padded symbols after 64 idle cycles; rx_demapper restarts
       its beat at each frame start and ends one at each padded symbol
     - Design review, second reading, cases 16 and 19, and review of
       revision 2, finding 14
   * - c184fbe
     - phy_rate_ctrl: the PHY rate request and acknowledge, the time-out on
       ``fab_clk``, the rate error that holds the lane and drops its beats;
       the clock switch's select from a ``fab_clk`` flop; new registers and
       status bits
     - Design review, second reading, case 18, and review of revision 2,
       findings 16 and 17
   * - 07107ce
     - lane_ctrl waits for the synchronized ``rate_ack`` before its training
       counts and acquisition start
     - Design review, second reading, case 18, and review of revision 2,
       finding 16
   * - e98b8ad
     - the four-code differential marker on the lane, the training count on
       symbols decided as training, adaptation on training decisions until
       trained and on data decisions after, and the code stored with every
       RX word
     - Design review, second reading, case 16, and review of revision 2,
       findings 15 and 18
   * - 6495e40
     - the clock switch's select is held on ``pll_a`` through shift and for
       16 ``fab_clk`` cycles after ``test_mode`` falls, by two flops kept off
       the scan chains
     - the switch simulation on the routed netlists: after a test mode
       visit both legs of lane 4 opened together (a low phase of 18 ps),
       since the select was a scan flop that changed at the exit
