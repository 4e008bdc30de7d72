// Top level of the time-skew correction block.
module tsc_top #(
    parameter LANES = 16
) (
    input                   clk,
    input                   rst_n,
    input                   adc_valid,
    input  [12*LANES-1:0]   adc_data,
    output                  ddc_valid,
    output [16*LANES-1:0]   ddc_data,
    input                   dac_in_valid,
    input  [255:0]          dac_in_data,
    output                  dac_out_valid,
    output [255:0]          dac_out_data,
    input                   pclk,
    input                   presetn,
    input                   psel,
    input                   penable,
    input                   pwrite,
    input  [11:0]           paddr,
    input  [31:0]           pwdata,
    output [31:0]           prdata,
    output                  pready,
    output                  pslverr,
    input                   scan_en,
    input  [8:0]            scan_in,
    output [8:0]            scan_out
);

// RESETS

wire rst;
wire prst;

tsc_reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
);

tsc_reset_sync u_prst_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (prst)
);

// INPUT REGISTER

reg [12*LANES-1:0] in_reg_data;
reg                in_reg_valid;

always @(posedge clk) begin
    if (rst || !adc_valid) begin
        in_reg_data <= {12*LANES{1'b0}};
        in_reg_valid <= 1'b0;
    end
    else begin
        in_reg_data <= adc_data;
        in_reg_valid <= 1'b1;
    end
end

// DISTRIBUTION

reg [12*LANES-1:0] dist_a;
reg [12*LANES-1:0] dist_b;
reg [59:0]         dist_c;

// Only the last five samples of vector n-1 reach a window, so dist_c keeps those alone.
always @(posedge clk) begin
    dist_a <= in_reg_data;
    dist_b <= dist_a;
    dist_c <= dist_b[12*LANES-1 -: 60];
end

// samples -5 to 2*LANES-1 around vector n, lowest first
wire [12*(2*LANES+5)-1:0] dist_window = {dist_a, dist_b, dist_c};

// VALID PIPELINE

reg        valid_pipe_a;
reg        valid_pipe_b;
reg        valid_pipe_c;
reg [12:0] valid_pipe_tile;            // follows the window from tile win to tile out

always @(posedge clk) begin
    if (rst) begin
        valid_pipe_a <= 1'b0;
        valid_pipe_b <= 1'b0;
        valid_pipe_c <= 1'b0;
        valid_pipe_tile <= 13'd0;
    end
    else begin
        valid_pipe_a <= in_reg_valid;
        valid_pipe_b <= valid_pipe_a;
        valid_pipe_c <= valid_pipe_b;
        valid_pipe_tile <= {valid_pipe_tile[11:0], valid_pipe_a & valid_pipe_b & valid_pipe_c};
    end
end

// COEFFICIENT SPINE

wire [82:0]      coef_data;
wire [LANES-1:0] coef_load;
wire             coef_commit;

reg [82:0]      coef_bus_data;
reg [LANES-1:0] coef_bus_load;
reg             coef_bus_commit;

always @(posedge clk) begin
    if (rst) begin
        coef_bus_data <= 83'd0;
        coef_bus_load <= {LANES{1'b1}};
        coef_bus_commit <= 1'b1;
    end
    else begin
        coef_bus_data <= coef_data;
        coef_bus_load <= coef_load;
        coef_bus_commit <= coef_commit;
    end
end

// TILES

wire [16*LANES-1:0] tile_out;
wire [4*LANES-1:0]  tile_scan_in;
wire [4*LANES-1:0]  tile_scan_out;

genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        tsc_tile u_tile (
            .clk         (clk),
            .win_data    (dist_window[12*lane +: 132]),
            .coef_data   (coef_bus_data),
            .coef_load   (coef_bus_load[lane]),
            .coef_commit (coef_bus_commit),
            .out_data    (tile_out[16*lane +: 16]),
            .scan_en     (scan_en),
            .scan_in     (tile_scan_in[4*lane +: 4]),
            .scan_out    (tile_scan_out[4*lane +: 4])
        );
    end
endgenerate

// OUTPUT REGISTER

reg [16*LANES-1:0] out_reg_data;
reg                out_reg_valid;

always @(posedge clk) begin
    out_reg_data <= tile_out;
end

always @(posedge clk) begin
    if (rst)
        out_reg_valid <= 1'b0;
    else
        out_reg_valid <= valid_pipe_tile[12];
end

assign ddc_data = out_reg_data;
assign ddc_valid = out_reg_valid;

// FULL-SCALE DETECTION

// One comparator per lane above its tile column. The hit is registered there
// and travels to the flags beside the core registers in the next cycle.
reg [LANES-1:0] clip_hit;

generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_clip
        wire [15:0] sample = out_reg_data[16*lane +: 16];
        wire        high   = !sample[15] && &sample[14:4];
        wire        low    = sample[15] && ~|sample[14:5] && (!sample[4] || ~|sample[3:0]);

        always @(posedge clk) begin
            clip_hit[lane] <= out_reg_valid && (high || low);
        end
    end
endgenerate

// PASS-THROUGH

reg [255:0] pass_entry_data;
reg [255:0] pass_mid_data;
reg [255:0] pass_exit_data;
reg         pass_entry_valid;
reg         pass_mid_valid;
reg         pass_exit_valid;

always @(posedge clk) begin
    pass_entry_data <= dac_in_data;
    pass_mid_data <= pass_entry_data;
    pass_exit_data <= pass_mid_data;
end

always @(posedge clk) begin
    if (rst) begin
        pass_entry_valid <= 1'b0;
        pass_mid_valid <= 1'b0;
        pass_exit_valid <= 1'b0;
    end
    else begin
        pass_entry_valid <= dac_in_valid;
        pass_mid_valid <= pass_entry_valid;
        pass_exit_valid <= pass_mid_valid;
    end
end

assign dac_out_data = pass_exit_data;
assign dac_out_valid = pass_exit_valid;

// LOOP

wire                loop_en;
wire [4:0]          step;
wire                skew_wr;
wire [3:0]          skew_wr_index;
wire [15:0]         skew_wr_data;
wire [16*LANES-1:0] skew;
wire [25*LANES-1:0] corr;
wire [15:0]         update_count;
wire                last_ok;

tsc_loop #(
    .LANES (LANES)
) u_loop (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .out_valid     (out_reg_valid),
    .out_data      (out_reg_data),
    .loop_en       (loop_en),
    .step          (step),
    .skew_wr       (skew_wr),
    .skew_wr_index (skew_wr_index),
    .skew_wr_data  (skew_wr_data),
    .skew          (skew),
    .corr          (corr),
    .update_count  (update_count),
    .last_ok       (last_ok),
    .coef_data     (coef_data),
    .coef_load     (coef_load),
    .coef_commit   (coef_commit)
);

// CAPTURE

wire        cap_arm;
wire        cap_read;
wire        cap_addr_wr;
wire [10:0] cap_addr_wdata;
wire        cap_busy;
wire        cap_done;
wire [10:0] cap_addr;
wire        cap_read_valid;
wire [31:0] cap_read_data;

tsc_capture #(
    .LANES (LANES)
) u_capture (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_data    (in_reg_data),
    .arm        (cap_arm),
    .read       (cap_read),
    .addr_wr    (cap_addr_wr),
    .addr_wdata (cap_addr_wdata),
    .busy       (cap_busy),
    .done       (cap_done),
    .addr       (cap_addr),
    .read_valid (cap_read_valid),
    .read_data  (cap_read_data)
);

// REGISTER ACCESS

wire        req;
wire [5:0]  req_addr;
wire        req_write;
wire [15:0] req_wdata;
wire        ack;
wire [31:0] ack_rdata;
wire        ack_error;

tsc_apb #(
    .LANES (LANES)
) u_apb (
    .pclk      (pclk),
    .prst      (prst),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .core_rst  (rst),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .ack_error (ack_error)
);

tsc_core_regs #(
    .LANES (LANES)
) u_core_regs (
    .clk            (clk),
    .rst            (rst),
    .req            (req),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .loop_en        (loop_en),
    .step           (step),
    .skew_wr        (skew_wr),
    .skew_wr_index  (skew_wr_index),
    .skew_wr_data   (skew_wr_data),
    .skew           (skew),
    .corr           (corr),
    .update_count   (update_count),
    .last_ok        (last_ok),
    .cap_arm        (cap_arm),
    .cap_read       (cap_read),
    .cap_addr_wr    (cap_addr_wr),
    .cap_addr_wdata (cap_addr_wdata),
    .cap_busy       (cap_busy),
    .cap_done       (cap_done),
    .cap_addr       (cap_addr),
    .cap_read_valid (cap_read_valid),
    .cap_read_data  (cap_read_data),
    .clip_hit       (clip_hit)
);

// SCAN

// Each top chain runs through the four chains of two neighbouring tiles.
// A chain without tiles and chain 8 are tied low until the flow stitches
// them through the top's flops.
genvar chain;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_tile_chain
        if (lane % 2 == 0) begin : g_first
            assign tile_scan_in[4*lane] = scan_in[lane/2];
        end
        else begin : g_second
            assign tile_scan_in[4*lane] = tile_scan_out[4*lane-1];
        end
        assign tile_scan_in[4*lane+3:4*lane+1] = tile_scan_out[4*lane+2:4*lane];
    end

    for (chain = 0; chain < 8; chain = chain + 1) begin : g_chain
        if (2*chain + 1 < LANES) begin : g_two_tiles
            assign scan_out[chain] = tile_scan_out[4*(2*chain+1)+3];
        end
        else if (2*chain < LANES) begin : g_one_tile
            assign scan_out[chain] = tile_scan_out[4*(2*chain)+3];
        end
        else begin : g_no_tile
            assign scan_out[chain] = 1'b0;
        end
    end
endgenerate

assign scan_out[8] = 1'b0;

endmodule
