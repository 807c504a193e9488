Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each found a fault by working a concrete case
through the plan. The table keeps each failing case, its severity, the fix
now in the specification and the test or run that covers it. Cases from a
second reading of the plan follow in the second table, the review of the
changes that closed three of them in the third, and the review of the frame
check of release 1.1 in the fourth.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An RVT scan flop (clock to Q 91 to 118 ps at SS) and two RVT port
       buffers take 185 ps derated, so with 360 ps of insertion the DAC
       output misses 506 ps by 57 ps.
     - serious
     - DAC launch flops, port buffers and lane clock cells are SLVT.
       Insertion is at most 345 ps to every lane's DAC flops (about 160 ps
       at the top to the end lanes and 185 ps in the lane).
     - ``dac_data`` output slack in the sign-off runs of both levels, and
       the clock measurement scripts (``make lane-clocks``, ``make top-clocks``)
   * - 2
     - Two SRAMs rotated take 56 um against a 55.5 um lane pitch, so
       neighbours overlap.
     - serious
     - SRAMs stand upright, the TX SRAM mirrored in the lane's west half and
       the RX SRAM unmirrored in its east half, pin edges facing.
     - the sign-off ``macros`` check and the SRAM rule of ``make check-floorplan``
   * - 3
     - With bins in order, bin 14 arrives 12 cycles after bin 2, so the
       update of subband 0 is written 25 or 26 cycles after its read.
     - serious
     - herm_unmap sends bin 14 first. The model uses the same order.
     - the equalizer's assertion ``a_write_deadline`` (every coefficient
       written at most 24 cycles after its read), active in every bench run
   * - 4
     - The lane core sized before the scan swap grows from 58% to 64% when
       5,000 flops become SDFHx1.
     - serious
     - Every flop is costed as SDFHx1 when the core is sized.
     - the utilization rule of ``make check-floorplan`` on the placed lane
   * - 5
     - An early capture flop (40 ps skew, 5% OCV) leaves 365 ps of the host
       budget, not 420 ps.
     - minor
     - 365 ps budget, and every host and AHB port registered at the north
       edge.
     - host and AHB port budgets and slack in the top's sign-off run
   * - 6
     - A 10% SRAM derate understates SS, where the kit's SS/TT ratio is
       about 1.45 (rclk to rdata about 316 ps, not 240 ps).
     - minor
     - The SRAMs are derated by the kit's SS/TT and FF/TT ratios, never under
       10%. Figures that rest on them are estimates.
     - the SRAM derates of the top's SDC (ratios measured by
       ``constraints/corner_ratio.py``) and SRAM path slack in sign-off
   * - 7
     - Resetting the clock switch opens ``pll_a`` while ``pll_b``'s last
       pulse ends, giving a 48 ps low phase.
     - serious
     - Resets act on the legs only through their synchronizers and
       interlock. ``phy_rst_n`` closes every leg, and ``pll_a`` opens by
       handshake after it.
     - ``make switch-sim``: six ``phy_rst_n`` pulses a run at drifting clock
       phases, every phase at least 444 ps
   * - 8
     - A scan leg enable synchronized in ``scan_clk`` stays open when
       ``scan_clk`` stops, so no PLL leg opens after shift.
     - serious
     - The scan leg's enable is ``test_mode`` itself. The PLL legs see
       ``test_mode`` through their own synchronizers, and ``scan_clk`` is low
       while ``test_mode`` changes.
     - bench run ``test_mode``, and the test mode visits of ``make switch-sim``
   * - 9
     - ``fab_rst_n`` zeroes only ``tx_wptr`` (write 20 to 0, read 18), so the
       lane resends 12 stale symbols and the fabric sees the FIFO full.
     - serious
     - ``fab_rst_n`` resets every lane, so both pointers of every FIFO reset
       together.
     - bench run ``fab_reset``: ``fab_rst_n`` alone in mid-traffic, no stale
       or duplicated data after it
   * - 10
     - Registers still in synchronous reset at the first edge accept a write
       and complete it with OKAY.
     - serious
     - A transfer that arrives before the register file's reset is released
       is held with ``ahb_hreadyout`` low.
     - bench runs ``fab_reset`` and ``registers``: an AHB write and read in
       the first cycle after ``fab_rst_n`` ends
   * - 11
     - Before timing is acquired bin 14 is random, so about 4 garbage
       symbols reach ``m_axis``, and a stale marker coefficient past 90
       degrees inverts every marker decision.
     - serious
     - The marker is differential BPSK decided on the unequalized bin. The
       receiver stores nothing until timing is acquired and its own training
       count has run out. One fixed training pattern with equal-magnitude
       tones.
     - bench run ``switch`` with error-free traffic after each switch, and
       the model's inverted and quadrature links (``model/check_model.py``)
   * - 12
     - ``s_axis_tready`` that depends on the beat's ``tdest`` is an
       input-to-output path with 1000 - 550 - 550 - 30 = -130 ps.
     - serious
     - Skid register on ``s_axis`` with ``s_axis_tready`` from a flop. A beat
       for a full or reset lane waits there.
     - ``s_axis`` port slack in the top's sign-off run, and bench run
       ``lane_held`` (a lane in reset under traffic on the others)
   * - 13
     - The mapper writes 18 bits a cycle, so a 9-beat burst to one lane
       takes 32 cycles and the stream runs at 18 Gb/s.
     - serious
     - A 16-beat buffer in each tx_mapper. The Interface chapter states the
       longest burst at line rate.
     - bench run ``burst``: 22 beats to one lane at one a cycle

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - When one end of a link is reset alone, the other end keeps its old
       symbol timing, and the only ways to re-acquire (reset, enable, rate
       switch) restart its own transmitter too.
     - serious
     - ``LANE_CMD`` restarts the receiver alone, and ``LANE_CTRL.tx_train``
       makes the transmitter send training symbols for as long as it is set.
     - bench run ``phy_reset`` (a receive restart by ``LANE_CMD`` with the
       far end on ``tx_train``)
   * - 15
     - ``phy_rst_n`` alone clears the lane's pointers but not the fabric's,
       so the lane resends old symbols and the demapper reads old words.
     - serious
     - The fabric side of every lane is held in reset until the lane reports
       ``ready``, which falls asynchronously with the lane reset and rises
       only after the lane's own pointers are cleared with its clock
       running.
     - bench run ``phy_reset``: ``phy_rst_n`` alone in mid-traffic, no stale
       data after it
   * - 16
     - One lost symbol (RX FIFO full, a wrong marker decision) shifts every
       later host beat of that lane by the symbol's bits, with no error
       shown.
     - serious
     - Bin 14 carries one of four codes by differential QPSK, a frame start
       every 32 data symbols, with the code in bits 61:60 of every SRAM
       word. The demapper restarts its beat at each frame start
       (Specification, Marker and framing).
     - bench run ``lost_symbol`` (a full RX FIFO and one bad bin-14 value
       at each position around a frame boundary), and the framing checks of
       ``model/check_model.py``
   * - 17
     - After a reset or enable, data was sent before the far receiver had
       trained, and adaptation ran on data symbols taken as training.
     - serious
     - After every lane reset, as after a switch, the transmitter sends
       ``tx_train`` training symbols, which must cover acquisition, the
       pipeline and the receiver's own count.
     - bench runs ``lane_reset`` and ``all_resets``, whose DAC check after
       every reset requires ``tx_train`` training symbols before data
   * - 18
     - The PHY is not told when a lane changes rate, so its converters may
       still run on the old clock while the receiver acquires.
     - serious
     - Ports ``phy_rate_N`` and ``phy_rate_ack_N``: the lane trains only
       after the PHY acknowledges its rate (Specification, PHY rate
       handshake).
     - bench run ``phy_rate``, with a PHY model that follows the request
       only after its acknowledge
   * - 19
     - A transfer that is not a whole number of symbols leaves its end in
       the transmit gearbox until more data follows.
     - minor
     - After 64 idle cycles the mapper sends a padded symbol that ends
       exactly one beat at the far end (Interface, Host streams).
     - bench run ``padding`` (transfers of 1 to 9 beats, both pause points
       at 70 bits a symbol), and the transfer checks of
       ``model/check_model.py``

