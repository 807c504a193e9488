diff -ruN a/rtl/top/ahb_regs.sv b/rtl/top/ahb_regs.sv
--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -5,7 +5,7 @@
   input  logic [11:2]      ahb_haddr,
   input  logic [1:0]       ahb_htrans,
   input  logic             ahb_hwrite,
-  input  logic [23:0]      ahb_hwdata,
+  input  logic [31:0]      ahb_hwdata,
   input  logic             ahb_hready,
   output logic [31:0]      ahb_hrdata,
   output logic             ahb_hreadyout,
@@ -21,12 +21,20 @@
   input  logic [7:0]       phy_rate,
   input  logic [7:0]       phy_rate_ack,
   input  logic [7:0]       drop,
+  input  logic [7:0]       frame_lost,
+  input  logic [7:0]       far_restart,
+  input  logic [7:0]       rx_overflow,
+  input  logic [7:0]       frame_alarm,
+  input  logic [7:0][15:0] error_count,
+  input  logic [7:0][15:0] overflow_count,
   output logic [7:0]       lane_enable,
   output logic [7:0]       lane_run,
   output logic [7:0]       ctl_rate,
   output logic [7:0]       ctl_tx_train,
   output logic [7:0]       ctl_rx_restart,
   output logic [7:0]       rate_clear,
+  output logic [7:0]       rx_drain,
+  output logic [7:0]       frame_clear,
   output logic [7:0][23:0] tx_bitload,
   output logic [7:0][23:0] rx_bitload,
   output logic [7:0][7:0]  cfg_tx_train,
@@ -40,7 +48,7 @@
   logic             address_valid;
   logic             address_write;
   logic [9:0]       address;
-  logic [23:0]      write_data;
+  logic [31:0]      write_data;
   logic             write_pending;
   logic [9:0]       write_address;
 
@@ -49,12 +57,12 @@
   logic [2:0]       write_index;
   logic [7:0]       write_select;
 
-  logic [23:0]      irq_status;
-  logic [23:0]      irq_enable;
-  logic [23:0]      irq_clear;
-  logic [23:0]      irq_events;
-  logic [23:0]      irq_status_next;
-  logic [23:0]      irq_enable_next;
+  logic [31:0]      irq_status;
+  logic [31:0]      irq_enable;
+  logic [31:0]      irq_clear;
+  logic [31:0]      irq_events;
+  logic [31:0]      irq_status_next;
+  logic [31:0]      irq_enable_next;
   logic [7:0]       busy_last;
   logic [7:0]       trained_last;
   logic [7:0]       error_last;
