module scan_shift_tb;

  `include "chains.svh"

  localparam int CORE_CHAINS = 8;
  localparam int EXTRA_BITS = 128;

  function automatic int longest_chain();
    int longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = CHAIN_LENGTH[i] > longest ? CHAIN_LENGTH[i] : longest;
    end
    return longest;
  endfunction

  localparam int CYCLES = 2 * longest_chain() + EXTRA_BITS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs only reach D, which scan_en deselects
  rcu dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks, 10 ns each, ring clock offset from the core clock
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  int unsigned state [CHAINS];
  bit pattern [CHAINS][CYCLES];
  int cycle [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  bit done [CHAINS];
  int finished = 0;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h1234_5677 ^ (i * 32'h9e37_79b9);
      done[i] = CHAIN_LENGTH[i] < 0;
      finished += int'(done[i]);
    end
  end

  // Each step compares scan_out with the bit sent in exactly the chain's length earlier, then sends the next bit.
  // Steps run on the falling edge, so both settle between rising edges.
  function automatic void step(int i);
    int length = CHAIN_LENGTH[i];
    bit next;
    if (done[i]) begin
      return;
    end
    if (cycle[i] == 2 * length + EXTRA_BITS) begin
      done[i] = 1'b1;
      finished++;
      return;
    end
    if (cycle[i] >= length) begin
      compared[i]++;
      if (scan_out[i] != (pattern[i][cycle[i] - length] ^ CHAIN_PARITY[i])) begin
        mismatches[i]++;
        if (mismatches[i] <= 3) begin
          $display("chain %0d: bit %0d came out wrong", i, cycle[i] - length);
        end
      end
    end
    state[i] ^= state[i] << 13;
    state[i] ^= state[i] >> 17;
    state[i] ^= state[i] << 5;
    next = state[i][0];
    pattern[i][cycle[i]] = next;
    scan_in[i] = next;
    cycle[i]++;
  endfunction

  always @(negedge clk) begin
    for (int i = 0; i < CORE_CHAINS; i++) begin
      step(i);
    end
  end

  always @(negedge ring_clk) begin
    for (int i = CORE_CHAINS; i < CHAINS; i++) begin
      step(i);
    end
  end

  // results
  initial begin
    int failed = 0;
    wait (finished == CHAINS);
    for (int i = 0; i < CHAINS; i++) begin
      if (CHAIN_LENGTH[i] < 0) begin
        $display("chain %0d  not traced", i);
        failed++;
      end else begin
        $display("chain %0d  length %0d  parity %0d  bits %0d  mismatches %0d",
                 i, CHAIN_LENGTH[i], CHAIN_PARITY[i], compared[i], mismatches[i]);
        failed += int'(mismatches[i] != 0 || compared[i] < CHAIN_LENGTH[i] + EXTRA_BITS);
      end
    end
    $display("SHIFT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

  initial begin
    #((CYCLES + 10) * 10);
    $display("SHIFT FAIL: time-out");
    $finish;
  end

endmodule
