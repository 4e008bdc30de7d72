// Reconstruction tile correcting one sample per cycle from its 11-sample window.
module tsc_tile (
    input          clk,
    input  [131:0] win_data,
    input  [82:0]  coef_data,
    input          coef_load,
    input          coef_commit,
    output [15:0]  out_data,
    input          scan_en,
    input  [3:0]   scan_in,
    output [3:0]   scan_out
);

    // scan chains are stitched after placement
    assign scan_out = 4'b0000;

    // PRODUCT WEIGHTS
    // Bit offsets of the products in the output sum S (scale 2^-57). D1
    // arrives divided by 8, so -c1 D1 at 2^17 is taken as -c1 (D1/8) at 2^20.
    localparam integer P1_DATA = 35;
    localparam integer P1_DIGITS = 8;
    localparam integer P1_OFFSET = 20;
    localparam integer P2_DATA = 39;
    localparam integer P2_DIGITS = 17;
    localparam integer P2_OFFSET = 0;
    localparam integer P3_DATA = 26;
    localparam integer P3_DIGITS = 17;
    localparam integer P3_OFFSET = 13;

    // Sum of the -2^(offset+data+2i) terms that the inverted sign bits of the
    // Booth rows leave out, modulo 2^73.
    function [72:0] booth_bias;
        input integer offset;
        input integer data_width;
        input integer digits;
        integer digit;
        reg [72:0] total;
        begin
            total = 73'd0;
            for (digit = 0; digit < digits; digit = digit + 1)
                if (offset + data_width + 2*digit < 73)
                    total = total + (73'd1 << (offset + data_width + 2*digit));
            booth_bias = ~total + 73'd1;
        end
    endfunction

    localparam [72:0] BIAS = booth_bias(P1_OFFSET, P1_DATA, P1_DIGITS)
                           + booth_bias(P2_OFFSET, P2_DATA, P2_DIGITS)
                           + booth_bias(P3_OFFSET, P3_DATA, P3_DIGITS);

    // WIN
    reg [131:0] win_samples;

    always @(posedge clk)
        win_samples <= win_data;

    // HB1, HB2
    wire [99:0] midpoints;
    wire [35:0] samples;

    tsc_tile_halfband u_halfband (
        .clk(clk),
        .window(win_samples),
        .midpoints(midpoints),
        .samples(samples)
    );

    // SUB1, SUB2
    wire [25:0] e;
    wire [34:0] d1_eighth;
    wire [38:0] d2;
    wire [11:0] center;

    tsc_tile_subfilter u_subfilter (
        .clk(clk),
        .midpoints(midpoints),
        .samples(samples),
        .e(e),
        .d1_eighth(d1_eighth),
        .d2(d2),
        .center(center)
    );

    // COEFFICIENTS
    wire [15:0] c1;
    wire [33:0] c2;
    wire [32:0] c3;

    tsc_tile_coef u_coef (
        .clk(clk),
        .coef_data(coef_data),
        .coef_load(coef_load),
        .coef_commit(coef_commit),
        .c1(c1),
        .c2(c2),
        .c3(c3)
    );

    // MUL1, MUL2
    wire [72:0] total_sum;
    wire [72:0] total_carry;

    tsc_tile_product_sum #(
        .P1_DATA(P1_DATA),
        .P1_DIGITS(P1_DIGITS),
        .P1_OFFSET(P1_OFFSET),
        .P2_DATA(P2_DATA),
        .P2_DIGITS(P2_DIGITS),
        .P2_OFFSET(P2_OFFSET),
        .P3_DATA(P3_DATA),
        .P3_DIGITS(P3_DIGITS),
        .P3_OFFSET(P3_OFFSET),
        .LEVELS_MUL1(2),
        .LEVELS_MUL2(7)
    ) u_product_sum (
        .clk(clk),
        .coef_p1(c1),
        .coef_p2(c2),
        .coef_p3({c3[32], c3}),
        .data_p1(d1_eighth),
        .data_p2(d2),
        .data_p3(e),
        .center(center),
        .total_sum(total_sum),
        .total_carry(total_carry)
    );

    // MUL3, SUM1 TO SUM4, OUT
    tsc_tile_output #(
        .BIAS(BIAS),
        .SUM1_LOW(20),
        .SUM2_LOW(31),
        .SUM3_LOW(42)
    ) u_output (
        .clk(clk),
        .total_sum(total_sum),
        .total_carry(total_carry),
        .out_data(out_data)
    );

endmodule