@@ -132,13 +140,13 @@
           ctl_rx_restart[lane] <= !ctl_rx_restart[lane];
         end
         if (write_select[lane] && write_index == 3'd2) begin
-          tx_bitload[lane] <= write_data;
+          tx_bitload[lane] <= write_data[23:0];
         end
         if (write_select[lane] && write_index == 3'd3) begin
-          rx_bitload[lane] <= write_data;
+          rx_bitload[lane] <= write_data[23:0];
         end
         if (write_select[lane] && write_index == 3'd4) begin
-          train[lane] <= write_data;
+          train[lane] <= write_data[23:0];
         end
       end
     end
@@ -151,6 +159,14 @@
     end
   end
 
+  // receive drain and frame status clear, LANE_CMD bits 0 and 2
+  always_comb begin
+    for (int lane = 0; lane < 8; lane++) begin
+      rx_drain[lane] = write_select[lane] && write_index == 3'd1 && write_data[0];
+      frame_clear[lane] = write_select[lane] && write_index == 3'd1 && write_data[2];
+    end
+  end
+
   always_comb begin
     for (int lane = 0; lane < 8; lane++) begin
       cfg_tx_train[lane] = train[lane][7:0];
@@ -196,7 +212,8 @@
   assign irq_events[7:0] = busy_last & ~ready_busy & status_ready;
   assign irq_events[15:8] = ~trained_last & ready_rx_trained;
   assign irq_events[23:16] = ~error_last & rate_error;
-  assign irq_clear = (write_global && write_address[1:0] == 2'd1) ? write_data : 24'd0;
+  assign irq_events[31:24] = frame_alarm;
+  assign irq_clear = (write_global && write_address[1:0] == 2'd1) ? write_data : 32'd0;
   assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
   assign irq_enable_next = (write_global && write_address[1:0] == 2'd2) ? write_data : irq_enable;
 
@@ -227,8 +244,8 @@
     if (address[9:2] == 8'd0) begin
       case (address[1:0])
         2'd0: read_value = BLOCK_ID;
-        2'd1: read_value = {8'd0, irq_status};
-        2'd2: read_value = {8'd0, irq_enable};
+        2'd1: read_value = irq_status;
+        2'd2: read_value = irq_enable;
         default: read_value = 32'd0;
       endcase
     end else if (address[9:6] == 4'b0001) begin
@@ -238,11 +255,13 @@
         3'd2: read_value = {8'd0, tx_bitload[read_lane]};
         3'd3: read_value = {8'd0, rx_bitload[read_lane]};
         3'd4: read_value = {8'd0, train[read_lane]};
-        3'd5: read_value = {22'd0, phy_rate_ack[read_lane], phy_rate[read_lane], rate_error[read_lane],
+        3'd5: read_value = {19'd0, rx_overflow[read_lane], far_restart[read_lane], frame_lost[read_lane],
+                            phy_rate_ack[read_lane], phy_rate[read_lane], rate_error[read_lane],
                             rate_pending[read_lane], rx_wait[read_lane], status_ready[read_lane],
                             ready_rx_trained[read_lane], ready_rx_locked[read_lane], ready_busy[read_lane],
                             ready_rate[read_lane]};
         3'd6: read_value = {16'd0, dropped[read_lane]};
+        3'd7: read_value = {overflow_count[read_lane], error_count[read_lane]};
         default: read_value = 32'd0;
       endcase
     end
diff -ruN a/rtl/top/dmt_dsp.sv b/rtl/top/dmt_dsp.sv
--- a/rtl/top/dmt_dsp.sv
+++ b/rtl/top/dmt_dsp.sv
@@ -75,6 +75,8 @@
   logic [7:0]       ctl_tx_train;
   logic [7:0]       ctl_rx_restart;
   logic [7:0]       rate_clear;
+  logic [7:0]       rx_drain;
+  logic [7:0]       frame_clear;
   logic [7:0][23:0] tx_bitload;
   logic [7:0][23:0] rx_bitload;
   logic [7:0][7:0]  cfg_tx_train;
@@ -103,6 +105,13 @@
   logic [7:0][63:0] beat_data;
   logic [7:0]       beat_ack;
 
+  logic [7:0]       frame_lost;
+  logic [7:0]       far_restart;
+  logic [7:0]       rx_overflow;
+  logic [7:0]       frame_alarm;
+  logic [7:0][15:0] error_count;
+  logic [7:0][15:0] overflow_count;
+
   logic [7:0]       lane_clk;
   logic [7:0]       rate_sel;
   logic [7:0]       txm_ren;
@@ -159,7 +168,7 @@
     .ahb_haddr         (ahb_haddr[11:2]),
     .ahb_htrans        (ahb_htrans),
     .ahb_hwrite        (ahb_hwrite),
-    .ahb_hwdata        (ahb_hwdata[23:0]),
+    .ahb_hwdata        (ahb_hwdata),
     .ahb_hready        (ahb_hready),
     .ahb_hrdata        (ahb_hrdata),
     .ahb_hreadyout     (ahb_hreadyout),
@@ -175,12 +184,20 @@
     .phy_rate          (phy_rate),
     .phy_rate_ack      (rate_ack_sync),
     .drop              (drop),
+    .frame_lost        (frame_lost),
+    .far_restart       (far_restart),
+    .rx_overflow       (rx_overflow),
+    .frame_alarm       (frame_alarm),
+    .error_count       (error_count),
+    .overflow_count    (overflow_count),
     .lane_enable       (lane_enable),
     .lane_run          (lane_run),
     .ctl_rate          (ctl_rate),
     .ctl_tx_train      (ctl_tx_train),
     .ctl_rx_restart    (ctl_rx_restart),
     .rate_clear        (rate_clear),
+    .rx_drain          (rx_drain),
+    .frame_clear       (frame_clear),
     .tx_bitload        (tx_bitload),
     .rx_bitload        (rx_bitload),
     .cfg_tx_train      (cfg_tx_train),
@@ -248,6 +265,14 @@
     .beat_valid        (beat_valid[0]),
     .beat_data         (beat_data[0]),
     .beat_ack          (beat_ack[0]),
+    .rx_drain          (rx_drain[0]),
+    .frame_clear       (frame_clear[0]),
+    .frame_lost        (frame_lost[0]),
+    .far_restart       (far_restart[0]),
+    .rx_overflow       (rx_overflow[0]),
+    .frame_alarm       (frame_alarm[0]),
+    .error_count       (error_count[0]),
+    .overflow_count    (overflow_count[0]),
     .status_rate       (status_rate[0]),
     .status_busy       (status_busy[0]),
     .status_rx_locked  (status_rx_locked[0]),
@@ -300,6 +325,14 @@
     .beat_valid        (beat_valid[1]),
     .beat_data         (beat_data[1]),
     .beat_ack          (beat_ack[1]),
+    .rx_drain          (rx_drain[1]),
+    .frame_clear       (frame_clear[1]),
+    .frame_lost        (frame_lost[1]),
+    .far_restart       (far_restart[1]),
+    .rx_overflow       (rx_overflow[1]),
+    .frame_alarm       (frame_alarm[1]),
+    .error_count       (error_count[1]),
+    .overflow_count    (overflow_count[1]),
     .status_rate       (status_rate[1]),
     .status_busy       (status_busy[1]),
     .status_rx_locked  (status_rx_locked[1]),
@@ -352,6 +385,14 @@
     .beat_valid        (beat_valid[2]),
     .beat_data         (beat_data[2]),
     .beat_ack          (beat_ack[2]),
+    .rx_drain          (rx_drain[2]),
+    .frame_clear       (frame_clear[2]),
+    .frame_lost        (frame_lost[2]),
+    .far_restart       (far_restart[2]),
+    .rx_overflow       (rx_overflow[2]),
+    .frame_alarm       (frame_alarm[2]),
+    .error_count       (error_count[2]),
+    .overflow_count    (overflow_count[2]),
     .status_rate       (status_rate[2]),
     .status_busy       (status_busy[2]),
     .status_rx_locked  (status_rx_locked[2]),
@@ -404,6 +445,14 @@
     .beat_valid        (beat_valid[3]),
     .beat_data         (beat_data[3]),
     .beat_ack          (beat_ack[3]),
+    .rx_drain          (rx_drain[3]),
+    .frame_clear       (frame_clear[3]),
+    .frame_lost        (frame_lost[3]),
+    .far_restart       (far_restart[3]),
+    .rx_overflow       (rx_overflow[3]),
+    .frame_alarm       (frame_alarm[3]),
+    .error_count       (error_count[3]),
+    .overflow_count    (overflow_count[3]),
     .status_rate       (status_rate[3]),
     .status_busy       (status_busy[3]),
     .status_rx_locked  (status_rx_locked[3]),
@@ -456,6 +505,14 @@
     .beat_valid        (beat_valid[4]),
     .beat_data         (beat_data[4]),
     .beat_ack          (beat_ack[4]),
+    .rx_drain          (rx_drain[4]),
+    .frame_clear       (frame_clear[4]),
+    .frame_lost        (frame_lost[4]),
+    .far_restart       (far_restart[4]),
+    .rx_overflow       (rx_overflow[4]),
+    .frame_alarm       (frame_alarm[4]),
+    .error_count       (error_count[4]),
+    .overflow_count    (overflow_count[4]),
     .status_rate       (status_rate[4]),
     .status_busy       (status_busy[4]),
     .status_rx_locked  (status_rx_locked[4]),
@@ -508,6 +565,14 @@
     .beat_valid        (beat_valid[5]),
     .beat_data         (beat_data[5]),
     .beat_ack          (beat_ack[5]),
+    .rx_drain          (rx_drain[5]),
+    .frame_clear       (frame_clear[5]),
+    .frame_lost        (frame_lost[5]),
+    .far_restart       (far_restart[5]),
+    .rx_overflow       (rx_overflow[5]),
+    .frame_alarm       (frame_alarm[5]),
+    .error_count       (error_count[5]),
+    .overflow_count    (overflow_count[5]),
     .status_rate       (status_rate[5]),
     .status_busy       (status_busy[5]),
     .status_rx_locked  (status_rx_locked[5]),
@@ -560,6 +625,14 @@
     .beat_valid        (beat_valid[6]),
     .beat_data         (beat_data[6]),
     .beat_ack          (beat_ack[6]),
+    .rx_drain          (rx_drain[6]),
+    .frame_clear       (frame_clear[6]),
+    .frame_lost        (frame_lost[6]),
+    .far_restart       (far_restart[6]),
+    .rx_overflow       (rx_overflow[6]),
+    .frame_alarm       (frame_alarm[6]),
+    .error_count       (error_count[6]),
+    .overflow_count    (overflow_count[6]),
     .status_rate       (status_rate[6]),
     .status_busy       (status_busy[6]),
     .status_rx_locked  (status_rx_locked[6]),
@@ -612,6 +685,14 @@
     .beat_valid        (beat_valid[7]),
     .beat_data         (beat_data[7]),
     .beat_ack          (beat_ack[7]),
+    .rx_drain          (rx_drain[7]),
+    .frame_clear       (frame_clear[7]),
+    .frame_lost        (frame_lost[7]),
+    .far_restart       (far_restart[7]),
+    .rx_overflow       (rx_overflow[7]),
+    .frame_alarm       (frame_alarm[7]),
+    .error_count       (error_count[7]),
+    .overflow_count    (overflow_count[7]),
     .status_rate       (status_rate[7]),
     .status_busy       (status_busy[7]),
     .status_rx_locked  (status_rx_locked[7]),
diff -ruN a/rtl/top/lane_port.sv b/rtl/top/lane_port.sv
--- a/rtl/top/lane_port.sv
+++ b/rtl/top/lane_port.sv
@@ -26,6 +26,14 @@
   output logic        beat_valid,
   output logic [63:0] beat_data,
   input  logic        beat_ack,
+  input  logic        rx_drain,
+  input  logic        frame_clear,
+  output logic        frame_lost,
+  output logic        far_restart,
+  output logic        rx_overflow,
+  output logic        frame_alarm,
+  output logic [15:0] error_count,
+  output logic [15:0] overflow_count,
   output logic        status_rate,
   output logic        status_busy,
   output logic        status_rx_locked,
@@ -155,17 +163,26 @@
   );
 
   rx_demapper u_rx_demapper (
-    .clk        (fab_clk),
-    .rst        (port_rst),
-    .bitload    (rx_bitload),
-    .wptr_sync  (rx_wptr_sync),
-    .rptr_gray  (rx_rptr),
-    .sram_ren   (rx_ren),
-    .sram_raddr (rx_raddr),
-    .sram_rdata (rx_rdata),
-    .beat_valid (beat_valid),
-    .beat_data  (beat_data),
-    .beat_ack   (beat_ack)
+    .clk            (fab_clk),
+    .rst            (port_rst),
+    .scan_en        (scan_en),
+    .bitload        (rx_bitload),
+    .wptr_sync      (rx_wptr_sync),
+    .rptr_gray      (rx_rptr),
+    .sram_ren       (rx_ren),
+    .sram_raddr     (rx_raddr),
+    .sram_rdata     (rx_rdata),
+    .beat_valid     (beat_valid),
+    .beat_data      (beat_data),
+    .beat_ack       (beat_ack),
+    .drain          (rx_drain),
+    .status_clear   (frame_clear),
+    .frame_lost     (frame_lost),
+    .far_restart    (far_restart),
+    .rx_overflow    (rx_overflow),
+    .frame_alarm    (frame_alarm),
+    .error_count    (error_count),
+    .overflow_count (overflow_count)
   );
 
 endmodule
