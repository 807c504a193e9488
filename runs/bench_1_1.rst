Bench runs of release 1.1
=========================

The bench of release 1.1 is the release 1.0 bench with ``eco/tb.patch``
applied, as ``make eco-source`` builds it in ``build/eco/src``. It adds seven
tests of the demapper's frame check (Specification, Marker and framing,
Frame check, and Interface, Frame status and recovery) and changes the
expectations of the existing tests only where release 1.1 changes what they
see. The sign-off command's bench check allows twelve runs, so each new test
runs after the existing tests of one run, with the existing tests first and
their seeds unchanged. The bench was run through that check in Verilator
(``signoff run CONFIG --only bench -j 4``) on a copy of
``designs/dmt_dsp_eco.json`` with these runs, and each new test was also run
alone from the same sources.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - New test
   * - ``+test=reduced,burst,slow_host +seed=2``
     - ``slow_host``
   * - ``+test=switch,switch_traffic +seed=3``
     - ``switch_traffic``
   * - ``+test=registers,fab_reset,frame_registers +seed=4``
     - ``frame_registers``
   * - ``+test=phy_reset,frame_resets +seed=5``
     - ``frame_resets``
   * - ``+test=lane_reset,all_resets,restart_alignment +seed=6``
     - ``restart_alignment``
   * - ``+test=lost_symbol,frame_faults +seed=13``
     - ``frame_faults``
   * - ``+test=one_sided_reset,far_end_reset +seed=16``
     - ``far_end_reset``

The other five runs (``workload``, ``lane_held,test_mode``, ``equalizer``,
``padding`` and ``phy_rate``) keep their tests and seeds.

Changes to the existing tests
-----------------------------

The restart mark. Every mapper of release 1.1 sends five symbols coded
padded, data, data, padded, data after its reset, with no host bits. The DAC
check after every enable or reset therefore expects the mark between the
``tx_train`` training symbols and the first data symbol, and takes the data
symbols of the model's vectors at the marker phases that follow it (two
quarters on). The mark's data points are not in the vectors, so only its bin
14 is decoded and compared. Where the bench follows a DAC symbol by symbol,
the mark carries no beat and leaves the framing as a padded symbol does, and
a lane whose first symbols after a reset are not the mark fails once and is
then followed from the symbol that breaks it.

The receive restart of ``phy_reset``. After ``LANE_CMD`` bit 0 the demapper
drains and waits for the far end's next frame start, so the lane may skip
the beats up to that frame. The test now takes the first beat after the
restart as any later beat of the far end's stream, and checks every beat
after it in order, as it does after a reset. It does not follow the DAC, so
it does not check that the skip ends at a frame start. The new tests do.

The faults of ``lost_symbol``. Its turned bin-14 values were two frames
apart. Under the loss rule of release 1.1 two of them can make three frame
errors within 96 stored symbols, and on the patched RTL lane 5 lost its
frame that way (``LANE_STATUS`` 141c, five frame errors) and delivered
nothing for the rest of the test. The faults are now four frames apart, so
that the loss window of each has closed before the next.

The received beats of ``equalizer``. The two link cases compare every
received beat with the model's. The patched bench reads those beats from
``tests/cases/mark``, which ``python3 model/gen_cases.py --mark`` writes from
a model link whose mapper sends the restart mark after the training, with the
frame check of release 1.1 delivering the beats. The host beats and DAC
vectors of the link cases are those of release 1.0, since the mark takes no
host bits, and ``tests/cases`` itself is unchanged because the release 1.0
bench reads it.

The idle edge of ``padding``. After its transfers the test sends lanes 0 to
4 (70 and 72 bits a symbol) an eight-beat transfer each and then one more
beat, which the router pushes in the mapper's 64th idle cycle, and in a
second transfer in the 65th. The padded symbols at the DAC must show that the
first beat cleared the count and that the second followed a padded symbol
(Interface, Host streams). The check answers survivors 105 and 108 of the
ECO top's mutants check (Mutation runs, Survivors of the release 1.1 top).

