module scan_stream #(
  parameter int CHAINS = 4,
  parameter real PERIOD = 5.0
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SOLID = 64;
  localparam int TOGGLE = 32;

  int    flops      [CHAINS];
  int    falling    [CHAINS];
  int    inversions [CHAINS];
  int    parity     [CHAINS];
  int    latency    [CHAINS];
  string trace      [CHAINS];
  bit    listed     [CHAINS];
  int    compared   [CHAINS];
  int    mismatches [CHAINS];
  int    first_miss [CHAINS];
  int    length;
  int    scan_flops = -1;
  int    off_chains;
  int    other_flops;
  string netlist_trace = "missing";

  initial begin
    scan_clk = 1'b0;
    scan_in = '0;
  end

  // zeros, ones, a random run longer than the longest chain, then 0101
  bit pattern [CHAINS][];

  function automatic bit stimulus(int chain, int index);
    if (index < SOLID) return 1'b0;
    if (index < 2 * SOLID) return 1'b1;
    if (index < length - TOGGLE) return pattern[chain][index];
    return index[0];
  endfunction

  task automatic read_table(string path, output bit ok);
    int    file;
    string line;
    int    chain, in_bit, out_bit, flop_count, fall_count, inverted, odd_parity, even_step, odd_step, cycles;
    string status;
    ok = 1'b1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open the chain table %s", path);
      ok = 1'b0;
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2) continue;
      if (line.substr(0, 6) == "netlist") begin
        if ($sscanf(line, "netlist scan_flops %d off_chains %d other_flops %d trace %s", scan_flops, off_chains,
                    other_flops, netlist_trace) != 4) begin
          $display("scan: unparsed line in %s: %s", path, line);
          ok = 1'b0;
        end
        continue;
      end
      if ($sscanf(line, "chain %d in %d out %d flops %d falling %d inversions %d parity %d even %d odd %d latency %d trace %s",
                  chain, in_bit, out_bit, flop_count, fall_count, inverted, odd_parity, even_step, odd_step, cycles,
                  status) != 11 || chain < 0 || chain >= CHAINS || in_bit != chain || out_bit != chain) begin
        $display("scan: unparsed line in %s: %s", path, line);
        ok = 1'b0;
        continue;
      end
      listed[chain] = 1'b1;
      flops[chain] = flop_count;
      falling[chain] = fall_count;
      inversions[chain] = inverted;
      parity[chain] = odd_parity;
      latency[chain] = cycles;
      trace[chain] = status;
    end
    $fclose(file);
  endtask

  task automatic run(output bit passed);
    string path;
    bit    table_ok;
    int    longest;
    int    cycles;
    bit    expected;
    logic  seen;
    int    failures;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: no +chains=FILE given");
      passed = 1'b0;
      return;
    end
    read_table(path, table_ok);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain] && latency[chain] > longest) longest = latency[chain];
    end
    length = 2 * SOLID + longest + 128 + TOGGLE;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [30:0] state;

      // 31-bit maximal-length sequence, one seed a chain
      pattern[chain] = new[length];
      state = 31'h1234567 ^ (31'(chain + 1) * 31'h9e3779b);
      if (state == 0) state = 1;
      for (int index = 0; index < length; index++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[chain][index] = state[0];
      end
      first_miss[chain] = -1;
    end
    cycles = length + longest;

    // drive after each rising edge, sample just before the next one
    #(PERIOD / 2.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #(PERIOD * 0.2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < length ? stimulus(chain, cycle) : 1'b0;
      end
      #(PERIOD * 0.3) scan_clk = 1'b0;
      #(PERIOD * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        if (!listed[chain] || latency[chain] < 0) continue;
        source = cycle - latency[chain];
        if (source < 0 || source >= length) continue;
        expected = stimulus(chain, source) ^ parity[chain][0];
        seen = scan_out[chain];
        compared[chain]++;
        if (seen !== expected) begin
          if (mismatches[chain] == 0) first_miss[chain] = source;
          mismatches[chain]++;
        end
      end
      #(PERIOD * 0.1);
    end

    // one line for the netlist and one a chain
    failures = table_ok ? 0 : 1;
    if (netlist_trace == "ok") begin
      $display("netlist: %0d scan flops, all on the chains, %0d other flops, latches and clock gates", scan_flops,
               other_flops);
    end else begin
      $display("netlist: %0d scan flops, %0d on no chain, trace %s, FAIL", scan_flops, off_chains, netlist_trace);
      failures++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      if (!listed[chain]) begin
        $display("chain %2d: not in the chain table, FAIL", chain);
        failures++;
        continue;
      end
      if (trace[chain] == "ok" && latency[chain] >= 0 && mismatches[chain] == 0 && compared[chain] == length) begin
        result = "PASS";
      end else begin
        result = "FAIL";
        failures++;
      end
      if (latency[chain] < 0) begin
        $display("chain %2d: %4d flops traced, no path to scan_in, not shifted, trace %s, FAIL", chain, flops[chain],
                 trace[chain]);
      end else if (mismatches[chain] == 0) begin
        $display("chain %2d: %4d flops (%0d falling-edge), %4d inversions, latency %4d, %4d bits matched, trace %s, %s",
                 chain, flops[chain], falling[chain], inversions[chain], latency[chain], compared[chain], trace[chain],
                 result);
      end else begin
        $display("chain %2d: %4d flops (%0d falling-edge), %4d inversions, latency %4d, %4d of %4d bits wrong from bit %0d, trace %s, %s",
                 chain, flops[chain], falling[chain], inversions[chain], latency[chain], mismatches[chain], compared[chain],
                 first_miss[chain], trace[chain], result);
      end
    end
    passed = failures == 0;
  endtask

endmodule
