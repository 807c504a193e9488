Cells of the release 1.1 top by unit
====================================

The cells of the ECO top of release 1.1 (run eco-10) by unit, as the target
top-cell-units writes them on the ECO top (``flow/cell_units.py``, which
``make eco-tables`` runs) from the patched synthesis, the release 1.0
synthesis and the cone patch, copied here unchanged. A cell that the release layout kept takes its unit from the
release synthesis, and a cell that the patch built from the instance of the
patched synthesis that it copies.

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
     - 3,546 to 3,599
     - 28,538
     - 26,863
   * - ``u_port_N.u_rx_demapper``
     - bit-loading demapper and beat assembly
     - 2,520
     - 1,468 to 1,495
     - 11,851
     - 11,410
   * - ``u_port_N.u_phy_rate``
     - rate handshake with the PHY
     - 200
     - 94 to 103
     - 785
     - 766
   * - ``u_port_N.u_lane_clock``
     - lane clock switch
     - 160
     - 44
     - 352
     - 348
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
     - 3,978
     - 3,950
   * - ``u_router``
     - host stream router
     - 217
     -
     - 605
     - 591
   * - ``u_arbiter``
     - host stream arbiter
     - 220
     -
     - 987
     - 892
   * - ``u_reset_ctrl``
     - reset control
     - 52
     -
     - 257
     - 233
   * - other
     - logic that reaches no unit
     -
     -
     - 7
     - 4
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
     - 952
   * - hold buffers
     - added by the layout flow
     -
     -
     - 0
     - 3,090
   * - repair buffers and gates
     - added by the layout flow
     -
     -
     - 0
     - 19,895
   * - port buffers
     - added by the layout flow
     -
     -
     - 0
     - 517
   * - tie cells
     - added by the layout flow
     -
     -
     - 0
     - 1,300
   * - total
     - without taps and fill
     - 15,314
     -
     - 47,744
     - 71,195
   * - taps
     - tap cells
     -
     -
     -
     - 22,636
   * - fill
     - filler and decap cells
     -
     -
     -
     - 3,084,707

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
     - 3,559
     - 3,546
     - 3,570
     - 3,580
     - 3,549
     - 3,553
     - 3,599
     - 3,582
   * - ``u_rx_demapper``
     - 1,483
     - 1,469
     - 1,479
     - 1,478
     - 1,468
     - 1,495
     - 1,487
     - 1,492
   * - ``u_phy_rate``
     - 103
     - 102
     - 95
     - 94
     - 94
     - 94
     - 103
     - 100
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
     - 3,430
     - 3,435
     - 3,462
     - 3,232
     - 3,449
     - 3,318
     - 3,357
     - 3,180
   * - ``u_rx_demapper``
     - 1,426
     - 1,451
     - 1,443
     - 1,467
     - 1,418
     - 1,422
     - 1,402
     - 1,381
   * - ``u_phy_rate``
     - 89
     - 96
     - 95
     - 103
     - 94
     - 97
     - 97
     - 95
   * - ``u_lane_clock``
     - 44
     - 44
     - 44
     - 44
     - 40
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
     - 829
   * - ``head``
     - 64
     - 717
   * - ``sram_wdata``
     - 64
     - 303
   * - the rest
     - 113
     - 652
   * - total
     - 1,346
     - 3,559

.. list-table:: Synthesized cells of ``u_port_0.u_rx_demapper`` by register group
   :header-rows: 1

   * - Registers
     - Flops
     - Cells
   * - ``held``
     - 81
     - 432
   * - ``beat_data``
     - 64
     - 178
   * - ``queue1_bits``
     - 18
     - 153
   * - the rest
     - 152
     - 720
   * - total
     - 315
     - 1,483
