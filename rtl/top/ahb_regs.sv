module ahb_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             ahb_hsel,
  input  logic [11:2]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic             irq,
  input  logic [7:0]       status_rate,
  input  logic [7:0]       status_busy,
  input  logic [7:0]       status_rx_locked,
  input  logic [7:0]       status_rx_trained,
  input  logic [7:0]       status_ready,
  input  logic [7:0]       rate_pending,
  input  logic [7:0]       rate_error,
  input  logic [7:0]       phy_rate,
  input  logic [7:0]       phy_rate_ack,
  input  logic [7:0]       drop,
  input  logic [7:0]       frame_lost,
  input  logic [7:0]       far_restart,
  input  logic [7:0]       rx_overflow,
  input  logic [7:0]       frame_alarm,
  input  logic [7:0][15:0] error_count,
  input  logic [7:0][15:0] overflow_count,
  output logic [7:0]       lane_enable,
  output logic [7:0]       lane_run,
  output logic [7:0]       ctl_rate,
  output logic [7:0]       ctl_tx_train,
  output logic [7:0]       ctl_rx_restart,
  output logic [7:0]       rate_clear,
  output logic [7:0]       rx_drain,
  output logic [7:0]       frame_clear,
  output logic [7:0][23:0] tx_bitload,
  output logic [7:0][23:0] rx_bitload,
  output logic [7:0][7:0]  cfg_tx_train,
  output logic [7:0][7:0]  cfg_rx_train,
  output logic [7:0][3:0]  cfg_guard,
  output logic [7:0][3:0]  cfg_mu_shift
);

  localparam logic [31:0] BLOCK_ID = 32'h444D_5408;

  logic             address_valid;
  logic             address_write;
  logic [9:0]       address;
  logic [31:0]      write_data;
  logic             write_pending;
  logic [9:0]       write_address;

  logic             write_global;
  logic             write_lane;
  logic [2:0]       write_index;
  logic [7:0]       write_select;

  logic [31:0]      irq_status;
  logic [31:0]      irq_enable;
  logic [31:0]      irq_clear;
  logic [31:0]      irq_events;
  logic [31:0]      irq_status_next;
  logic [31:0]      irq_enable_next;
  logic [7:0]       busy_last;
  logic [7:0]       trained_last;
  logic [7:0]       error_last;

  logic [7:0]       dropped_clear;
  logic [7:0][15:0] dropped;

  logic [7:0]       lane_reset;
  logic [7:0][23:0] train;

  logic             read_now;
  logic [2:0]       read_lane;
  logic [31:0]      read_value;

  // address phase, registered at the pins
  always_ff @(posedge clk) begin
    address_valid <= ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hreadyout;
    address_write <= ahb_hwrite;
    address <= ahb_haddr;
    write_data <= ahb_hwdata;
  end

  // a read takes one wait state because hrdata comes from a flop after a registered address
  // the wait is decided from the raw address phase through one gate, inside the input budget
  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hreadyout <= 1'b0;
    end else begin
      ahb_hreadyout <= !(ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout && !ahb_hwrite);
    end
  end

  assign ahb_hresp = 1'b0;

  // write, performed in the cycle after the data phase
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= address_valid & address_write;
    end
    write_address <= address;
  end

  assign write_global = write_pending && (write_address[9:2] == 8'd0);
  assign write_lane = write_pending && (write_address[9:6] == 4'b0001);
  assign write_index = write_address[2:0];

  always_comb begin
    write_select = '0;
    write_select[write_address[5:3]] = write_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '0;
      ctl_rate <= '0;
      lane_reset <= '0;
      lane_run <= '0;
      ctl_tx_train <= '0;
      ctl_rx_restart <= '0;
      tx_bitload <= {8{24'hFF_FFFF}};
      rx_bitload <= {8{24'hFF_FFFF}};
      train <= {8{24'h48_2040}};
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (write_select[lane] && write_index == 3'd0) begin
          lane_enable[lane] <= write_data[0];
          ctl_rate[lane] <= write_data[1];
          lane_reset[lane] <= write_data[2];
          lane_run[lane] <= write_data[0] & ~write_data[2];
          ctl_tx_train[lane] <= write_data[3];
        end
        if (write_select[lane] && write_index == 3'd1 && write_data[0]) begin
          ctl_rx_restart[lane] <= !ctl_rx_restart[lane];
        end
        if (write_select[lane] && write_index == 3'd2) begin
          tx_bitload[lane] <= write_data[23:0];
        end
        if (write_select[lane] && write_index == 3'd3) begin
          rx_bitload[lane] <= write_data[23:0];
        end
        if (write_select[lane] && write_index == 3'd4) begin
          train[lane] <= write_data[23:0];
        end
      end
    end
  end

  // rate error clear, LANE_CMD bit 1
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      rate_clear[lane] = write_select[lane] && write_index == 3'd1 && write_data[1];
    end
  end

  // receive drain and frame status clear, LANE_CMD bits 0 and 2
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      rx_drain[lane] = write_select[lane] && write_index == 3'd1 && write_data[0];
      frame_clear[lane] = write_select[lane] && write_index == 3'd1 && write_data[2];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      cfg_tx_train[lane] = train[lane][7:0];
      cfg_rx_train[lane] = train[lane][15:8];
      cfg_guard[lane] = train[lane][19:16];
      cfg_mu_shift[lane] = train[lane][23:20];
    end
  end

  // a lane that is not ready may have its clock stopped with its status
  // flops never reset, so its status reads as zero until it is ready
  logic [7:0] ready_rate;
  logic [7:0] ready_busy;
  logic [7:0] ready_rx_locked;
  logic [7:0] ready_rx_trained;
  logic [7:0] rx_wait;

  assign ready_rate = status_rate & status_ready;
  assign ready_busy = status_busy & status_ready;
  assign ready_rx_locked = status_rx_locked & status_ready;
  assign ready_rx_trained = status_rx_trained & status_ready;
  assign rx_wait = ready_rx_locked & ~ready_rx_trained;

  // dropped beats
  // the clear acts a cycle late, because the router registers the drop of the clear's own cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_clear <= '0;
      dropped <= '0;
    end else begin
      dropped_clear <= rate_clear;
      for (int lane = 0; lane < 8; lane++) begin
        if (dropped_clear[lane]) begin
          dropped[lane] <= '0;
        end else if (drop[lane] && dropped[lane] != 16'hFFFF) begin
          dropped[lane] <= dropped[lane] + 16'd1;
        end
      end
    end
  end

  // interrupts: a switch ends when busy falls on a ready lane
  assign irq_events[7:0] = busy_last & ~ready_busy & status_ready;
  assign irq_events[15:8] = ~trained_last & ready_rx_trained;
  assign irq_events[23:16] = ~error_last & rate_error;
  assign irq_events[31:24] = frame_alarm;
  assign irq_clear = (write_global && write_address[1:0] == 2'd1) ? write_data : 32'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
  assign irq_enable_next = (write_global && write_address[1:0] == 2'd2) ? write_data : irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_last <= '0;
      trained_last <= '0;
      error_last <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      busy_last <= ready_busy;
      trained_last <= ready_rx_trained;
      error_last <= rate_error;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // read, in the data phase
  assign read_now = address_valid & !address_write;
  assign read_lane = address[5:3];

  always_comb begin
    read_value = 32'd0;
    if (address[9:2] == 8'd0) begin
      case (address[1:0])
        2'd0: read_value = BLOCK_ID;
        2'd1: read_value = irq_status;
        2'd2: read_value = irq_enable;
        default: read_value = 32'd0;
      endcase
    end else if (address[9:6] == 4'b0001) begin
      case (address[2:0])
        3'd0: read_value = {28'd0, ctl_tx_train[read_lane], lane_reset[read_lane],
                            ctl_rate[read_lane], lane_enable[read_lane]};
        3'd2: read_value = {8'd0, tx_bitload[read_lane]};
        3'd3: read_value = {8'd0, rx_bitload[read_lane]};
        3'd4: read_value = {8'd0, train[read_lane]};
        3'd5: read_value = {19'd0, rx_overflow[read_lane], far_restart[read_lane], frame_lost[read_lane],
                            phy_rate_ack[read_lane], phy_rate[read_lane], rate_error[read_lane],
                            rate_pending[read_lane], rx_wait[read_lane], status_ready[read_lane],
                            ready_rx_trained[read_lane], ready_rx_locked[read_lane], ready_busy[read_lane],
                            ready_rate[read_lane]};
        3'd6: read_value = {16'd0, dropped[read_lane]};
        3'd7: read_value = {overflow_count[read_lane], error_count[read_lane]};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hrdata <= 32'd0;
    end else if (read_now) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
