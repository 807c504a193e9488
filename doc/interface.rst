Interface
=========

This chapter gives what is seen at the ports of ``dmt_dsp`` and ``dmt_lane``
and at the registers. It is complete enough to write a testbench from.
Times are in cycles of the named clock unless a unit is given.

Top ports
---------

All ports of ``dmt_dsp`` are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``pll_a``
     - in
     - 1
     -
     - south
     - full-rate converter clock, 1.125 GHz
   * - ``pll_b``
     - in
     - 1
     -
     - south
     - reduced-rate converter clock, 750 MHz
   * - ``phy_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - PHY reset: closes every lane clock and resets every lane
   * - ``dac_data_0`` to ``dac_data_7``
     - out
     - 16
     - ``lane_clk_N``
     - south
     - two DAC samples a cycle, first sample in bits 7:0
   * - ``adc_data_0`` to ``adc_data_7``
     - in
     - 16
     - ``lane_clk_N``
     - south
     - two ADC samples a cycle, first sample in bits 7:0
   * - ``phy_rate_0`` to ``phy_rate_7``
     - out
     - 1
     - asynchronous
     - south, under its lane
     - rate that lane N asks the PHY's converters for: 0 ``pll_a``, 1 ``pll_b``; a level from a ``fab_clk`` flop
   * - ``phy_rate_ack_0`` to ``phy_rate_ack_7``
     - in
     - 1
     - asynchronous
     - south, under its lane
     - rate on which the PHY's converters of lane N run; a level, synchronized where it is read
   * - ``fab_clk``
     - in
     - 1
     -
     - north
     - fabric clock, 1.0 GHz
   * - ``fab_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - fabric reset: resets the fabric side and every lane
   * - ``s_axis_tdata``
     - in
     - 64
     - ``fab_clk``
     - north
     - host transmit data
   * - ``s_axis_tdest``
     - in
     - 3
     - ``fab_clk``
     - north
     - lane of the beat
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - ``fab_clk``
     - north
     - host transmit handshake; ``s_axis_tready`` comes from a flop, gated by the fabric reset
   * - ``m_axis_tdata``
     - out
     - 64
     - ``fab_clk``
     - north
     - host receive data
   * - ``m_axis_tid``
     - out
     - 3
     - ``fab_clk``
     - north
     - lane that received the beat
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - ``fab_clk``
     - north
     - host receive handshake
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``fab_clk``
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``fab_clk``
     - north
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``fab_clk``
     - north
     - interrupt, active high, level
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan shift clock, 200 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - selects ``scan_clk`` for every flop; changes only while ``scan_clk`` is low
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - north
     - shift enable
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     -
     - ``scan_clk``
     - north
     - chains 4N to 4N+3 run through lane N, chains 32 to 35 through the top

Every host, AHB and interrupt port is registered at the north edge.
``ahb_hreadyout``, ``s_axis_tready``, ``m_axis_tvalid`` and ``irq`` then
pass a gate that holds them low in fabric reset (Resets). The
converter buses and the rate handshake of lane N leave the south edge under
that lane.

Lane ports
----------

