`timescale 1ns/1ps

module top_reset_tb;

  localparam int RESET_CYCLES = 64;     // core reset, clk cycles
  localparam int APB_RESET_CYCLES = 4;  // APB reset, pclk periods
  localparam int RUN_CYCLES = 600;      // clk cycles after the release
  localparam int ACCESS_LIMIT = 16;     // pclk cycles of wait state before an access counts as hung

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_STEP = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5453_4301;

  logic         clk = 0;
  logic         pclk = 0;
  logic         core_reset_n;
  logic         apb_reset_n;
  wire          rst_n;
  wire          presetn;
  logic         adc_valid;
  logic [191:0] adc_data;
  wire          ddc_valid;
  wire  [255:0] ddc_data;
  logic         dac_in_valid;
  logic [255:0] dac_in_data;
  wire          dac_out_valid;
  wire  [255:0] dac_out_data;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [8:0]   scan_out;
  string        check;
  string        left_unknown;

  // CLOCKS
  // clk runs at its functional period, rounded to the picosecond, and pclk is set off from it.
  always #0.370 clk = ~clk;
  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  // An input named by +leave_x= is never driven, to show that the check sees what it leaves unknown.
  assign rst_n = left_unknown == "rst_n" ? 1'bx : core_reset_n;
  assign presetn = left_unknown == "presetn" ? 1'bx : apb_reset_n;

  tsc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .ddc_valid     (ddc_valid),
    .ddc_data      (ddc_data),
    .dac_in_valid  (dac_in_valid),
    .dac_in_data   (dac_in_data),
    .dac_out_valid (dac_out_valid),
    .dac_out_data  (dac_out_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // MONITORS
  // Every output but scan_out is judged from the release of the resets on. With scan_en low, scan_out shows the
  // last flop of each chain, and the interface gives it no value outside shift.
  bit    judging;
  bit    in_access;
  int    samples;
  int    unknown [string];
  int    wrong [string];
  int    first_unknown [string];
  int    scan_unknown;
  int    reads_done;
  int    read_errors;

  function automatic void judge(string name, logic [255:0] value, int width, logic [255:0] expected, bit compare);
    logic [255:0] mask;
    mask = (256'd1 << width) - 1;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      wrong[name] = 0;
    end
    if ($isunknown(value & mask)) begin
      if (unknown[name] == 0)
        first_unknown[name] = samples;
      unknown[name]++;
    end
    else if (compare && (value & mask) != (expected & mask))
      wrong[name]++;
  endfunction

  always @(negedge clk) begin
    if (judging) begin
      samples++;
      judge("ddc_valid", ddc_valid, 1, 0, 1);
      judge("ddc_data", ddc_data, 256, 0, 0);
      judge("dac_out_valid", dac_out_valid, 1, 0, 1);
      judge("dac_out_data", dac_out_data, 256, 0, 0);
      if ($isunknown(scan_out))
        scan_unknown++;
    end
  end

  always @(negedge pclk) begin
    if (judging) begin
      judge("pready", pready, 1, 0, !in_access);
      judge("pslverr", pslverr, 1, 0, 0);
      judge("prdata", prdata, 32, 0, !in_access);
    end
  end

  // APB
  task automatic read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    int waits;
    @(posedge pclk);
    #1;
    psel = 1;
    penable = 0;
    pwrite = 0;
    paddr = address;
    @(posedge pclk);
    #1;
    penable = 1;
    in_access = 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1 || waits == ACCESS_LIMIT)
        break;
      waits++;
    end
    if (pready !== 1'b1 || pslverr !== 1'b0 || (prdata & mask) !== (expected & mask)) begin
      read_errors++;
      $display("read of 0x%03h: pready %b, pslverr %b, prdata 0x%08h, expected 0x%08h under mask 0x%08h",
               address, pready, pslverr, prdata, expected, mask);
    end
    reads_done++;
    #1;
    psel = 0;
    penable = 0;
    in_access = 0;
  endtask

  // RESET AND RUN
  initial begin
    int pclk_edges;
    int failures;
    int total_unknown;
    int total_wrong;
    string detail;

    if (!$value$plusargs("check=%s", check))
      check = "reset_tsc_top";
    if (!$value$plusargs("leave_x=%s", left_unknown))
      left_unknown = "";
    core_reset_n = 0;
    apb_reset_n = 0;
    adc_valid = 0;
    adc_data = '0;
    dac_in_valid = 0;
    dac_in_data = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;

    // Both resets are held for the longer of their minimum lengths, 64 clk cycles against 4 pclk periods.
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (APB_RESET_CYCLES) @(posedge pclk);
    join
    #0.1;
    core_reset_n = 1;
    apb_reset_n = 1;
    judging = 1;

    fork
      begin
        repeat (RUN_CYCLES) begin
          @(posedge clk);
          #0.1;
          adc_data = {6{$urandom}};
          dac_in_data = {8{$urandom}};
        end
      end
      begin
        repeat (20) @(posedge pclk);
        read(REG_ID, ID_VALUE, 32'hffff_ffff);
        read(REG_STATUS, 32'h0, 32'h1);
        read(REG_CTRL, 32'h0, 32'hffff_ffff);
        read(REG_STEP, 32'd12, 32'hffff_ffff);
      end
    join

    // VERDICT
    failures = 0;
    total_unknown = 0;
    total_wrong = 0;
    foreach (unknown[name]) begin
      total_unknown += unknown[name];
      total_wrong += wrong[name];
      $display("%s: %0d unknown, %0d wrong samples%s", name, unknown[name], wrong[name],
               unknown[name] ? $sformatf(", first in clk cycle %0d after the release", first_unknown[name]) : "");
    end
    $display("scan_out: an unknown bit in %0d of %0d clk samples (chain outputs, not judged)", scan_unknown, samples);
    if (reads_done != 4)
      read_errors++;
    detail = $sformatf("unknown samples over %0d clk cycles after reset, %0d wrong, %0d of 4 reads wrong",
                       samples, total_wrong, read_errors);
    if (total_unknown == 0 && total_wrong == 0 && read_errors == 0)
      $display("CHECK %s PASS %0d %s", check, total_unknown, detail);
    else begin
      $display("CHECK %s FAIL %0d %s", check, total_unknown, detail);
      $error("outputs unknown or wrong after reset");
    end
    $finish;
  end

endmodule
