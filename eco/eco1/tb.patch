--- a/tb/tsc_top_tb.sv
+++ b/tb/tsc_top_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [11:0] REG_CTRL        = 12'h010;
   localparam logic [11:0] REG_STEP        = 12'h014;
   localparam logic [11:0] REG_LOOP_STATUS = 12'h018;
+  localparam logic [11:0] REG_OUT_CLIP    = 12'h01C;
   localparam logic [11:0] REG_CAP_CTRL    = 12'h020;
   localparam logic [11:0] REG_CAP_ADDR    = 12'h024;
   localparam logic [11:0] REG_CAP_DATA    = 12'h028;
@@ -31,6 +32,139 @@
   localparam int STIM_CONST  = 3;
   localparam int STIM_GOLDEN = 4;
   localparam int STIM_TIES   = 5;
+  localparam int STIM_PLAN   = 6;
+
+  // full-scale output level, and the input codes around it at zero skew
+  localparam longint CLIP_LEVEL = 32752;
+  localparam logic [11:0] EDGE_CODES [4] = '{12'h7FF, 12'h800, 12'h7FE, 12'h801};   // +2047, -2048, +2046, -2047
+  localparam int NEVER = 1 << 30;
+
+  // skews of the full-scale probes, all lanes nonzero so that no output is a plain 16 x
+  localparam longint CLIP_SKEW [LANES] = '{2600, -3100, 1900, -2200, 3300, -1700, 2800, -2500,
+                                        1500, -3400, 2100, -1900, 3000, -2700, 1800, -2300};
+  // probe outputs of one lane, 40000 and -40000 asking for saturation
+  localparam longint PROBE_TARGET [8] = '{32751, 32752, 32753, 40000, -32751, -32752, -32753, -40000};
+
+  // ROUNDING TIES ON EVERY LANE
+  // Odd skews of up to a quarter sample keep the low Booth digits of every coefficient busy. Under them
+  // each lane has a window whose output sum S sits exactly on a rounding tie (first row) and six steps
+  // that move S by whole multiples of 2^53 (the other rows). The table is printed by
+  // python3 model/tsc_model.py --ties=SKEWS with the values of LANE_TIE_SKEW.
+  localparam longint LANE_TIE_SKEW [LANES] = '{-14249, 11723, 15241, -15412, -2878, 13931, 15813, 1803,
+                                            -5884, -14130, 15734, 5096, -11398, -1, 7284, -13464};
+  localparam int LANE_TIE [LANES][7][11] = '{
+    '{'{   -8,   -31,   169,  -550,  1673,  -573, -1011,   424,  -138,    20,     2},   // lane 0 tie
+       '{    4,    -1,     3,     4,    -1,     0,    -3,     3,     6,    -9,     1},
+       '{    5,    -9,     9,    -1,     1,     3,     4,     6,     6,     1,     2},
+       '{  -12,    -5,    -2,     5,     6,    -3,     7,    -3,     3,    -5,    -2},
+       '{   -9,   -12,    10,     7,    -4,   -11,    -6,    -8,     3,    -1,    -2},
+       '{   13,     0,   -10,    -2,    -5,    -8,    -2,     4,    -6,    -9,     1},
+       '{   -1,    -4,    -5,    -4,     3,    13,     2,     4,   -10,    -4,   -11}},
+    '{'{   -7,   -29,   156,  -480,  1103,   616, -1831,   593,  -177,    39,    -6},   // lane 1 tie
+       '{   -1,     6,     2,    -5,    -2,    -2,    -1,    -4,    -8,     1,     2},
+       '{   -1,    -3,     4,    -5,    -3,    10,     4,     0,    -7,     3,     2},
+       '{    8,    10,    -5,    -6,    -7,    10,     2,     7,     6,     6,     3},
+       '{    3,     9,    10,    -9,     3,     4,     8,     5,    -1,     0,    -3},
+       '{   -3,     0,    10,     9,     6,     1,     7,    10,   -12,     3,     0},
+       '{  -10,    -2,     7,   -11,    -3,    -2,    -1,    -5,     6,    13,     6}},
+    '{'{   -6,    -2,    55,  -185,   497,   290,  -844,   231,   -73,    12,     0},   // lane 2 tie
+       '{   -2,    -1,     7,     2,    11,     0,     9,     8,    -1,     2,     0},
+       '{   -4,    -3,     0,     8,     4,     8,     0,   -11,     2,   -11,    -1},
+       '{    8,     4,     3,    -5,    -9,     4,    -4,    -1,    12,     3,     2},
+       '{    3,    -9,     9,    -8,     0,    -5,    -3,   -11,     4,   -12,     4},
+       '{   12,     5,    -2,     2,     5,    -9,    -4,    -9,     8,     1,    -5},
+       '{   -1,    -2,    -4,   -12,    -4,     6,     5,    11,     3,     5,   -10}},
+    '{'{    2,     0,    11,   -47,   201,  -120,   -71,    31,   -10,     9,    -6},   // lane 3 tie
+       '{   -1,     0,    -5,     0,     0,    -2,     2,     1,     4,    -3,     4},
+       '{    8,     2,    -6,    -8,    -3,    -4,     3,    -2,    -7,     6,     6},
+       '{    9,     8,     6,     4,    -5,    -4,    -5,     9,    -6,     7,    10},
+       '{    5,     1,     6,    -5,    -4,    -4,    -6,   -11,     9,     5,    -1},
+       '{  -12,     2,     2,     1,     6,     9,     1,    -2,     2,     2,     5},
+       '{   -2,    13,     6,    -7,    -4,     0,    -3,     5,    -2,    -7,     4}},
+    '{'{    5,   -21,    92,  -310,   823,     7,  -828,   304,   -97,    16,    -3},   // lane 4 tie
+       '{    2,    -2,    -5,    -5,    -4,    -3,    -1,     2,    -9,    -4,     1},
+       '{    6,     2,     4,     5,    -1,    -8,     2,     9,    -9,     6,     0},
+       '{   -5,    -5,     3,    -3,     2,     3,     7,     9,    -2,    -5,     3},
+       '{    5,    10,     3,     4,     3,    -7,     1,    -1,     1,    -7,     0},
+       '{    4,     7,     3,     2,    -5,     6,    -4,     1,   -10,     0,     5},
+       '{    4,     3,    -4,     9,     1,     2,    -2,     2,    -1,    -1,   -11}},
+    '{'{   -5,   -27,   143,  -477,  1498,  -500,  -904,   361,  -121,    10,     1},   // lane 5 tie
+       '{    1,     1,    -1,     8,     0,    -6,    -3,    -6,    -4,    -2,     1},
+       '{   -4,     5,     4,     2,    -2,     3,    -5,     4,     8,    -6,     6},
+       '{    9,     9,    -3,    -7,    -6,    -4,    -3,     4,     0,     5,     6},
+       '{    7,   -10,    11,     1,     2,     8,     1,     1,    -3,    -8,     7},
+       '{   -7,     6,    -7,     4,     1,     3,    -2,     3,    -3,   -12,     0},
+       '{    9,    12,    -3,    10,     7,     2,     5,     3,     4,    -5,     6}},
+    '{'{   -4,    26,   -92,   304,  -983,   284,   653,  -222,    72,   -10,     2},   // lane 6 tie
+       '{    9,    -3,     3,    -8,   -10,    -3,    -9,     0,    -6,     5,     3},
+       '{   -9,     1,    -5,     8,     4,    -5,     0,    -9,     8,     7,   -10},
+       '{    2,    -2,    11,    -6,    -2,    -7,     2,   -10,   -11,     3,     6},
+       '{   -6,    10,     6,     0,     5,     5,     2,   -11,    -1,    -3,   -11},
+       '{    0,    11,    -1,   -12,     1,    -5,     7,    -4,     2,    -3,     4},
+       '{   -1,   -11,    -1,    -2,     2,    -5,     2,    -8,    12,    -5,    -9}},
+    '{'{   15,    11,   -80,   257,  -891,   264,   579,  -205,    64,   -14,    -3},   // lane 7 tie
+       '{    0,    -4,     4,    10,    -4,    -3,    -9,    -1,    -1,    -8,     3},
+       '{   11,    -4,    -9,    -2,    -7,    -7,    -4,    11,     2,     3,     0},
+       '{    5,     7,    -6,     6,     1,    -6,     4,    11,     5,    -1,    -2},
+       '{   -8,    -3,    -6,   -11,     1,     8,     4,     7,     3,    -8,    -8},
+       '{    3,   -11,    -3,     3,     3,    -8,     3,    -9,     6,    -4,     7},
+       '{    7,     4,     5,     7,     4,    12,    -3,    -5,    -8,    -6,     3}},
+    '{'{   -4,    -9,    25,   -59,   139,    80,  -238,    67,   -15,     6,     4},   // lane 8 tie
+       '{   -1,    -1,    -1,     4,    -9,    -3,    -7,     0,    -6,    -1,     1},
+       '{  -10,    -8,    -3,    -6,     2,    -9,     1,     4,    -2,     9,     8},
+       '{    1,   -10,     3,    -3,    -2,    11,     3,    -1,     2,     5,    -9},
+       '{   -7,     7,     9,     5,     5,     9,     2,   -11,     3,    -1,     5},
+       '{  -12,     6,   -10,    -4,     0,     7,     2,     2,    11,    -4,     2},
+       '{   -3,   -13,   -11,     1,     0,    -2,    -3,    -3,     8,     4,     1}},
+    '{'{    0,     9,   -53,   157,  -567,   417,    92,   -77,    21,     1,    -8},   // lane 9 tie
+       '{   -3,     5,    -7,    -1,    -1,    -2,     1,    -1,    -5,     0,     5},
+       '{   -6,     7,     4,     0,     2,     1,     2,    -8,     1,   -10,     2},
+       '{   -5,    -1,     4,   -11,    -7,    -5,    -6,    -7,     2,    11,    -9},
+       '{   11,    -1,     2,     8,    -4,    -9,     8,     5,    -4,    -4,    -8},
+       '{   -4,     0,     7,    -4,     1,     7,    -7,     6,   -11,    -2,    -6},
+       '{   -6,     3,    -2,    -4,     0,     3,    -7,     5,    10,   -12,    -3}},
+    '{'{    1,     8,    26,   -76,   109,   397,  -562,   149,   -55,    11,     2},   // lane 10 tie
+       '{   -8,     1,     6,     4,     3,     4,     3,    -2,    -6,    -1,     6},
+       '{    0,    -9,    -9,     2,     3,     0,     1,     5,     2,    -8,     5},
+       '{    4,    -9,    -2,    -8,    -1,    -2,    -4,   -10,     7,    -5,    10},
+       '{   -4,     2,    -5,    -7,    12,    -3,     0,    -3,    -3,   -11,     6},
+       '{    1,     7,    -9,    12,     3,     7,     2,    -6,    -3,     2,     1},
+       '{   -2,     6,    12,     3,    -7,    -2,    -2,     5,    10,     0,     2}},
+    '{'{   -3,     8,   -14,    31,   -99,     7,    92,   -26,    15,     0,     2},   // lane 11 tie
+       '{   -5,    -4,     1,    -5,     4,     0,     7,     2,    -3,    -6,     0},
+       '{    6,     6,     8,    -5,    -8,     5,    -4,     8,    -1,     1,     3},
+       '{   -7,    -8,    -5,    -7,    -2,     3,    -1,     0,     7,     5,    -2},
+       '{   -3,    -2,     6,     6,    -3,    -3,    -3,     7,     9,     2,     2},
+       '{    4,    -6,     9,     0,     2,    -3,     5,     2,    -9,     5,     2},
+       '{    8,     0,    -3,     0,     3,    -4,     5,     7,     5,     1,     9}},
+    '{'{   -9,   -11,    45,  -157,   522,  -216,  -273,   109,   -35,    -1,     1},   // lane 12 tie
+       '{   -7,     9,     0,    -9,    -2,     4,    -4,    -3,     4,    -6,     3},
+       '{   -1,    -5,     9,     6,    -1,    -6,    -4,   -10,     9,     0,    -3},
+       '{    4,     2,     3,    -4,    -7,    -1,   -11,    -2,     4,     7,    -2},
+       '{    2,    -2,    -1,    -9,     1,     2,     2,    -6,     5,   -11,    -3},
+       '{   -6,    -3,    10,    -1,     4,    12,    -1,    -5,    -2,     5,    -4},
+       '{   -1,     9,   -13,    -3,     6,     2,     9,     2,     7,     2,    -6}},
+    '{'{   -3,   -19,   128,  -411,  1073,   365, -1488,   488,  -138,    26,     6},   // lane 13 tie
+       '{    1,    -1,    -2,    -7,     3,     5,     6,     2,    -4,   -10,     4},
+       '{    1,     5,     8,    -2,    -8,    10,    -3,    -3,    -1,    -2,    -8},
+       '{   11,    -5,    -1,    -5,    -1,    -2,     1,     1,    -5,     2,     1},
+       '{    4,     4,     6,     1,    -3,   -11,    -4,     2,    -1,    -4,    -3},
+       '{   10,    11,    -5,     8,     5,    -2,     2,     6,     2,    -2,     4},
+       '{    4,     3,    -3,    -3,     9,    -4,    10,    11,    -3,     9,    -4}},
+    '{'{    4,    -6,    11,   -40,    84,   112,  -226,    52,   -12,    -3,     4},   // lane 14 tie
+       '{    3,    -3,    -5,    -1,    -5,    -2,    -2,     4,     0,    -2,    -2},
+       '{    5,     7,     2,    -9,     5,     0,     3,     0,     5,    -6,    -8},
+       '{  -10,    -2,    -7,    -4,     9,   -10,    -2,    -3,    -3,     3,    -7},
+       '{   -6,     6,     0,    -6,     7,    -2,     6,    11,    -5,    -3,     5},
+       '{    2,     8,   -12,     5,     7,     0,     2,     4,     3,    -1,    -7},
+       '{    2,    -5,    -9,    -1,     5,     7,     2,   -13,    -2,     4,     0}},
+    '{'{   11,     5,    -3,    36,  -103,    -2,    99,   -32,     9,    -9,     9},   // lane 15 tie
+       '{   -2,     4,    -2,     0,     1,    -3,    -1,    -4,     5,     2,     2},
+       '{   -5,     0,    -6,     4,     6,    -9,     5,     0,   -10,     1,    -7},
+       '{   -1,     9,   -11,   -10,    -4,     4,     0,     4,    -8,    -2,     3},
+       '{   -5,    -5,   -12,     2,    -7,     1,   -10,    -3,     5,     1,    -6},
+       '{    1,     0,     6,    13,    -8,    -2,   -10,     6,     5,     1,     0},
+       '{  -12,    13,    -4,     2,     6,     5,     7,     6,    -5,    -7,     0}}};
 
   // Booth digit cases of c1, c2 and c3 (+2 and -2 in every digit) that the coefficients can take. Of the
   // 84 per lane, 8 never occur: digit 0 has no +2, c2 is never 2 mod 4, and the top digits of c2 and c3
