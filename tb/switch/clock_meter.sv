module clock_meter
  import switch_pkg::*;
#(
  parameter int    LANE = 0,
  parameter string POINT = "clock",
  parameter string PIN = "lane_clk"
) (
  input  logic                   clock,
  input  logic                   rate_sel,
  input  logic                   ready,
  input  logic                   armed,
  input  logic [2:0]             window_kind,
  input  logic                   clear,
  input  logic [31:0]            half_a_ps,
  input  logic [31:0]            half_b_ps,
  input  logic [31:0]            tolerance_ps,
  input  logic [31:0]            min_phase_ps,
  output logic [KINDS-1:0][31:0] shortest,
  output logic [KINDS-1:0][31:0] phases,
  output logic [31:0]            since_shortest,
  output logic [31:0]            switches,
  output logic [31:0]            gaps,
  output logic [31:0]            gap_shortest,
  output logic [31:0]            gap_longest,
  output logic [31:0]            failures
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int REPORTED_FAILURES = 8;

  time        last_edge;
  bit         seen_edge = 1'b0;
  logic [2:0] open_kind = KIND_ENABLE;
  logic [2:0] tail_kind = KIND_ENABLE;
  int         tail_left = 0;

  initial begin
    for (int kind = 0; kind < KINDS; kind++) begin
      shortest[kind] = NO_PHASE;
      phases[kind] = 0;
    end
    since_shortest = NO_PHASE;
    switches = 0;
    gaps = 0;
    gap_shortest = NO_PHASE;
    gap_longest = 0;
    failures = 0;
  end

  function automatic logic [2:0] phase_kind();
    if (window_kind != KIND_STEADY) begin
      return window_kind;
    end
    if (tail_left > 0) begin
      return tail_kind;
    end
    return KIND_STEADY;
  endfunction

  function automatic void fail(string message);
    failures = failures + 1;
    if (failures <= REPORTED_FAILURES) begin
      $display("%0.3f us: error: lane %0d %s: %s", real'($time) / 1.0e6, LANE, POINT, message);
    end
  endfunction

  // a window stays open for WINDOW_EDGES edges after the bench closes it
  always @(window_kind) begin
    if (window_kind == KIND_STEADY) begin
      tail_kind = open_kind;
      tail_left = WINDOW_EDGES;
    end else begin
      open_kind = window_kind;
    end
  end

  always @(clear) begin
    since_shortest = NO_PHASE;
  end

  // rate_sel moves only out of reset, except for its return to pll_a on a reset
  always @(rate_sel) begin
    if (armed && ready === 1'b1) begin
      switches = switches + 1;
      if (window_kind == KIND_STEADY) begin
        tail_kind = KIND_SWITCH;
        tail_left = WINDOW_EDGES;
      end
    end
  end

  always @(clock) begin
    if (armed) begin
      measure();
    end
  end

  task automatic measure();
    time        now;
    string      level;
    int         phase;
    int         expected;
    logic [2:0] kind;

    now = $time;
    if (clock !== 1'b0 && clock !== 1'b1) begin
      fail($sformatf("%s is %b", PIN, clock));
      seen_edge = 1'b0;
      return;
    end

    if (seen_edge) begin
      if (clock) begin
        level = "low";
      end else begin
        level = "high";
      end
      phase = int'(now - last_edge);
      kind = phase_kind();
      phases[kind] = phases[kind] + 1;
      if (phase < shortest[kind]) begin
        shortest[kind] = phase;
      end
      if (phase < since_shortest) begin
        since_shortest = phase;
      end
      if (phase < min_phase_ps) begin
        fail($sformatf("%s phase of %0d ps (%s), under %0d ps", level, phase, kind_name(kind),
                       min_phase_ps));
      end

      // the low phase in which one leg hands over to the other, longer than any pll phase
      if (kind == KIND_SWITCH && clock && phase > half_a_ps + tolerance_ps
          && phase > half_b_ps + tolerance_ps) begin
        gaps = gaps + 1;
        if (phase < gap_shortest) begin
          gap_shortest = phase;
        end
        if (phase > gap_longest) begin
          gap_longest = phase;
        end
      end

      // away from every event the clock runs at the rate that rate_sel asks for
      expected = rate_sel ? half_b_ps : half_a_ps;
      if (kind == KIND_STEADY && (phase > expected + tolerance_ps
                                  || phase < expected - tolerance_ps)) begin
        fail($sformatf("%s phase of %0d ps with rate_sel %b, %0d ps expected", level, phase, rate_sel,
                       expected));
      end
    end

    seen_edge = 1'b1;
    last_edge = now;
    if (window_kind == KIND_STEADY && tail_left > 0) begin
      tail_left = tail_left - 1;
    end
  endtask

endmodule
