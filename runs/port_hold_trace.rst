Shift hold of the scan input ports, trace on run make-signoff-1
================================================================

What was run
------------

``make THREADS=4 BUILD_DIR=<build of make-signoff-1> top-trace-port-hold``
(script ``flow/top/trace_port_hold.tcl``), on the build folder of run
make-signoff-1 (commit c5b2439), with the three databases that it reads
marked old (``make -o``) so that nothing of that build was redone; four
layout tool sessions of 4 threads, 38 s together. Each
reads SS and FF in one session, as the layout stages do, and reports the hold
path at FF in shift from ``scan_in[4]`` with both clocks expanded. The four
readings are:

- groute, flow: ``9_groute_shift.odb`` with a global route and its estimate;
  the constraints are read before the estimate, as the layout stages read
  them.
- groute, signoff: the same, with the constraints read a second time once
  the estimate is loaded.
- final, flow: ``11_final.odb`` with the layout's own extraction
  (``final.spef``); the constraints read before the parasitics.
- final, signoff: the same, with the constraints read a second time once the
  parasitics are loaded.

The path is the worst hold of the top in shift at FF in sign-off (2.3 ps,
``scan_in[4]`` to ``u_lane_1/scan_in[0]``, runs/make_signoff_1.rst). Only this
one path was traced; the other scan input ports (2.3 to 5.3 ps in sign-off)
were not.

Why the reading order matters
-----------------------------

The port budgets count from the mean clock arrival at the fabric registers:
the constraints' ``at_mean_arrival`` picks one register whose arrival is
nearest to the mean, at the time the constraints are read, and every input
and output delay then counts from that register's clock pin
(``-reference_pin``). Sign-off extracts first and then reads the
constraints, so it picks the register on the routed parasitics, one for each
corner (at FF ``u_port_2.u_tx_mapper.head[29]``). The layout stages read the
constraints right after loading the database and estimate the parasitics
afterwards, so they pick the register on a tree without wire parasitics.

Figures
-------

Times at FF in ps, from the four logs. The reference is the launch clock
arrival at the chosen register (the input delay is 0 against it); capture is
the lane clock at ``u_lane_1/lane_clk``; the data path runs from the port to
``u_lane_1/scan_in[0]`` through four buffers. The library hold time from the
lane's FF view is 69.7 ps in all four.

.. list-table::
   :header-rows: 1

   * - Reading
     - Reference register
     - Reference
     - Data path
     - Capture
     - Hold slack
   * - groute, flow
     - ``u_port_6.u_tx_mapper.g_entry[10].data[0]``
     - 214.6
     - 67.9
     - 181.1
     - 23.7
   * - groute, signoff
     - ``u_port_0.u_tx_mapper.g_entry[11].data[35]``
     - 203.0
     - 67.9
     - 181.1
     - 12.1
   * - final, flow
     - ``u_port_6.u_tx_mapper.g_entry[10].data[0]``
     - 198.4
     - 62.4
     - 173.4
     - 9.6
   * - final, signoff
     - ``u_port_2.u_tx_mapper.g_entry[2].data[57]``
     - 190.0
     - 62.4
     - 173.4
     - 1.3

Sign-off itself read 2.3 ps on the same path, with
``u_port_2.u_tx_mapper.head[29]`` as the reference (194.6 ps); the 1 ps
between it and the last row is between the two extractions.

Finding
-------

The 21 ps between the layout's reading of this path at global route (23.7 ps)
and sign-off's (2.3 ps) has two parts of about equal size:

- The reference register. Picked without wire parasitics, the layout's
  register (``u_port_6 ... data[0]``) sits 8 to 12 ps later than the one that
  is nearest to the mean on real or estimated parasitics, so the layout
  counted the input delay from a later edge than sign-off does (8.3 ps on
  the routed layout, 11.6 ps on the estimate).
- Estimate against routing. From the global-route estimate to the routed
  parasitics, the fabric tree up to the layout's reference register got
  16.2 ps faster, the lanes' scan clock trunk only 7.7 ps faster, and the
  data path 5.5 ps faster: 14.1 ps less hold. The launch and capture clocks
  share only the ``scan_clk`` port, so none of this is taken back by
  reconvergence pessimism.

The hold repair at global route keeps 14 ps in hand only on endpoints that
it sees under that margin; it saw 23.7 ps on this path and left it.

What would fix it, not done
---------------------------

No layout was changed after this trace, since any change needs a whole new
sign-off of the top. For the next layout of the top, two changes follow from
the figures: the repair stages read the constraints a second time after
each parasitic estimate, so that they pick the reference register as
sign-off does; and the scan input ports into the lanes, whose capture clock
shares no buffer with the reference, get a hold margin of their own that
covers the drift from estimate to routing seen here (about 14 ps), or a hold
repair on the routed database as an ECO stage. The flow's other port paths
(full and reduced) count from the same kind of reference and were not
traced.