@@ -263,6 +397,28 @@
   int          tie_vectors;                    // rounding tie windows offered
   int          tie_exact [2];                  // of them exact ties, by quotient parity
   int          tie_near;
+  int          lane_ties [LANES][2];           // exact ties offered per lane, by quotient parity
+
+  // planned vectors by edge, and the traffic between them
+  bit                  plan_on [HIST];
+  bit                  plan_valid [HIST];
+  logic [12*LANES-1:0] plan_data [HIST];
+  int                  plan_lead;              // valid vectors from E0 on
+  int                  fill_percent;           // background lanes at full scale; 0 leaves gaps
+  logic [LANES-1:0]    fill_lanes;
+
+  // output full-scale flags
+  logic [LANES-1:0]    clip_row [HIST];        // full-scale lanes of the valid output after an edge
+  logic [LANES-1:0]    clip_hit [HIST];        // bits set at an edge
+  int                  clip_from [2][LANES];   // last two clears of a lane, 0 the latest, within edges from..to
+  int                  clip_to [2][LANES];
+  int                  clip_first_from [2][LANES];
+  int                  clip_first_to [2][LANES];
+  int                  clip_idle_full;         // full-scale outputs with ddc_valid low
+  int                  clip_reads_moved;       // reads with a set inside their window
+  int                  clip_clears_met;        // clears with a set at every edge of their window
+  int                  clip_clears_split;      // clears with a last set inside their window
+  int                  clip_apb_sets;          // edges with a set while the APB side is in reset
 
   // golden stream
   logic [12*LANES:0]   golden_in [3000];
