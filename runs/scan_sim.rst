Scan simulation
===============

``make scan-sim`` shifts every scan chain of the stitched netlists of both
levels in the four-state simulator and compares ``scan_out`` bit by bit with
the stream that each chain's structure predicts. ``make scan-sim-bad`` runs
the same check on two broken copies of the lane netlist. The targets are in
``tests/scan.mk``, the bench and its scripts in ``tb/scan``, and ``tools/``
holds the simulator command.

Scan shift
----------

The runs below used placed netlists built from the RTL and flow of commit
b466aef with ``BUILD_DIR=build/scan/b``. ``build/top`` held no placed
top at the time. The top flow writes ``placed.def`` but no netlist, so the
target writes the top's netlist from that DEF with OpenROAD.

Each chain is first traced in the netlist, back from ``scan_out[k]`` through
buffers, inverters and scan flops (``QN`` to ``SI``) to ``scan_in[k]``. At
the top, a lane instance counts as its own traced chain. The trace gives the
flops, the falling-edge flops and the inversions of every chain. A chain
fails the trace if it cannot reach its ``scan_in``, if its flop count differs
from the count that the stitch stage printed, or if a falling-edge flop
follows a rising-edge one. The netlist fails if any scan flop lies on no
chain.

The shift follows the Interface chapter (section Test): ``test_mode`` and
``scan_en`` are 1, and ``scan_clk`` runs at 200 MHz. The bench drives
``scan_in`` 1 ns after each rising edge and samples ``scan_out`` 0.5 ns
before the next one. Every chain gets 64 zeros, 64 ones, a pseudo-random run
of its own seed that is 128 bits longer than the longest chain, and 32 bits
of 0101. Each bit that leaves the chain must equal the bit that entered it,
delayed by the chain's latency and inverted once for each inversion. An
unknown bit counts as wrong. A falling-edge flop at the head of a chain
takes its bit half a cycle after it is driven, so such a chain has a latency
one cycle shorter than its flop count.

The netlists run from X with the kit's cell models and their zero-delay
specify blocks. The kit models its RVT cells only, and the LVT and SLVT
cells are renamed copies made at run time.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Chains
   * - lane
     - ``dmt_lane`` alone, ``lane_clk`` driven by ``scan_clk``
     - 0 to 3 of the lane
   * - top
     - ``dmt_dsp`` with its eight lanes as lane netlists (72,830 top
       components and 8 x 42,437 lane components)
     - all 36 at the ports of ``dmt_dsp``

In the top run, ``pll_a`` and ``pll_b`` run for 53 ns with ``test_mode`` at
1 and ``phy_rst_n`` low for the first 32 ns, so that every PLL leg closes.
Both PLLs and ``fab_clk`` then stop, ``fab_rst_n`` stays low, and the lane
clocks come through the scan legs of the clock switches. The flops left out
of the chains are the 160 of the lane clock switches, as the Interface
chapter states (section Test), and the reset synchronizers, whose
asynchronous clear no scan flop has (2 flops at the top and 2 in each lane).

Results
~~~~~~~

Every chain passed. The lane chains carry inverter pairs that placement
repair put between their flops, so their inversion counts exceed their flop
counts by an even number.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Falling-edge
     - Inversions
     - Latency (cycles)
     - Bits compared (lane, top)
     - Result
   * - lane 0, top 4N
     - 2,036
     - 0
     - 2,058
     - 2,036
     - 2,324, 3,706
     - PASS
   * - lane 1, top 4N+1
     - 2,036
     - 1
     - 2,062
     - 2,035
     - 2,324, 3,706
     - PASS
   * - lane 2, top 4N+2
     - 2,036
     - 15
     - 2,048
     - 2,035
     - 2,324, 3,706
     - PASS
   * - lane 3, top 4N+3
     - 2,036
     - 0
     - 2,040
     - 2,036
     - 2,324, 3,706
     - PASS
   * - 32, 33, 34
     - 3,418
     - 0
     - 3,418
     - 3,418
     - 3,706
     - PASS
   * - 35
     - 3,416
     - 0
     - 3,416
     - 3,416
     - 3,706
     - PASS

The top run ends as follows::

   netlist: 13670 scan flops, all on the chains, 314 other flops, latches and clock gates
   chain 35: 3416 flops (0 falling-edge), 3416 inversions, latency 3416, 3706 bits matched, trace ok, PASS
   dmt_dsp on build/scan/b/scan/netlists/dmt_dsp.v: trace exit 0, simulation exit 0, 6 s, SCAN PASS
   SCAN PASS

A lane taken on through the clock tree stage, with 196 leaf clock nets, also
passed both runs. Its chains 1 and 3 then had 2,058 and 2,046 inversions.
A race between a clock branch and a data path in the zero-delay run would
move a bit by a cycle and show as a miss, so it cannot turn into a pass.

Fault runs
~~~~~~~~~~

``make scan-sim-bad`` traces the lane netlist, writes two copies with one
chain broken each, and passes only if each copy fails on its broken chain
alone.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Trace
     - Stream
     - Chains that fail
     - Verdict
   * - placed lane
     - ok
     - all bits match
     - none
     - SCAN PASS
   * - flops 101 and 901 of chain 1 trade ``SI``
     - chain 1 has 1,236 flops against 2,036 recorded, and 800 scan flops
       lie on no chain
     - matches the shorter chain
     - 1
     - SCAN FAIL
   * - ``SE`` of flop 501 of chain 2 tied low
     - ok
     - 1,147 of 2,324 bits wrong from bit 64
     - 2
     - SCAN FAIL

The swap leaves a shorter chain that shifts correctly and a loop of 800
flops beside it, so only the trace sees it::

   trace: chain 1: 1236 flops traced, the stitch stage recorded 2036
   trace: 800 scan flops lie on no chain, such as \u_equalizer.base_im[10]$_DFF_P_
   chain  1: 1236 flops (1 falling-edge), 1256 inversions, latency 1235, 2324 bits matched, trace fail, FAIL

The tied enable leaves the structure intact, and only the shift sees it::

   chain  2: 2036 flops (15 falling-edge), 2048 inversions, latency 2035, 1147 of 2324 bits wrong from bit 64, trace ok, FAIL

Run times
~~~~~~~~~

With the netlists built, ``make scan-sim`` took 12 s: 3 s for the lane run,
6 s for the top run and 3 s to write the top's netlist. ``make scan-sim-bad``
took 7 s, so it is part of ``make ci``. Building the placed netlists of
both levels into an empty folder took 63 s.

Not checked
-----------

- The runs have no delays, so shift timing is left to sign-off's shift
  mode.
- Capture (``scan_en`` at 0), the entry into and exit from test mode, and
  the fabric clock mux under a running ``fab_clk`` are not exercised.
- These runs were on the placed netlists. The routed netlists are run by
  default since, and their figures are in the record of the routed-netlist
  simulations.
- The top's netlist comes from its DEF, not from the layout tool's own
  writer.
- Fault coverage of the chains and of capture is not measured.
