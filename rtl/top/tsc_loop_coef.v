// Coefficient unit: skew snapshot, products and the broadcast to the tiles.
module tsc_loop_coef #(
    parameter LANES = 16
) (
    input                   clk,
    input                   rst,
    input  [7:0]            phase,
    input                   sample_edge,
    input                   coef_window,
    input  [16*LANES-1:0]   skew,
    output reg [82:0]       coef_data,
    output reg [LANES-1:0]  coef_load,
    output reg              coef_commit
);

// The snapshot is taken at edge +65, one lane turned so that lane LANES-1
// comes first. Every odd edge of the window turns it by one lane, and the
// operands alternate between s_K * s_K (even edge) and s_K * s_(K+1) (odd).
// Tile K is sent at edge +72+2K with s_K two places behind the head.
localparam FIRST_LOAD = 72;
localparam [7:0] COMMIT = 245;

reg  [15:0] snapshot [0:LANES-1];
reg  [15:0] operand_a;
reg  [15:0] operand_b;
reg  [31:0] square;
reg  [31:0] previous_cross;

wire [31:0] product;
wire [32:0] product_wide = {product[31], product};
wire [32:0] previous_wide = {previous_cross[31], previous_cross};
wire [33:0] square_wide = {{2{square[31]}}, square};
wire [33:0] c2 = {product_wide, 1'b0} + {previous_wide, 1'b0} - square_wide;
wire [32:0] c3 = product_wide - previous_wide;
wire [15:0] c1 = snapshot[LANES-2];

integer k;

// SKEW SNAPSHOT
always @(posedge clk) begin
    for (k = 0; k < LANES; k = k + 1) begin
        if (sample_edge)
            snapshot[k] <= skew[16*((k + LANES - 1) % LANES)+:16];
        else if (coef_window && phase[0])
            snapshot[k] <= snapshot[(k + 1) % LANES];
    end
end

// MULTIPLIER
always @(posedge clk) begin
    if (coef_window) begin
        operand_a <= snapshot[0];
        operand_b <= phase[0] ? snapshot[1] : snapshot[0];
    end
end

tsc_loop_multiplier u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
);

always @(posedge clk) begin
    square <= product;
    previous_cross <= square;
end

// BROADCAST
always @(posedge clk) begin
    coef_data <= {c3, c2, c1};
end

always @(posedge clk) begin
    if (rst)
        coef_commit <= 1'b0;
    else
        coef_commit <= (phase == COMMIT);
end

genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_load
        localparam [7:0] LOAD_EDGE = FIRST_LOAD + 2 * lane;

        always @(posedge clk) begin
            if (rst)
                coef_load[lane] <= 1'b0;
            else
                coef_load[lane] <= (phase == LOAD_EDGE);
        end
    end
endgenerate

endmodule
