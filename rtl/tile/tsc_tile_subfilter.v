// Correction subfilters forming E, D1 and D2 from the midpoints and samples.
module tsc_tile_subfilter (
    input         clk,
    input  [99:0] midpoints,
    input  [35:0] samples,
    output [25:0] e,
    output [34:0] d1_eighth,   // D1 / 8, exact because every tap of D1 is a multiple of 8
    output [38:0] d2,
    output [11:0] center
);

    wire [24:0] u_m3 = midpoints[24:0];
    wire [24:0] u_m1 = midpoints[49:25];
    wire [24:0] u_p1 = midpoints[74:50];
    wire [24:0] u_p3 = midpoints[99:75];
    wire [11:0] x_m1 = samples[11:0];
    wire [11:0] x_0 = samples[23:12];
    wire [11:0] x_p1 = samples[35:24];

    // SUB1
    // Differences at scale 2^-12 (E, G, H1, H3) and of the bare samples (F, H2).
    // H1, H3 and H2 have the parity of E, G and F, so their bit 0 is not
    // stored again.
    wire [25:0] e_next = {u_p1[24], u_p1} - {u_m1[24], u_m1};
    wire [25:0] g_next = {u_p3[24], u_p3} - {u_m3[24], u_m3};
    wire [24:0] h1_next = u_p1 + u_m1 - {x_0, 13'd0};
    wire [26:0] h3_next = {{2{u_p3[24]}}, u_p3} + {{2{u_m3[24]}}, u_m3} - {{2{x_0[11]}}, x_0, 13'd0};
    wire [12:0] f_next = {x_p1[11], x_p1} - {x_m1[11], x_m1};
    wire [13:0] h2_next = {{2{x_p1[11]}}, x_p1} + {{2{x_m1[11]}}, x_m1} - {x_0[11], x_0, 1'b0};

    reg [25:0] sub1_e;
    reg [25:0] sub1_g;
    reg [24:1] sub1_h1;
    reg [26:1] sub1_h3;
    reg [12:0] sub1_f;
    reg [13:1] sub1_h2;
    reg [11:0] sub1_center;

    always @(posedge clk) begin
        sub1_e <= e_next;
        sub1_g <= g_next;
        sub1_h1 <= h1_next[24:1];
        sub1_h3 <= h3_next[26:1];
        sub1_f <= f_next;
        sub1_h2 <= h2_next[13:1];
        sub1_center <= x_0;
    end

    // SUB2
    wire [34:0] e_d1 = {{9{sub1_e[25]}}, sub1_e};
    wire [34:0] f_d1 = {{22{sub1_f[12]}}, sub1_f};
    wire [34:0] g_d1 = {{9{sub1_g[25]}}, sub1_g};

    // a1/8 = 2^9 + 2^8 - 2^4, a2 2^12/8 = -2^19 - 2^14 - 2^12, a3/8 = 2^3 + 2^0
    wire [34:0] d1_next = (e_d1 << 9) + (e_d1 << 8) - (e_d1 << 4)
                        - (f_d1 << 19) - (f_d1 << 14) - (f_d1 << 12)
                        + (g_d1 << 3) + g_d1;

    wire [38:0] h1_d2 = {{14{sub1_h1[24]}}, sub1_h1, sub1_e[0]};
    wire [38:0] h2_d2 = {{25{sub1_h2[13]}}, sub1_h2, sub1_f[0]};
    wire [38:0] h3_d2 = {{12{sub1_h3[26]}}, sub1_h3, sub1_g[0]};

    // b1 = -2^4, b2 2^12 = 2^25 + 2^21 - 2^18, b3 = -2^11 - 2^5 + 2^0
    wire [38:0] d2_next = (h2_d2 << 25) + (h2_d2 << 21) - (h2_d2 << 18)
                        - (h1_d2 << 4)
                        - (h3_d2 << 11) - (h3_d2 << 5) + h3_d2;

    // D2 has the parity of D1 / 8 (both that of G), so its bit 0 is not stored again
    reg [25:0] sub2_e;
    reg [34:0] sub2_d1;
    reg [38:1] sub2_d2;
    reg [11:0] sub2_center;

    always @(posedge clk) begin
        sub2_e <= sub1_e;
        sub2_d1 <= d1_next;
        sub2_d2 <= d2_next[38:1];
        sub2_center <= sub1_center;
    end

    assign e = sub2_e;
    assign d1_eighth = sub2_d1;
    assign d2 = {sub2_d2, sub2_d1[0]};
    assign center = sub2_center;

endmodule
