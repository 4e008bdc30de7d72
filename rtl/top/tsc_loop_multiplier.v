// Two-stage pipelined 16 x 16 signed multiplier.
module tsc_loop_multiplier (
    input             clk,
    input      [15:0] a,
    input      [15:0] b,
    output reg [31:0] product
);

wire signed [15:0] a_signed = a;
wire signed [8:0]  b_low = {1'b0, b[7:0]};
wire signed [7:0]  b_high = b[15:8];
wire signed [24:0] low_next = a_signed * b_low;
wire signed [23:0] high_next = a_signed * b_high;

reg [24:0] low;
reg [23:0] high;

// PARTIAL PRODUCTS
always @(posedge clk) begin
    low <= low_next;
    high <= high_next;
end

// SUM
always @(posedge clk) begin
    product <= {high, 8'd0} + {{7{low[24]}}, low};
end

endmodule
