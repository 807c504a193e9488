Idle power
==========

The requirements bound the idle standard-cell power of ``dmt_dsp``, with
every lane disabled and the fabric running, at 15% of its standard-cell power
under full-rate load, at the typical corner. ``make idle-power`` measures
both on the netlists of both levels with the activity of the top-level
testbench's workload run (``+test=workload +seed=1``). The target is in
``tests/power.mk``, the scripts are ``flow/power_report.py`` and
``flow/power_report.tcl``, and the wrapper around the unchanged bench is in
``tb/power``.

Method
------

The bench prints the two windows. The load window has all eight lanes at
full rate under sustained traffic. In the idle window every lane is disabled,
so its clock is stopped at the root gate (Interface chapter, section Lane
control), while ``fab_clk`` runs.

.. list-table::
   :header-rows: 1

   * - Window
     - From (ns)
     - To (ns)
     - Length (ns)
   * - load
     - 1526.828
     - 2663.828
     - 1137.0
   * - idle
     - 3673.828
     - 5674.828
     - 2001.0

The workload runs three times in the four-state simulator, on the top
netlist with its eight lanes as lane netlists, the kit's cell models and the
SRAM model. The first run must end in ``BENCH PASS`` with no error and
``lane_bits_per_cycle`` of at least 4, and gives the windows. Two more runs
then go side by side, each writing the activity of ``dmt_dsp`` from the start
of its window and ended by the wrapper at the end of it. Each must repeat the
first run's window times. The simulator writes one entry a net, so
``power_report.py pins`` gives each net's entry to every cell pin on it, and
reads the clock of each lane from the activity of its ``lane_clk`` net.

OpenSTA then reads the TT libraries of all three Vt, the two netlists, the
top's constraints in mode ``full`` with propagated clocks, the SPEF where
given, and the pin activity, and reports power by instance. The script sums
the leaf cells of the top and of each lane into the groups of
``report_power`` (clock network, sequential, combinational, macro) and fails
if the sums differ from that report's own groups by more than 1%. Filler, tap
and decap cells are dropped from the netlists first.

The verdict fails if fewer than 95% of the pins are annotated, if a lane clock
is not at 1.125 GHz in the load window or runs at all in the idle window, or
if the ratio is over the limit. A missing file, an unparsed line, a time-out
or a non-zero exit of any step fails the target.

The SRAM macros are not standard cells and are left out of both sums and of
the ratio. Their power from the kit's ``fakeregfile_64x64`` Liberty, which has
a typical view only, is listed beside them as an estimate.

Runs
----

Both runs used the bench and the check of commit b72aaaf and the RTL of
commit 14fd69f, which did not change in between. The routed layouts are
those that the lane and top flows had left at the times given, built from
the working tree of that morning.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane
     - Top
     - Parasitics
   * - placed
     - ``5_place.v``, built with ``BUILD_DIR=build/power/b``
     - ``placed.def`` of the same build, written as a netlist
     - none, pin loads only
   * - routed
     - ``dmt_lane.v`` and ``dmt_lane.spef`` of the lane flow in
       ``build/lane`` (netlist of 05:38, SPEF of 04:52)
     - ``final.v`` and ``final.spef`` of the top flow in ``build/top``
       (06:27), copied to ``build/power/routed/in``
     - SPEF of both levels

The routed run was::

   make idle-power idle-power-bad POWER_DIR=build/power/routed \
     POWER_TOP_NETLIST=build/power/routed/in/final.v POWER_LANE_NETLIST=build/power/routed/in/dmt_lane.v \
     POWER_TOP_SPEF=build/power/routed/in/final.spef POWER_LANE_SPEF=build/power/routed/in/dmt_lane.spef

Results
-------

The routed design meets the limit. Idle power is 11.50 mW, 4.78% of the load
power of 240.90 mW. Figures are in mW, dynamic power (internal and switching)
by group, with the leakage of every group in its own column.

.. list-table::
   :header-rows: 1

   * - Window
     - Level
     - Clock network
     - Sequential
     - Combinational
     - Leakage
     - Standard cells
     - SRAM macros (estimate)
   * - load
     - top
     - 5.062
     - 8.441
     - 4.019
     - 0.051
     - 17.572
     - 93.593
   * - load
     - eight lanes
     - 40.371
     - 121.877
     - 60.880
     - 0.196
     - 223.325
     -
   * - idle
     - top
     - 4.219
     - 6.896
     - 0.000
     - 0.056
     - 11.171
     - 45.102
   * - idle
     - eight lanes
     - 0.000
     - 0.000
     - 0.000
     - 0.332
     - 0.332
     -

Each lane takes 27.88 to 27.95 mW under load and 0.041 to 0.042 mW idle.
Idle power is almost all the top's ``fab_clk`` tree and the clock pins of the
fabric flops. The stopped lanes keep only their leakage, which is higher
idle than under load because a lane in reset holds other states. The routed
run ends as follows::

   idle: 1567460 pins annotated, 3279 not (99.79%)
   clock of u_lane_7: 1.1249 GHz in the load window, 0.0000 GHz in the idle window
   ok    idle power 11.504 mW is 4.78% of the load power 240.898 mW, within 15%
   IDLE POWER PASS

