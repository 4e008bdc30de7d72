`timescale 1ns/1ps

module top_scan_tb;

  logic         clk = 0;
  logic         pclk = 0;
  wire  [8:0]   scan_in;
  wire  [8:0]   scan_out;
  wire          ddc_valid;
  wire  [255:0] ddc_data;
  wire          dac_out_valid;
  wire  [255:0] dac_out_data;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         core_done;
  logic         apb_done;
  int           core_failures;
  int           apb_failures;
  int           core_longest;
  int           apb_longest;
  string        check;

  // CLOCKS
  // Both clocks shift at 10 ns. They are asynchronous in function, so pclk is set off by a quarter period.
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  // DEVICE UNDER TEST
  // The resets stay released and every functional input is held low.
  tsc_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .adc_valid     (1'b0),
    .adc_data      (192'd0),
    .ddc_valid     (ddc_valid),
    .ddc_data      (ddc_data),
    .dac_in_valid  (1'b0),
    .dac_in_data   (256'd0),
    .dac_out_valid (dac_out_valid),
    .dac_out_data  (dac_out_data),
    .pclk          (pclk),
    .presetn       (1'b1),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAINS
  scan_shifter #(.FIRST(0), .COUNT(8)) u_core (
    .clk      (clk),
    .scan_in  (scan_in[7:0]),
    .scan_out (scan_out[7:0]),
    .done     (core_done),
    .failures (core_failures),
    .longest  (core_longest)
  );

  scan_shifter #(.FIRST(8), .COUNT(1)) u_apb (
    .clk      (pclk),
    .scan_in  (scan_in[8]),
    .scan_out (scan_out[8]),
    .done     (apb_done),
    .failures (apb_failures),
    .longest  (apb_longest)
  );

  // VERDICT
  initial begin
    int failures;
    if (!$value$plusargs("check=%s", check))
      check = "scan_tsc_top";
    wait (core_done && apb_done);
    failures = core_failures + apb_failures;
    if (failures == 0)
      $display("CHECK %s PASS 9/9 chains shift, longest %0d flops on clk, %0d on pclk", check, core_longest,
               apb_longest);
    else begin
      $display("CHECK %s FAIL %0d/9 chains wrong, longest %0d flops on clk, %0d on pclk", check, failures,
               core_longest, apb_longest);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
