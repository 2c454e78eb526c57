// Scan flush of the gate-level netlist: test_mode and scan_en high, each shift clock in turn. Every chain on
// the running clock takes four patterns of its own length, each shifted out while the next goes in, and every
// bit that comes out is checked; the chains of the other clock must hold meanwhile. The chain table (chain,
// clock, length, inversion parity) is read from the file that +chains= names.
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int PATTERNS = 4;
  localparam real PERIOD_NS = 10.0;
  localparam int CHECK_LIMIT = 4;

  // PORTS
  // test_mode, scan_en and the reset ports are tied high for shift, as constants, so that the simulator drops
  // the functional logic that no scan flop takes in shift; the functional inputs stay unconnected.
  logic               core_clk;
  logic               cfg_clk;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  revelry_sce dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN TABLE
  int     chain_clock [CHAINS];
  int     chain_length [CHAINS];
  bit     chain_parity [CHAINS];
  string  clock_name [2] = '{"core_clk", "cfg_clk "};

  task automatic read_table();
    string  path;
    int     file;
    int     number;
    int     clock;
    int     length;
    int     parity;
    int     rows;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FLUSH ERROR: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FLUSH ERROR: cannot read %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_clock[chain] = -1;
    end
    rows = 0;
    while ($fscanf(file, "%d %d %d %d", number, clock, length, parity) == 4) begin
      if (number >= 0 && number < CHAINS) begin
        chain_clock[number] = clock;
        chain_length[number] = length;
        chain_parity[number] = parity[0];
        rows++;
      end
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $fatal(1, "SCAN FLUSH ERROR: %s has %0d chains, expected %0d", path, rows, CHAINS);
    end
  endtask

  // PATTERNS
  // Bit k of pattern p for chain c, k in shift order: alternating with the chain's phase, a one every c+3
  // bits, a zero every c+3 bits, and a 16-bit LFSR seeded from the chain number.
  function automatic bit pattern_bit(int chain, int pattern, int k, ref bit [15:0] lfsr);
    bit value;
    case (pattern)
      0: value = bit'((k + chain) % 2);
      1: value = (k % (chain + 3)) == 0;
      2: value = (k % (chain + 3)) != 0;
      default: begin
        value = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    endcase
    return value;
  endfunction

  // SHIFT
  bit     stream [CHAINS][$];
  int     errors [CHAINS];
  int     checked [CHAINS];
  int     moved [CHAINS];
  bit     held [CHAINS];
  string  first_error [CHAINS];

  task automatic pulse(int clock);
    #(PERIOD_NS / 2);
    if (clock == 0) core_clk = 1'b1;
    else cfg_clk = 1'b1;
    #(PERIOD_NS / 2);
    core_clk = 1'b0;
    cfg_clk = 1'b0;
  endtask

  task automatic flush(int clock);
    int   cycles;
    bit   [15:0] lfsr;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain].delete();
      if (chain_clock[chain] != clock) continue;
      lfsr = 16'hace1 ^ 16'(chain * 16'h1f35);
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        for (int k = 0; k < chain_length[chain]; k++) begin
          stream[chain].push_back(pattern_bit(chain, pattern, k, lfsr));
        end
      end
      if ((PATTERNS + 1) * chain_length[chain] > cycles) begin
        cycles = (PATTERNS + 1) * chain_length[chain];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      held[chain] = scan_out[chain];
    end
    // Sample before each rising edge: what comes out at cycle t went in at cycle t - length
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] == clock) begin
          int  from;
          from = t - chain_length[chain];
          if (from >= 0 && from < stream[chain].size()) begin
            bit expected;
            expected = stream[chain][from] ^ chain_parity[chain];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
              if (errors[chain] == 0) begin
                $sformat(first_error[chain], "pattern %0d bit %0d: %b, expected %b",
                         from / chain_length[chain], from % chain_length[chain], scan_out[chain], expected);
              end
              errors[chain]++;
            end
          end
          scan_in[chain] = (t < stream[chain].size()) ? stream[chain][t] : bit'(t % 2);
        end else begin
          if (scan_out[chain] !== held[chain]) moved[chain]++;
          scan_in[chain] = bit'($urandom_range(1));
        end
      end
      pulse(clock);
    end
  endtask

  // TEST
  initial begin
    int  failed;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    scan_in = '0;
    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      moved[chain] = 0;
      first_error[chain] = "";
    end
    #(PERIOD_NS);
    flush(0);
    flush(1);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string  clock;
      string  verdict;
      string  line;
      string  parity;
      parity = chain_parity[chain] ? "inverting" : "non-inverting";
      clock = (chain_clock[chain] inside {0, 1}) ? clock_name[chain_clock[chain]] : "none";
      if (chain_clock[chain] inside {0, 1} && chain_length[chain] > 0 && errors[chain] == 0 && moved[chain] == 0
          && checked[chain] == PATTERNS * chain_length[chain]) begin
        verdict = "PASS";
      end else begin
        verdict = "FAIL";
        failed++;
      end
      line = $sformatf("scan chain %2d  clock %s  length %4d  bits checked %5d  %s  (%s, %0d errors, %0d moves while idle",
                       chain, clock, chain_length[chain], checked[chain], verdict, parity, errors[chain],
                       moved[chain]);
      if (errors[chain] != 0) begin
        line = {line, "; first at ", first_error[chain]};
      end
      $display("%s)", line);
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS: %0d chains", CHAINS);
      $finish;
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan flush failed");
    end
  end

endmodule