The placed netlists give figures that are estimates only. They have no clock
tree, so each lane clock and ``fab_clk`` drive thousands of clock pins from
one cell, with slews of several ns. OpenSTA then cuts the activity of such a
net to one edge a slew (on the placed lane clock 1.1e8 edges/s against the
2.25e9 of the activity file, in a trial on the placed netlists of commit
aadc4d5), and the
internal power of the clock pins comes from far outside the Liberty tables.

.. list-table::
   :header-rows: 1

   * - Run
     - Load (mW)
     - Idle (mW)
     - Ratio
     - Verdict
   * - placed, no parasitics (estimate)
     - 298.876
     - 7.606
     - 2.54%
     - PASS
   * - routed, SPEF
     - 240.898
     - 11.504
     - 4.78%
     - PASS

Bad inputs
----------

``make idle-power-bad`` gives the verdict two bad inputs and passes only if
both fail as expected. With the load window given as the idle one, every
lane clock runs and the ratio is 100%. With a limit of 0% the ratio fails
alone::

   FAIL  idle: the clock of u_lane_0 runs, so the lanes are not gated
   FAIL  idle power 240.898 mW is 100.00% of the load power 240.898 mW, over 15%
   load window as the idle one: IDLE POWER FAIL, as expected
   FAIL  idle power 11.504 mW is 4.78% of the load power 240.898 mW, over 0%
   limit of 0%: IDLE POWER FAIL, as expected

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Placed
     - Routed
   * - first workload run
     - 4 s
     - 5 s
   * - both window runs, side by side
     - 179 s
     - 197 s
   * - activity to pins, each window
     - 10 s
     - 10 s
   * - both power analyses, side by side, 2 threads each
     - 403 s
     - 502 s
   * - whole target
     - 10 min
     - 12 min

Building the placed netlists of both levels into an empty folder took 54 s
at commit aadc4d5.
The target is not part of ``make ci``.

Rerun on the layout with the reset release
------------------------------------------

The routed run was repeated at commit 5e33400 on the top laid out again
after the reset release (RTL 710d60e) and on the routed lane of run
lane-route-5, with the lane's SPEF read through the copy whose bracketed
names are escaped (``build/top/flat/dmt_lane.spef``), in
``POWER_DIR=build/power/routed2``. Idle power is 11.517 mW, 4.77% of the load
power of 241.245 mW, and both bad cases fail as before::

  ok    idle power 11.517 mW is 4.77% of the load power 241.245 mW, within 15%
  IDLE POWER PASS
  load window as the idle one: IDLE POWER FAIL, as expected
  limit of 0%: IDLE POWER FAIL, as expected

``make idle-power`` then read the placed netlists without parasitics by
default and gave 1.81% (5.341 of 295.531 mW) on the same commit. Its
defaults are now the routed netlists with the parasitics of both levels
(``POWER_ROUTED=`` gives the placed ones), and with them it gave the
routed run's 4.77% again.

Layout of revision 2, run make-signoff-1
----------------------------------------

The one-piece ``make signoff`` of commit c5b2439 ran the target from an
empty build folder on the routed netlists of both levels with their
parasitics, the bench of revision 2 and the TT libraries. The bench's
windows moved with revision 2 (load 1,815.8 to 2,951.8 ns, idle 3,965.8 to
5,966.8 ns), and 99.79% of the pins were annotated in both windows::

  window level       clock  sequential  combinational   leakage     cells    macros
  load   top         5.610       9.706          4.693     0.067    20.077    93.597
  load   lanes      38.638     122.531         61.072     0.193   222.433     0.000
  idle   top         4.762       8.072          0.000     0.073    12.907    45.102
  idle   lanes       0.000       0.000          0.000     0.327     0.327     0.000
  ok    idle power 13.234 mW is 5.46% of the load power 242.510 mW, within 15%
  IDLE POWER PASS

Every lane clock ran at 1.1250 GHz in the load window and not at all in the
idle window, and the lanes' idle power is leakage alone, so the idle figure
is the top's fabric side. The earlier runs recorded only their totals, so
the rise from 4.77% to 5.46% was not split by unit. Revision 2 added 10.8%
of standard-cell area to the top, most of it in the mappers and registers
that ``fab_clk`` clocks in both windows. Both bad cases failed as before.

Not checked
-----------

- The tools include does not yet define the ``simulate_activity`` macro that
  the window runs take their command from, so ``make idle-power`` stops at
  once with a message until it does. The runs above had the macro defined in
  a make file of their own under ``build/power``.
- The netlists start with every cell's state table at 0. From an unknown
  state the routed netlists never report a lane ready (``LANE_STATUS`` reads
  X), so no run from X was measured.
- The activity comes from zero-delay simulation, so glitches are not counted.
  Sign-off's power check leaves them out too.
- 3,279 pins have no activity: the address, data and mask bus pins of the 16
  SRAM macros, whose names the activity reader does not match, and one
  unconnected output. OpenSTA propagates activity to them, which touches the
  macro estimate only.
- Only mode ``full`` and seed 1 were measured. The reduced rate and the other
  workloads were not.
- The routed lane's SPEF (04:52) is older than its netlist and DEF (05:38)
  and was not extracted again. OpenSTA read it for all eight lanes without a
  warning of a missing net or pin, which a changed netlist would give.
