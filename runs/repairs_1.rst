Release 1.1 repairs and a new layout, runs rel11-1 and rel11-2
==============================================================

Release 1.1 was made as a functional ECO on the routed top of release 1.0.
Nine faults were then found against the requirements and the project's own
documents: five that deliver wrong beats or lose them with no status, two at
resets, and two constraints weaker than the integration notes claim. The
lane holds four of the causes, so the ECO's patches were folded into the RTL
and the bench (commit 7352307), the repairs were made on those sources, and
both levels were laid out again by the release flow from the repaired RTL
(runs rel11-1 and rel11-2). The ECO's scripts and patches stay in the tree for the record
and run at commit 1bec4a3.

Each repair changed the Specification, the Reference model and the RTL
together where the rule was at fault. Each has a bench test that failed on
the RTL before the repair, for the reason the fault gives, and passes after
it. The bench's failing lines below are from runs of the new tests on the
RTL of commit 7352307.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Test, and its failure before the repair
   * - The equalizer diverges on symbols whose slots sit on their outermost
       level (host zeros, padding)
     - The update is not normalized. A zero symbol puts |Y| of about 450 on
       one tone of each subband, and an update first acts two symbols later,
       so the coefficient error grows once |Y|^2 / 2^(12+mu_shift) passes 1.
     - Updates on data decisions shift by 2 more than training updates, and
       ``mu_shift`` below 4 acts as 4. The largest data |Y| (467.8 at W = 10)
       then gives a loop gain of at most 0.84 at every ``mu_shift``
       (Specification, equalizer).
     - ``zero_beats``: 83 of 135 beats wrong, FRAME_ERRORS 0;
       ``padded_beats``: 34 of 60 single beats wrong at 48 bits a symbol
   * - 64-QAM symbols that clip at the DAC are decided wrongly on a clean
       channel
     - The largest sample over all host data is 183.7 at the old scale,
       against the DAC's 127.
     - The DAC takes ``x >> (W-9)``, one halving more, and ``rx_strip``
       doubles again. The worst sample, every rounding at its worst, is
       94.7 at W = 10. The cost is 6 dB less swing at the converters.
     - ``dac_clip``: 42 of 144 beats wrong on each of lanes 0 to 4
   * - After a rate switch the receiver acquires on samples sent before the
       converters switched
     - The receiver was released as soon as the acknowledge matched, while
       the channel still held old samples.
     - The receiver waits 54 lane cycles after the acknowledge matches and
       36 after every reset. The longest channel delay is stated, 100
       samples, with its bounds (Specification, Lane control, Channel
       delay). A stale DAC word of a never-enabled lane had also reached
       acquisition at bring-up (the 120-sample failure); the DAC gate below
       removes it.
     - ``switch_delay``: 30 of 30 beats wrong after switch 1 on lane 4;
       ``longest_delay``: lanes 0, 2 and 4 never trained at 100 samples
       (LANE_STATUS 0x34)
   * - A far end reset that then idles is never reported on stale timing
     - Stale training decodes as alternating padded symbols and frame
       starts, which the frame check accepted.
     - A padded symbol must leave at least one bit past the open beat, and
       all of them must be 0; one that fails is a frame error (Specification,
       Frame check). On the model's channels at every shift the status comes
       within the bound; the padding rule rests on the model's evidence, not
       on a bound.
     - ``far_end_idle``: no report within 193 stored symbols at shifts 13
       and 20, 189 and 198 wrong beats
   * - A slow host gives frame errors that are not overflows, and
       ``frame_lost``
     - The demapper forgot the full FIFO at the first overflow, while a
       second symbol could be lost before it read the first.
     - The lane marks the first symbol stored after a drop (bit 62 of its
       words), and the demapper counts every frame error from a marked
       symbol to the next frame start, frame error or restart mark as an
       overflow.
     - ``slow_transfers``: lanes 0, 2, 4 and 6 counted 1 or 2 frame errors
       beside their overflows
   * - The host and AHB ports complete a transfer at the first edge after
       ``fab_rst_n`` falls
     - Their flops reset only synchronously.
     - ``ahb_hreadyout``, ``s_axis_tready``, ``m_axis_tvalid`` and ``irq``
       pass an AND gate with ``u_reset_ctrl.host_open``, which clears with
       ``fab_rst_n``.
     - ``fab_reset_edge``: all three ports at 1 100 ps after the fall; a
       host beat taken and an AHB write completed at that edge
   * - A disabled lane drives its DAC with its power-up state
     - The DAC flop clears only at a clock edge, and a disabled lane has none.
     - The DAC port is gated by ``lane_rst_n`` inside the lane.
     - ``dac_power_up``: lanes 0, 1, 3, 4, 6 and 7 sent their power-up
       codes (lane 0: 0xD790) while disabled
   * - The converter budgets counted from the switch output
     - The delays were set against ``lane_clk_N``, and the timer added the
       insertion from the PLL pin to the OR3 output to their outside edge.
     - The delays name the mode's PLL clock, whose edge is at its pin.
     - sign-off's slack check on the layout (below)
   * - The SRAMs' hold checks were not derated
     - Only ``-late -cell_check`` was set, which scales setup checks.
     - The hold checks take the late factor too (1.45 at SS, 1.10 at TT
       and FF).
     - sign-off's slack check on the layout (below)