Nothing else of an existing test changed. The ``registers`` test still
writes 1 to address 0x11C and reads 0 there. In release 1.1 that address is
lane 0's ``FRAME_ERRORS``, which is read-only and 0 with the lane disabled,
so the check holds. No existing test writes bits 31:24 of ``IRQ_ENABLE``.
In ``one_sided_reset`` the far end is restarted by ``LANE_CMD`` bit 0 while
the reset end still sends its training, so its demapper is in search when
the mark arrives and reports nothing, and the test reads none of the new
bits.

New tests
---------

``far_end_reset``
   Lanes are paired as link ends. In each of four rounds one end (B) is
   reset alone by ``LANE_CTRL.reset`` while it sends data. Its host beats
   stop 24 cycles before the reset, while its DAC still sends data, so that
   its new stream starts at a known beat. The release is placed so that B's
   new symbol timing starts 6 samples after the old (just past what the
   prefix keeps free of the previous symbol), 18 and 12 samples after it
   (garbage decisions), and in the first round wherever it falls. The
   other end (A) must report ``frame_lost`` or ``far_restart``, with
   ``IRQ_STATUS`` bit 24+A set and ``irq`` high, within ``tx_train + 129``
   stored symbols. Then A must deliver no beat until the recovery of the
   Interface, and its first beat after it must be the first beat of B's
   first frame sent after B's ``tx_train`` was cleared. B's first beat
   after its reset must start one of A's frames. B can train before the
   recovery, because B's host beats fill its buffer while B trains and hold
   the host stream, so that A's mapper runs dry and sends training. The
   release lands within a lane cycle or two of its aim, so the 6-sample
   phase is tried again on the next pair, up to four more times, and the
   test fails if it is never reached. Both
   ends then carry traffic with every beat as sent, and their frame bits
   and counts read 0.
``frame_faults``
   All lanes at 72 or 70 bits a symbol. Three rounds turn bin 14 of one
   data symbol of each lane by one to three quarters at every position from
   3 before to 3 after a frame start (21 cases), four frames apart, so that
   the loss window of one fault has closed before the next. Three rounds
   hold ``m_axis_tready`` low for 18 to 20 symbol periods, so that full RX
   FIFOs drop a symbol or a few. After every fault no lane may show
   ``frame_lost`` or ``far_restart``, each lane's ``FRAME_ERRORS`` (both
   counts) may rise by at most 2, the beats must be as sent from the second
   frame start after the fault, and each round of wrong bin-14 values must
   be counted at least once.
``slow_host``
   All lanes at 72 bits, with ``m_axis_tready`` high in every other cycle
   for 8,000 cycles, which is less than the lanes deliver. No lane may show
   ``frame_lost`` or raise ``irq``, every lane must count overflows in
   ``FRAME_ERRORS`` bits 31:16 and show ``rx_overflow``. Each beat must be
   as sent, or missing up to a frame start, or wrong within the window up to
   the second frame start after the symbol of the first beat that was not
   as sent, and no window may hold more wrong beats than it has beats.
``restart_alignment``
   Pairs at 70 and 72 bits. ``LANE_CMD`` bit 0 while the far end sends
   data: the receiver waits for training, and after the far end's training
   the lane's first beat must be the first beat of the far end's first
   frame after it. Then two early frame starts a frame apart on the far
   end's DAC make three frame errors: ``frame_lost`` must be set, no beat
   may come until the recovery, and the first beat after it must start the
   far end's next frame. Every later beat must be as sent.
``switch_traffic``
   Every lane switches to the reduced rate and back under traffic. No frame
   error or overflow may be counted and no frame bit or ``irq`` raised, and
   every beat sent must come back as sent.
``frame_resets``
   A loss of frame on every lane, then ``fab_rst_n`` alone with a read of
   ``FRAME_ERRORS`` held through it; again, then ``phy_rst_n`` alone and a
   read in the first cycle after it; then a loss of frame on two lanes and
   ``LANE_CTRL.reset`` of one of them with a read in the first cycle after
   it. Each reset must clear the frame bits and counts of the lanes that it
   resets and release their demappers, ``fab_rst_n`` must clear
   ``IRQ_STATUS`` and ``IRQ_ENABLE``, the other two must keep the
   ``IRQ_STATUS`` bits, and the lane beside the reset one must keep its
   ``frame_lost`` until its own recovery.