@@ -661,9 +817,130 @@
     capture_edge();
   endfunction
 
+  // FULL-SCALE FLAGS
+
+  function automatic logic [LANES-1:0] full_scale_lanes(logic [16*LANES-1:0] vector);
+    logic [LANES-1:0] lanes;
+    for (int k = 0; k < LANES; k++)
+      lanes[k] = (out_of(vector, k) >= CLIP_LEVEL || out_of(vector, k) <= -CLIP_LEVEL);
+    return lanes;
+  endfunction
+
+  function automatic int clip_first_set(int lane, int from);
+    if (cyc - from >= HIST - 4)
+      fail("bench schedule: OUT_CLIP clear placed too late");
+    for (int c = from; c <= cyc; c++)
+      if (clip_hit[c % HIST][lane])
+        return c;
+    return NEVER;
+  endfunction
+
+  // bits cleared at one edge of first..last; a set at that edge wins
+  function automatic void clip_clear(logic [LANES-1:0] mask, int first, int last, bit count);
+    bit met;
+    bit split;
+    met = 0;
+    split = 0;
+    for (int k = 0; k < LANES; k++)
+      if (mask[k]) begin
+        int sets;
+        sets = 0;
+        for (int c = first; c <= last; c++)
+          sets = sets + int'(clip_hit[c % HIST][k]);
+        if (sets == last - first + 1)
+          met = 1;
+        else if (sets > 0)
+          split = 1;
+        clip_from[1][k] = clip_from[0][k];
+        clip_to[1][k] = clip_to[0][k];
+        clip_first_from[1][k] = clip_first_from[0][k];
+        clip_first_to[1][k] = clip_first_to[0][k];
+        clip_from[0][k] = first;
+        clip_to[0][k] = last;
+        clip_first_from[0][k] = clip_first_set(k, first);
+        clip_first_to[0][k] = clip_first_set(k, last);
+      end
+    if (count && met)
+      clip_clears_met = clip_clears_met + 1;
+    if (count && split)
+      clip_clears_split = clip_clears_split + 1;
+  endfunction
+
+  // a valid full-scale output after edge t sets its bit at edge t + 2, and nothing is set in core reset
+  function automatic void clip_edge(bit rst_edge);
+    logic [LANES-1:0] hit;
+    hit = rst_edge ? '0 : clip_row[(cyc - 2) % HIST];
+    clip_hit[cyc % HIST] = hit;
+    if (hit != 0 && apb_in_reset)
+      clip_apb_sets = clip_apb_sets + 1;
+    for (int k = 0; k < LANES; k++)
+      if (hit[k])
+        for (int i = 0; i < 2; i++) begin
+          if (clip_first_from[i][k] == NEVER && cyc >= clip_from[i][k])
+            clip_first_from[i][k] = cyc;
+          if (clip_first_to[i][k] == NEVER && cyc >= clip_to[i][k])
+            clip_first_to[i][k] = cyc;
+        end
+  endfunction
+
+  // OUT_CLIP after edge e: low has the bits that are 1 for every placement of the clears, high those
+  // that can be 1
+  function automatic void clip_bounds(int e, output logic [LANES-1:0] low, output logic [LANES-1:0] high);
+    for (int k = 0; k < LANES; k++) begin
+      if (e >= clip_to[0][k]) begin
+        low[k] = (clip_first_to[0][k] <= e);
+        high[k] = (clip_first_from[0][k] <= e);
+      end
+      else if (e >= clip_from[0][k]) begin
+        low[k] = clip_hit[e % HIST][k];
+        high[k] = (clip_first_from[1][k] <= e);
+      end
+      else if (e >= clip_to[1][k]) begin
+        low[k] = (clip_first_to[1][k] <= e);
+        high[k] = (clip_first_from[1][k] <= e);
+      end
+      else begin
+        low[k] = 0;
+        high[k] = 1;
+      end
+    end
+  endfunction
+
+  // a read performed at edge u of first..last returns OUT_CLIP as it stood after edge u - 1
+  function automatic void check_clip_read(logic [31:0] value, int first, int last);
+    logic [LANES-1:0] low;
+    logic [LANES-1:0] high;
+    logic [LANES-1:0] low_first;
+    logic [LANES-1:0] high_first;
+    bit fits;
+    bit moved;
+    if (value[31:LANES] !== 0)
+      fail($sformatf("OUT_CLIP reads %h, bits %0d and up must be 0", value, LANES));
+    fits = 0;
+    moved = 0;
+    /* verilator unroll_disable */
+    for (int u = first; u <= last; u++) begin
+      clip_bounds(u - 1, low, high);
+      if (u == first) begin
+        low_first = low;
+        high_first = high;
+      end
+      else if (low != low_first || high != high_first)
+        moved = 1;
+      if ((value[LANES-1:0] & ~high) == 0 && (~value[LANES-1:0] & low) == 0)
+        fits = 1;
+    end
+    if (!fits)
+      fail($sformatf("OUT_CLIP reads %h, expected bits %h to %h before edge E0 + %0d, %h to %h before E0 + %0d",
+                     value, low_first, high_first, first - e0_cyc, low, high, last - e0_cyc));
+    if (moved)
+      clip_reads_moved = clip_reads_moved + 1;
+  endfunction
+
   function automatic void core_edge(bit rst_edge);
     int slot;
     slot = cyc % HIST;
