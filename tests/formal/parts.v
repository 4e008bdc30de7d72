// Miters of the tile and of the top, each against a second copy of itself.
module tsc_tile_miter #(
    parameter COEF_FREE = 0
) (
    input          clk,
    input  [131:0] win_data,
    input  [82:0]  coef_data,
    input  [82:0]  coef_data_other,
    input          coef_load,
    input          coef_commit,
    input  [3:0]   scan_in
);

// High until the first edge. Nothing here reads it, but parts.py builds the equal start state from it.
(* keep *) reg init = 1'b1;

always @(posedge clk)
    init <= 1'b0;

// The second copy sees other coefficient data whenever coef_load is low.
wire [82:0] gate_coef_data = (coef_load && !COEF_FREE) ? coef_data : coef_data_other;

wire [15:0] gold_out_data, gate_out_data;
wire [3:0]  gold_scan_out, gate_scan_out;

tsc_tile gold (
    .clk         (clk),
    .win_data    (win_data),
    .coef_data   (coef_data),
    .coef_load   (coef_load),
    .coef_commit (coef_commit),
    .out_data    (gold_out_data),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (gold_scan_out)
);

tsc_tile gate (
    .clk         (clk),
    .win_data    (win_data),
    .coef_data   (gate_coef_data),
    .coef_load   (coef_load),
    .coef_commit (coef_commit),
    .out_data    (gate_out_data),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (gate_scan_out)
);

always @* begin
    out_data: assert (gold_out_data == gate_out_data);
    scan_out: assert (gold_scan_out == gate_scan_out);
end

endmodule

module tsc_top_miter #(
    parameter LANES = 16
) (
    input                   clk,
    input                   rst_n,
    input                   adc_valid,
    input  [12*LANES-1:0]   adc_data,
    input                   dac_in_valid,
    input  [255:0]          dac_in_data,
    input                   pclk,
    input                   presetn,
    input                   psel,
    input                   penable,
    input                   pwrite,
    input  [11:0]           paddr,
    input  [31:0]           pwdata,
    input  [8:0]            scan_in
);

// Start flags for parts.py, one for each clock, high until that clock's first edge.
(* keep *) reg init_clk = 1'b1;
(* keep *) reg init_pclk = 1'b1;

always @(posedge clk)
    init_clk <= 1'b0;

always @(posedge pclk)
    init_pclk <= 1'b0;

wire                gold_ddc_valid,     gate_ddc_valid;
wire [16*LANES-1:0] gold_ddc_data,      gate_ddc_data;
wire                gold_dac_out_valid, gate_dac_out_valid;
wire [255:0]        gold_dac_out_data,  gate_dac_out_data;
wire [31:0]         gold_prdata,        gate_prdata;
wire                gold_pready,        gate_pready;
wire                gold_pslverr,       gate_pslverr;
wire [8:0]          gold_scan_out,      gate_scan_out;

tsc_top #(
    .LANES (LANES)
) gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .ddc_valid     (gold_ddc_valid),
    .ddc_data      (gold_ddc_data),
    .dac_in_valid  (dac_in_valid),
    .dac_in_data   (dac_in_data),
    .dac_out_valid (gold_dac_out_valid),
    .dac_out_data  (gold_dac_out_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (gold_prdata),
    .pready        (gold_pready),
    .pslverr       (gold_pslverr),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (gold_scan_out)
);

tsc_top #(
    .LANES (LANES)
) gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .ddc_valid     (gate_ddc_valid),
    .ddc_data      (gate_ddc_data),
    .dac_in_valid  (dac_in_valid),
    .dac_in_data   (dac_in_data),
    .dac_out_valid (gate_dac_out_valid),
    .dac_out_data  (gate_dac_out_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (gate_prdata),
    .pready        (gate_pready),
    .pslverr       (gate_pslverr),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (gate_scan_out)
);

always @* begin
    out_ddc_valid:     assert (gold_ddc_valid == gate_ddc_valid);
    out_ddc_data:      assert (gold_ddc_data == gate_ddc_data);
    out_dac_out_valid: assert (gold_dac_out_valid == gate_dac_out_valid);
    out_dac_out_data:  assert (gold_dac_out_data == gate_dac_out_data);
    out_prdata:        assert (gold_prdata == gate_prdata);
    out_pready:        assert (gold_pready == gate_pready);
    out_pslverr:       assert (gold_pslverr == gate_pslverr);
    out_scan_out:      assert (gold_scan_out == gate_scan_out);
end

endmodule
