// Carry-propagate output sum, rounded half to even and saturated to 16 bits.
module tsc_tile_output #(
    parameter [72:0]  BIAS     = 73'd0,   // constant that completes the Booth rows
    parameter integer SUM1_LOW = 20,      // lowest bit of S added in sum1
    parameter integer SUM2_LOW = 31,
    parameter integer SUM3_LOW = 42
) (
    input         clk,
    input  [72:0] total_sum,
    input  [72:0] total_carry,
    output [15:0] out_data
);

    // S = total_sum + total_carry + BIAS, modulo 2^73. Bits 72 to 53 of S are
    // the quotient, bit 52 the guard bit and the OR of bits 51 to 0 the sticky
    // bit of the division by 2^53.
    localparam integer MUL3_BITS = SUM1_LOW;
    localparam integer SUM1_BITS = SUM2_LOW - SUM1_LOW;
    localparam integer SUM2_BITS = SUM3_LOW - SUM2_LOW;
    localparam integer SUM3_BITS = 53 - SUM3_LOW;

    // The constant joins the carry-save pair first, so that every later stage
    // adds two words and passes on a single carry bit.
    wire [72:0] biased_sum;
    wire [72:0] biased_carry;

    tsc_tile_csa #(
        .WIDTH(73)
    ) u_bias (
        .a(total_sum),
        .b(total_carry),
        .c(BIAS),
        .sum(biased_sum),
        .carry(biased_carry)
    );

    // MUL3
    wire [MUL3_BITS:0] part_mul3 = {1'b0, biased_sum[MUL3_BITS-1:0]} + {1'b0, biased_carry[MUL3_BITS-1:0]};

    reg [72-SUM1_LOW:0] mul3_sum;
    reg [72-SUM1_LOW:0] mul3_carry;
    reg mul3_carry_in;
    reg mul3_sticky;

    always @(posedge clk) begin
        mul3_sum <= biased_sum[72:SUM1_LOW];
        mul3_carry <= biased_carry[72:SUM1_LOW];
        mul3_carry_in <= part_mul3[MUL3_BITS];
        mul3_sticky <= |part_mul3[MUL3_BITS-1:0];
    end

    // SUM1
    wire [SUM1_BITS:0] part_sum1 = {1'b0, mul3_sum[SUM1_BITS-1:0]} + {1'b0, mul3_carry[SUM1_BITS-1:0]}
                                 + {{SUM1_BITS{1'b0}}, mul3_carry_in};

    reg [72-SUM2_LOW:0] sum1_sum;
    reg [72-SUM2_LOW:0] sum1_carry;
    reg sum1_carry_in;
    reg sum1_sticky;

    always @(posedge clk) begin
        sum1_sum <= mul3_sum[72-SUM1_LOW:SUM1_BITS];
        sum1_carry <= mul3_carry[72-SUM1_LOW:SUM1_BITS];
        sum1_carry_in <= part_sum1[SUM1_BITS];
        sum1_sticky <= mul3_sticky | (|part_sum1[SUM1_BITS-1:0]);
    end

    // SUM2
    wire [SUM2_BITS:0] part_sum2 = {1'b0, sum1_sum[SUM2_BITS-1:0]} + {1'b0, sum1_carry[SUM2_BITS-1:0]}
                                 + {{SUM2_BITS{1'b0}}, sum1_carry_in};

    reg [72-SUM3_LOW:0] sum2_sum;
    reg [72-SUM3_LOW:0] sum2_carry;
    reg sum2_carry_in;
    reg sum2_sticky;

    always @(posedge clk) begin
        sum2_sum <= sum1_sum[72-SUM2_LOW:SUM2_BITS];
        sum2_carry <= sum1_carry[72-SUM2_LOW:SUM2_BITS];
        sum2_carry_in <= part_sum2[SUM2_BITS];
        sum2_sticky <= sum1_sticky | (|part_sum2[SUM2_BITS-1:0]);
    end

    // SUM3, up to the guard bit
    wire [SUM3_BITS:0] part_sum3 = {1'b0, sum2_sum[SUM3_BITS-1:0]} + {1'b0, sum2_carry[SUM3_BITS-1:0]}
                                 + {{SUM3_BITS{1'b0}}, sum2_carry_in};

    reg [19:0] sum3_sum;
    reg [19:0] sum3_carry;
    reg sum3_carry_in;
    reg sum3_guard;
    reg sum3_sticky;

    always @(posedge clk) begin
        sum3_sum <= sum2_sum[72-SUM3_LOW:SUM3_BITS];
        sum3_carry <= sum2_carry[72-SUM3_LOW:SUM3_BITS];
        sum3_carry_in <= part_sum3[SUM3_BITS];
        sum3_guard <= part_sum3[SUM3_BITS-1];
        sum3_sticky <= sum2_sticky | (|part_sum3[SUM3_BITS-2:0]);
    end

    // SUM4, the quotient rounded down
    reg [19:0] sum4_quotient;
    reg sum4_guard;
    reg sum4_sticky;

    always @(posedge clk) begin
        sum4_quotient <= sum3_sum + sum3_carry + {19'd0, sum3_carry_in};
        sum4_guard <= sum3_guard;
        sum4_sticky <= sum3_sticky;
    end

    // OUT
    wire round_up = sum4_guard & (sum4_sticky | sum4_quotient[0]);
    wire [20:0] rounded = {sum4_quotient[19], sum4_quotient} + {20'd0, round_up};
    wire above = ~rounded[20] & (|rounded[19:15]);
    wire below = rounded[20] & ~(&rounded[19:15]);
    wire [15:0] saturated = above ? 16'h7fff : below ? 16'h8000 : rounded[15:0];

    reg [15:0] out_sample;

    always @(posedge clk)
        out_sample <= saturated;

    assign out_data = out_sample;

endmodule
