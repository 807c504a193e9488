Hold at the host outputs in the flat timing, shift at FF
========================================================

``make top-flat-timing`` on the routed layout of commit ffeba25 lists 82
port ends with negative hold slack in mode shift at FF, worst -22.7 ps, for
information. The top's sign-off on the same layout (run top-signoff-2,
same ``final.def``) passes these ports, with 54.4 ps at the worst of them.
All 82 are outputs of the top, each launched by the top register of the same
name at the north edge. No lane pin, lane path or converter port is among
them, and the paths between registers pass in the same run (hold 8.3 ps).

.. list-table:: The 82 ends, flat, shift at FF (list in ``flat_shift_ports.txt``)
   :header-rows: 1

   * - Ports
     - Ends
     - Hold slack (ps)
     - Launched by
   * - ``m_axis_tdata``
     - 64
     - -22.7 to -4.8
     - ``u_arbiter.m_axis_tdata``
   * - ``m_axis_tid``
     - 3
     - -18.7 to -15.5
     - ``u_arbiter.m_axis_tid``
   * - ``m_axis_tvalid``
     - 1
     - -0.8
     - ``u_arbiter.m_axis_tvalid``
   * - ``s_axis_tready``
     - 1
     - -11.8
     - ``u_router.s_axis_tready``
   * - ``ahb_hrdata`` bits 1, 2, 11 and 24 to 31
     - 11
     - -13.3 to -1.3
     - ``u_regs.ahb_hrdata``
   * - ``ahb_hreadyout``
     - 1
     - -2.9
     - ``u_regs.ahb_hreadyout``
   * - ``irq``
     - 1
     - -9.1
     - ``u_regs.irq``

Cause
-----

The host and AHB budgets count from the clock at the register nearest the
mean clock arrival of the fabric clock's registers, which the top's
constraints take from the sign-off command's helper. In shift every flop runs
on ``scan_clk``, the lanes' flops too, through each lane's clock switch. In
the top's own sign-off each lane is a macro and the mean covers the top's
13,728 registers. In the flat session the 65,040 lane registers count as
well, and at FF their clock arrives 45 ps later than the top's on average, so
the mean moves from 206.6 to 244.0 ps and the register chosen is
``u_lane_2/u_rx_timing.odd_sum[13][14]``. In full and reduced the lanes run
on ``lane_clk_N``, ``fab_clk`` reaches the top's registers alone, and the flat
port hold stays at 23.9 ps or more.

The data side of the path is the same in both sessions: the launching flop
is clocked at 178.4 ps and ``m_axis_tdata[49]`` changes at the pin at
247.8 ps at the earliest. Only the required time moves. The lane register's
clock leaves the fabric tree at the ``scan_clk`` pin, through the scan trunk,
the lane's clock switch and the lane's tree, so there is no reconvergence
credit either::

     2.2  262.5 ^ u_lane_2/u_rx_timing.odd_sum[13][14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  270.5   clock uncertainty
     0.0  270.5   clock reconvergence pessimism
          270.5   data required time
         -247.8   data arrival time
          -22.7   slack (VIOLATED)

With the output's hold budget counted from the sign-off's own reference
register at FF, in the same flat session, the reference shares the fabric
tree with the launching flop down to ``clkbuf_2_1_0__15873_``::

     1.7  227.8 ^ u_port_7.u_tx_mapper.g_entry[2].data[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  235.8   clock uncertainty
   -28.9  206.9   clock reconvergence pessimism
          206.9   data required time
         -247.8   data arrival time
           40.9   slack (MET)

.. list-table:: Worst hold at the 104 host and AHB outputs in shift, in ps
   :header-rows: 1

   * - Corner
     - Mean arrival, top's registers
     - Mean arrival, all registers
     - Reference register, flat
     - Flat
     - Flat, sign-off's reference
     - Sign-off
   * - SS
     - 351.2
     - 363.9
     - ``u_port_4.u_rx_demapper.beat_data[21]``
     - 81.8
     - 103.6
     - 125.7
   * - TT
     - 257.4
     - 284.7
     - ``u_lane_5/u_spreader.rotated_re[1][6]``
     - 4.9
     - 62.7
     - 79.9
   * - FF
     - 206.6
     - 244.0
     - ``u_lane_2/u_rx_timing.odd_sum[13][14]``
     - -22.7 (82 ends)
     - 40.9
     - 54.4

The figure that holds at the tester is the top's own. The budgets describe
the top's ports against the top's fabric clock (Interface, Top ports: every
host, AHB and interrupt port is registered at the north edge), and when a
lane register is clocked has no bearing on when these outputs change. The
flat reference moves with the lanes' share of the registers alone, and
falls on a top register at SS and on a lane register at TT and FF. Nothing in
the design was changed for this, and the flat run keeps listing port paths
for information only.

What was run and what was not
-----------------------------

- The flat run for shift at FF with the flow of commit afeea57, its report
  in a scratch folder and every input kept as built (``make -o``): FLAT
  PASS, registers setup 209.9 and hold 8.3 ps, ports hold -22.7 ps at 82
  ends.
- A scratch copy of ``flow/flat_timing.tcl`` with a listing added before the
  port paths are cut, run at shift SS, TT and FF. It printed every failing
  port end, the reference register in the worst path, the mean arrival over
  the registers that the helper counts, split into the top's and the lanes',
  and the worst host output again with its hold budget counted from the
  register named in the sign-off run's constraints for that corner. The copy
  is not part of the flow.
- Not traced: the 13.5 to 22.1 ps between the flat session with the
  sign-off's reference and sign-off's own figure. The flat session runs in
  the router's timer and sign-off in its own, and sign-off's path for these
  ports is not in its report, which holds the worst paths only, so the
  difference was not split into its parts.
- Not made: counting the flat run's budgets from the top's registers alone.
  The reference is chosen by the sign-off command's helper inside the
  constraints, which the flat run reads unchanged.