``dmt_lane`` is placed eight times. Its ``cfg_*`` inputs come from fabric
registers and are quasi-static: software changes them only while the lane
is disabled or in reset, so the lane reads them without a synchronizer. Its
``ctl_*`` inputs are fabric levels that the lane synchronizes itself. Its
``sts_*`` outputs are synchronized at the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``lane_clk``
     - in
     - 1
     - south
     - lane clock from the top's switch
   * - ``lane_rst_n``
     - in
     - 1
     - south
     - lane reset, asserted asynchronously, released through the lane's synchronizer
   * - ``dac_data``
     - out
     - 16
     - south
     - two DAC samples a cycle, first in bits 7:0
   * - ``adc_data``
     - in
     - 16
     - south
     - two ADC samples a cycle, first in bits 7:0
   * - ``rate_sel``
     - out
     - 1
     - south
     - clock the lane asks for: 0 ``pll_a``, 1 ``pll_b``
   * - ``rate_ack``
     - in
     - 1
     - south
     - the PHY's rate acknowledge of this lane, synchronized inside
   * - ``txm_ren``, ``txm_raddr[5:0]``
     - out
     -
     - north, west half
     - TX SRAM read port
   * - ``txm_rdata[63:0]``
     - in
     -
     - north, west half
     - TX SRAM read data, valid the cycle after ``txm_ren``
   * - ``rxm_wen``, ``rxm_waddr[5:0]``, ``rxm_wdata[63:0]``
     - out
     -
     - north, east half
     - RX SRAM write port
   * - ``tx_wptr[4:0]``
     - in
     -
     - north
     - TX FIFO write pointer, Gray code, fabric side
   * - ``tx_rptr[4:0]``
     - out
     -
     - north
     - TX FIFO read pointer, Gray code, lane side
   * - ``rx_wptr[4:0]``
     - out
     -
     - north
     - RX FIFO write pointer, Gray code, lane side
   * - ``rx_rptr[4:0]``
     - in
     -
     - north
     - RX FIFO read pointer, Gray code, fabric side
   * - ``cfg_rx_bitload[23:0]``
     - in
     -
     - north
     - bit loading of the 12 received slots, 2 bits a slot
   * - ``cfg_tx_train[7:0]``
     - in
     -
     - north
     - training symbols sent after a reset, a re-acquire request or a rate switch
   * - ``cfg_rx_train[7:0]``
     - in
     -
     - north
     - training symbols the receiver counts after its timing is acquired
   * - ``cfg_guard[3:0]``
     - in
     -
     - north
     - training symbols sent before a rate switch
   * - ``cfg_mu_shift[3:0]``
     - in
     -
     - north
     - equalizer step size, as a right shift
   * - ``ctl_rate``
     - in
     - 1
     - north
     - rate asked for by software: 0 full, 1 reduced
   * - ``ctl_rx_restart``
     - in
     - 1
     - north
     - toggles once for each receive-only re-acquire request
   * - ``ctl_tx_train``
     - in
     - 1
     - north
     - while high, the transmitter sends only training symbols
   * - ``sts_rate``
     - out
     - 1
     - north
     - rate in effect
   * - ``sts_busy``
     - out
     - 1
     - north
     - a rate switch is in progress
   * - ``sts_rx_locked``
     - out
     - 1
     - north
     - receive symbol timing acquired
   * - ``sts_rx_trained``
     - out
     - 1
     - north
     - receiver training count has run out; data symbols are stored
   * - ``sts_ready``
     - out
     - 1
     - north
     - lane out of reset with its FIFO pointers cleared; falls asynchronously with ``lane_rst_n``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - north
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     -
     - north
     - the lane's four scan chains

Host streams
------------

Transmit
~~~~~~~~

A beat on ``s_axis`` is accepted in a cycle where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tdest`` names the lane. The router
passes each beat through a head register to its lane's beat buffer. While
the beat in the head register waits, because its lane's beat buffer is full
or its lane is in reset, the next beat accepted waits in a skid register
behind it, and ``s_axis_tready`` is low from the cycle after a beat enters
the skid register until that beat moves to the head. A waiting lane therefore holds up to two beats in the router, and
the beats of every lane behind them wait too. Beats of one lane keep their
order.

The lane's bits are taken from the beats in order, least significant bit
first. A symbol takes as many bits as the slots of ``TX_BITLOAD`` carry
(``B`` bits, 2 to 72). Slot 0 takes the first bits. Within a slot the first
half of its bits select the I level and the second half the Q level. The
mapper starts a symbol's four words only once all ``B`` bits of the symbol
are in its gearbox or in the beat waiting in its head register, so the words
of one symbol are written 4 or 5 cycles apart. With all slots at 6 bits, 9 beats make
exactly 8 symbols. Each symbol's code (Specification, Marker and framing)
goes with its words. After reset the mapper first sends the restart mark,
five symbols with the codes padded, data, data, padded, data, whose data
bits are all 1 and which take no host bits (Specification, Marker and
framing). The symbol after them and every symbol 32 symbols after the last
frame start, or after a padded symbol, is a frame start, and the others
are data.