diff -ruN a/rtl/top/rx_demapper.sv b/rtl/top/rx_demapper.sv
--- a/rtl/top/rx_demapper.sv
+++ b/rtl/top/rx_demapper.sv
@@ -1,6 +1,7 @@
 module rx_demapper (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   input  logic [23:0] bitload,
   input  logic [4:0]  wptr_sync,
   output logic [4:0]  rptr_gray,
@@ -9,9 +10,22 @@
   input  logic [63:0] sram_rdata,
   output logic        beat_valid,
   output logic [63:0] beat_data,
-  input  logic        beat_ack
+  input  logic        beat_ack,
+  input  logic        drain,
+  input  logic        status_clear,
+  output logic        frame_lost,
+  output logic        far_restart,
+  output logic        rx_overflow,
+  output logic        frame_alarm,
+  output logic [15:0] error_count,
+  output logic [15:0] overflow_count
 );
 
+  localparam logic [1:0] SEARCH = 2'd0;
+  localparam logic [1:0] IN_FRAME = 2'd1;
+  localparam logic [1:0] OUT_OF_FRAME = 2'd2;
+  localparam logic [1:0] HALTED = 2'd3;
+
   logic [3:0][5:0] word_codes;
   logic [3:0][4:0] word_need;
   logic [3:0][3:0] word_third_offset;
