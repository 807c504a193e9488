Routed lane and first sign-off, run lane-route-1
================================================

The lane was taken from ``5_place`` through ``6_cts``, ``7_groute`` and
``8_route`` with the default settings of the lane's routing flow, then
streamed, extracted and measured (``make lane-route lane-gds lane-views
lane-clocks lane-timing``), and given one whole sign-off run
(``make lane-signoff``). Every stage ran at 4 threads.

Layout
------

Global routing ended with no overflow, at 20% of the routing capacity of M2
to M6, and detailed routing with no violation. Repair on the global routes
added hold buffers and changed no setup figure by more than 1 ps. The lane
holds 40,924 cells, of which 245 are SLVT (0.6%): the 213 tree buffers, the
16 DAC launch flops and their 16 port inverters.

.. list-table:: Routed timing, extracted (``make lane-timing``)
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - full
     - 29.7
     - 90.5
     - 27.3
     - 8.9
   * - reduced
     - 72.2
     - 99.4
     - 27.3
     - 8.9
   * - shift
     - 133.3
     - 261.2
     - 27.3
     - 8.9

No slew, capacitance or fanout limit is broken in any mode or corner. The
budgets of the SRAM ports (``txm_*``, ``rxm_*``) rest on the SRAM's
typical-only view scaled to SS and FF, so the slacks of those ports are
estimates.

.. image:: lane_routed.png
   :alt: the routed lane, cells and signal wires, north up

The picture (``make lane-route-picture``) shows the cells and signal wires
of this run's layout, without fillers, taps and the grid. M5 is densest in
the upper middle, over the equalizer loop.

.. list-table:: Clock tree, extracted (``make lane-clocks``), the same in every mode
   :header-rows: 1

   * - Corner
     - DAC flops (ps)
     - Least (ps)
     - Most (ps)
     - Skew (ps)
     - Largest slew (ps)
   * - SS
     - 126.0
     - 125.4
     - 179.4
     - 53.9
     - 59.6
   * - TT
     - 100.0
     - 99.4
     - 141.9
     - 42.5
     - 48.8
   * - FF
     - 86.9
     - 86.3
     - 123.6
     - 37.3
     - 47.3

The DAC flops are the earliest registers, as the branch intends. Every
figure is within its limit (185, 435, 80, and 60 ps of slew at TT).

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 21 checks passed. Placement, routing,
DRC, LVS, grid, IR drop, slack, clocks, electrical, crossings and equiv
passed, among others. The static drop was 0.35% on each rail, fed at the
crossings of the top's M7 straps with the lane's M6 straps.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 33 s
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": test_mode, txm_rdata[60], txm_rdata[61], txm_rdata[62], txm_rdata[63]
   FAIL  rtl          4 of 5 items passed, 1402 s
           fail registers: 28 of 8146 registers' next states differ from the RTL: u_equalizer.u_despread.high_out_im[3][10], ...
           note: 120 registers of the RTL have no partner: u_equalizer.u_despread.high_out_im[0][4], ...
   FAIL  sdc          23 of 29 items passed, 1825 s
           fail input_delay/full: adc_data[0], adc_data[10], adc_data[11] and 13 more: [-0.3396, 0.2004] ns against the mean clock arrival at SS (min at most -0.18, max at least 0.36); ...
   FAIL  gatesim      0 of 4 items passed, 2046 s
           fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 0.828 ns: m_axis_tvalid is high in fabric reset; ...
   FAIL  mutants      1 of 2 items passed, 2291 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent); ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dmt_lane (not signed off): 21 passed; failed: mutants, gatesim, rtl, structure, sdc, record; ...

Diagnosis and fixes:

- ``structure``: the lane does not read ``test_mode``, and bits 63:60 of
  every SRAM word are 0 by the specification. Both are now listed under
  ``[[allow]]`` with their reasons.
- ``rtl``: synthesis drops the five low bits of every despread output
  register, which no slicer threshold reads, and the check cannot pair the
  registers around them. The routed netlist was proved equal to the RTL
  with registers free (``make lane-route-equivalence``), and the despread is
  listed under ``[[retimed]]``.
- ``sdc``: the lane's constraints write every port budget against the clock
  edge at the ``lane_clk`` pin, as derived from the top's budgets, while the
  configuration held them against the mean arrival, which moves each budget
  by the lane's 160 ps mean insertion. The budget entries now say
  ``against = "pin"``.
- ``gatesim`` and ``mutants`` belong to the bench, which drives the lane
  inside the top's RTL. Both stay open in the pending list with their
  figures.
- ``record``: ``runs/signoff.csv`` has no row for the lane until a run with
  ``--record``.

The layout itself was not changed for run lane-route-2.