When the gearbox holds ``h`` bits with ``0 < h < B``, no beat waits in the
mapper's beat buffer or head register and no beat is pushed, the mapper
counts idle cycles. Any other cycle
clears the count. After 64 such cycles in a row it sends a padded symbol,
which carries the first ``r`` of the held bits and ``B - r`` zero bits, with
``r = h`` when ``h`` is 64 or less and ``r = h - 64`` otherwise. That is the
rest of the beat that is open at the far end's demapper, and the ``h - r``
bits left (0 or 64) go into the next symbol, a frame start. A beat pushed in
the 64th cycle clears the count, and no padded symbol is sent. A beat pushed
once the padded symbol is decided goes into the symbols after it. A padded
symbol waits for room in the TX FIFO like any other. The lane sends a
training symbol between a frame start and a padded symbol that follows it,
so a transfer that ends one symbol into its frame takes one symbol period
more. At 70 bits a symbol, a
transfer that pauses after 11 beats of a frame leaves 4 bits of its 11th
beat and is flushed by one padded symbol, and one that pauses after 12
beats leaves 68 bits and is flushed by two (4 bits, then 64 after another
64 idle cycles). Every beat sent reaches the far end's ``m_axis`` once.

Each lane's beat buffer holds 16 beats, and the router, the mapper's head
register and its gearbox hold a few more. At full rate a lane drains 4 bits a
lane cycle, that is 4.5 bits a fabric cycle. At full rate with every slot at
64-QAM, a burst to one idle lane is accepted at one beat a cycle for 23
beats before the first stall. The stream then slows to the lane's own
rate. The figure is given for that loading and rate only.

Receive
~~~~~~~

``m_axis`` carries beats of received data symbols in order for each lane,
least significant bit first, packed as on transmit. ``m_axis_tid`` gives the
lane. A lane offers a beat once it has 64 bits. The arbiter serves lanes with
a beat round robin, one beat a cycle, and holds ``m_axis_tdata``,
``m_axis_tid`` and ``m_axis_tvalid`` steady while ``m_axis_tready`` is low.
It takes beats up to three ahead of ``m_axis`` (its output register and two
spare places), so after a stall the first three beats are those that it
took before the stall, and the rotation goes on from the lane of the
third.

The demapper reads each symbol's code with its words. At a frame start it
drops the bits of an incomplete beat that it holds, so every frame starts a
new beat. Of a padded symbol it takes only the bits that complete the open
beat (64 when none is open), delivers that beat and drops the rest, the
padding, which the frame check requires to be present and 0. A received
symbol that finds its RX FIFO full is dropped by the lane, and a
symbol whose code is decided wrongly is taken for another kind. In both
cases the beats of that lane from the symbol to the end of the next frame
may be missing or wrong, and from the second frame start after it the beats
are those sent (Specification, Marker and framing). The host holds
``m_axis_tready`` low for long enough to fill a lane's RX FIFO only at that
cost, which ``FRAME_ERRORS`` counts as overflows.

