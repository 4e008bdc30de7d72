// Capture of 256 input vectors into SRAM and their readback by word.
module tsc_capture #(
    parameter LANES = 16
) (
    input                   clk,
    input                   rst,
    input                   scan_en,
    input  [12*LANES-1:0]   in_data,
    input                   arm,
    input                   read,
    input                   addr_wr,
    input  [10:0]           addr_wdata,
    output                  busy,
    output                  done,
    output [10:0]           addr,
    output reg              read_valid,
    output reg [31:0]       read_data
);

localparam       RAMS      = (12*LANES + 63) / 64;
localparam       WORDS     = (12*LANES + 31) / 32;
localparam [2:0] LAST_WORD = WORDS - 1;

// CLOCK GATE

reg  writing;
wire gate_enable = rst || arm || writing || read;
wire gated_clk;
wire sram_clk;

tsc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
);

// The SRAMs stand at the far edge from the control flops, so they have a gate of their own beside them.
tsc_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
);

// CAPTURE CONTROL

reg [7:0] write_addr;
reg       done_flag;

always @(posedge gated_clk) begin
    if (rst) begin
        writing <= 1'b0;
        write_addr <= 8'd0;
        done_flag <= 1'b0;
    end
    else if (arm) begin
        writing <= 1'b1;
        write_addr <= 8'd0;
    end
    else if (writing) begin
        write_addr <= write_addr + 8'd1;
        if (write_addr == 8'd255) begin
            writing <= 1'b0;
            done_flag <= 1'b1;
        end
    end
end

assign busy = arm || writing;
assign done = done_flag;

// READBACK ADDRESS

reg [7:0] addr_vector;
reg [2:0] addr_word;

always @(posedge clk) begin
    if (rst) begin
        addr_vector <= 8'd0;
        addr_word <= 3'd0;
    end
    else if (addr_wr) begin
        addr_vector <= addr_wdata[7:0];
        addr_word <= addr_wdata[10:8];
    end
    else if (read) begin
        if (addr_word >= LAST_WORD) begin
            addr_vector <= addr_vector + 8'd1;
            addr_word <= 3'd0;
        end
        else begin
            addr_word <= addr_word + 3'd1;
        end
    end
end

assign addr = {addr_word, addr_vector};

reg [2:0] read_word;

always @(posedge clk) begin
    if (read)
        read_word <= addr_word;
end

reg ram_valid;

always @(posedge clk) begin
    if (rst) begin
        ram_valid <= 1'b0;
        read_valid <= 1'b0;
    end
    else begin
        ram_valid <= read;
        read_valid <= ram_valid;
    end
end

// SRAMS

wire [64*RAMS-1:0] ram_wdata;
wire [64*RAMS-1:0] ram_rdata;
wire               ram_ce = writing || read;
wire [7:0]         ram_addr = writing ? write_addr : addr_vector;

assign ram_wdata[12*LANES-1:0] = in_data;

genvar ram;
generate
    if (64*RAMS > 12*LANES) begin : g_pad
        assign ram_wdata[64*RAMS-1:12*LANES] = {64*RAMS-12*LANES{1'b0}};
    end

    for (ram = 0; ram < RAMS; ram = ram + 1) begin : g_capture_ram
        tsc_sram_256x64 u_sram (
            .clk   (sram_clk),
            .ce    (ram_ce),
            .we    (writing),
            .addr  (ram_addr),
            .wdata (ram_wdata[64*ram +: 64]),
            .rdata (ram_rdata[64*ram +: 64])
        );
    end
endgenerate

// WORD SELECT

wire [255:0] word_table;

genvar word;
generate
    for (word = 0; word < 8; word = word + 1) begin : g_word
        if (word < WORDS) begin : g_stored
            assign word_table[32*word +: 32] = ram_rdata[32*word +: 32];
        end
        else begin : g_empty
            assign word_table[32*word +: 32] = 32'd0;
        end
    end
endgenerate

// The selected word is registered beside the SRAMs because their read data cannot cross the die to the
// register block in the same cycle.
always @(posedge clk) begin
    if (ram_valid)
        read_data <= word_table[32*read_word +: 32];
end

endmodule
