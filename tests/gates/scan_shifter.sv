`timescale 1ns/1ps

module scan_shifter #(
  parameter int FIRST = 0,
  parameter int COUNT = 1,
  parameter int MAX_BITS = 16384
) (
  input  logic             clk,
  output logic [COUNT-1:0] scan_in,
  input  logic [COUNT-1:0] scan_out,
  output logic             done,
  output int               failures,
  output int               longest
);

  int  expected_length [COUNT];
  int  expected_parity [COUNT];
  int  learnt_length [COUNT];
  int  learnt_parity [COUNT];
  int  errors [COUNT];
  bit  pattern [COUNT][MAX_BITS];
  int  bits;
  int  cycles;
  bit  ready;

  initial begin
    done = 0;
    failures = 0;
    scan_in = 'x;
    ready = 1;

    // EXPECTED CHAINS
    longest = 0;
    for (int i = 0; i < COUNT; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", FIRST + i), expected_length[i]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", FIRST + i), expected_parity[i])) begin
        $display("chain %0d: no expected length or parity", FIRST + i);
        ready = 0;
      end
      if (expected_length[i] > longest)
        longest = expected_length[i];
    end
    bits = longest + 64;
    cycles = bits + longest + 4;
    if (!ready || bits > MAX_BITS) begin
      $display("chains %0d to %0d: cannot run (%0d bits, at most %0d)", FIRST, FIRST + COUNT - 1, bits, MAX_BITS);
      failures = COUNT;
      done = 1;
    end
    else begin
      for (int i = 0; i < COUNT; i++) begin
        for (int t = 0; t < bits; t++)
          pattern[i][t] = $urandom_range(1);
        learnt_length[i] = -1;
        learnt_parity[i] = -1;
        errors[i] = 0;
      end

      // SHIFT
      // The input for edge t is set at the falling edge before it, and its value leaves a chain of L flops
      // at the falling edge after edge t + L - 1, so it is read L cycles after it was set. The inputs stay
      // unknown until the pattern starts, so the first known output marks the length of the chain.
      for (int t = 0; t < cycles; t++) begin
        @(negedge clk);
        for (int i = 0; i < COUNT; i++) begin
          int length;
          logic value;
          length = expected_length[i];
          value = scan_out[i];
          if (learnt_length[i] < 0 && !$isunknown(value)) begin
            learnt_length[i] = t;
            if (t < bits)
              learnt_parity[i] = value ^ pattern[i][0];
          end
          if (t >= length && t < length + bits)
            if ($isunknown(value) || value !== (pattern[i][t - length] ^ expected_parity[i][0]))
              errors[i]++;
          scan_in[i] = t < bits ? pattern[i][t] : 1'b0;
        end
      end

      // RESULTS
      for (int i = 0; i < COUNT; i++) begin
        if (learnt_length[i] != expected_length[i] || learnt_parity[i] != expected_parity[i] || errors[i] != 0)
          failures++;
        $display("chain %0d: length %0d (netlist %0d), parity %0d (netlist %0d), %0d of %0d bits wrong",
                 FIRST + i, learnt_length[i], expected_length[i], learnt_parity[i], expected_parity[i],
                 errors[i], bits);
      end
      done = 1;
    end
  end

endmodule
