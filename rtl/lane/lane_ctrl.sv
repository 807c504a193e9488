module lane_ctrl
  import dmt_pkg::*;
(
  input  logic       clk,
  input  logic       lane_rst_n,
  output logic       rst,
  output logic       sts_ready,
  input  logic       ctl_rate,
  input  logic       ctl_rx_restart,
  input  logic       ctl_tx_train,
  input  logic [7:0] cfg_tx_train,
  input  logic [3:0] cfg_guard,
  input  logic       tx_symbol_start,
  output logic       tx_send_training,
  output logic       rate_sel,
  input  logic       rate_ack,
  output logic       rx_restart,
  input  logic       rx_locked,
  input  logic       rx_trained,
  output logic       sts_rate,
  output logic       sts_busy,
  output logic       sts_rx_locked,
  output logic       sts_rx_trained
);

  localparam int HOLD_CYCLES = 20;
  localparam int SWITCH_CYCLES = 32;
  localparam int RESET_SETTLE = 36;
  localparam int SWITCH_SETTLE = 54;

  typedef enum logic [1:0] {
    RUN,
    GUARD,
    SWITCH
  } switch_state_t;

  logic          rst_sync_n;
  logic [4:0]    hold_count;
  logic          hold_done;
  logic          rate_request;
  logic          restart_level;
  logic          train_level;
  logic          ack_level;
  logic          ack_match;
  logic [5:0]    settle_left;
  logic          ack_settled;
  logic          restart_seen;
  switch_state_t state;
  logic [3:0]    guard_left;
  logic [4:0]    switch_count;
  logic [7:0]    train_left;
  logic          switch_training;
  logic          busy;
  logic          switch_done;
  logic          switch_settling;

  // reset release, then 20 cycles of hold after the synchronizer's two
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_count <= '0;
      hold_done <= 1'b0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 5'd1;
      hold_done <= (hold_count == 5'(HOLD_CYCLES - 1));
    end
  end

  // ready falls with lane_rst_n through the synchronizer's clear
  assign sts_ready = rst_sync_n && hold_done;
  assign rst = !sts_ready;

  // fabric controls and the PHY's rate acknowledge
  sync_2ff #(
    .BITS (4)
  ) u_ctl_sync (
    .clk (clk),
    .d   ({ctl_rate, ctl_rx_restart, ctl_tx_train, rate_ack}),
    .q   ({rate_request, restart_level, train_level, ack_level})
  );

  assign ack_match = (ack_level == rate_sel);

  // The receiver acquires only once samples sent before the converters ran on
  // the lane's rate have crossed the longest channel: 54 cycles after the
  // acknowledge matches, or 36 after a reset, whose DAC zeros have been
  // running since lane_rst_n fell.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_left <= 6'(RESET_SETTLE);
    end else if (!ack_match) begin
      settle_left <= 6'(SWITCH_SETTLE);
    end else if (settle_left != '0) begin
      settle_left <= settle_left - 6'd1;
    end
  end

  assign ack_settled = ack_match && (settle_left == '0);

  always_ff @(posedge clk) begin
    restart_seen <= restart_level;
  end

  // rate switch. GUARD counts cfg_guard symbol starts and changes rate_sel at
  // the next one, whose symbol is also training. SWITCH then waits at least
  // 32 cycles and until the acknowledge matches, and restarts the receiver.
  // rate_sel returns to pll_a on every reset, so a lane that leaves reset
  // with ctl_rate high switches at once.
  assign busy = (state != RUN) || switch_training;
  assign switch_done = (state == SWITCH) && (switch_count == 5'(SWITCH_CYCLES - 1)) && ack_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RUN;
      guard_left <= '0;
      switch_count <= '0;
      rate_sel <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (!busy && rate_request != rate_sel) begin
            state <= GUARD;
            guard_left <= cfg_guard;
          end
        end
        GUARD: begin
          if (tx_symbol_start) begin
            if (guard_left == '0) begin
              state <= SWITCH;
              switch_count <= '0;
              rate_sel <= !rate_sel;
            end else begin
              guard_left <= guard_left - 4'd1;
            end
          end
        end
        default: begin
          if (switch_count != 5'(SWITCH_CYCLES - 1)) begin
            switch_count <= switch_count + 5'd1;
          end
          if (switch_done) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  // training count, loaded after every reset and every switch. It waits while
  // the acknowledge differs, and busy stays up until the first symbol start
  // after the last of these training symbols.
  always_ff @(posedge clk) begin
    if (rst) begin
      train_left <= cfg_tx_train;
      switch_training <= 1'b0;
    end else if (switch_done) begin
      train_left <= cfg_tx_train;
      switch_training <= 1'b1;
    end else if (tx_symbol_start && state == RUN && ack_match) begin
      if (train_left != '0) begin
        train_left <= train_left - 8'd1;
      end else begin
        switch_training <= 1'b0;
      end
    end
  end

  assign tx_send_training = (state != RUN) || (train_left != '0) || train_level || !ack_match;

  // Restart pulse on each toggle of ctl_rx_restart and at the end of a
  // switch, held until the acknowledge has settled. The hold waits out the
  // first 32 cycles of a switch, because the guard symbols count on the
  // receiver to store the far end's last data symbol within them.
  assign switch_settling = (state == SWITCH) && (switch_count != 5'(SWITCH_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_restart <= 1'b1;
    end else begin
      rx_restart <= (restart_level != restart_seen) || switch_done || (!ack_settled && !switch_settling);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_rate <= 1'b0;
      sts_busy <= 1'b0;
      sts_rx_locked <= 1'b0;
      sts_rx_trained <= 1'b0;
    end else begin
      sts_rate <= rate_sel;
      sts_busy <= busy;
      sts_rx_locked <= rx_locked;
      sts_rx_trained <= rx_trained;
    end
  end

endmodule