@@ -58,6 +72,51 @@
   logic [6:0]      pad_open;
   logic [4:0]      word_take;
   logic [17:0]     word_mask;
+  logic            pack;
+  logic            beat_drop;
+
+  logic [1:0]      frame_state;
+  logic [1:0]      state_next;
+  logic [5:0]      symbol_count;
+  logic            frame_due;
+  logic            hunt_due;
+  logic            after_padded;
+  logic [2:0]      mark_match;
+  logic [2:0]      match_next;
+  logic            mark_taken;
+  logic            frame_open;
+  logic            symbol_first;
+  logic            symbol_pass;
+  logic            symbol_kept;
+  logic            checking;
+  logic            code_start;
+  logic            code_padded;
+  logic            code_data;
+  logic            restart_mark;
+  logic            count_clear;
+  logic            frame_error;
+  logic            mark_seen;
+  logic            overflow;
+  logic            counted_error;
+  logic            lost;
+
+  logic            check_clk;
+  logic            loss_window;
+  logic [6:0]      window_symbols;
+  logic            window_second;
+
+  logic [4:0]      wptr_binary;
+  logic [4:0]      fill;
+  logic            fifo_high;
+  logic            fifo_seen_full;
+
+  logic            draining;
+  logic            drain_end;
+
+  logic            error_event;
+  logic            overflow_event;
+  logic            lost_event;
+  logic            mark_event;
 
   // a decision lies on the grid, where the level index of a part of h bits is the top
   // h bits of the value plus 128, that is of the value with bit 7 inverted
