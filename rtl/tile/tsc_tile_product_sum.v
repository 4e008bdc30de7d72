// Sample and the three Booth products summed in one pipelined carry-save tree.
module tsc_tile_product_sum #(
    parameter P1_DATA     = 35,
    parameter P1_DIGITS   = 8,
    parameter P1_OFFSET   = 20,
    parameter P2_DATA     = 39,
    parameter P2_DIGITS   = 17,
    parameter P2_OFFSET   = 0,
    parameter P3_DATA     = 26,
    parameter P3_DIGITS   = 17,
    parameter P3_OFFSET   = 13,
    parameter LEVELS_MUL1 = 2,
    parameter LEVELS_MUL2 = 7
) (
    input                    clk,
    input  [2*P1_DIGITS-1:0] coef_p1,
    input  [2*P2_DIGITS-1:0] coef_p2,
    input  [2*P3_DIGITS-1:0] coef_p3,
    input  [P1_DATA-1:0]     data_p1,
    input  [P2_DATA-1:0]     data_p2,
    input  [P3_DATA-1:0]     data_p3,
    input  [11:0]            center,
    output [72:0]            total_sum,     // S without the Booth constant, in carry-save form
    output [72:0]            total_carry
);

    localparam integer WIDTH = 73;
    localparam integer P1_ROWS = P1_DIGITS + 1;
    localparam integer P2_ROWS = P2_DIGITS + 1;
    localparam integer P3_ROWS = P3_DIGITS + 1;
    localparam integer ROWS = P1_ROWS + P2_ROWS + P3_ROWS + 1;

    // Row order of the tree: P2 rows 0 to 15, the sample, P2 rows 16 and 17,
    // then the P3 and P1 rows. The first level thereby adds the sample to the
    // two top P2 rows, so that no copy of its sign bit reaches a register.
    localparam integer SAMPLE_ROW = P2_ROWS - 2;
    localparam integer P3_FIRST = P2_ROWS + 1;
    localparam integer P1_FIRST = P3_FIRST + P3_ROWS;

    function integer rows_after;
        input integer rows;
        input integer levels;
        integer level;
        begin
            rows_after = rows;
            for (level = 0; level < levels; level = level + 1)
                rows_after = rows_after - rows_after / 3;
        end
    endfunction

    localparam integer ROWS_MUL1 = rows_after(ROWS, LEVELS_MUL1);

    // Bits of a Booth row that can be nonzero, as tsc_tile_booth_rows places them.
    function [WIDTH-1:0] booth_mask;
        input integer data_width;
        input integer digits;
        input integer offset;
        input integer row;
        integer position;
        begin
            booth_mask = {WIDTH{1'b0}};
            if (row < digits) begin
                for (position = offset + 2*row; position <= offset + 2*row + data_width; position = position + 1)
                    if (position < WIDTH)
                        booth_mask[position] = 1'b1;
            end
            if (row > 0 && offset + 2*row - 2 < WIDTH)
                booth_mask[offset + 2*row - 2] = 1'b1;
        end
    endfunction

    function [WIDTH-1:0] input_mask;
        input integer index;
        begin
            if (index < SAMPLE_ROW)
                input_mask = booth_mask(P2_DATA, P2_DIGITS, P2_OFFSET, index);
            else if (index == SAMPLE_ROW)
                input_mask = {{16{1'b1}}, {57{1'b0}}};
            else if (index < P3_FIRST)
                input_mask = booth_mask(P2_DATA, P2_DIGITS, P2_OFFSET, index - 1);
            else if (index < P1_FIRST)
                input_mask = booth_mask(P3_DATA, P3_DIGITS, P3_OFFSET, index - P3_FIRST);
            else
                input_mask = booth_mask(P1_DATA, P1_DIGITS, P1_OFFSET, index - P1_FIRST);
        end
    endfunction

    // Bits of a row that can be nonzero after a number of tree levels, in the
    // order of tsc_tile_csa_tree. Only these bits get a register, so that no
    // register holds a constant. The mask follows the wiring alone: a level
    // split can still leave a carry whose inputs are never 1 together, which
    // synthesis reports as a constant register. Registers after levels 2 and
    // 9 have none.
    function [WIDTH-1:0] tree_mask;
        input integer levels;
        input integer row;
        reg [WIDTH-1:0] mask [0:ROWS-1];
        reg [WIDTH-1:0] a;
        reg [WIDTH-1:0] b;
        reg [WIDTH-1:0] c;
        integer level;
        integer count;
        integer groups;
        integer index;
        begin
            count = ROWS;
            for (index = 0; index < ROWS; index = index + 1)
                mask[index] = input_mask(index);
            for (level = 0; level < levels; level = level + 1) begin
                groups = count / 3;
                for (index = 0; index < groups; index = index + 1) begin
                    a = mask[3*index];
                    b = mask[3*index+1];
                    c = mask[3*index+2];
                    mask[2*index] = a | b | c;
                    mask[2*index+1] = ((a & b) | (a & c) | (b & c)) << 1;
                end
                for (index = 3*groups; index < count; index = index + 1)
                    mask[index-groups] = mask[index];
                count = count - groups;
            end
            tree_mask = {WIDTH{1'b0}};
            if (row < count)
                tree_mask = mask[row];
        end
    endfunction

    // BOOTH ROWS
    wire [P1_ROWS*WIDTH-1:0] rows_p1;
    wire [P2_ROWS*WIDTH-1:0] rows_p2;
    wire [P3_ROWS*WIDTH-1:0] rows_p3;
    wire [ROWS*WIDTH-1:0] rows;

    // -c1 D1, so that all four operands of S are added
    tsc_tile_booth_rows #(
        .DATA_WIDTH(P1_DATA),
        .DIGITS(P1_DIGITS),
        .OFFSET(P1_OFFSET),
        .NEGATE(1),
        .WIDTH(WIDTH)
    ) u_rows_p1 (
        .coef(coef_p1),
        .data(data_p1),
        .rows(rows_p1)
    );

    tsc_tile_booth_rows #(
        .DATA_WIDTH(P2_DATA),
        .DIGITS(P2_DIGITS),
        .OFFSET(P2_OFFSET),
        .NEGATE(0),
        .WIDTH(WIDTH)
    ) u_rows_p2 (
        .coef(coef_p2),
        .data(data_p2),
        .rows(rows_p2)
    );

    tsc_tile_booth_rows #(
        .DATA_WIDTH(P3_DATA),
        .DIGITS(P3_DIGITS),
        .OFFSET(P3_OFFSET),
        .NEGATE(0),
        .WIDTH(WIDTH)
    ) u_rows_p3 (
        .coef(coef_p3),
        .data(data_p3),
        .rows(rows_p3)
    );

    assign rows[SAMPLE_ROW*WIDTH-1:0] = rows_p2[SAMPLE_ROW*WIDTH-1:0];
    assign rows[SAMPLE_ROW*WIDTH +: WIDTH] = {{4{center[11]}}, center, 57'd0};
    assign rows[(SAMPLE_ROW+1)*WIDTH +: 2*WIDTH] = rows_p2[P2_ROWS*WIDTH-1:SAMPLE_ROW*WIDTH];
    assign rows[P3_FIRST*WIDTH +: P3_ROWS*WIDTH] = rows_p3;
    assign rows[P1_FIRST*WIDTH +: P1_ROWS*WIDTH] = rows_p1;

    // MUL1
    wire [ROWS*WIDTH-1:0] tree_mul1;
    wire [ROWS_MUL1*WIDTH-1:0] rows_mul1;

    tsc_tile_csa_tree #(
        .ROWS(ROWS),
        .WIDTH(WIDTH),
        .LEVELS(LEVELS_MUL1)
    ) u_tree_mul1 (
        .rows_in(rows),
        .rows_out(tree_mul1)
    );

    genvar row;
    genvar position;
    generate
        for (row = 0; row < ROWS_MUL1; row = row + 1) begin : g_mul1
            localparam [WIDTH-1:0] LIVE = tree_mask(LEVELS_MUL1, row);
            for (position = 0; position < WIDTH; position = position + 1) begin : g_bit
                if (LIVE[position]) begin : g_reg
                    reg mul1_row;
                    always @(posedge clk)
                        mul1_row <= tree_mul1[row*WIDTH+position];
                    assign rows_mul1[row*WIDTH+position] = mul1_row;
                end else begin : g_zero
                    assign rows_mul1[row*WIDTH+position] = 1'b0;
                end
            end
        end
    endgenerate

    // MUL2
    // The levels of both stages must leave exactly two rows here.
    wire [ROWS_MUL1*WIDTH-1:0] tree_mul2;
    wire [2*WIDTH-1:0] rows_mul2;

    tsc_tile_csa_tree #(
        .ROWS(ROWS_MUL1),
        .WIDTH(WIDTH),
        .LEVELS(LEVELS_MUL2)
    ) u_tree_mul2 (
        .rows_in(rows_mul1),
        .rows_out(tree_mul2)
    );

    generate
        for (row = 0; row < 2; row = row + 1) begin : g_mul2
            localparam [WIDTH-1:0] LIVE = tree_mask(LEVELS_MUL1 + LEVELS_MUL2, row);
            for (position = 0; position < WIDTH; position = position + 1) begin : g_bit
                if (LIVE[position]) begin : g_reg
                    reg mul2_row;
                    always @(posedge clk)
                        mul2_row <= tree_mul2[row*WIDTH+position];
                    assign rows_mul2[row*WIDTH+position] = mul2_row;
                end else begin : g_zero
                    assign rows_mul2[row*WIDTH+position] = 1'b0;
                end
            end
        end
    endgenerate

    assign total_sum = rows_mul2[WIDTH-1:0];
    assign total_carry = rows_mul2[2*WIDTH-1:WIDTH];

endmodule
