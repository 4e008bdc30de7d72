// Two snapshot banks of single-port SRAMs holding the output vectors of a period.
module tsc_loop_snapshot #(
    parameter LANES = 16
) (
    input                   snapshot_clk,
    input  [16*LANES-1:0]   out_data,
    input  [7:0]            sram_addr,
    input  [1:0]            sram_ce,
    input  [1:0]            sram_we,
    input                   read_bank,
    output [16*LANES-1:0]   read_data
);

localparam WORDS = (LANES + 3) / 4;
localparam WIDTH = 64 * WORDS;

wire [WIDTH-1:0] padded;
wire [WIDTH-1:0] read_word_0;
wire [WIDTH-1:0] read_word_1;

reg [16*LANES-1:0] write_data;

// WRITE DATA
always @(posedge snapshot_clk) begin
    write_data <= out_data;
end

assign padded[16*LANES-1:0] = write_data;

generate
    if (WIDTH > 16 * LANES) begin : g_pad
        assign padded[WIDTH-1:16*LANES] = {(WIDTH - 16 * LANES){1'b0}};
    end
endgenerate

// BANKS
genvar word;
generate
    for (word = 0; word < WORDS; word = word + 1) begin : g_bank0
        tsc_sram_256x64 u_snapshot_ram (
            .clk   (snapshot_clk),
            .ce    (sram_ce[0]),
            .we    (sram_we[0]),
            .addr  (sram_addr),
            .wdata (padded[64*word+63:64*word]),
            .rdata (read_word_0[64*word+63:64*word])
        );
    end

    for (word = 0; word < WORDS; word = word + 1) begin : g_bank1
        tsc_sram_256x64 u_snapshot_ram (
            .clk   (snapshot_clk),
            .ce    (sram_ce[1]),
            .we    (sram_we[1]),
            .addr  (sram_addr),
            .wdata (padded[64*word+63:64*word]),
            .rdata (read_word_1[64*word+63:64*word])
        );
    end
endgenerate

// READ SELECT
assign read_data = read_bank ? read_word_1[16*LANES-1:0] : read_word_0[16*LANES-1:0];

endmodule