Review of revision 2
--------------------

The revision of the plan for cases 16, 18 and 19 was reviewed by reading,
as the plan was, and nothing was run for it. Each finding below was fixed in
the specification before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - At 70 bits a symbol, 10 symbols after a frame start leave 60 bits of
       beat 11 at the demapper. A pause after 11 beats pads a symbol with 4
       real bits and a pause after 12 beats with 68, and the demapper sees
       the same code and state in both.
     - serious
     - A padded symbol ends exactly one beat: the rest of the open beat (64
       bits when none is open), then padding. Bits held beyond it go in the
       next symbol.
     - bench run ``padding`` at both pause points, every beat delivered once
   * - 15
     - A lane reset alone while the far end keeps sending data acquires
       timing on data, adapts toward the training points for its whole
       count and then stores wrong decisions, with no status.
     - serious
     - Marker decisions are used once timing is acquired. The receiver
       adapts on training only on symbols decided as training, stores
       nothing until ``rx_train`` of them have been seen, and shows
       ``rx_wait`` while it waits.
     - bench run ``one_sided_reset``: nothing stored before training, no
       error after
   * - 16
     - A reset or a new request returns ``phy_rate_N`` to 0 before the PHY
       has acknowledged 1, so the lane takes the old acknowledge for the new
       request while the PHY is still switching.
     - serious
     - A request changes only when the synchronized acknowledge equals the
       request in force, through every reset but ``phy_rst_n``, which clears
       the request without any lane clock.
     - bench run ``phy_rate``: a reset and a new request in each cycle of a
       pending handshake, with a PHY that acknowledges late
   * - 17
     - With ``pll_b`` stopped, a lane that asks for it loses its clock, so a
       time-out counted on it never ends, a lane reset cannot act, and its
       beats stall the host stream of every lane.
     - serious
     - The time-out is counted on ``fab_clk`` at the top. A time-out holds
       the lane in reset, returns its switch to ``pll_a``, sets its error and
       interrupt, and drops and counts its host beats.
     - bench run ``phy_rate``: ``pll_b`` held stopped, the lane back on
       ``pll_a``, the other lanes error-free
   * - 18
     - One noisy bin-14 value turns two differential decisions, and at a
       frame boundary it misses or moves the frame start, so the whole next
       frame is misaligned too.
     - minor
     - The damage bound is the rest of the frame and the whole next frame.
       A trained receiver adapts only on data decisions, so a data symbol
       decided as training cannot move the coefficients for good.
     - bench run ``lost_symbol``, and the bin-14 check of
       ``model/check_model.py`` (28 faults)

