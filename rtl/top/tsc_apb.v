// APB slave with the pclk side of the request handshake to the core registers.
module tsc_apb #(
    parameter LANES = 16
) (
    input             pclk,
    input             prst,
    input             psel,
    input             penable,
    input             pwrite,
    input      [11:0] paddr,
    input      [31:0] pwdata,
    output reg [31:0] prdata,
    output reg        pready,
    output reg        pslverr,
    input             core_rst,
    output reg        req,
    output reg [5:0]  req_addr,
    output reg        req_write,
    output reg [15:0] req_wdata,
    input             ack,
    input      [31:0] ack_rdata,
    input             ack_error
);

localparam [31:0] BLOCK_ID = 32'h5453_4301;
localparam [4:0]  CHANNELS = LANES;

localparam [1:0] IDLE     = 2'd0;
localparam [1:0] WAIT_LOW = 2'd1;     // previous acknowledge still high
localparam [1:0] WAIT_ACK = 2'd2;     // request raised

// SYNCHRONIZERS

wire ack_sync;
wire core_rst_sync;

tsc_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
);

tsc_sync u_core_rst_sync (
    .clk (pclk),
    .d   (core_rst),
    .q   (core_rst_sync)
);

// DECODE

wire [9:0] word        = paddr[11:2];
wire       sel_id      = word == 10'd0;
wire       sel_scratch = word == 10'd1;
wire       sel_status  = word == 10'd2;
wire       sel_apb     = sel_id || sel_scratch || sel_status;
wire       sel_fixed   = word >= 10'd4 && word <= 10'd10;
wire       sel_skew    = word[9:4] == 6'd1 && {1'b0, word[3:0]} < CHANNELS;
wire       sel_corr    = word[9:4] == 6'd2 && {1'b0, word[3:0]} < CHANNELS;
wire       sel_core    = sel_fixed || sel_skew || sel_corr;

reg [31:0] scratch;

reg [31:0] apb_rdata;

always @(*) begin
    if (sel_id)
        apb_rdata = BLOCK_ID;
    else if (sel_scratch)
        apb_rdata = scratch;
    else if (sel_status)
        apb_rdata = {31'd0, core_rst_sync};
    else
        apb_rdata = 32'd0;
end

// TRANSFER CONTROL

reg [1:0] state;

wire setup = psel && !penable && !pready && state == IDLE;

always @(posedge pclk) begin
    if (prst) begin
        state <= IDLE;
        req <= 1'b0;
        pready <= 1'b0;
        pslverr <= 1'b0;
        prdata <= 32'd0;
    end
    else if (pready) begin
        pready <= 1'b0;
        pslverr <= 1'b0;
        prdata <= 32'd0;
    end
    else if (setup) begin
        if (sel_apb) begin
            pready <= 1'b1;
            prdata <= pwrite ? 32'd0 : apb_rdata;
        end
        else if (!sel_core || core_rst_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
        end
        else if (ack_sync) begin
            state <= WAIT_LOW;
        end
        else begin
            req <= 1'b1;
            state <= WAIT_ACK;
        end
    end
    else if (state == WAIT_LOW) begin
        if (core_rst_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= IDLE;
        end
        else if (!ack_sync) begin
            req <= 1'b1;
            state <= WAIT_ACK;
        end
    end
    else if (state == WAIT_ACK) begin
        // An acknowledge wins over a core reset seen at the same edge,
        // because the core carried out the request before its reset.
        if (ack_sync) begin
            pready <= 1'b1;
            pslverr <= ack_error;
            prdata <= (req_write || ack_error) ? 32'd0 : ack_rdata;
            req <= 1'b0;
            state <= IDLE;
        end
        else if (core_rst_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            req <= 1'b0;
            state <= IDLE;
        end
    end
end

// The held request must not change while req is high, so it loads only
// at a setup edge in IDLE, where req is always low.
always @(posedge pclk) begin
    if (setup && sel_core) begin
        req_addr <= paddr[7:2];
        req_write <= pwrite;
        req_wdata <= pwdata[15:0];
    end
end

always @(posedge pclk) begin
    if (prst)
        scratch <= 32'd0;
    else if (setup && sel_scratch && pwrite)
        scratch <= pwdata;
end

endmodule
