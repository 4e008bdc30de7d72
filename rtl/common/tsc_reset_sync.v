// Two-flop synchronizer that turns an active-low reset pin into a synchronous active-high reset.
module tsc_reset_sync (
    input  clk,
    input  rst_n,
    output rst
);

reg sync1;
reg sync2;

always @(posedge clk) begin
    sync1 <= rst_n;
    sync2 <= sync1;
end

assign rst = !sync2;

endmodule
