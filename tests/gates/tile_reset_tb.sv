`timescale 1ns/1ps

module tile_reset_tb;

  localparam int CLEAR_CYCLES = 64;  // core reset, clk cycles
  localparam int RUN_CYCLES = 400;   // clk cycles after the clearing
  localparam int LATENCY = 12;       // window edge to out_data edge

  logic         clk = 0;
  logic [131:0] win_data;
  logic [82:0]  coef_data;
  logic         coef_load;
  logic         coef_commit;
  wire  [15:0]  out_data;
  wire  [3:0]   scan_out;
  string        check;
  string        left_unknown;

  always #0.370 clk = ~clk;

  tsc_tile dut (
    .clk         (clk),
    .win_data    (win_data),
    .coef_data   (coef_data),
    .coef_load   (coef_load),
    .coef_commit (coef_commit),
    .out_data    (out_data),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // The tile has no reset. While the core is in reset the top loads and commits zero coefficients on every
  // edge and feeds zero windows, and that is what clears it here. With zero coefficients a tile passes
  // the centre sample x(m) through as 16 x(m).
  logic signed [15:0] expected [$];
  int cycle;
  int judged;
  int unknown;
  int wrong;
  int first_unknown;

  initial begin
    if (!$value$plusargs("check=%s", check))
      check = "reset_tsc_tile";
    if (!$value$plusargs("leave_x=%s", left_unknown))
      left_unknown = "";
    unknown = 0;
    wrong = 0;
    judged = 0;
    first_unknown = -1;

    for (cycle = 0; cycle < CLEAR_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);

      // CHECK
      // The window set at this falling edge is sampled at the next rising edge, and its result is read
      // at the falling edge after the rising edge LATENCY later.
      if (expected.size() > LATENCY) begin
        logic signed [15:0] value;
        value = expected.pop_front();
        if (cycle >= CLEAR_CYCLES) begin
          judged++;
          if ($isunknown(out_data)) begin
            if (unknown == 0)
              first_unknown = cycle - CLEAR_CYCLES;
            unknown++;
          end
          else if ($signed(out_data) != value)
            wrong++;
        end
      end

      // DRIVE
      if (cycle < CLEAR_CYCLES) begin
        win_data = '0;
        coef_data = left_unknown == "coef_data" ? 'x : '0;
        coef_load = 1;
        coef_commit = 1;
      end
      else begin
        win_data = {5{$urandom}};
        coef_data = {3{$urandom}};
        coef_load = 0;
        coef_commit = 0;
      end
      expected.push_back($signed(win_data[71:60]) * 16);
    end

    // VERDICT
    $display("out_data: %0d unknown, %0d wrong of %0d samples after the clearing%s", unknown, wrong, judged,
             unknown ? $sformatf(", first unknown at cycle %0d", first_unknown) : "");
    if (judged > 0 && unknown == 0 && wrong == 0)
      $display("CHECK %s PASS %0d unknown samples of out_data over %0d cycles after the clearing, %0d wrong", check,
               unknown, judged, wrong);
    else begin
      $display("CHECK %s FAIL %0d unknown samples of out_data over %0d cycles after the clearing, %0d wrong", check,
               unknown, judged, wrong);
      $error("tile output unknown or wrong after the clearing");
    end
    $finish;
  end

endmodule
