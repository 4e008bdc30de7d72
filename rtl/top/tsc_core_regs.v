// Core-domain registers and the clk side of the APB request handshake.
module tsc_core_regs #(
    parameter LANES = 16
) (
    input                   clk,
    input                   rst,
    input                   req,
    input  [5:0]            req_addr,
    input                   req_write,
    input  [15:0]           req_wdata,
    output reg              ack,
    output reg [31:0]       ack_rdata,
    output reg              ack_error,
    output reg              loop_en,
    output reg [4:0]        step,
    output                  skew_wr,
    output [3:0]            skew_wr_index,
    output [15:0]           skew_wr_data,
    input  [16*LANES-1:0]   skew,
    input  [25*LANES-1:0]   corr,
    input  [15:0]           update_count,
    input                   last_ok,
    output reg              cap_arm,
    output reg              cap_read,
    output                  cap_addr_wr,
    output [10:0]           cap_addr_wdata,
    input                   cap_busy,
    input                   cap_done,
    input  [10:0]           cap_addr,
    input                   cap_read_valid,
    input  [31:0]           cap_read_data,
    input  [LANES-1:0]      clip_hit
);

localparam [4:0] CHANNELS         = LANES;
localparam [5:0] ADDR_CTRL        = 6'd4;
localparam [5:0] ADDR_STEP        = 6'd5;
localparam [5:0] ADDR_LOOP_STATUS = 6'd6;
localparam [5:0] ADDR_OUT_CLIP    = 6'd7;
localparam [5:0] ADDR_CAP_CTRL    = 6'd8;
localparam [5:0] ADDR_CAP_ADDR    = 6'd9;
localparam [5:0] ADDR_CAP_DATA    = 6'd10;

// REQUEST DETECTION

wire req_sync;

tsc_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
);

// Reset to 1 so that a request left high through a core reset is never
// carried out. Only a new rising request is accepted afterwards.
reg req_prev;

always @(posedge clk) begin
    if (rst)
        req_prev <= 1'b1;
    else
        req_prev <= req_sync;
end

// The reset is left out of accept to keep it off the read-mux path. Every
// register that accept writes gives the reset priority, and req_prev holds
// accept low from the second reset edge on.
wire accept = req_sync && !req_prev;

// DECODE

wire        sel_skew     = req_addr[5:4] == 2'b01;
wire        sel_corr     = req_addr[5:4] == 2'b10;
wire [3:0]  index        = req_addr[3:0];
wire        index_ok     = {1'b0, index} < CHANNELS;
wire        write        = accept && req_write;
wire        read         = accept && !req_write;
wire        read_capture = read && req_addr == ADDR_CAP_DATA;
wire        read_start   = read_capture && !cap_busy;

// REGISTER WRITES

always @(posedge clk) begin
    if (rst)
        loop_en <= 1'b0;
    else if (write && req_addr == ADDR_CTRL)
        loop_en <= req_wdata[0];
end

always @(posedge clk) begin
    if (rst)
        step <= 5'd12;
    else if (write && req_addr == ADDR_STEP)
        step <= req_wdata[4:0];
end

// An arm during a capture is dropped.
always @(posedge clk) begin
    if (rst)
        cap_arm <= 1'b0;
    else
        cap_arm <= write && req_addr == ADDR_CAP_CTRL && req_wdata[0] && !cap_busy;
end

always @(posedge clk) begin
    if (rst)
        cap_read <= 1'b0;
    else
        cap_read <= read_start;
end

assign cap_addr_wr = write && req_addr == ADDR_CAP_ADDR;
assign cap_addr_wdata = req_wdata[10:0];

// A hit in the cycle of a clear keeps its bit set.
reg [LANES-1:0] out_clip;

wire [LANES-1:0] clip_clear = (write && req_addr == ADDR_OUT_CLIP) ? req_wdata[LANES-1:0] : {LANES{1'b0}};

always @(posedge clk) begin
    if (rst)
        out_clip <= {LANES{1'b0}};
    else
        out_clip <= (out_clip & ~clip_clear) | clip_hit;
end

assign skew_wr = write && sel_skew && index_ok;
assign skew_wr_index = index;
assign skew_wr_data = req_wdata[15:0];

// READ MUX

wire [16*16-1:0] skew_table;
wire [25*16-1:0] corr_table;

genvar channel;
generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : g_table
        if (channel < LANES) begin : g_used
            assign skew_table[16*channel +: 16] = skew[16*channel +: 16];
            assign corr_table[25*channel +: 25] = corr[25*channel +: 25];
        end
        else begin : g_unused
            assign skew_table[16*channel +: 16] = 16'd0;
            assign corr_table[25*channel +: 25] = 25'd0;
        end
    end
endgenerate

wire [15:0] skew_value = skew_table[16*index +: 16];
wire [24:0] corr_value = corr_table[25*index +: 25];

reg [31:0] read_value;

always @(*) begin
    if (sel_skew)
        read_value = {{16{skew_value[15]}}, skew_value};
    else if (sel_corr)
        read_value = {{7{corr_value[24]}}, corr_value};
    else begin
        case (req_addr)
            ADDR_CTRL:        read_value = {31'd0, loop_en};
            ADDR_STEP:        read_value = {27'd0, step};
            ADDR_LOOP_STATUS: read_value = {15'd0, last_ok, update_count};
            ADDR_CAP_CTRL:    read_value = {30'd0, cap_done, cap_busy};
            ADDR_CAP_ADDR:    read_value = {21'd0, cap_addr};
            default:          read_value = 32'd0;
        endcase
    end
end

// ACKNOWLEDGE

// A capture-data read waits two cycles for the SRAM word. Every other
// request is answered at the edge that accepts it.
wire answer_now = accept && !read_start;
wire answer_capture = cap_read_valid;

// Release 1.0's next read data stays one kept word, so that the ECO reuses its routed read
// multiplexer. A read of OUT_CLIP gets zero there, and the flags are merged after it.
(* keep *) wire [31:0] ack_rdata_base = answer_now ? ((read && !read_capture) ? read_value : 32'd0) :
                                       answer_capture ? cap_read_data : ack_rdata;
wire [31:0] ack_rdata_clip = (read && req_addr == ADDR_OUT_CLIP) ? {{(32-LANES){1'b0}}, out_clip} : 32'd0;

always @(posedge clk) begin
    if (answer_now || answer_capture)
        ack_rdata <= ack_rdata_base | ack_rdata_clip;
end

always @(posedge clk) begin
    if (answer_now)
        ack_error <= read_capture && cap_busy;
    else if (answer_capture)
        ack_error <= 1'b0;
end

always @(posedge clk) begin
    if (rst)
        ack <= 1'b0;
    else if (answer_now || answer_capture)
        ack <= 1'b1;
    else if (!req_sync)
        ack <= 1'b0;
end

endmodule
