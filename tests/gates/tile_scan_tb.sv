`timescale 1ns/1ps

module tile_scan_tb;

  logic       clk = 0;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  wire  [15:0] out_data;
  logic       done;
  int         failures;
  int         longest;
  string      check;

  always #5 clk = ~clk;

  tsc_tile dut (
    .clk         (clk),
    .win_data    (132'd0),
    .coef_data   (83'd0),
    .coef_load   (1'b0),
    .coef_commit (1'b0),
    .out_data    (out_data),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shifter #(.FIRST(0), .COUNT(4)) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failures (failures),
    .longest  (longest)
  );

  initial begin
    if (!$value$plusargs("check=%s", check))
      check = "scan_tsc_tile";
    wait (done);
    if (failures == 0)
      $display("CHECK %s PASS 4/4 chains shift, longest %0d flops", check, longest);
    else begin
      $display("CHECK %s FAIL %0d/4 chains wrong, longest %0d flops", check, failures, longest);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
