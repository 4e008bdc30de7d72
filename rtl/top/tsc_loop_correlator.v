// Sign-data correlator of neighbouring output samples over one snapshot bank.
module tsc_loop_correlator #(
    parameter LANES = 16
) (
    input                   correlator_clk,
    input  [16*LANES-1:0]   read_data,
    input                   read_valid,
    input                   read_first,
    input                   read_last,
    output [25*LANES-1:0]   result
);

reg [16*LANES-1:0] sample;
reg                previous_sign;  // sign of the last lane in the previous word

// INPUT REGISTER
always @(posedge correlator_clk) begin
    sample <= read_data;
end

always @(posedge correlator_clk) begin
    if (read_valid)
        previous_sign <= sample[16*LANES-1];
end

// SUMS
// sgn(a) b is added as b with its bits inverted and a carry in when a is
// negative. The inner pairs leave out address 255. The boundary pair takes
// the last lane of word i with lane 0 of word i+1, so it starts at word 1.
genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_pair
        reg  [24:0] sum;
        wire        sign;
        wire [15:0] term;

        if (lane < LANES - 1) begin : g_inner
            wire [24:0] base = read_first ? 25'd0 : sum;

            assign sign = sample[16*lane+15];
            assign term = sample[16*lane+31:16*lane+16] ^ {16{sign}};

            always @(posedge correlator_clk) begin
                if (read_valid && !read_last)
                    sum <= base + {{9{term[15]}}, term} + {24'd0, sign};
            end
        end
        else begin : g_boundary
            assign sign = previous_sign;
            assign term = sample[15:0] ^ {16{sign}};

            always @(posedge correlator_clk) begin
                if (read_valid && read_first)
                    sum <= 25'd0;
                else if (read_valid)
                    sum <= sum + {{9{term[15]}}, term} + {24'd0, sign};
            end
        end

        assign result[25*lane+24:25*lane] = sum;
    end
endgenerate

endmodule
