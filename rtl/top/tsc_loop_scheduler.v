// Period counter, bank bookkeeping and snapshot SRAM control of the skew loop.
module tsc_loop_scheduler #(
    parameter LANES = 16
) (
    input            clk,
    input            rst,
    input            out_valid,
    input            loop_en,
    output     [7:0] phase,          // edge number from E0, modulo one period
    output reg [7:0] sram_addr,
    output reg [1:0] sram_ce,
    output reg [1:0] sram_we,
    output reg       loop_en_seen,   // LOOP_EN as sampled at the last edge
    output reg       read_bank,      // bank read at the last SRAM edge
    output reg       read_valid,     // correlator input register holds a bank word
    output reg       read_first,
    output reg       read_last,
    output reg       bank_ok,        // bank being read is usable
    output reg       update_ok,      // bank of the coming update is usable
    output reg       hold_load,      // edge +4 of each period
    output reg       step_load,      // edge +13
    output reg       update_edge,    // edge +32
    output reg       sample_edge,    // edge +65
    output reg       coef_window     // edges +66 to +71+2*LANES
);

reg [8:0] count;                     // edge number from E0, modulo two periods
reg good;
reg stage_a_read;
reg stage_a_bank;
reg stage_a_first;
reg stage_a_last;
reg stage_b_valid;
reg stage_b_first;
reg stage_b_last;

localparam [7:0] WINDOW_END = 70 + 2 * LANES;

assign phase = count[7:0];

wire [8:0] write_location = count - 9'd1;
wire       write_bank = write_location[8];
wire       period_start = (phase == 8'd1);
wire       usable_sample = out_valid & loop_en_seen;
wire       read_next = period_start ? good : bank_ok;

// PERIOD COUNTER
always @(posedge clk) begin
    if (rst)
        count <= 9'd0;
    else
        count <= count + 9'd1;
end

// USABLE BANKS
// The vector that out_reg loads at edge E0+j is judged at edge E0+j+1 with
// LOOP_EN as edge E0+j sampled it, so a period's verdict is complete in good
// after the edge where phase is 0.
always @(posedge clk) begin
    if (rst)
        loop_en_seen <= 1'b0;
    else
        loop_en_seen <= loop_en;
end

always @(posedge clk) begin
    if (rst) begin
        good <= 1'b0;
        bank_ok <= 1'b0;
        update_ok <= 1'b0;
    end
    else if (period_start) begin
        good <= usable_sample;
        bank_ok <= good;
        update_ok <= bank_ok;
    end
    else begin
        good <= good & usable_sample;
    end
end

// SRAM CONTROL
// Vector j is written at edge E0+j+2. The other bank is read at the same
// address, one period after it was written.
always @(posedge clk) begin
    if (rst) begin
        sram_addr <= 8'd0;
        sram_ce <= 2'b00;
        sram_we <= 2'b00;
        stage_a_read <= 1'b0;
        stage_a_bank <= 1'b0;
        stage_a_first <= 1'b0;
        stage_a_last <= 1'b0;
    end
    else begin
        sram_addr <= write_location[7:0];
        sram_we[0] <= loop_en_seen & ~write_bank;
        sram_we[1] <= loop_en_seen & write_bank;
        sram_ce[0] <= (loop_en_seen & ~write_bank) | (read_next & write_bank);
        sram_ce[1] <= (loop_en_seen & write_bank) | (read_next & ~write_bank);
        stage_a_read <= read_next;
        stage_a_bank <= ~write_bank;
        stage_a_first <= (write_location[7:0] == 8'd0);
        stage_a_last <= (write_location[7:0] == 8'd255);
    end
end

// READ TAGS
always @(posedge clk) begin
    if (rst) begin
        read_bank <= 1'b0;
        stage_b_valid <= 1'b0;
        stage_b_first <= 1'b0;
        stage_b_last <= 1'b0;
        read_valid <= 1'b0;
        read_first <= 1'b0;
        read_last <= 1'b0;
    end
    else begin
        read_bank <= stage_a_bank;
        stage_b_valid <= stage_a_read;
        stage_b_first <= stage_a_first;
        stage_b_last <= stage_a_last;
        read_valid <= stage_b_valid;
        read_first <= stage_b_first;
        read_last <= stage_b_last;
    end
end

// EDGE STROBES
// Each strobe is high in the cycle before its edge.
always @(posedge clk) begin
    if (rst) begin
        hold_load <= 1'b0;
        step_load <= 1'b0;
        update_edge <= 1'b0;
        sample_edge <= 1'b0;
        coef_window <= 1'b0;
    end
    else begin
        hold_load <= (phase == 8'd3);
        step_load <= (phase == 8'd12);
        update_edge <= (phase == 8'd31);
        sample_edge <= (phase == 8'd64);
        coef_window <= (phase >= 8'd65) && (phase <= WINDOW_END);
    end
end

endmodule