+    clip_edge(rst_edge);
     if (rst_edge) begin
       if (!in_reset) begin
         in_reset = 1;
@@ -671,6 +948,7 @@
         reset_from_ns[reset_count % 8] = (reset_count == 0) ? 0.0 : $realtime;
         reset_to_ns[reset_count % 8] = 1.0e30;
         reset_count = reset_count + 1;
+        clip_clear('1, cyc, cyc, 0);
       end
       hist_valid[slot] = 0;
       hist_data[slot] = '0;
@@ -735,6 +1013,9 @@
     end
     if (ddc_valid !== exp_valid)
       fail($sformatf("ddc_valid is %b, expected %b", ddc_valid, exp_valid));
+    clip_row[cyc % HIST] = exp_valid ? full_scale_lanes(exp_data) : '0;
+    if (!exp_valid && exp_data_known && full_scale_lanes(exp_data) != 0)
+      clip_idle_full = clip_idle_full + 1;
     if (exp_data_known && ddc_data !== exp_data) begin
       for (int k = 0; k < LANES; k++)
         if (ddc_data[16*k +: 16] !== exp_data[16*k +: 16])
@@ -847,6 +1128,40 @@
     return vector;
   endfunction
 
+  function automatic logic [11:0] full_code();
+    case ($urandom_range(2))
+      0:       return 12'h7FF;
+      1:       return 12'h800;
+      default: return 12'h801;
+    endcase
+  endfunction
+
+  function automatic logic [12*LANES-1:0] full_vector();
+    logic [12*LANES-1:0] vector;
+    for (int k = 0; k < LANES; k++)
+      vector[12*k +: 12] = full_code();
+    return vector;
+  endfunction
+
+  // lanes of fill_lanes at full scale with fill_percent, the rest well inside the range
+  function automatic logic [12*LANES-1:0] mixed_vector();
+    logic [12*LANES-1:0] vector;
+    for (int k = 0; k < LANES; k++)
+      if (fill_lanes[k] && $urandom_range(99) < fill_percent)
+        vector[12*k +: 12] = full_code();
+      else
+        vector[12*k +: 12] = 12'(int'($urandom_range(3000)) - 1500);
+    return vector;
+  endfunction
+
+  function automatic void plan(int c, bit valid, logic [12*LANES-1:0] data);
+    if (c <= cyc + 1)
+      fail("bench schedule: vector planned too late");
+    plan_on[c % HIST] = 1;
+    plan_valid[c % HIST] = valid;
+    plan_data[c % HIST] = data;
+  endfunction
+
   function automatic bit in_gap(int c);
     for (int g = 0; g < gap_count; g++)
       if (c >= gap_from[g] && c <= gap_to[g])
@@ -883,6 +1198,22 @@
         adc_valid = 1;
         adc_data = tie_vector();
       end
+      STIM_PLAN: begin
+        // full-scale data is offered in reset and in every gap
+        adc_data = full_vector();
+        if (in_reset || c - e0_cyc < plan_lead)
+          adc_valid = 1;
+        else if (plan_on[c % HIST]) begin
+          adc_valid = plan_valid[c % HIST];
+          adc_data = plan_data[c % HIST];
+        end
+        else if (fill_percent > 0) begin
+          adc_valid = ($urandom_range(99) < valid_percent);
+          if (adc_valid)
+            adc_data = mixed_vector();
+        end
+        plan_on[c % HIST] = 0;
+      end
       STIM_GOLDEN: begin
         // the golden stream starts at E0, which the bench knows in advance
         int index;