The demapper delivers beats only in frame. After its reset it delivers
nothing before the first frame start that it reads, and it stops at a frame
error until the next frame start. It halts at a loss of frame or a far-end
restart, and then delivers nothing until its receiver is restarted (Frame
status and recovery).

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:2]``. Only 32-bit accesses are
defined: the size is not checked and byte lanes are not separate.
``ahb_hresp`` is always low (OKAY). A write completes in its first data
cycle. A read takes one wait state (``ahb_hreadyout`` low in its first data
cycle), because every AHB input and output is registered at the north edge.
While the register file is in reset ``ahb_hreadyout`` is held low and the
transfer waits (see Resets). Reads of unused addresses, of ``LANE_CMD`` and
of every undefined bit of a register return 0, and writes to them are
ignored. ``irq`` changes in the same cycle as ``IRQ_STATUS`` and
``IRQ_ENABLE``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x444D5408
     - block identifier; bits 3:0 give the lane count
   * - 0x004
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit N: lane N finished a rate switch (``busy`` fell while the lane was ready); bit 8+N: lane N became trained (``rx_trained`` rose); bit 16+N: lane N's rate acknowledge timed out; bit 24+N: lane N's demapper set ``frame_lost`` or ``far_restart``
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - mask for ``IRQ_STATUS``; ``irq`` is high while any enabled bit is set
   * - 0x100 + 0x20 N
     - ``LANE_CTRL``
     - RW
     - 0
     - bit 0 ``enable``, bit 1 ``rate`` (0 full, 1 reduced), bit 2 ``reset``, bit 3 ``tx_train``
   * - 0x104 + 0x20 N
     - ``LANE_CMD``
     - WO
     -
     - writing 1 to bit 0 requests a receive-only re-acquire and drains the demapper; writing 1 to bit 1 clears the lane's rate error and its ``DROPPED`` count; writing 1 to bit 2 clears ``frame_lost``, ``far_restart``, ``rx_overflow`` and ``FRAME_ERRORS``
   * - 0x108 + 0x20 N
     - ``TX_BITLOAD``
     - RW
     - 0xFFFFFF
     - 2 bits a transmitted slot, slot 0 in bits 1:0: 0 off, 1 QPSK, 2 16-QAM, 3 64-QAM
   * - 0x10C + 0x20 N
     - ``RX_BITLOAD``
     - RW
     - 0xFFFFFF
     - the same for received slots
   * - 0x110 + 0x20 N
     - ``TRAIN``
     - RW
     - 0x0048_2040
     - bits 7:0 ``tx_train`` count, 15:8 ``rx_train`` count (at least 1), 19:16 ``guard``, 23:20 ``mu_shift`` (0 to 3 act as 4)
   * - 0x114 + 0x20 N
     - ``LANE_STATUS``
     - RO
     - 0
     - bit 0 ``rate``, bit 1 ``busy``, bit 2 ``rx_locked``, bit 3 ``rx_trained``, bit 4 ``ready``, bit 5 ``rx_wait`` (``rx_locked`` and not ``rx_trained``: the receiver waits for training), bit 6 ``rate_pending`` (the synchronized acknowledge differs from ``phy_rate_N``), bit 7 ``rate_error``, bit 8 ``phy_rate`` (the level of ``phy_rate_N``), bit 9 ``phy_rate_ack`` (the synchronized acknowledge), bit 10 ``frame_lost``, bit 11 ``far_restart``, bit 12 ``rx_overflow``
   * - 0x118 + 0x20 N
     - ``DROPPED``
     - RO
     - 0
     - bits 15:0: host beats for lane N dropped while its rate error stood, stopping at 0xFFFF
   * - 0x11C + 0x20 N
     - ``FRAME_ERRORS``
     - RO
     - 0
     - bits 15:0: frame errors of lane N's demapper, bits 31:16: its overflows, each stopping at 0xFFFF

Writes take effect in the cycle after the data phase. A read in the data
phase of a write to the same address returns the old value. A write to
``IRQ_STATUS`` in the cycle that a new event sets a bit leaves the bit set.

Lane control
~~~~~~~~~~~~

A lane runs while ``enable`` is 1, ``reset`` is 0 and it has no rate error.
Otherwise it is held in reset and, once ``enable`` is 0, its clock is
stopped at the root gate. The
fabric side of a lane (its mapper, demapper and both FIFO pointers) is held
in reset until the lane reports ``ready``, so both sides of each FIFO start
empty together.