``frame_registers``
   Reset values and read-only behaviour of ``FRAME_ERRORS`` and of
   ``LANE_STATUS`` bits 10 to 12, ``IRQ_ENABLE`` bits 31:24 read back,
   ``IRQ_STATUS`` bits 31:24 cleared by a write of ones with no event. On
   lane 0 a loss of frame sets ``frame_lost`` alone with 3 or more frame
   errors, and ``LANE_CMD`` bit 2 clears status and counts but leaves the
   demapper halted and ``IRQ_STATUS`` set. On lanes 1 to 7 a single write of
   ``LANE_CMD`` bit 2 (even lanes) or of ``IRQ_STATUS`` bit 24+N (odd lanes)
   is aimed at the cycle in which the loss of frame is set, from the delays
   that lane 0 measured, corrected by each miss, and the cycle actually
   reached is read back from ``irq``. Lanes 1 to 4 are tried again until
   both kinds have reached it. In that cycle the count must read 1 with ``frame_lost``
   set, and the ``IRQ_STATUS`` bit must stay set. The test fails if neither
   kind of write reached the cycle of the event. Last, ``m_axis_tready`` is
   held low until every RX FIFO overflows, which must show ``rx_overflow``
   alone with overflows counted, and ``LANE_CMD`` bit 2 must clear it.

Results
-------

On the release 1.0 RTL every run fails, the existing tests first at the
restart mark::

   ERROR at 1235.960 ns: lane 0: symbol 0 after its reset at the DAC has code 1, the restart mark gives 3
   ERROR at 1838.702 ns: lane 0: symbol 0 of the restart mark at the DAC decodes at marker phase 1, expected 3

Each new test also fails on its own checks there, except ``switch_traffic``,
whose checks a release 1.0 design cannot fail: it counts nothing and sets
no frame bits. ``tests/faults/switch_traffic_glitch.patch`` plants a fault
for it, applied to ``build/eco/src`` after ``make eco-source``: one symbol of
lane 2 is overwritten with noise after the first rate switch. The table gives
the first failing message of each test's own checks, from the sign-off runs
or, where a run's limit of 40 errors was reached before the new test, from
the test run alone. On the patched RTL (``eco/rtl.patch`` of commit 00c35d8)
every new test passes, in the sign-off runs and alone. The wall time is that
of the test alone (seed 7), which simulated 7 to 25 us.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.0 RTL, or planted fault
     - Patched RTL
     - Wall time (s)
   * - ``far_end_reset``
     - FAIL: ``lane 1 reported neither frame_lost nor far_restart in 5000 ns``
     - PASS
     - 2.8
   * - ``frame_faults``
     - FAIL: ``no frame error was counted for eight wrong bin-14 values``
     - PASS
     - 4.0
   * - ``slow_host``
     - FAIL: ``lane 0: FRAME_ERRORS 0 overflows and LANE_STATUS 001c after its RX FIFO overflowed, expected overflows and rx_overflow``
     - PASS
     - 2.0
   * - ``restart_alignment``
     - FAIL (alone): ``lane 1 delivered 2776e0a11eb7ab4c before lane 0 sent its first frame start after the recovery``
     - PASS
     - 1.8
   * - ``switch_traffic``
     - planted fault on the patched RTL: FAIL, ``lane 2 received
       86eebb2712d40512 for beat 26 of lane 2, expected a6eebb27168d0512``
       and ``FRAME_ERRORS of lane 2 after a rate switch under traffic: read
       00000001 at 15c, expected 00000000``
     - PASS
     - 1.1
   * - ``frame_resets``
     - FAIL: ``lane 0: LANE_STATUS 001c with 0 frame errors, expected frame_lost before the reset``
     - PASS
     - 2.0
   * - ``frame_registers``
     - FAIL: ``IRQ_ENABLE bits 31:24: read 00000000 at 008, expected a5000000``
     - PASS
     - 3.6
   * - ``equalizer`` (changed vectors)
     - release 1.0 link vectors on the patched RTL: FAIL, ``lane 0 received
       d63e082412ab2d32 for beat 3, the model's receiver delivers
       d636082412ab2d32``
     - PASS with ``tests/cases/mark``
     - 0.8

