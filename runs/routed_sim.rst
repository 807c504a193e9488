Switch and scan simulations on the routed netlists
==================================================

The switch bench and the scan shift bench were run on the routed netlists of
both levels, first with the flow of commit 9f19b89 and again at commit 8f9dae1,
whose RTL (710d60e) releases each lane's reset 16 fabric cycles after its run
bit; the figures below are from the first runs, and the second runs gave the
same phases, switch counts and chain results. The top is ``build/top/final.v`` (59,887 cells
with 8 ``dmt_lane`` instances and the 16 ``fakeregfile_64x64`` memories on
their simulation model). Each lane instance holds the routed lane netlist
``build/top/flat/dmt_lane.v`` (40,924 cells), written from the lane's routed
DEF. Filler and tap cells are left in and modelled empty. The cells run on
the kit's models, with renamed copies for the LVT and SLVT cells. The targets
are in ``tests/sim.mk`` and ``tests/scan.mk``. ``tools/`` holds the simulator
command.

Switch simulation
-----------------

``make switch-sim-routed`` runs the switch bench of the RTL runs unchanged on
the routed top, in the four-state simulator, with the same three seeds and
the same verdict (exit 0 and ``SWITCH PASS``). The clock meters probe
``dut.u_lane_N.lane_clk``, which in the netlist is the ``lane_clk`` pin of
each lane instance, behind the top's clock tree.

The run has no delays. The phases measured are therefore the logical phases
at each lane clock pin, and the delays and slews of the clock trees are not
simulated. A glitch from skew between the two pll legs or from the OR cell
cannot be seen.

Every cell's state table starts at 0. From X the run cannot start, because
``rate_sel`` is a flop of the lane clock and stays unknown until the lane
clock runs, and so no pll leg opens::

   0.040 us: error: lane 0 clock: lane_clk is x

The RTL gets past this because its flops take the X edges of the lane clock
at time 0 and apply their reset. Silicon starts from some state, and a lane
that starts with ``rate_sel`` high opens its ``pll_b`` leg, resets and then
switches back by handshake. A start from 0 is one such state. A run of seed 1
from a random start state also passed, with the same figures.

.. list-table::
   :header-rows: 1

   * - Seed
     - Shortest phase (ps)
     - Phases measured
     - Switches
     - Handovers, gap (ns)
     - Beats checked
     - Symbols lost
     - Time (s)
     - Result
   * - 1
     - 444
     - 1,349,310
     - 181
     - 108, 2.00 to 4.85
     - 16,123
     - 0
     - 31
     - PASS
   * - 2
     - 444
     - 1,311,156
     - 171
     - 97, 2.00 to 4.91
     - 16,243
     - 0
     - 31
     - PASS
   * - 3
     - 444
     - 1,232,046
     - 172
     - 83, 2.00 to 4.89
     - 15,462
     - 0
     - 37
     - PASS

Every lane saw 444 ps as its shortest phase under every event kind, as in the
RTL runs. The meters measured 3,892,512 phases over the three seeds (27,542
of them in enable, 3,456 in switch, 165,734 in phy reset, 177,536 in test
mode and 975,042 steady for seed 1). The runs count more switches than the
RTL runs (181 against 154 for seed 1) with the same rate writes. The meter
counts every change of ``rate_sel`` while the lane is ready, and in the
netlist both ``rate_sel`` and ``sts_ready`` lie on a scan chain, which the
16 shift cycles of each test mode visit move.

``make switch-sim-routed-fault`` runs seed 1 on a copy of the routed top in
which the test enable of the ``pll_b`` gate of lane 0 is tied high, so that
both plls reach that lane's clock pin together. The target passes only if
the run fails on lane 0 alone with phases under 444 ps::

   0.041 us: error: lane 0 clock: low phase of 17 ps (enable), under 444 ps
   shortest phase 4 ps (limit 444 ps), clock errors 20
   lane 0 pll_b gate held open: SWITCH FAIL on lane 0, as expected

Scan shift
----------

``make scan-sim`` now takes the routed netlists by default, the same two as
the switch runs. The placed top can still be run with
``SCAN_TOP_DEF=build/top/placed.def``, whose netlist is then written from
the DEF. The method is that of the record Scan simulation. The lane's four
chains are shifted on the lane netlist alone, then all 36 chains at the
ports of ``dmt_dsp`` with ``test_mode`` at 1 and the PLLs stopped.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Falling-edge
     - Inversions
     - Bits compared (lane, top)
     - Result
   * - lane 0, top 4N
     - 2,036
     - 0
     - 2,058
     - 2,324, 3,722
     - PASS
   * - lane 1, top 4N+1
     - 2,036
     - 1
     - 2,058
     - 2,324, 3,722
     - PASS
   * - lane 2, top 4N+2
     - 2,036
     - 15
     - 2,048
     - 2,324, 3,722
     - PASS
   * - lane 3, top 4N+3
     - 2,036
     - 0
     - 2,046
     - 2,324, 3,722
     - PASS
   * - 32
     - 3,434
     - 0
     - 3,434
     - 3,722
     - PASS
   * - 33
     - 3,422
     - 0
     - 3,422
     - 3,722
     - PASS
   * - 34
     - 3,430
     - 0
     - 3,430
     - 3,722
     - PASS
   * - 35
     - 3,424
     - 0
     - 3,424
     - 3,722
     - PASS

All 40 chain runs passed (4 on the lane and 36 at the top)::

   netlist: 13710 scan flops, all on the chains, 314 other flops, latches and clock gates
   dmt_dsp on build/top/final.v: trace exit 0, simulation exit 0, 49 s, SCAN PASS
   SCAN PASS

The flops off the chains are the same as on the placed netlists: the 160
flops of the lane clock switches and the reset synchronizers (2 at the top
and 2 in each lane).

``make scan-sim-bad`` still breaks the placed lane by default, so that the
landing checks need no routed layout. With
``SCAN_BAD_NETLIST=build/top/flat/dmt_lane.v`` it breaks the routed lane
instead, and both broken copies failed on their own chain alone, as on the
placed lane::

   chain  1: 1236 flops (1 falling-edge), 1254 inversions, latency 1235, 2324 bits matched, trace fail, FAIL
   chain  2: 2036 flops (15 falling-edge), 2048 inversions, latency 2035, 1147 of 2324 bits wrong from bit 64, trace ok, FAIL

Run times
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Time (s)
   * - ``switch-sim-routed``, three seeds
     - 99
   * - ``switch-sim-routed-fault``
     - 10
   * - ``scan-sim``
     - 54
   * - ``scan-sim-bad``, placed lane
     - 10
   * - ``scan-sim-bad``, routed lane
     - 14

Each switch seed builds the netlists in about 10 s and simulates its 85 to
92 us in 20 to 25 s. ``switch-sim-routed`` is one of the checks that
``make signoff`` runs.

Not checked
-----------

- No delays are simulated. An SDF file of the flat design was written from
  the routed parasitics at the typical corner, and every one of its cells was
  annotated, but the annotated run stopped at once with every lane clock
  unknown. The clock nets are X for the first nanoseconds, and the lane flops
  take that X on their first clock edges even when they start at 0. This was
  not followed further.
- The start from X and from states other than 0 (beyond one random start of
  seed 1) is not part of the target.
- The routed runs use the four-state simulator alone. A Verilator build of
  the routed bench spent 38 minutes before it began to compile its C++, and
  it was stopped at a 40-minute limit.
- The shift itself runs without delays, so shift timing is left to sign-off's
  shift mode. Capture and scan_out in the switch bench are not checked.