The lane's ``lane_rst_n`` rises after the lane has been set to run and its
PHY rate handshake has been settled for 16 ``fab_clk`` cycles, so its clock
has been running while the reset was asserted. Until
then ``ready`` reads 0 and the fabric side stays in reset, whatever the lane
reports. A reset input that is low from power-up has no edge for the lane's
asynchronous clear in an event-driven simulation, and the release delay
keeps a stopped lane's power-up state out of the fabric there too.

Writing ``rate`` starts a rate switch. The lane finishes the symbol in
progress, sends ``guard`` training symbols, asks its clock switch for the
other clock, and then sends ``tx_train`` training symbols while its receiver
re-acquires. The receiver waits after the PHY's acknowledge until no
sample sent before the converters switched can still be on the line, for
channel delays up to the longest that the Specification gives (Lane
control, Channel delay). ``busy`` is high from the request to the end of
that training. The guard symbols are counted as they are fetched, and about
four symbols are still in the transmit pipeline when the clock moves, so
``guard`` - 4 of them leave the DAC before it. A lane enabled with ``rate``
at 1 comes up on ``pll_a`` and then switches as above (``guard`` symbols,
the switch, ``tx_train`` symbols and ``IRQ_STATUS`` bit N).
A new ``rate`` value written while ``busy`` is high is taken when the switch
in progress ends; the lane then switches again if the value differs from the
rate in effect.

``LANE_CMD`` restarts the receiver alone: its timing and its training count
start again while the transmitter goes on. Setting ``tx_train`` makes the
transmitter send training symbols for as long as it is set, so that the far
end can re-acquire. Data symbols can still start at the DAC for up to about
5.5 symbol periods and 20 ``fab_clk`` cycles after the write (the
synchronizer, the symbol in progress and the transmit pipeline).

``TX_BITLOAD``, ``RX_BITLOAD`` and ``TRAIN`` are read by the lane without
synchronization. Change them only while the lane is disabled or in reset.

Frame status and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~

Each demapper checks the frame cadence of the symbols that it reads
(Specification, Marker and framing, Frame check) and reports in
``LANE_STATUS`` and ``FRAME_ERRORS``.

.. list-table::
   :header-rows: 1

   * - Status
     - Set when
     - Demapper
   * - ``frame_lost`` (bit 10)
     - three frame errors, overflows not counted, fall within 96 stored symbols
     - halted
   * - ``far_restart`` (bit 11)
     - a restart mark is read in frame or out of frame (not in search)
     - halted
   * - ``rx_overflow`` (bit 12)
     - a frame error follows a symbol lost at the full RX FIFO, before the next frame start, frame error or restart mark
     - out of frame, or in a new frame at an early frame start

``frame_lost`` and ``far_restart`` set ``IRQ_STATUS`` bit 24+N in the cycle
in which either is set. The three status bits and both counts are cleared by
``LANE_CMD`` bit 2, by ``fab_rst_n`` and by every reset of the lane's fabric
side. A halted demapper stays halted until ``LANE_CMD`` bit 0 or a reset,
whatever bit 2 clears. ``LANE_CMD`` bit 0 also drains the demapper: it drops
every symbol until it has found the RX FIFO empty 64 or more ``fab_clk``
cycles after the command, and then waits for a frame start.

The recovery is the same after each status. On the end that reported
(end A), write ``LANE_CMD`` with bits 0 and 2 and set the far end's
``LANE_CTRL.tx_train`` until A's ``rx_trained`` rises (``IRQ_STATUS`` bit
8+N), then clear it. If the far end (end B) shows ``rx_wait``, set A's
``tx_train`` until B is trained. A's demapper then delivers from B's next
frame start. ``rx_overflow`` needs no recovery: the symbols lost at the full
FIFO are gone, the beats of their frames are missing or were not delivered,
and the frame check takes the next frame start. An end that was reset alone
(end B) needs no restart of its own demapper, which delivers nothing before
A's next frame start, but its receiver waits for A's training as in release
1.0 (Specification, Lane control). A far end of release 1.0 sends no
restart mark, so its reset is reported only as ``frame_lost`` where this
end's decisions are garbage.

