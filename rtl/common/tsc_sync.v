// Two-flop synchronizer for a single control bit.
module tsc_sync (
    input  clk,
    input  d,
    output q
);

reg sync_stage1;
reg sync_stage2;

always @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
end

assign q = sync_stage2;

endmodule
