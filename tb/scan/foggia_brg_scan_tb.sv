`timescale 1ns/10ps
// Scan shift testbench of the foggia_brg netlist
module foggia_brg_scan_tb #(
  parameter int CHAIN_COUNT = 16,
  parameter int MAX_CYCLES = 16384
);

  // shift mode, both clocks from one source
  localparam real SHIFT_PERIOD = 10.0;
  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  // In test mode the reset ports reach the registers directly, so they are held
  // released. The functional inputs are left open because no flop samples D while
  // scan_en is high.
  foggia_brg dut (
    .core_clk(clock),
    .fabric_clk(clock),
    .core_rst_n(1'b1),
    .fabric_rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain list and run length
  int length [CHAIN_COUNT];
  string clock_name [CHAIN_COUNT];
  int longest;
  int margin;
  int cycles;

  initial begin
    int value;
    string name;
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      clock_name[chain] = $value$plusargs($sformatf("clock%0d=%%s", chain), name) ? name : "unknown";
      longest = (value > longest) ? value : longest;
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 256;
    end
    cycles = longest + margin;
  end

  // Each chain gets its own xorshift sequence, so a chain that picks up another
  // chain's data cannot match by accident.
  logic [31:0] state [CHAIN_COUNT];
  logic [CHAIN_COUNT-1:0] sent [MAX_CYCLES];
  logic [CHAIN_COUNT-1:0] seen [MAX_CYCLES];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Shift. scan_out is sampled at the falling edge before the next input is
  // applied, so a chain of length L returns the bit sent L cycles earlier.
  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
    end
    #1;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Two idle edges let every clock gate latch its enable before the first shift.
    repeat (2) @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[cycle][chain] = state[chain][0];
      end
      scan_in = sent[cycle];
    end
    @(negedge clock);
    check_chains();
    $finish;
  end

  // Expected output of a chain whose flops invert from SI to QN
  function automatic logic expected(int chain, int delay, int cycle);
    return sent[cycle - delay][chain] ^ logic'(delay % 2);
  endfunction

  // The delay and polarity that explain the observed tail, for the message
  function automatic string diagnose(int chain);
    int window = margin / 2;
    for (int delay = 0; delay + window <= cycles; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int cycle = cycles - window; cycle < cycles; cycle++) begin
          if (seen[cycle][chain] != (sent[cycle - delay][chain] ^ logic'(flip))) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          return $sformatf("output matches a delay of %0d cycles, %s", delay,
                           flip ? "inverted" : "not inverted");
        end
      end
    end
    for (int cycle = cycles - window + 1; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] != seen[cycle - 1][chain]) begin
        return "output toggles but matches no delay of the chain's input";
      end
    end
    return $sformatf("output stuck at %b", seen[cycles - 1][chain]);
  endfunction

  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int first_mismatch = -1;
      int compared = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        compared++;
        if (seen[cycle][chain] != expected(chain, length[chain], cycle)) begin
          first_mismatch = cycle;
          break;
        end
      end
      if (first_mismatch < 0) begin
        $display("chain %2d %-10s length %4d %s PASS, %0d bits compared", chain, clock_name[chain],
                 length[chain], (length[chain] % 2) ? "inverting" : "in phase ", compared);
      end else begin
        failed++;
        $display("chain %2d %-10s length %4d %s FAIL at cycle %0d, scan_out %b where %b was expected, %s",
                 chain, clock_name[chain], length[chain], (length[chain] % 2) ? "inverting" : "in phase ", first_mismatch,
                 seen[first_mismatch][chain], expected(chain, length[chain], first_mismatch),
                 diagnose(chain));
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shifted over %0d cycles", CHAIN_COUNT, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains did not shift as listed", failed, CHAIN_COUNT);
    end
  endtask

endmodule