A restart mark read in search is taken as the start of the far end and
sets nothing. Where this end's receiver acquired on the far end's old
stream, then stored nothing while it waited for training, and the far end
was reset in that time, its timing may be stale and the mark is not
reported. Restart this end's receiver after resetting the far end, as the
recovery does.

Where events meet, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Events in one cycle, or overlapping
     - Outcome
   * - a frame error or an overflow in the cycle in which ``LANE_CMD`` bit 2 clears
     - the event is counted from 0 (the count reads 1) and the status bit that it sets stays set
   * - ``frame_lost`` or ``far_restart`` set in the cycle in which ``IRQ_STATUS`` bit 24+N is written with 1
     - the bit stays set
   * - ``LANE_CMD`` bit 0 in the cycle in which a frame start is read
     - the command wins: the frame start is dropped with the drain
   * - ``LANE_CMD`` bits 0 and 2 in one write
     - both act; the drain does not clear the counts by itself
   * - a restart mark with a symbol lost at the full RX FIFO between its symbols
     - no mark: a symbol stored after a loss is taken only as the first of
       a mark, and the mark's symbols are read as ordinary ones (its first
       data symbol in frame is a frame error, counted as an overflow where
       the loss lies before it)
   * - a lane reset while out of frame or halted
     - the demapper is reset: search, status and counts cleared
   * - a rate switch while out of frame, in search or halted
     - the state is kept; the training of the switch is not stored and counts as no symbol

PHY rate handshake
~~~~~~~~~~~~~~~~~~

``phy_rate_N`` follows the rate that lane N's clock switch selects, one
request at a time: it changes only in a ``fab_clk`` cycle in which the
synchronized ``phy_rate_ack_N`` equals it (Specification, PHY rate
handshake). The PHY must set ``phy_rate_ack_N`` to the value of
``phy_rate_N`` once lane N's converters run on that rate, and hold it there
until the request changes. A rate switch keeps ``busy`` high and the lane
sends training symbols until the acknowledge matches, and only then do its
training counts and its receiver's acquisition start. The lane's reset is
released only while the handshake is settled.

If the synchronized acknowledge differs from the request for 1024
``fab_clk`` cycles in a row, the lane is in rate error (at the port, an
acknowledge 1021 cycles late sets the error and one 1020 cycles late does
not), whether it is enabled or not: ``rate_error`` and ``IRQ_STATUS`` bit 16+N
are set, the lane is held in reset and its clock switch is returned to
``pll_a``, and the router takes every host beat for that lane and drops it,
counting it in ``DROPPED``. The other lanes' beats pass as usual. The error
stands until ``LANE_CMD`` bit 1 is written, ``fab_rst_n`` is asserted or
``phy_rst_n`` is asserted. ``phy_rst_n`` also clears ``phy_rate_N`` within 3
``fab_clk`` cycles, and the request stays 0 while it is low.

