// Shadow and active coefficient sets of the tile.
module tsc_tile_coef (
    input         clk,
    input  [82:0] coef_data,
    input         coef_load,
    input         coef_commit,
    output [15:0] c1,
    output [33:0] c2,
    output [32:0] c3
);

    reg [15:0] coef_shadow_c1;
    reg [33:0] coef_shadow_c2;
    reg [32:0] coef_shadow_c3;
    reg [15:0] coef_active_c1;
    reg [33:0] coef_active_c2;
    reg [32:0] coef_active_c3;

    always @(posedge clk) begin
        if (coef_load) begin
            coef_shadow_c1 <= coef_data[15:0];
            coef_shadow_c2 <= coef_data[49:16];
            coef_shadow_c3 <= coef_data[82:50];
        end
    end

    // a commit takes the shadow set as it was before the edge
    always @(posedge clk) begin
        if (coef_commit) begin
            coef_active_c1 <= coef_shadow_c1;
            coef_active_c2 <= coef_shadow_c2;
            coef_active_c3 <= coef_shadow_c3;
        end
    end

    assign c1 = coef_active_c1;
    assign c2 = coef_active_c2;
    assign c3 = coef_active_c3;

endmodule
