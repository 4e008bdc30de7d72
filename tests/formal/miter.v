// Miter of the skew loop as checked in (gold) against a mutant copy (gate).
module tsc_loop_miter #(
    parameter LANES = 16,
    parameter TILE_LOADS = 0
) (
    input                   clk,
    input                   rst,
    input                   out_valid,
    input  [16*LANES-1:0]   out_data,
    input                   loop_en,
    input  [4:0]            step,
    input                   skew_wr,
    input  [3:0]            skew_wr_index,
    input  [15:0]           skew_wr_data
);

reg init = 1'b1;

always @(posedge clk)
    init <= 1'b0;

// Reset is asserted in the first cycle and free after it.
always @* begin
    if (init)
        assume (rst);
end

wire [16*LANES-1:0] gold_skew,         gate_skew;
wire [25*LANES-1:0] gold_corr,         gate_corr;
wire [15:0]         gold_update_count, gate_update_count;
wire                gold_last_ok,      gate_last_ok;
wire [82:0]         gold_coef_data,    gate_coef_data;
wire [LANES-1:0]    gold_coef_load,    gate_coef_load;
wire                gold_coef_commit,  gate_coef_commit;

gold_tsc_loop #(
    .LANES (LANES)
) gold (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .loop_en       (loop_en),
    .step          (step),
    .skew_wr       (skew_wr),
    .skew_wr_index (skew_wr_index),
    .skew_wr_data  (skew_wr_data),
    .skew          (gold_skew),
    .corr          (gold_corr),
    .update_count  (gold_update_count),
    .last_ok       (gold_last_ok),
    .coef_data     (gold_coef_data),
    .coef_load     (gold_coef_load),
    .coef_commit   (gold_coef_commit)
);

gate_tsc_loop #(
    .LANES (LANES)
) gate (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .loop_en       (loop_en),
    .step          (step),
    .skew_wr       (skew_wr),
    .skew_wr_index (skew_wr_index),
    .skew_wr_data  (skew_wr_data),
    .skew          (gate_skew),
    .corr          (gate_corr),
    .update_count  (gate_update_count),
    .last_ok       (gate_last_ok),
    .coef_data     (gate_coef_data),
    .coef_load     (gate_coef_load),
    .coef_commit   (gate_coef_commit)
);

always @* begin
    out_skew:         assert (gold_skew == gate_skew);
    out_corr:         assert (gold_corr == gate_corr);
    out_update_count: assert (gold_update_count == gate_update_count);
    out_last_ok:      assert (gold_last_ok == gate_last_ok);
    out_coef_load:    assert (gold_coef_load == gate_coef_load);
    out_coef_commit:  assert (gold_coef_commit == gate_coef_commit);
    // With TILE_LOADS, coef_data counts only in the cycles in which the top hands it to a tile.
    if (!TILE_LOADS || (!rst && gold_coef_load != {LANES{1'b0}})) begin
        out_coef_data: assert (gold_coef_data == gate_coef_data);
    end
end

endmodule