Where events meet, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Events in one cycle, or overlapping
     - Outcome
   * - a lane reset, a disable or a rate error while a request is pending
     - the clock switch returns to ``pll_a`` within 16 ``fab_clk`` cycles
       (a change of the switch's rate is held for 16 cycles); the pending request
       stays until its acknowledge, then ``phy_rate_N`` returns to 0 and
       waits for its own acknowledge; the lane stays in reset until then
   * - the acknowledge arrives in the cycle in which a lane reset starts
     - the request is complete; ``phy_rate_N`` then follows the switch to
       ``pll_a`` as a new request
   * - the switch's rate changes while a request is pending
     - the new value waits until the pending request is acknowledged
   * - the acknowledge matches in what would be the 1024th cycle
     - no error; the count clears
   * - ``LANE_CMD`` bit 1 written while the acknowledge still differs
     - the error clears and the count starts again from 0
   * - a beat dropped in the cycle in which ``LANE_CMD`` bit 1 clears the error
     - it is not counted, as ``DROPPED`` clears one cycle after the error
   * - a host beat for the lane when the error is set or cleared
     - a beat at the head of the router is dropped in each cycle in which
       its lane's error stands, including a beat that was waiting there
       when the error was set; from the cycle after the clear, beats wait
       or pass as usual


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Minimum low time
     - After release
   * - ``fab_rst_n``
     - registers, router, arbiter, mappers, demappers, rate errors and every lane, but not the PHY rate requests, which keep their handshake
     - 20 ns
     - ``ahb_hreadyout`` and ``s_axis_tready``, low from the falling edge, rise after the third rising edge of ``fab_clk`` that follows the release; every lane is disabled
   * - ``phy_rst_n``
     - every lane clock switch, every lane and, through ``ready``, every lane's fabric side
     - 30 ns
     - ``phy_rate_N`` is 0 within 3 ``fab_clk`` cycles of the falling edge; the ``pll_a`` leg of each enabled lane opens by handshake; the lane leaves reset 22 lane cycles after its clock runs, once the PHY acknowledges rate 0
   * - ``LANE_CTRL.reset``
     - one lane and its fabric side; the lane clock keeps running
     - 20 lane cycles and 4 ``fab_clk`` cycles
     - the lane is ready 16 ``fab_clk`` cycles and 22 lane cycles after the first ``fab_clk`` cycle in which the bit is 0 and the rate handshake is settled, plus 2 ``fab_clk`` cycles of synchronization, within one ``fab_clk`` cycle either way (36 to 38 cycles at full rate)

Each reset asserts asynchronously. A reset shorter than its minimum may
leave a synchronizer or a handshake that it must clear in its old state. A
lane in reset stores nothing and sends zero samples to its DAC from the
moment its reset asserts, whether its clock runs or not. This holds for a
lane that has never been enabled, for a lane whose clock ``phy_rst_n``
stops, and in an event-driven simulation for a lane reset that is low from
power-up, because the lane gates its DAC port with its ``lane_rst_n``
input. While a lane is in reset, a host beat for it waits in the skid
register. A lane reset drops the beats that have reached the lane's mapper
(its beat buffer, head register and gearbox); the beats held in the router
wait and go on after it.

``ahb_hreadyout``, ``s_axis_tready``, ``m_axis_tvalid`` and ``irq`` fall
when ``fab_rst_n`` falls, without waiting for a ``fab_clk`` edge, and stay
low until the fabric has left reset. No host beat and no AHB transfer
completes at a ``fab_clk`` edge at which ``fab_rst_n`` is low.
``m_axis_tvalid`` can therefore fall without a transfer, and its beat is
lost with the rest of the fabric's contents. An AHB transfer whose
address phase is held through the reset is performed once the reset has
been released. A transfer whose data phase is under way when ``fab_rst_n``
falls is held with ``ahb_hreadyout`` low and completes after the release
with OKAY, but a write is not performed and a read returns 0.

After every lane reset the transmitter sends ``tx_train`` training symbols
before data, as after a switch.

Test
----

``scan_en`` must be 0 outside shift. In shift mode ``test_mode`` is 1 and
``scan_clk`` clocks every flop: each
lane clock switch opens its scan leg, and ``fab_clk`` is replaced by
``scan_clk`` at a static test mux. Fabric state is not kept across a change
of ``test_mode``, because the mux may cut a ``fab_clk`` pulse. Apply
``fab_rst_n`` after leaving test mode. The flops of the lane clock switches
run on ``pll_a`` and ``pll_b`` and are not on a scan chain. Neither are each
switch's select and its test count on ``fab_clk``: they keep every switch on
``pll_a`` through shift and for 16 ``fab_clk`` cycles after ``test_mode``
falls, so that the legs open on one settled rate. ``test_mode`` may change only while
``scan_clk`` is low and every PLL leg has been given 4 of its own cycles to
close or open.