Review of revision 3
--------------------

The frame check of release 1.1 was first planned with an automatic
recovery: a loss of frame restarted the receiver, made its own transmitter
train and forced a frame start. That plan was reviewed by reading, and
nothing was run for it. The findings below led to the plan of the
Specification (Marker and framing, Frame check), in which detection stops
delivery and software recovers, as in release 1.0. The restart mark then
planned, two padded symbols, turned out to be ordinary framing at more than
64 bits a symbol in the reference model and was replaced by a five-symbol
mark before any layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - At 72 bits a symbol a loss of frame after symbol 10 of a frame
       leaves beat 11 open with 16 bits sent. A forced frame start makes the
       far demapper restart its beat there, so every later beat is shifted
       by 16 bits while the cadence stays correct.
     - serious
     - No forced frame start. Recovery leaves the mapper's framing alone,
       and the only new transmit sequence, the restart mark, is sent by a
       mapper just out of reset, on a beat boundary.
     - bench run ``restart_alignment``: two link ends at 70 and 72 bits a
       symbol, every beat after recovery delivered as sent
   * - 20
     - End B is reset alone, and B's training ends before end A detects
       the loss. A re-acquires and waits for training, and A's own
       training brings B into frame without an error, so B never trains
       again and A stores nothing.
     - serious
     - No automatic recovery. Detection stops delivery and sets status and
       the interrupt, and software restarts the receiver that reported and
       has the far end train (Interface, Frame status and recovery).
     - bench run ``far_end_reset``: the recovery sequence after a reset of
       each end alone, error-free traffic after it
   * - 21
     - B is reset alone and its new symbol start lands one sample outside
       A's interference-free window. Bin 14 is still decided correctly, so
       the cadence holds, while 64-QAM decisions fail and are delivered
       with no status.
     - serious
     - A mapper just out of reset sends a restart mark. A demapper that
       reads it in frame or out of frame sets ``far_restart`` and delivers
       nothing until its receiver is restarted.
     - bench run ``far_end_reset`` at several symbol phases, and run B of
       ``make model-frames`` at every phase of every channel of the model
   * - 22
     - A's host holds ``m_axis_tready`` low half the time. The RX FIFO
       fills, symbols are lost, frame starts arrive early, a frame error
       comes every frame, and the loss rule fires.
     - serious
     - A frame error after the RX FIFO was seen with 14 or more symbols is
       an overflow, with its own status bit and count, and stays out of the
       loss rule.
     - bench run ``slow_host``: no ``frame_lost``, every beat delivered or
       counted as lost to an overflow
   * - 23
     - The loss rule fires on an early frame start decided from garbage
       with 8 garbage bits of an open beat held. A receive restart keeps the
       frame state, so after recovery the far end's data is appended to
       that beat and every beat up to the next frame start is shifted.
     - serious
     - A loss of frame, a far-end restart and a receive restart put the
       demapper out of frame and drop its open beat, and the drain after a
       receive restart drops every symbol decided on the old timing. Only
       training gaps and rate switches keep the frame state.
     - bench runs ``restart_alignment`` (a receive restart while the far end
       sends data, and the recovery after ``frame_lost``, with no shifted
       beat) and ``switch_traffic`` (a rate switch under traffic, no frame
       error and no beat lost)