The model's own checks of the repairs run in ``make model-check``
(``model/bounds.py``, which fails with the old scale and the old step) and
``make model-frames`` (runs A, B and C of the frame check, each failing on
the old rules, Reference model, Frame check).

Layout
------

The lane's DAC path now ends in the reset gate. At first it was the lane's
worst path: the flow's port buffering put a BUFx2 RVT buffer after the
gate's NOR2x1, since only a buffer or an inverter is taken as a port's
driver, and the lane missed setup by 17.9 ps at SS at global route. The
gate now takes a drive of 2 and the DAC ports a BUFx4f SLVT buffer.

Run rel11-1 also tapped the DAC launch flops three levels above their leaf,
not two. Its lane passed the sign-off command (setup 24.4 ps, hold 9.0 ps,
``lane_signoff_rel11_1.txt``), but the project's clock check of the top
read 89.2 ps of skew within each lane at SS, against the requirements' 80
ps, since the DAC flops were then clocked about 36 ps ahead of the rest.
Run rel11-2 taps them two levels above their leaf again, as release 1.0
did. On the lane alone (``make lane-clocks``, full mode at SS) the three
settings gave:

.. list-table:: Lane DAC path and clock skew, SS
   :header-rows: 1

   * - DAC launch flops
     - Worst setup at global route (ps)
     - DAC ports, routed (ps)
     - Skew in the lane (ps)
   * - tap 2, BUFx12f, NOR2x1 and a BUFx2 RVT port buffer
     - -17.9
     - not routed
     - not measured
   * - tap 3, BUFx4f tap buffer
     - 12.7
     - 24.7
     - 69.8
   * - tap 2, BUFx12f (run rel11-2)
     - 1.5
     - 12.7
     - 51.0

The top's flow gained a routed hold stage in shift (``flow/top/10_hold.tcl``
and ``10_reroute.tcl``). It reads the constraints after the routes' own
extraction, so that the port budgets' reference register is the one
sign-off picks, and gives each scan input into a lane under 10 ps delay
buffers ahead of its lane pin. On run rel11-1 it added 8 such buffers
(scan_in[8] went from 4.3 to 15.9 ps) and 5 hold buffers elsewhere, and the
worst shift hold at FF went from 1.4 to 10.2 ps.

Not run or open
---------------

- The lane of run rel11-2 passed the whole sign-off command (27 checks,
  setup 12.6 ps at SS, hold 8.7 ps at FF, ``lane_signoff_rel11_2.txt``).
  The whole sign-off of the top of run rel11-2 and the release run (``make
  signoff SIGNOFF_ARGS=--release`` from an empty build folder) were not run.
- The project's clock check of the top of run rel11-2 (full mode, SS) reads
  68.0 ps of skew within each lane and 289.2 ps from the PLL pin to the DAC
  flops, but 355.7 ps of ``fab_clk`` insertion against 350 ps (330.8 ps on
  run rel11-1); the cause is not found. The project's other checks were not
  run on run rel11-2; the scan simulation passed all 36 chains on run
  rel11-1.
- The decision error of the clean loop is bounded only at W = 12 (12.7
  against 16); at W = 10 the bound is 25.9 and the largest error in 200,000
  random symbols 9.0, so "every beat as sent on a clean channel" rests on
  that search at W = 9 to 11.
- The padding rule of the frame check is the model's evidence over its
  channels and shifts (the closest stale padding came to 0 was 2 bits set of
  12), not a bound.
- The data step, a quarter of the training step, slows the convergence of
  weak tones: on the ``quadrature`` channel the frame check runs need
  ``rx_train`` 200, and at 128 they found a bit error before a far-end
  reset at 70 bits a symbol.
- An AHB transfer whose data phase meets the fall of ``fab_rst_n``
  completes after the release with OKAY and is not performed.
- The fall of the four gated host outputs at ``fab_rst_n`` is not timed; a
  host sees it at its next edge only if the reset falls early enough.
- The bench's ``dac_power_up`` test needs the simulator's random start
  (``+verilator+rand+reset+2``); from zeros it cannot fail.
- The ``switch_delay`` test failed on the old RTL at 6 of 10 seeds alone;
  ``longest_delay`` at 8 of 8.
