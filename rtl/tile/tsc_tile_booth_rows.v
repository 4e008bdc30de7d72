// Booth radix-4 partial products of one coefficient at their weight in the output sum.
module tsc_tile_booth_rows #(
    parameter DATA_WIDTH = 39,
    parameter DIGITS     = 17,
    parameter OFFSET     = 0,
    parameter NEGATE     = 0,
    parameter WIDTH      = 73
) (
    input  [2*DIGITS-1:0]         coef,   // two's complement, sign-extended to an even width
    input  [DATA_WIDTH-1:0]       data,
    output [(DIGITS+1)*WIDTH-1:0] rows
);

    // Row i holds digit i times the data with its sign bit inverted, at
    // OFFSET + 2i, and the two's complement increment of digit i-1 two places
    // below that. Row DIGITS holds the increment of the last digit. The rows
    // add up to the product plus 2^(OFFSET+DATA_WIDTH+2i) for every digit,
    // which the output sum takes off again. tsc_tile_product_sum keeps a mask
    // of this layout.

    // DIGIT ENCODING
    wire [DIGITS-1:0] digit_one;
    wire [DIGITS-1:0] digit_two;
    wire [DIGITS-1:0] digit_neg;

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
            wire low;
            wire mid = coef[2*digit];
            wire high = coef[2*digit+1];
            wire negative = high & ~(mid & low);   // bits 111 are +0, without an increment

            if (digit == 0) begin : g_first
                assign low = 1'b0;
            end else begin : g_next
                assign low = coef[2*digit-1];
            end

            assign digit_one[digit] = mid ^ low;
            assign digit_two[digit] = (high & ~mid & ~low) | (~high & mid & low);

            // a negated product takes every nonzero digit with the other sign
            if (NEGATE) begin : g_negate
                assign digit_neg[digit] = (digit_one[digit] | digit_two[digit]) & ~negative;
            end else begin : g_keep
                assign digit_neg[digit] = negative;
            end
        end
    endgenerate

    // PARTIAL PRODUCTS
    wire [DATA_WIDTH:0] data_once = {data[DATA_WIDTH-1], data};
    wire [DATA_WIDTH:0] data_twice = {data, 1'b0};

    genvar row;
    generate
        for (row = 0; row < DIGITS; row = row + 1) begin : g_row
            wire [DATA_WIDTH:0] partial = ((data_once & {(DATA_WIDTH+1){digit_one[row]}})
                                        | (data_twice & {(DATA_WIDTH+1){digit_two[row]}}))
                                        ^ {(DATA_WIDTH+1){digit_neg[row]}};
            wire [WIDTH-1:0] product_bits = {{(WIDTH-DATA_WIDTH-1){1'b0}}, ~partial[DATA_WIDTH], partial[DATA_WIDTH-1:0]};

            if (row == 0) begin : g_first
                assign rows[row*WIDTH +: WIDTH] = product_bits << OFFSET;
            end else begin : g_next
                wire [WIDTH-1:0] increment = {{(WIDTH-1){1'b0}}, digit_neg[row-1]};
                assign rows[row*WIDTH +: WIDTH] = (product_bits << (OFFSET + 2*row)) | (increment << (OFFSET + 2*row - 2));
            end
        end
    endgenerate

    wire [WIDTH-1:0] last_increment = {{(WIDTH-1){1'b0}}, digit_neg[DIGITS-1]};

    assign rows[DIGITS*WIDTH +: WIDTH] = last_increment << (OFFSET + 2*DIGITS - 2);

endmodule
