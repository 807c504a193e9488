Cells of the top by unit, run rel11-4
=====================================

Written by ``flow/cell_units.py`` (``make top-cell-units``) from the top's
synthesized netlist and its final netlist of run rel11-4, copied here
unchanged.

.. list-table:: Cells of the top by unit
   :header-rows: 1

   * - Unit
     - Contents
     - Flops
     - Cells a lane, synthesized
     - Synthesized
     - Final
   * - ``u_port_N.u_tx_mapper``
     - host beat buffer, gearbox and bit-loading mapper
     - 10,768
     - 3,538 to 3,565
     - 28,432
     - 26,117
   * - ``u_port_N.u_rx_demapper``
     - bit-loading demapper and beat assembly
     - 2,576
     - 1,502 to 1,522
     - 12,069
     - 10,820
   * - ``u_port_N.u_phy_rate``
     - rate handshake with the PHY
     - 200
     - 94 to 97
     - 762
     - 752
   * - ``u_port_N.u_lane_clock``
     - lane clock switch
     - 160
     - 44
     - 352
     - 352
   * - ``u_port_N.u_tx_rptr_sync``
     - TX read pointer synchronizer
     - 80
     - 15
     - 120
     - 120
   * - ``u_port_N.u_rx_wptr_sync``
     - RX write pointer synchronizer
     - 80
     - 15
     - 120
     - 120
   * - ``u_port_N.u_status_sync``
     - status synchronizer
     - 80
     - 15
     - 120
     - 120
   * - ``u_port_N.u_tx_sram``
     - TX SRAM macro
     -
     - 1
     - 8
     - 8
   * - ``u_port_N.u_rx_sram``
     - RX SRAM macro
     -
     - 1
     - 8
     - 8
   * - ``u_regs``
     - AHB-Lite registers
     - 937
     -
     - 3,952
     - 3,754
   * - ``u_router``
     - host stream router
     - 217
     -
     - 605
     - 576
   * - ``u_arbiter``
     - host stream arbiter
     - 220
     -
     - 988
     - 975
   * - ``u_reset_ctrl``
     - reset control
     - 53
     -
     - 245
     - 241
   * - other
     - logic that reaches no unit
     -
     -
     - 7
     - 3
   * - ``dmt_lane``
     - lane partitions
     -
     -
     - 8
     - 8
   * - clock tree
     - added by the layout flow
     -
     -
     - 0
     - 864
   * - hold buffers
     - added by the layout flow
     -
     -
     - 0
     - 9,355
   * - repair buffers and gates
     - added by the layout flow
     -
     -
     - 0
     - 20,790
   * - port buffers
     - added by the layout flow
     -
     -
     - 0
     - 516
   * - tie cells
     - added by the layout flow
     -
     -
     - 0
     - 1,300
   * - total
     - without taps and fill
     - 15,371
     -
     - 47,796
     - 76,799
   * - taps
     - tap cells
     -
     -
     -
     - 23,068
   * - fill
     - filler and decap cells
     -
     -
     -
     - 3,122,217

.. list-table:: Synthesized cells of each lane's units
   :header-rows: 1

   * - Unit
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Lane 4
     - Lane 5
     - Lane 6
     - Lane 7
   * - ``u_tx_mapper``
     - 3,553
     - 3,541
     - 3,561
     - 3,564
     - 3,538
     - 3,554
     - 3,565
     - 3,556
   * - ``u_rx_demapper``
     - 1,508
     - 1,506
     - 1,502
     - 1,510
     - 1,507
     - 1,510
     - 1,504
     - 1,522
   * - ``u_phy_rate``
     - 95
     - 94
     - 97
     - 95
     - 94
     - 96
     - 95
     - 96
   * - ``u_lane_clock``
     - 44
     - 44
     - 44
     - 44
     - 44
     - 44
     - 44
     - 44
   * - ``u_tx_rptr_sync``
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
   * - ``u_rx_wptr_sync``
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
   * - ``u_status_sync``
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
   * - ``u_tx_sram``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``u_rx_sram``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1

.. list-table:: Final cells of each lane's units
   :header-rows: 1

   * - Unit
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Lane 4
     - Lane 5
     - Lane 6
     - Lane 7
   * - ``u_tx_mapper``
     - 3,166
     - 3,296
     - 3,171
     - 3,325
     - 3,208
     - 3,208
     - 3,441
     - 3,302
   * - ``u_rx_demapper``
     - 1,317
     - 1,346
     - 1,390
     - 1,381
     - 1,343
     - 1,357
     - 1,361
     - 1,325
   * - ``u_phy_rate``
     - 85
     - 94
     - 97
     - 95
     - 94
     - 96
     - 95
     - 96
   * - ``u_lane_clock``
     - 44
     - 44
     - 44
     - 44
     - 44
     - 44
     - 44
     - 44
   * - ``u_tx_rptr_sync``
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
   * - ``u_rx_wptr_sync``
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
   * - ``u_status_sync``
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
   * - ``u_tx_sram``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``u_rx_sram``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1

.. list-table:: Synthesized cells of ``u_port_0.u_tx_mapper`` by register group
   :header-rows: 1

   * - Registers
     - Flops
     - Cells
   * - ``g_entry``
     - 1,024
     - 1,058
   * - ``held``
     - 81
     - 835
   * - ``head``
     - 64
     - 704
   * - ``sram_wdata``
     - 64
     - 302
   * - the rest
     - 113
     - 654
   * - total
     - 1,346
     - 3,553

.. list-table:: Synthesized cells of ``u_port_0.u_rx_demapper`` by register group
   :header-rows: 1

   * - Registers
     - Flops
     - Cells
   * - ``held``
     - 81
     - 406
   * - ``beat_data``
     - 64
     - 176
   * - ``queue1_bits``
     - 18
     - 159
   * - the rest
     - 159
     - 767
   * - total
     - 322
     - 1,508
