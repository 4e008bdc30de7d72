// Rows of a carry-save sum reduced by a given number of 3:2 levels.
module tsc_tile_csa_tree #(
    parameter ROWS   = 3,
    parameter WIDTH  = 8,
    parameter LEVELS = 1
) (
    input  [ROWS*WIDTH-1:0] rows_in,
    output [ROWS*WIDTH-1:0] rows_out   // rows beyond the reduced count are zero
);

    // Each level takes rows 3g, 3g+1 and 3g+2 to rows 2g (sum) and 2g+1
    // (carry), and moves the one or two rows left over to the end. The
    // register masks of tsc_tile_product_sum follow the same order.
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

    wire [ROWS*WIDTH-1:0] level_rows [0:LEVELS];

    assign level_rows[0] = rows_in;
    assign rows_out = level_rows[LEVELS];

    genvar level;
    genvar group;
    genvar rest;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam integer IN_ROWS = rows_after(ROWS, level);
            localparam integer GROUPS = IN_ROWS / 3;

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                tsc_tile_csa #(
                    .WIDTH(WIDTH)
                ) u_csa (
                    .a(level_rows[level][(3*group)*WIDTH +: WIDTH]),
                    .b(level_rows[level][(3*group+1)*WIDTH +: WIDTH]),
                    .c(level_rows[level][(3*group+2)*WIDTH +: WIDTH]),
                    .sum(level_rows[level+1][(2*group)*WIDTH +: WIDTH]),
                    .carry(level_rows[level+1][(2*group+1)*WIDTH +: WIDTH])
                );
            end

            for (rest = 3*GROUPS; rest < ROWS; rest = rest + 1) begin : g_rest
                assign level_rows[level+1][(rest-GROUPS)*WIDTH +: WIDTH] = level_rows[level][rest*WIDTH +: WIDTH];
            end

            if (GROUPS > 0) begin : g_clear
                assign level_rows[level+1][ROWS*WIDTH-1 : (ROWS-GROUPS)*WIDTH] = {(GROUPS*WIDTH){1'b0}};
            end
        end
    endgenerate

endmodule
