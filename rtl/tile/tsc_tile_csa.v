// Word-wide 3:2 carry-save compressor.
module tsc_tile_csa #(
    parameter WIDTH = 8
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input  [WIDTH-1:0] c,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

    // the carry out of the top bit is dropped, so the pair is exact modulo 2^WIDTH
    wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                              | (a[WIDTH-2:0] & c[WIDTH-2:0])
                              | (b[WIDTH-2:0] & c[WIDTH-2:0]);

    assign sum = a ^ b ^ c;
    assign carry = {majority, 1'b0};

endmodule
