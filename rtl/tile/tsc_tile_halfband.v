// Half-band interpolator forming the four midpoints around the centre sample.
module tsc_tile_halfband (
    input          clk,
    input  [131:0] window,
    output [99:0]  midpoints,   // U(m-3/2), U(m-1/2), U(m+1/2), U(m+3/2), 25 bits each
    output [35:0]  samples      // x(m-1), x(m), x(m+1)
);

    // SAMPLES
    wire [11:0] sample [0:10];   // x(m-5) to x(m+5)

    genvar index;
    generate
        for (index = 0; index < 11; index = index + 1) begin : g_sample
            assign sample[index] = window[12*index +: 12];
        end
    endgenerate

    reg [35:0] hb1_sample;
    reg [35:0] hb2_sample;

    always @(posedge clk) begin
        hb1_sample <= window[83:48];
        hb2_sample <= hb1_sample;
    end

    assign samples = hb2_sample;

    // MIDPOINTS
    // Midpoint t is U(m+t-3/2), built from the pairs x(m+t-2+j) + x(m+t-1-j).
    // The taps h1 and h2 are multiples of 4, so their partial sum is kept
    // divided by 4.
    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_midpoint
            wire [12:0] pair1 = {sample[t+4][11], sample[t+4]} + {sample[t+3][11], sample[t+3]};
            wire [12:0] pair2 = {sample[t+5][11], sample[t+5]} + {sample[t+2][11], sample[t+2]};
            wire [12:0] pair3 = {sample[t+6][11], sample[t+6]} + {sample[t+1][11], sample[t+1]};
            wire [12:0] pair4 = {sample[t+7][11], sample[t+7]} + {sample[t][11], sample[t]};

            wire [22:0] pair1_inner = {{10{pair1[12]}}, pair1};
            wire [22:0] pair2_inner = {{10{pair2[12]}}, pair2};
            wire [20:0] pair3_outer = {{8{pair3[12]}}, pair3};
            wire [20:0] pair4_outer = {{8{pair4[12]}}, pair4};

            // h1/4 = 2^9 + 2^7 - 2^3, h2/4 = -2^7 - 2^5 + 2^0
            wire [22:0] inner = (pair1_inner << 9) + (pair1_inner << 7) - (pair1_inner << 3)
                              - (pair2_inner << 7) - (pair2_inner << 5) + pair2_inner;

            // h3 = 2^8 - 2^6 + 2^4, h4 = -2^5 - 2^4 + 2^0
            wire [20:0] outer = (pair3_outer << 8) - (pair3_outer << 6) + (pair3_outer << 4)
                              - (pair4_outer << 5) - (pair4_outer << 4) + pair4_outer;

            reg [22:0] hb1_inner;
            reg [20:0] hb1_outer;
            reg [24:0] hb2_midpoint;

            always @(posedge clk) begin
                hb1_inner <= inner;
                hb1_outer <= outer;
                hb2_midpoint <= {hb1_inner, 2'b00} + {{4{hb1_outer[20]}}, hb1_outer};
            end

            assign midpoints[25*t +: 25] = hb2_midpoint;
        end
    endgenerate

endmodule