@@ -949,8 +1280,8 @@
     word = {addr[11:2], 2'b00};
     if (word == REG_ID || word == REG_SCRATCH || word == REG_STATUS)
       return KIND_APB;
-    if (word == REG_CTRL || word == REG_STEP || word == REG_LOOP_STATUS || word == REG_CAP_CTRL
-        || word == REG_CAP_ADDR || word == REG_CAP_DATA)
+    if (word == REG_CTRL || word == REG_STEP || word == REG_LOOP_STATUS || word == REG_OUT_CLIP
+        || word == REG_CAP_CTRL || word == REG_CAP_ADDR || word == REG_CAP_DATA)
       return KIND_CORE;
     if (word >= REG_SKEW && word < REG_SKEW + 12'(4 * LANES))
       return KIND_CORE;
@@ -1085,6 +1416,8 @@
       if (last_ok_unsure)
         mask[16] = 0;
     end
+    else if (word == REG_OUT_CLIP)
+      mask = '0;
     else if (word == REG_CAP_ADDR)
       value = {21'b0, cap_word, cap_vector};
     else if (is_skew(word))
@@ -1197,6 +1530,8 @@
     end
     else if (is_skew(word))
       skew[(word - REG_SKEW) / 4] = longint'($signed(data[15:0]));
+    else if (word == REG_OUT_CLIP)
+      clip_clear(data[LANES-1:0], (first > e0_cyc) ? first : e0_cyc, last, 1);
     else if (word == REG_CAP_CTRL && data[0]) begin
       if (capture_surely_busy(first, last))
         arms_ignored = arms_ignored + 1;
@@ -1231,6 +1566,8 @@
     apb_xfer(write, addr, wdata);
     rdata = x_rdata;
     if (x_abandoned) begin
+      if (write && word == REG_OUT_CLIP)
+        fail("bench schedule: OUT_CLIP write abandoned, so its clear cannot be placed");
       if (kind == KIND_CORE) begin
         last_core_end_ns = $realtime;
         apb_reset_since_core = 1;
@@ -1285,6 +1622,8 @@
       check_cap_ctrl(x_rdata);
     else if (word == REG_CAP_DATA)
       check_cap_data(x_rdata);
+    else if (word == REG_OUT_CLIP)
+      check_clip_read(x_rdata, x_t0 + 1, x_t1);
     else begin
       model_read(addr, post_value, post_mask);
       mask = pre_mask & post_mask;
@@ -1360,6 +1699,8 @@
           fail($sformatf("%s of %h during core reset completes without pslverr", write ? "write" : "read", addr));
         if (cut) begin
           // acknowledged before the reset: a write was carried out and then cleared
+          if (!write && word == REG_OUT_CLIP)
+            check_clip_read(x_rdata, x_t0 + 1, x_t1);
           if (!write && word != REG_CAP_DATA && word != REG_CAP_CTRL && (x_rdata & pre_mask) !== (pre_value & pre_mask))
             fail($sformatf("read of %h cut by a core reset returns %h, expected %h", addr, x_rdata, pre_value));
         end
@@ -1407,6 +1748,13 @@
     #1;
   endtask
 
+  task automatic wait_edge(int target);
+    while (cyc < target)
+      @(negedge clk);
+    @(posedge pclk);
+    #1;
+  endtask
+
   task automatic wait_ns(real delay);
     #(delay);
     @(posedge pclk);
@@ -1522,6 +1870,7 @@
     rd(REG_CTRL);
     rd(REG_STEP);
     rd(REG_LOOP_STATUS);
+    rd(REG_OUT_CLIP);
     rd(REG_CAP_ADDR);
     rd(REG_STATUS);
   endtask
@@ -1914,6 +2263,7 @@
 
   task automatic run_clipped();
     int on_period;
+    int tone_period;
     watchdog_ns = 5000.0;
     stim_mode = STIM_CONST;
     const_sample = 12'h800;
@@ -1926,28 +2276,30 @@
     wr_safe(REG_CTRL, 1);
     on_period = (x_t1 - e0_cyc) / 256;
 
-    // bank on_period + 1 holds negative full scale only; read its correlations after the update
+    // Bank on_period + 1 and the ones after it hold negative full scale only, so every CORR[K] reads
+    // 255 x 32768 after the update. Reading all of them takes about five periods.
     wait_j(256 * (on_period + 3) + 80);
-    rd(corr_addr(0));
-    rd(corr_addr(7));
-    rd(corr_addr(15));
+    for (int k = 0; k < LANES; k++)
+      rd(corr_addr(k));
     rd(REG_LOOP_STATUS);
-    if (corr[0] != 255 * 32768)
-      $display("clipped: CORR[0] is %0d", corr[0]);
+    for (int k = 0; k < LANES; k++)
+      if (corr[k] != 255 * 32768)
+        $display("clipped: CORR[%0d] is %0d", k, corr[k]);
 
     // then a full-scale tone with STEP = 0 drives the skews into saturation
-    stim_from_cyc = e0_cyc + 256 * (on_period + 3);
+    tone_period = jnow() / 256;
+    stim_from_cyc = e0_cyc + 256 * tone_period;
     stim_mode = STIM_TONE;
     tone_amp[0] = 1300.0;
     tone_amp[1] = 700.0;
     tone_amp[2] = 47.0;
     wr_safe(REG_STEP, 0);
-    wait_j(256 * (on_period + 7) + 80);
+    wait_j(256 * (tone_period + 3) + 80);
     for (int k = 0; k < 4; k++)
       rd(skew_addr(k));
     rd(REG_LOOP_STATUS);
     $display("clipped: skews %0d %0d %0d %0d, CORR[0] %0d", skew[0], skew[1], skew[2], skew[3], corr[0]);
-    wait_j(256 * (on_period + 8) + 20);
+    wait_j(256 * (tone_period + 4) + 20);
   endtask
 
   task automatic run_gates();
@@ -2074,11 +2426,12 @@
     wr(REG_SCRATCH | 12'h003, 32'hDEAD_BEEF);
     rd(REG_SCRATCH | 12'h002);
     rd(REG_SCRATCH);
+    wr(REG_OUT_CLIP | 12'h003, 32'hFFFF_0000);
+    rd(REG_OUT_CLIP | 12'h001);
 
     // unmapped addresses and the ends of the lane-dependent ranges
     rd(12'h00C);
     wr(12'h00C, 32'h1);
-    rd(12'h01C);
     rd(12'h02C);
     wr(12'h02C, 32'h1);
     rd(12'h030);
@@ -2383,6 +2736,386 @@
       fail("override: too few exact rounding ties");
   endtask
 
+  // FULL-SCALE PROBES
+
+  // Three vectors, oldest first, whose middle one puts target on one lane under the set in use, with no
+  // other lane of that vector at full scale. A window near full scale lands within some hundred LSB of
+  // 16 x 2047, so a random search finds an exact value in a few hundred trials.
+  function automatic logic [36*LANES-1:0] probe_row(int lane, longint target);
+    logic [36*LANES-1:0] row;
+    logic signed [127:0] limit;
+    longint sign;
+    sign = (target > 0) ? 1 : -1;
+    limit = (target > 0) ? (128'sd32768 <<< 53) : -(128'sd32769 <<< 53);
+    /* verilator unroll_disable */
+    for (int trial = 0; trial < 200000; trial++) begin
+      logic signed [127:0] sum;
+      bit hit;
+      row = '0;
+      for (int i = 0; i < 11; i++)
+        row[12*(LANES + lane - 5 + i) +: 12] = 12'(sign * longint'($urandom_range(1900, 1500)));
+      row[12*(LANES + lane) +: 12] = 12'((sign > 0) ? 2047 - longint'($urandom_range(2)) : -2048 + longint'($urandom_range(2)));
+      sum = tile_sum(row[12*(LANES + lane - 5) +: 132], act_c1[lane], act_c2[lane], act_c3[lane]);
+      if (target > 32767)
+        hit = (sum >= limit);
+      else if (target < -32768)
+        hit = (sum <= limit);
+      else
+        hit = (longint'($signed(tile_output(row[12*(LANES + lane - 5) +: 132], act_c1[lane], act_c2[lane], act_c3[lane])))
+               == target);
+      /* verilator unroll_disable */
+      for (int k = 0; k < LANES && hit; k++)
+        if (k != lane) begin
+          longint other;
+          other = longint'($signed(tile_output(row[12*(LANES + k - 5) +: 132], act_c1[k], act_c2[k], act_c3[k])));
+          if (other >= CLIP_LEVEL || other <= -CLIP_LEVEL)
+            hit = 0;
+        end
+      if (hit)
+        return row;
+    end
+    fail($sformatf("bench: no probe window found for %0d on lane %0d", target, lane));
+    return row;
+  endfunction
+
+  // A window on a rounding tie for one lane under LANE_TIE_SKEW. Random multiples of the steps vary the
+  // data and the quotient, and a negated window sits on a tie of the other parity.
+  function automatic logic [131:0] lane_tie_window(int lane);
+    int window [11];
+    logic [131:0] samples;
+    logic signed [127:0] sum;
+    logic signed [127:0] quotient;
+    for (int i = 0; i < 11; i++)
+      window[i] = LANE_TIE[lane][0][i];
+    /* verilator unroll_disable */
+    for (int pass = 0; pass < 2; pass++)
+      /* verilator unroll_disable */
+      for (int j = 1; j < 7; j++) begin
+        int weight;
+        int trial [11];
+        bit fits;
+        weight = int'($urandom_range(240)) - 120;
+        fits = 1;
+        for (int i = 0; i < 11; i++) begin
+          trial[i] = window[i] + weight * LANE_TIE[lane][j][i];
+          if (trial[i] < -2047 || trial[i] > 2047)
+            fits = 0;
+        end
+        if (fits)
+          window = trial;
+      end
+    if ($urandom_range(1) == 1)
+      for (int i = 0; i < 11; i++)
+        window[i] = -window[i];
+
+    for (int i = 0; i < 11; i++)
+      samples[12*i +: 12] = 12'(window[i]);
+    sum = tile_sum(samples, act_c1[lane], act_c2[lane], act_c3[lane]);
+    if (sum[52:0] != 53'h10_0000_0000_0000)
+      fail($sformatf("bench: the tie window of lane %0d misses the tie", lane));
+    quotient = sum >>> 53;
+    if (quotient >= -32768 && quotient < 32767)
+      lane_ties[lane][quotient[0]] = lane_ties[lane][quotient[0]] + 1;
+    return samples;
+  endfunction
+
+  // Vectors from first on whose samples are tie windows laid end to end. Every eleventh sample is the
+  // centre of a window for its own lane, so the centres step through the lanes by 11.
+  function automatic void plan_ties(int first, int count);
+    int stream [$];
+    for (int n = 0; n < count; n++) begin
+      logic [12*LANES-1:0] vector;
+      while (stream.size() < LANES) begin
+        int position;
+        logic [131:0] window;
+        position = LANES * n + stream.size();
+        window = '0;
+        if (position + 11 <= LANES * count)
+          window = lane_tie_window((position + 5) % LANES);
+        for (int i = 0; i < 11; i++)
+          stream.push_back(int'($signed(window[12*i +: 12])));
+      end
+      for (int k = 0; k < LANES; k++)
+        vector[12*k +: 12] = 12'(stream.pop_front());
+      plan(first + n, 1, vector);
+    end
+  endfunction
+
+  // TEST OF THE FULL-SCALE FLAGS
+
+  // a stream from first to last with lane K at full scale from vector rise + K to vector fall + K, else
+  // inside the range
+  function automatic void plan_stream(int first, int last, int rise, int fall);
+    for (int c = first; c <= last; c++) begin
+      logic [12*LANES-1:0] vector;
+      for (int k = 0; k < LANES; k++)
+        if (c >= rise + k && c <= fall + k)
+          vector[12*k +: 12] = full_code();
+        else
+          vector[12*k +: 12] = 12'(int'($urandom_range(3000)) - 1500);
+      plan(c, 1, vector);
+    end
+  endfunction
+
+  task automatic expect_clip(logic [LANES-1:0] expected, string where);
+    logic [31:0] value;
+    rd_value(REG_OUT_CLIP, value);
+    if (value !== 32'(expected))
+      fail($sformatf("clip: OUT_CLIP reads %h %s, expected %h", value, where, expected));
+  endtask
+
+  task automatic run_clip();
+    int base;
+    int start;
+    int apb_sets;
+    int fewest;
+    watchdog_ns = 25000.0;
+    stim_mode = STIM_PLAN;
+    plan_lead = 2;
+    start_up();
+
+    // STREAM START AND GAPS
+    // Full-scale vectors alone or in pairs never fill a window, so ddc_valid stays low. The stream
+    // start at E0 does the same.
+    base = cyc + 4;
+    for (int i = 0; i < 50; i++)
+      if (i % 5 != 1 && i % 5 != 4)
+        plan(base + i, 1, full_vector());
+    wait_edge(base + 70);
+    expect_clip('0, "after full-scale data with ddc_valid low");
+    if (clip_idle_full < 20)
+      fail($sformatf("clip: only %0d full-scale outputs with ddc_valid low", clip_idle_full));
+
+    // EACH LANE AT +2047, -2048, +2046 AND -2047
+    for (int r = 0; r < 4; r++) begin
+      logic [12*LANES-1:0] vector;
+      logic [LANES-1:0] expected;
+      for (int k = 0; k < LANES; k++) begin
+        vector[12*k +: 12] = EDGE_CODES[(k + r) % 4];
+        expected[k] = ((k + r) % 4 != 2);
+      end
+      base = cyc + 4;
+      for (int i = 0; i < 5; i++)
+        plan(base + i, 1, vector);
+      wait_edge(base + 25);
+      expect_clip(expected, $sformatf("after round %0d of the zero-skew codes", r));
+      wr(REG_OUT_CLIP, 32'h5555_5555 << (r % 2));
+      expect_clip(expected & ~LANES'(32'h5555_5555 << (r % 2)), "after a clear of every other bit");
+      wr(REG_OUT_CLIP, 32'hFFFF_FFFF);
+    end
+    expect_clip('0, "after a clear of every bit");
+    check_registers();
+
+    // codes one bit of the output short of full scale, on every lane
+    base = cyc + 4;
+    for (int i = 0; i < 24; i++) begin
+      logic [12*LANES-1:0] vector;
+      for (int k = 0; k < LANES; k++) begin
+        int j;
+        j = (i + k) % 22;
+        vector[12*k +: 12] = (j < 11) ? 12'(2047 - (1 << j)) : 12'(-2047 + (1 << (j - 11)));
+      end
+      plan(base + i, 1, vector);
+    end
+    wait_edge(base + 45);
+    expect_clip('0, "after codes short of full scale");
+
+    // CLEARS AROUND SUSTAINED FULL-SCALE DATA
+    // The clear starts near vector start, and lane K's last set falls offset + K edges after that. Large
+    // offsets put sets on every edge the clear may land on, small ones none, and the rest split a
+    // lane's sets across the clear's window.
+    for (int t = 0; t < 14; t++) begin
+      int offset;
+      logic [31:0] mask;
+      offset = 10 * t - 30;
+      mask = $urandom;
+      if (t % 3 == 0)
+        mask[LANES-1:0] = 1 << $urandom_range(LANES - 1);
+      base = cyc + 4;
+      start = base + 60;
+      plan_stream(base, start + offset + LANES, base, start + offset - 18);
+      wait_edge(start - 14);
+      wr(REG_OUT_CLIP, mask);
+      wait_edge(start + offset + LANES + 24);
+      rd(REG_OUT_CLIP);
+    end
+
+    // READS AROUND A FULL-SCALE BURST
+    // Lane K's first set falls offset + K edges after the read starts, and the next read sees every
+    // lane that the first one may have missed.
+    wr(REG_OUT_CLIP, 32'hFFFF_FFFF);
+    for (int t = 0; t < 14; t++) begin
+      int offset;
+      offset = 10 * t - 30;
+      base = cyc + 4;
+      start = base + 60;
+      plan_stream(base, start + offset + LANES + 8, start + offset - 18, NEVER);
+      wait_edge(start - 14);
+      rd(REG_OUT_CLIP);
+      rd(REG_OUT_CLIP);
+      wait_edge(start + offset + LANES + 30);
+      wr(REG_OUT_CLIP, 32'hFFFF_FFFF);
+    end
+    expect_clip('0, "after the bursts");
+
+    // NON-ZERO SKEWS
+    // With the loop off the written skews reach the tiles with the commit after the next sampling edge.
+    // Writes to other registers leave the flags.
+    base = cyc + 4;
+    for (int i = 0; i < 5; i++)
+      plan(base + i, 1, full_vector());
+    wait_edge(base + 25);
+    for (int k = 0; k < LANES; k++)
+      wr_safe(skew_addr(k), 32'(CLIP_SKEW[k]));
+    wr(REG_CAP_ADDR, 32'hFFFF_FFFF);
+    wr(REG_STEP, 32'hFFFF_FFFF);
+    expect_clip('1, "after writes to other registers");
+    wr(REG_OUT_CLIP, 32'hFFFF_FFFF);
+    wait_j(256 * ((x_t1 - e0_cyc) / 256 + 2) + 4);
+    for (int k = 0; k < LANES; k++)
+      if (act_zero || act_c1[k] != CLIP_SKEW[k] || nxt_c1[k] != CLIP_SKEW[k])
+        fail("bench schedule: the probe skews are not in use");
+
+    // each lane just below, at and above the threshold and saturated, one output a lane and round
+    for (int r = 0; r < 8; r++) begin
+      logic [LANES-1:0] expected;
+      base = cyc + 4;
+      for (int k = 0; k < LANES; k++) begin
+        logic [36*LANES-1:0] row;
+        longint target;
+        target = PROBE_TARGET[(k + r) % 8];
+        row = probe_row(k, target);
+        for (int i = 0; i < 3; i++)
+          plan(base + 4 * k + i, 1, row[12*LANES*i +: 12*LANES]);
+        expected[k] = (target >= CLIP_LEVEL || target <= -CLIP_LEVEL);
+      end
+      wait_edge(base + 4 * LANES + 20);
+      expect_clip(expected, $sformatf("after round %0d of the threshold probes", r));
+      wr(REG_OUT_CLIP, 32'hFFFF_FFFF);
+    end
+
+    // ROUNDING TIES ON EVERY LANE
+    // Exact ties of both quotient parities in every tile. There an error of any size in the products,
+    // the carry-save tree or the sticky bits changes the rounding of one parity. The tie windows start
+    // once the tie skews are in use.
+    for (int k = 0; k < LANES; k++)
+      wr_safe(skew_addr(k), 32'(LANE_TIE_SKEW[k]));
+    wait_j(256 * ((x_t1 - e0_cyc) / 256 + 2) + 4);
+    for (int k = 0; k < LANES; k++)
+      if (act_zero || act_c1[k] != LANE_TIE_SKEW[k] || nxt_c1[k] != LANE_TIE_SKEW[k])
+        fail("bench schedule: the tie skews are not in use");
+    for (int round = 0; round < 2; round++) begin
+      base = cyc + 4;
+      plan_ties(base, 512);
+      wait_edge(base + 512 + 20);
+    end
+    fewest = 1 << 30;
+    for (int k = 0; k < LANES; k++)
+      for (int parity = 0; parity < 2; parity++)
+        if (lane_ties[k][parity] < fewest)
+          fewest = lane_ties[k][parity];
+    $display("clip: at least %0d exact rounding ties of each quotient parity on every lane", fewest);
+    if (fewest < 8)
+      fail("clip: too few exact rounding ties on some lane");
+    wr(REG_OUT_CLIP, 32'hFFFF_FFFF);
+
+    // random traffic near full scale
+    fill_lanes = '1;
+    fill_percent = 30;
+    valid_percent = 85;
+    wait_cycles(100);
+    rd(REG_OUT_CLIP);
+    wr(REG_OUT_CLIP, $urandom);
+    fill_percent = 0;
+    wait_cycles(25);
+    rd(REG_OUT_CLIP);
+
+    // CORE RESET IN MID-TRAFFIC
+    // Lanes 4 to 11 stay at full scale into the reset, which must still clear them. The stream start
+    // after it sets nothing.
+    fill_lanes = 16'h0FF0;
+    fill_percent = 20;
+    wait_cycles(120);
+    rd(REG_OUT_CLIP);
+    fill_percent = 100;
+    valid_percent = 100;
+    wait_cycles(30);
+    core_reset_pulse(64);
+    fill_percent = 0;
+    @(posedge pclk);
+    #1;
+    rd(REG_OUT_CLIP);
+    wait_ns(60.0);
+    expect_clip('0, "after a core reset");
+
+    // APB RESET IN MID-TRAFFIC
+    // Lanes 0 to 7 are set before the reset and lanes 8 to 15 while the APB side is in it.
+    fill_lanes = 16'h00FF;
+    fill_percent = 20;
+    wait_cycles(100);
+    fill_percent = 0;
+    wait_cycles(25);
+    rd(REG_OUT_CLIP);
+    apb_sets = clip_apb_sets;
+    fork
+      apb_reset_pulse(4);
+      begin
+        logic [12*LANES-1:0] vector;
+        while (!apb_in_reset)
+          @(negedge clk);
+        for (int k = 0; k < LANES; k++)
+          vector[12*k +: 12] = (k >= 8) ? full_code() : 12'h100;
+        for (int i = 0; i < 8; i++)
+          plan(cyc + 2 + i, 1, vector);
+      end
+    join
+    wait_apb_exit();
+    rd(REG_OUT_CLIP);
+    if (clip_apb_sets == apb_sets)
+      fail("bench schedule: no flag set while the APB side was in reset");
+    rd(REG_OUT_CLIP);
+
+    // MINIMUM RESETS FROM A RANDOM START
+    // Core, APB and both in turn, each in traffic and followed by an access in the first cycle it can
+    // take.
+    for (int n = 0; n < 6; n++) begin
+      fill_lanes = LANES'($urandom) | 1 << (n + 5);
+      fill_percent = 15;
+      valid_percent = 90;
+      repeat ($urandom_range(400, 20)) @(negedge clk);
+      fill_percent = 100;
+      valid_percent = 100;
+      repeat ($urandom_range(40, 20)) @(negedge clk);
+      if (n % 3 == 0) begin
+        core_reset_pulse(64);
+        fill_percent = 0;
+        @(posedge pclk);
+        #1;
+      end
+      else if (n % 3 == 1) begin
+        apb_reset_pulse(4);
+        fill_percent = 0;
+        wait_apb_exit();
+      end
+      else begin
+        both_reset_pulse(64);
+        fill_percent = 0;
+        wait_apb_exit();
+      end
+      rd(REG_OUT_CLIP);
+      wait_running();
+      wait_ns(60.0);
+      check_registers();
+      wr(REG_OUT_CLIP, $urandom);
+      rd(REG_OUT_CLIP);
+    end
+
+    $display("clip: %0d full-scale outputs with ddc_valid low, %0d reads with a set inside their window, %0d clears met by sets, %0d clears across a last set",
+             clip_idle_full, clip_reads_moved, clip_clears_met, clip_clears_split);
+    if (clip_reads_moved == 0 || clip_clears_met == 0 || clip_clears_split == 0)
+      fail("clip: no access landed on a set");
+  endtask
+
   // MAIN
 
   initial begin
@@ -2503,6 +3236,31 @@
     tie_vectors = 0;
     tie_exact = '{0, 0};
     tie_near = 0;
+    for (int k = 0; k < LANES; k++)
+      lane_ties[k] = '{0, 0};
+    plan_lead = 0;
+    fill_percent = 0;
+    fill_lanes = '0;
+    for (int i = 0; i < HIST; i++) begin
+      plan_on[i] = 0;
+      plan_valid[i] = 0;
+      plan_data[i] = '0;
+      clip_row[i] = '0;
+      clip_hit[i] = '0;
+    end
+    // the flags are unknown until the first core reset
+    for (int i = 0; i < 2; i++)
+      for (int k = 0; k < LANES; k++) begin
+        clip_from[i][k] = 0;
+        clip_to[i][k] = 0;
+        clip_first_from[i][k] = 0;
+        clip_first_to[i][k] = NEVER;
+      end
+    clip_idle_full = 0;
+    clip_reads_moved = 0;
+    clip_clears_met = 0;
+    clip_clears_split = 0;
+    clip_apb_sets = 0;
     booth_on = 0;
     booth_count = 0;
     for (int k = 0; k < LANES; k++)
@@ -2560,8 +3318,12 @@
       "gates":      run_gates();
       "capture":    run_capture();
       "override":   run_override();
+      "clip":       run_clip();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // full-scale flags against the output model
+    rd(REG_OUT_CLIP);
     $display("%s: %0d clk cycles, longest core access %0d wait states, %0d reads across a register change, %0d accesses near a core reset",
              test_name, cyc, core_waits_max, ambiguous_reads, class_b_count);
     $display("BENCH PASS");