@@ -184,12 +243,19 @@
   // A frame start drops the bits of an open beat, and a padded symbol gives only the
   // bits that complete it, or drops the beat with its padding where it has too few.
   // Code 2 is never stored and counts as data.
+  // Only the symbols that the frame check passes are packed. Where it drops the open
+  // beat, held keeps stale bits that the next frame start clears, and a complete beat
+  // still waiting in held is delivered.
   assign emit = held_count[6] && !beat_valid;
   assign append = queue0_valid && (!held_count[6] || emit);
-  assign frame_start = append && queue0_word == 2'd0 && queue0_code == 2'd1;
+  assign symbol_first = append && queue0_word == 2'd0;
+  assign pack = append && !drain && (queue0_word == 2'd0 ? symbol_pass : symbol_kept);
+  assign beat_drop = drain || (symbol_first && !symbol_pass);
+  assign frame_start = pack && queue0_word == 2'd0 && queue0_code == 2'd1;
+  assign frame_open = pack && queue0_word == 2'd0 && frame_state != IN_FRAME;
   assign padded = queue0_code == 2'd3;
   assign pad_open = queue0_word == 2'd0 ? 7'd64 - 7'(held_count[5:0]) : pad_left;
-  assign pad_drop = append && padded && queue0_word == 2'd3 && pad_open != 7'(word_take);
+  assign pad_drop = pack && padded && queue0_word == 2'd3 && pad_open != 7'(word_take);
 
   always_comb begin
     if (!padded) begin
@@ -204,8 +270,8 @@
     end
   end
 
-  assign held_base = (frame_start || pad_drop) ? 81'd0 : (emit ? (held >> 64) : held);
-  assign held_word = (!append || pad_drop) ? 81'd0
+  assign held_base = (frame_start || frame_open || pad_drop) ? 81'd0 : (emit ? (held >> 64) : held);
+  assign held_word = (!pack || pad_drop) ? 81'd0
                    : frame_start ? 81'(queue0_bits)
                    : (81'(queue0_bits & word_mask) << held_count[5:0]);
 
@@ -226,8 +292,10 @@
         held_count <= 7'(queue0_need);
       end else if (pad_drop) begin
         held_count <= 7'd0;
+      end else if (beat_drop) begin
+        held_count <= {held_count[6] && !emit, 6'd0};
       end else begin
-        held_count <= held_count - (emit ? 7'd64 : 7'd0) + (append ? 7'(word_take) : 7'd0);
+        held_count <= held_count - (emit ? 7'd64 : 7'd0) + (pack ? 7'(word_take) : 7'd0);
       end
       if (emit) begin
         beat_valid <= 1'b1;
@@ -243,4 +311,236 @@
     end
   end
 
+  // frame check, at the first word of each symbol
+  // Symbols are counted from the last frame start in frame, and
+  // from the last frame error, reset or drain out of frame and in search.
+  // frame_due and hunt_due flag the counts of 31 and 32 a symbol ahead, to keep the
+  // compare off the path into the packer.
+  // In search the symbol after a restart mark opens the frame, whether it is a frame start
+  // or a padded symbol that flushes a short transfer.
+  assign checking = symbol_first && !drain && !draining && frame_state != HALTED;
+  assign code_start = queue0_code == 2'd1;
+  assign code_padded = queue0_code == 2'd3;
+  assign code_data = !code_start && !code_padded;
+
+  // restart mark, codes padded, data, data, padded, data
+  // mark_match counts the codes matched so far. A symbol read while the FIFO holds 14 or
+  // more restarts the match, and a whole mark leaves its last two codes matched.
+  assign restart_mark = mark_match == 3'd4 && code_data && !fifo_high;
+
+  always_comb begin
+    if (fifo_high || code_start) begin
+      match_next = 3'd0;
+    end else if (code_padded) begin
+      match_next = mark_match == 3'd3 ? 3'd4 : 3'd1;
+    end else begin
+      case (mark_match)
+        3'd1: match_next = 3'd2;
+        3'd2: match_next = 3'd3;
+        3'd4: match_next = 3'd2;
+        default: match_next = 3'd0;
+      endcase
+    end
+  end
+
+  always_comb begin
+    state_next = frame_state;
+    count_clear = 1'b0;
+    frame_error = 1'b0;
+    mark_seen = 1'b0;
+    if (restart_mark) begin
+      count_clear = 1'b1;
+      if (frame_state != SEARCH) begin
+        state_next = HALTED;
+        mark_seen = 1'b1;
+      end
+    end else if (frame_state == IN_FRAME) begin
+      if (code_start) begin
+        count_clear = 1'b1;
+        frame_error = !frame_due && !after_padded;
+      end else if (!code_padded && (frame_due || after_padded)) begin
+        state_next = OUT_OF_FRAME;
+        count_clear = 1'b1;
+        frame_error = 1'b1;
+      end
+    end else if (code_start || (code_padded && mark_taken)) begin
+      state_next = IN_FRAME;
+      count_clear = 1'b1;
+    end else if (hunt_due) begin
+      state_next = OUT_OF_FRAME;
+      count_clear = 1'b1;
+      frame_error = 1'b1;
+    end
+    overflow = frame_error && fifo_seen_full;
+    counted_error = frame_error && !fifo_seen_full;
+    lost = counted_error && loss_window && window_second;
+    if (lost) begin
+      state_next = HALTED;
+    end
+  end
+
+  assign symbol_pass = !draining && frame_state != HALTED && state_next == IN_FRAME;
+
+  // The frame check's state takes its clock through a gate that opens at each checked
+  // symbol, a reset and a drain, in place of a hold mux on every bit.
+  clock_gate u_check_gate (
+    .clk         (clk),
+    .enable      (rst || drain || draining || checking),
+    .test_enable (scan_en),
+    .gclk        (check_clk)
+  );
+
+  always_ff @(posedge check_clk) begin
+    if (rst || drain || draining) begin
+      frame_state <= SEARCH;
+      symbol_count <= '0;
+      frame_due <= 1'b0;
+      hunt_due <= 1'b0;
+      after_padded <= 1'b0;
+      mark_match <= '0;
+      mark_taken <= 1'b0;
+    end else begin
+      frame_state <= state_next;
+      symbol_count <= count_clear ? 6'd0 : symbol_count + 6'd1;
+      frame_due <= !count_clear && symbol_count == 6'd30;
+      hunt_due <= !count_clear && symbol_count == 6'd31;
+      after_padded <= code_padded;
+      mark_match <= match_next;
+      mark_taken <= restart_mark && state_next == SEARCH;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || drain) begin
+      symbol_kept <= 1'b0;
+    end else if (symbol_first) begin
+      symbol_kept <= symbol_pass;
+    end
+  end
+
+  // loss window of 96 stored symbols from a frame error that is not an overflow
+  // While the receive path drains, the window's count counts the drain's cycles.
+  always_ff @(posedge check_clk) begin
+    if (rst || drain || draining) begin
+      loss_window <= 1'b0;
+      window_second <= 1'b0;
+      if (rst) begin
+        window_symbols <= '0;
+      end else if (drain) begin
+        window_symbols <= 7'd1;
+      end else if (!window_symbols[6]) begin
+        window_symbols <= window_symbols + 7'd1;
+      end
+    end else begin
+      if (!loss_window) begin
+        loss_window <= counted_error;
+        window_symbols <= '0;
+        window_second <= 1'b0;
+      end else begin
+        loss_window <= window_symbols != 7'd95;
+        window_symbols <= window_symbols + 7'd1;
+        window_second <= window_second || counted_error;
+      end
+    end
+  end
+
+  // symbols in the RX FIFO, as seen through the write pointer's synchronizer
+  always_comb begin
+    for (int index = 0; index < 5; index++) begin
+      wptr_binary[index] = ^(wptr_sync >> index);
+    end
+  end
+
+  assign fill = wptr_binary - rptr;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fifo_high <= 1'b0;
+      fifo_seen_full <= 1'b0;
+    end else begin
+      fifo_high <= fill >= 5'd14;
+      if (drain || draining || (checking && overflow)) begin
+        fifo_seen_full <= 1'b0;
+      end else if (fifo_high) begin
+        fifo_seen_full <= 1'b1;
+      end
+    end
+  end
+
+  // drain after a receive restart, until the FIFO is found empty 64 cycles on
+  assign drain_end = draining && window_symbols[6] && empty && !returning && !queue0_valid && !queue1_valid;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      draining <= 1'b0;
+    end else if (drain) begin
+      draining <= 1'b1;
+    end else if (drain_end) begin
+      draining <= 1'b0;
+    end
+  end
+
+  // frame status and counts, a cycle after the decision
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      error_event <= 1'b0;
+      overflow_event <= 1'b0;
+      lost_event <= 1'b0;
+      mark_event <= 1'b0;
+    end else begin
+      error_event <= checking && counted_error;
+      overflow_event <= checking && overflow;
+      lost_event <= checking && lost;
+      mark_event <= checking && mark_seen;
+    end
+  end
+
+  assign frame_alarm = lost_event || mark_event;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_lost <= 1'b0;
+      far_restart <= 1'b0;
+      rx_overflow <= 1'b0;
+    end else begin
+      frame_lost <= (frame_lost && !status_clear) || lost_event;
+      far_restart <= (far_restart && !status_clear) || mark_event;
+      rx_overflow <= (rx_overflow && !status_clear) || overflow_event;
+    end
+  end
+
+  // The counts take their clock through a gate each, in place of a hold mux on every
+  // bit. A frame error is counted either as an error or as an overflow, never both,
+  // so both counts share one saturating incrementer.
+  logic [15:0] count_pick;
+  logic [15:0] count_next;
+  logic        count_step;
+  logic        error_clk;
+  logic        overflow_clk;
+  assign count_pick = error_event ? error_count : overflow_count;
+  assign count_next = count_pick + 16'd1;
+  assign count_step = count_pick != 16'hFFFF;
+
+  clock_gate u_error_gate (
+    .clk         (clk),
+    .enable      (rst || status_clear || (error_event && count_step)),
+    .test_enable (scan_en),
+    .gclk        (error_clk)
+  );
+
+  clock_gate u_overflow_gate (
+    .clk         (clk),
+    .enable      (rst || status_clear || (overflow_event && count_step)),
+    .test_enable (scan_en),
+    .gclk        (overflow_clk)
+  );
+
+  always_ff @(posedge error_clk) begin
+    error_count <= (rst || status_clear) ? 16'(error_event && !rst) : count_next;
+  end
+
+  always_ff @(posedge overflow_clk) begin
+    overflow_count <= (rst || status_clear) ? 16'(overflow_event && !rst) : count_next;
+  end
+
 endmodule
diff -ruN a/rtl/top/tx_mapper.sv b/rtl/top/tx_mapper.sv
--- a/rtl/top/tx_mapper.sv
+++ b/rtl/top/tx_mapper.sv
@@ -63,6 +63,9 @@
   logic              pad_end;
   logic [6:0]        pad_left;
   logic              pad_keeps_beat;
+  logic [2:0]        mark_left;
+  logic              marking;
+  logic [1:0]        mark_code;
 
   logic [4:0]        frame_count;
   logic [1:0]        start_code;
@@ -217,7 +220,7 @@
   end
 
   assign head_valid_next = pop || (head_valid && !load);
-  assign padding_next = pad_decide || (padding && !pad_end);
+  assign padding_next = pad_decide || (padding && !pad_end) || (pad_end && mark_left != 3'd0);
   assign pad_ready_next = padding && !pad_end;
   assign wptr_gray_early_next = (take && word == 2'd3) ? wptr_next ^ (wptr_next >> 1) : wptr_gray_early;
   assign full = wptr_gray_early == {~rptr_sync[4:3], rptr_sync[2:0]};
@@ -281,6 +284,8 @@
   // idle count and padded symbol
   // The rest of the beat open at the far end is r = h, or h - 64 when h > 64, and the
   // h - r bits left form the next symbol's first beat.
+  // The restart mark runs as five padded symbols that take no bits, each following at the
+  // end of the one before, so that no beat is loaded between. Only their codes differ.
   assign idle = word == 2'd0 && !padding && held_count != 7'd0 && symbol_surplus[8]
               && buffer_count == 5'd0 && !head_valid && !push;
   assign pad_decide = idle && idle_count == 6'd63;
@@ -288,17 +293,28 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       idle_count <= '0;
-      padding <= 1'b0;
+      padding <= 1'b1;
       pad_ready <= 1'b0;
+      mark_left <= 3'd4;
+      marking <= 1'b1;
     end else begin
       idle_count <= idle ? idle_count + 6'd1 : 6'd0;
       padding <= padding_next;
       pad_ready <= pad_ready_next;
+      if (pad_end && mark_left != 3'd0) begin
+        mark_left <= mark_left - 3'd1;
+      end
+      if (pad_end && mark_left == 3'd0) begin
+        marking <= 1'b0;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (pad_decide) begin
+    if (rst) begin
+      pad_left <= '0;
+      pad_keeps_beat <= 1'b0;
+    end else if (pad_decide) begin
       pad_left <= held_count > 7'd64 ? held_count - 7'd64 : held_count;
       pad_keeps_beat <= held_count > 7'd64;
     end else if (padding && take) begin
@@ -306,8 +322,10 @@
     end
   end
 
-  // symbol code, a frame start after reset, 32 symbols after the last one and after a padded symbol
-  assign start_code = padding ? 2'd3 : {1'b0, frame_count == 5'd0};
+  // symbol code, a frame start after the restart mark, 32 symbols after the last one and after a padded symbol
+  // restart mark codes padded, data, data, padded, data
+  assign mark_code = (mark_left == 3'd4 || mark_left == 3'd1) ? 2'd3 : 2'd0;
+  assign start_code = marking ? mark_code : padding ? 2'd3 : {1'b0, frame_count == 5'd0};
   assign word_code = word == 2'd0 ? start_code : symbol_code;
 
   always_ff @(posedge clk) begin
@@ -325,13 +343,15 @@
   end
 
   // map the word's three slots, with the bits past the word's share cleared
+  // The mark's data bits are all 1. Zero bits put every slot on its outermost level, on
+  // which the far end's equalizer overshoots.
   always_comb begin
     for (int bit_index = 0; bit_index < 18; bit_index++) begin
       word_mask[bit_index] = shift > 5'(bit_index);
     end
   end
 
-  assign word_bits = held[17:0] & word_mask;
+  assign word_bits = marking ? 18'h3_FFFF : held[17:0] & word_mask;
   assign second_field = 6'(word_bits >> {slot_codes[1:0], 1'b0});
   assign third_field = 6'(word_bits >> third_offset);
 
