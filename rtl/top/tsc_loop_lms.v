// LMS skew update with the skew, correlation and status registers.
module tsc_loop_lms #(
    parameter LANES = 16
) (
    input                   clk,
    input                   correlator_clk,
    input                   rst,
    input  [25*LANES-1:0]   result,
    input                   hold_load,
    input                   step_load,
    input                   update_edge,
    input                   update_ok,
    input  [4:0]            step,
    input                   skew_wr,
    input  [3:0]            skew_wr_index,
    input  [15:0]           skew_wr_data,
    output [16*LANES-1:0]   skew,
    output [25*LANES-1:0]   corr,
    output reg [15:0]       update_count,
    output reg              last_ok
);

// The result is held at edge +4 and rotated by one lane every edge after
// that, so at the update edge +32 it has turned 27 times. The increments
// leave the serial engine one per edge, the last one at edge +31.
localparam TURNS = 27;
localparam LAST_DELTA = 26;

reg  [24:0] hold [0:LANES-1];
reg  [4:0]  step_hold;
reg  [24:0] previous_q;
reg  [16:0] delta [0:LANES-1];

wire signed [24:0] head = hold[0];
wire signed [24:0] q = head >>> step_hold;
wire [25:0] difference = {q[24], q} - {previous_q[24], previous_q};
wire        clamp = (difference[25:16] != {10{difference[16]}});
wire [16:0] limited = clamp ? {difference[25], {16{~difference[25]}}} : difference[16:0];
wire        update = update_edge & update_ok;

integer k;

// RESULT HOLD
always @(posedge correlator_clk) begin
    for (k = 0; k < LANES; k = k + 1) begin
        if (hold_load)
            hold[k] <= result[25*k+:25];
        else
            hold[k] <= hold[(k + 1) % LANES];
    end
end

// SERIAL INCREMENTS
// STEP is taken at edge +13, so a write performed after edge +12 waits for
// the next update. The engine needs LANES + 1 edges before the update to
// pass every lane, the first one twice.
always @(posedge correlator_clk) begin
    if (step_load)
        step_hold <= step;
    previous_q <= q;
    delta[LANES-1] <= limited;
    for (k = 0; k < LANES - 1; k = k + 1)
        delta[k] <= delta[k+1];
end

// SKEW REGISTERS
genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_skew
        localparam DELTA_INDEX = LANES - 1 - ((LAST_DELTA - lane) % LANES);
        localparam HOLD_INDEX = (lane + 4 * LANES - TURNS) % LANES;

        reg  [15:0] value;
        reg  [24:0] correlation;
        wire [16:0] increment = delta[DELTA_INDEX];
        wire [17:0] total = {{2{value[15]}}, value} + {increment[16], increment};
        wire [15:0] saturated = (total[17:15] == 3'b000 || total[17:15] == 3'b111) ? total[15:0] : {total[17], {15{~total[17]}}};
        wire        override = skew_wr && (skew_wr_index == lane);

        always @(posedge clk) begin
            if (rst)
                value <= 16'd0;
            else if (override)
                value <= skew_wr_data;
            else if (update)
                value <= saturated;
        end

        always @(posedge clk) begin
            if (rst)
                correlation <= 25'd0;
            else if (update)
                correlation <= hold[HOLD_INDEX];
        end

        assign skew[16*lane+15:16*lane] = value;
        assign corr[25*lane+24:25*lane] = correlation;
    end
endgenerate

// STATUS
always @(posedge clk) begin
    if (rst) begin
        update_count <= 16'd0;
        last_ok <= 1'b0;
    end
    else if (update_edge) begin
        if (update_ok)
            update_count <= update_count + 16'd1;
        last_ok <= update_ok;
    end
end

endmodule