The ``equalizer`` run first failed in the sign-off bench check, where 11 of
the 12 runs passed (17 of 18 items, 136 s with the build)::

   ERROR at 1425.681 ns: lane 0 received d63e082412ab2d32 for beat 3, the model's receiver delivers d636082412ab2d32

It then read the link vectors of release 1.0
(``tests/cases/dispersive_received.hex`` and ``divergent_received.hex``),
which have no restart mark. A trained receiver adapts on every symbol
decided as data (Specification, equalizer: "Once it is trained, they are
updated only on symbols decided as data (codes 0, 1 and 3), against their
decisions"), so the five symbols of the mark move the coefficients before
the vector's first symbol, and the beats of a release 1.0 link no longer
apply. This follows from the Specification and is not an RTL fault.

The fix is in the vectors and the bench patch. The model's link with the
mark (``tests/cases/mark``) delivers d63e082412ab2d32 for beat 3 of the
dispersive link, the value that the RTL delivered. Against the release 1.0
vectors it differs in 45 of the 68 dispersive beats and in all 36 divergent
beats, so the comparison would catch vectors of the wrong link. With
``eco/tb.patch`` of commit ade8b3c reading them, every one of the 12 runs
passes the sign-off bench check on the patched RTL (18 of 18 items, 124 s
with the build), and each run took 0.6 to 5.5 s. Each lane's 68 dispersive
and 36 divergent beats were compared with the model's::

   dispersive link: 68 beats a lane compared with the model's
   divergent link: 36 beats a lane compared with the model's
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Bench check on the patched RTL
     - Release 1.0 link vectors
     - Link vectors with the mark
   * - Runs passed
     - 11 of 12
     - 12 of 12
   * - Items passed
     - 17 of 18
     - 18 of 18
   * - ``equalizer``
     - FAIL at beat 3 of lane 0, dispersive link
     - PASS, 68 and 36 beats a lane compared

``equalizer`` alone (seed 7) also passes, in 0.8 s. In that one-run
configuration the check's ``clock/scan_clk`` item fails, because no test of
it toggles ``scan_clk``.

The phases that ``far_end_reset`` reached (seed 7, alone), and what the
other end reported, are below. The bound is ``tx_train + 129`` = 193 stored
symbols.

.. list-table::
   :header-rows: 1

   * - Reset end
     - New timing after the old (samples)
     - Report
     - Stored symbols counted
     - Wrong beats before the report
   * - lane 0
     - 12
     - ``frame_lost``
     - 136
     - 112
   * - lane 2
     - 10
     - ``far_restart``
     - 10
     - 10
   * - lane 4
     - 14
     - ``far_restart``
     - 73
     - 10
   * - lane 6
     - 8
     - ``far_restart``
     - 10
     - 10
   * - lane 0
     - 6
     - ``far_restart``
     - 10
     - 1

What is not checked
-------------------

- The data points of the restart mark at the DAC, since the model's vectors
  hold none.
- The ``equalizer`` vectors with the mark assume that the mark and the data
  symbols follow the training without a gap, as the release 1.0 vectors
  assume for the data symbols. The patched bench was not run on the release
  1.0 RTL with these vectors.
- In ``far_end_reset``, the stored symbols before detection are counted from
  the reset end's DAC words on the old symbol timing, as every symbol period
  whose bin 14 is not clearly decided as training. The count can only be
  high where the lane decides a training symbol that the bench does not
  take for one. Beats delivered before the report are counted, not
  checked.
- In ``frame_faults`` the symbols lost at a full RX FIFO are not placed
  exactly. Their number and position in the frame vary by lane, and the
  damage bound is taken from the last symbol that could have been lost.
- ``far_restart`` is only reached in ``far_end_reset``, where either status
  is accepted. No phase inside the interference-free part of the prefix
  (0 to 4 samples) is run.
- In ``frame_registers`` a write that lands after the event is checked only
  where the aim misses that way, which happened in one run of several.
- The bench cannot see which symbols a lane stores or which beats it reads
  in frame, so the cases of the Interface's table of events that need
  either (a mark at a full RX FIFO, ``LANE_CMD`` bit 0 in the cycle of a
  frame start) are not run.
