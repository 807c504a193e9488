Reset release and second whole sign-off of the top, run top-signoff-2
======================================================================

Run top-signoff-1 failed on ``gatesim`` alone: the synthesized top failed
all 12 bench runs from random start seed 1. Lane 3, never enabled in those
runs, read ``LANE_STATUS`` 0x14 after reset, and its demapper sent beats of
the RX SRAM's random contents to the host from 56 ns on. A probe bound into
lane_ctrl showed the cause::

  DBG dmt_dsp_tb.dut.u_u_lane_3.u_lane_ctrl.dbg t=0 rst_n=0 sync=1 hold=1 ready=1 clk=0
  DBG dmt_dsp_tb.dut.u_u_lane_3.u_lane_ctrl.dbg t=79000 rst_n=0 sync=1 hold=1 ready=1 clk=0

The lane's reset came from ``lane_run``, a register that started at 0, so
``lane_rst_n`` was low from time 0 and never fell. The synchronizer's
asynchronous clear acts on an edge in simulation, the lane's clock was
stopped, and the lane kept a random ``ready``. In silicon the clear is a
level and holds the synchronizer, but the design must not rest on it while
a lane is stopped.

Fixes
-----

Two RTL changes were made after the freeze, each for this failing test.

- ca16f12: reset_ctrl releases each lane's reset 16 ``fab_clk`` cycles after
  its run bit rises, from one flop, so the lane's clock has run while its
  reset was asserted, and it masks the lane's ``ready`` until then. The
  fabric side of a stopped lane stays in reset whatever the lane reports.
  The Interface chapter (Lane control, Resets), the crossing list and the
  bench's ready latency follow. The RTL bench passed all 12 runs.
- 710d60e: a trial ``gatesim`` run then passed the synthesized netlist from
  every start, and failed the final one from seed 1 on ``a_marker_valid`` in
  lane 3 at 0.24 ns, at a lane clock edge before any reset had acted. The
  assertions of equalizer, tx_fetch and tx_mapper now start at the first
  reset. Their flags feed only the assertions, and both synthesized netlists
  came out unchanged, so the lane's layout was not redone.

The lane was signed off again on the new RTL (run lane-route-5, SIGNOFF PASS,
``lane_signoff_5.txt``), and the top was laid out again from its new netlist
with the flow of commit af45c39 at 4 threads.

Sign-off
--------

The whole run (``signoff run -j 6 --record signoff/dmt_dsp.toml``) ended in
SIGNOFF PASS after 7,310 s, with ``levels`` passing on the lane's own run
lane-route-5. Its report lines are ``top_signoff_2.txt``::

  PASS  gatesim      24 of 24 items passed, 1246 s
  PASS  slack        63 of 63 items passed, 4586 s
  PASS  ir           2 of 2 items passed, 7005 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS dmt_dsp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off timing, extracted, in ps (the SRAMs' paths are estimates on their typical view)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at TT
     - Setup at FF
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - full
     - 26.9
     - 41.8
     - 52.0
     - 32.7
     - 20.5
     - 8.0
   * - reduced
     - 36.5
     - 51.1
     - 61.1
     - 32.7
     - 20.5
     - 8.0
   * - shift
     - 49.1
     - 151.5
     - 206.7
     - 27.5
     - 20.5
     - 8.0

.. list-table:: Figures before and after
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-signoff-2
   * - sign-off
     - FAIL, gatesim 12 of 24
     - PASS
   * - synthesized cells
     - 39,310
     - 39,484
   * - cell area (fill and taps left out)
     - 9,528 um2
     - 9,593 um2
   * - wire
     - 448,833 um
     - 454,591 um
   * - setup at SS, hold at FF
     - 26.9, 6.0 ps
     - 26.9, 8.0 ps
   * - static IR drop
     - 1.96%
     - 1.98% (13.9 mV), limit 2%
   * - mutants caught (all, control)
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - power at TT on the workload
     - 238.6 mW
     - 238.6 mW

The top's own checks on this layout all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make top-clocks`` (commit af45c39)
     - DAC flops 199.3 to 288.9 ps, lane latest 342.2, lane skew 70.8 and
       70.8 with the SRAM ports, ``fab_clk`` 313.1 and skew 64.0 at full SS;
       CLOCKS PASS in all nine runs, and the bad case fails
   * - ``make top-flat-timing`` (commit 86f0318)
     - paths between registers: setup 29.5 ps at SS, hold 8.3 ps at FF, FLAT
       PASS in all nine runs; four bad cases fail
   * - ``make switch-sim-routed``, ``make scan-sim`` (commit 8f9dae1)
     - every phase at least 444 ps, no symbol lost, three seeds; all 36
       chains of the top and 4 of the lane alone shift
   * - ``make idle-power`` (commit 5e33400)
     - 4.77% (11.52 of 241.25 mW)
   * - ``make slvt-share`` (commit 5e33400)
     - 0.8%

The flat timing reads each lane's exceptions onto its instance through its
pins, since the top's exceptions that end on a lane pin match nothing in a
flat design. Without them it failed by 1,017.8 ps at 1,216 crossing ends
(the bad case ``no_lane_exceptions``). Port paths are listed for
information: flat, the lanes' registers move the mean clock arrival that the
top's budgets count from, and shift hold at FF then reads -22.7 ps at 82
port ends, where sign-off reads the same ports with margin.

What failed or went unchecked
-----------------------------

- The lane's SPEF writes names such as ``adc_data[0]_port`` with bare
  brackets, which a reader that takes the lane by its path cannot match.
  The flat clock, timing and power runs now read a copy with the brackets
  escaped. The lane's own views were read in a session of the lane alone,
  where 34 drivers are unannotated, all of them unread outputs and unused
  port bits.
- The flat timing counts the exceptions that it adds but does not stop
  when a lane's pin or synchronizer names no longer match them.
- Global routing ended with no overflow on any layer (M6 the fullest at
  7.06%). The incremental reroute of 6 nets after hold repair reported an
  overflow of 357 on its first pass and gives no final figure; detailed
  routing then ended with no violation and sign-off's routing check passed.
- The routed switch simulation has no delays, and starts every cell at 0.
- Run times: the top's layout from the floorplan to the final stage took
  190 s, the GDS and the nine flat clock runs about 5 minutes, the whole
  sign-off run 7,310 s at 6 jobs.
