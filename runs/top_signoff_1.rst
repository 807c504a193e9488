Routed top and first whole sign-off, run top-signoff-1
======================================================

The top was built from its netlist to GDS with the flow at commit 5545b7d
(``make top-route top-gds top-clocks``), on the views of the routed lane of
run lane-route-2, and given one whole sign-off run (``make top-signoff``).
Every stage ran at 4 threads. The run failed on ``gatesim`` alone: 28 checks
passed, ``levels`` among them on the lane's own passing run, and the excerpt
of the report is ``top_signoff_1.txt``. The layout is ``top_routed.png``
(M4 and M5).

Changes since top-route-1
-------------------------

The second partial run showed that a synchronizer's first stage in the
top's chains could feed a foreign flop's scan input, as the chain of
``u_port_3.u_status_sync.stage1[0]`` went on to ``u_regs.train[73]``. The
stitch walked the placement and never matched the first stages with a bit
index, whose names the database keeps escaped. Each second stage now follows
its first stage in the chain.

The configuration may not move the converters' budgets in shift to the pin,
as the lock check refused (``1 files that are not locked set
timing.port.against``), so in shift they count from the fabric's mean
arrival. Timed so, the DAC outputs needed hold cells in shift that cost full
up to 141 ps at the DAC pins on the global routes. The fabric branch of
``scan_clk`` is now balanced to the lanes' DAC launch flops rather than to
their mean, and the DAC outputs hold in shift with no cells.

Hold repair padded every end near its margin and added 6,374 cells. It now
pads only the ends that miss, to 10 ps, with 1,978 cells.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 782.028 x 260.820 um
   * - placed cells, cell area
     - 58,934, 9,528 um2 (fill and taps left out)
   * - utilization, cells and macros over the core
     - 53.2%
   * - hold cells
     - 1,978
   * - SLVT share over every level (``make slvt-share``)
     - 0.8%, limit 32%
   * - global route
     - no overflow at the end, 3.45% of M2 to M7 used, M6 the fullest at 6.60%
   * - wire
     - 448,833 um, 573,690 vias
   * - router markers, DRC markers
     - 0, 0 (186,261 markers of rules that stock blocks break are not judged)
   * - static IR drop
     - 1.96% (13.7 mV), limit 2%
   * - power at TT on the workload
     - 238.6 mW, 224.8 mW of it in the lanes and SRAMs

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
     - 51.9
     - 31.1
     - 18.2
     - 6.0
   * - reduced
     - 36.5
     - 51.1
     - 61.0
     - 31.1
     - 18.2
     - 6.0
   * - shift
     - 70.0
     - 170.6
     - 227.5
     - 31.1
     - 18.2
     - 6.0

Clocks
------

``make top-clocks`` times the top's routed netlist flat, with every lane as
its routed netlist and parasitics, and measures the rising edge from each
clock's port to every register and SRAM clock pin. Skew takes the latest late
arrival less the earliest early one, less the variation on the path that the
group shares up to its switch or mux. Every target was met in every mode and
corner.

.. list-table:: Flat clock figures in ps, worst over the eight lanes (targets at SS: DAC 345, lane 595, lane skew 80, with SRAM ports 100, fabric 350 and 80)
   :header-rows: 1

   * - Mode, corner
     - DAC flops, middle to end lanes
     - Lane, latest
     - Lane skew
     - With SRAM ports
     - SRAM ports less the north flops
     - Fabric, latest
     - Fabric skew
   * - full, SS
     - 199.4 to 288.9
     - 342.1
     - 70.8
     - 79.9
     - -21.2 to +10.2
     - 293.7
     - 52.2
   * - full, TT
     - 155.9 to 229.5
     - 271.4
     - 55.7
     - 57.6
     - -20.2 to +2.7
     - 226.1
     - 41.7
   * - full, FF
     - 133.8 to 199.4
     - 236.1
     - 48.5
     - 48.5
     - -21.1 to -3.2
     - 192.0
     - 37.3
   * - reduced, SS
     - 198.8 to 286.1
     - 339.4
     - 70.8
     - 79.9
     - -21.2 to +10.2
     - 293.7
     - 52.2
   * - shift, SS
     - not timed
     - 442.7
     - 70.9
     - 80.0
     - -21.2 to +10.2
     - 385.9
     - 52.9

Reduced at TT and FF and shift at TT and FF lie between the rows above
(``build/top/clocks``). ``make top-clocks-bad`` puts the placed lane, whose
clock has no tree yet, in every lane's place, and the measurement ends in
``CLOCKS FAIL`` with exit 1 (``lane_insertion u_lane_7 4708.7 ps, over 595
ps``, and the DAC and SRAM skew limits broken in every lane).

The lane's skew is the lane's own: its DAC launch
flops sit on an early branch of its tree. The falling edge reaches the ADC
capture flops up to 47.7 ps later than the rising one at SS, most of it in
the switch's OR3, whose falling edge is the slower. In shift the fabric runs
ahead of the lanes' mean on purpose and its insertion is not judged.

Stage run times
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - ``1_floorplan`` to ``5_detail_place``
     - 24
   * - ``6_cts``
     - 19
   * - ``7_scan_clock``
     - 4
   * - ``8_repair_full``, ``8_repair_shift``
     - 21, 5
   * - ``9_groute_full``, ``9_groute_shift``
     - 23, 7
   * - ``10_route``, ``11_final``
     - 13, 6
   * - GDS, flat clock figures (nine runs)
     - 49, 247
   * - whole sign-off run
     - 8,576

What failed or went unchecked
-----------------------------

``gatesim`` failed on the synthesized netlist in all 12 tests, each from
random start seed 1 (``a_marker_valid`` at ``equalizer.sv:402`` in lane 3,
or lane 3 beats seen at 56 ns before any were sent). Seeds 2 and 3, the
all-ones start and all 48 runs of the final netlist passed. The fault lies
in what the RTL or the bench leaves unset at that start, not in the layout,
and the row ``dmt_dsp:gatesim:synth/*`` in the pending list carries it.

The constraints set no clock slew limit, so the flow does not measure clock
slew itself. Sign-off's ``clocks`` check held every clock pin to its 60 ps at
TT, and the worst was 31.4 ps. Utilization rose from the floorplan's 52% to
53.2% with the trees and hold cells.
