`timescale 1ns/1ps

module tsc_top_tb;

  // SIZES AND REGISTER MAP

  localparam int LANES = 16;
  localparam int HIST = 1024;
  localparam int CAP_SPAN_MAX = 240;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_SCRATCH     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_CTRL        = 12'h010;
  localparam logic [11:0] REG_STEP        = 12'h014;
  localparam logic [11:0] REG_LOOP_STATUS = 12'h018;
  localparam logic [11:0] REG_OUT_CLIP    = 12'h01C;
  localparam logic [11:0] REG_CAP_CTRL    = 12'h020;
  localparam logic [11:0] REG_CAP_ADDR    = 12'h024;
  localparam logic [11:0] REG_CAP_DATA    = 12'h028;
  localparam logic [11:0] REG_SKEW        = 12'h040;
  localparam logic [11:0] REG_CORR        = 12'h080;
  localparam logic [31:0] ID_VALUE        = 32'h5453_4301;

  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_APB      = 1;
  localparam int KIND_CORE     = 2;

  localparam int STIM_IDLE   = 0;
  localparam int STIM_TONE   = 1;
  localparam int STIM_RANDOM = 2;
  localparam int STIM_CONST  = 3;
  localparam int STIM_GOLDEN = 4;
  localparam int STIM_TIES   = 5;
  localparam int STIM_PLAN   = 6;

  // full-scale output level, and the input codes around it at zero skew
  localparam longint CLIP_LEVEL = 32752;
  localparam logic [11:0] EDGE_CODES [4] = '{12'h7FF, 12'h800, 12'h7FE, 12'h801};   // +2047, -2048, +2046, -2047
  localparam int NEVER = 1 << 30;

  // skews of the full-scale probes, all lanes nonzero so that no output is a plain 16 x
  localparam longint CLIP_SKEW [LANES] = '{2600, -3100, 1900, -2200, 3300, -1700, 2800, -2500,
                                        1500, -3400, 2100, -1900, 3000, -2700, 1800, -2300};
  // probe outputs of one lane, 40000 and -40000 asking for saturation
  localparam longint PROBE_TARGET [8] = '{32751, 32752, 32753, 40000, -32751, -32752, -32753, -40000};

  // ROUNDING TIES ON EVERY LANE
  // Odd skews of up to a quarter sample keep the low Booth digits of every coefficient busy. Under them
  // each lane has a window whose output sum S sits exactly on a rounding tie (first row) and six steps
  // that move S by whole multiples of 2^53 (the other rows). The table is printed by
  // python3 model/tsc_model.py --ties=SKEWS with the values of LANE_TIE_SKEW.
  localparam longint LANE_TIE_SKEW [LANES] = '{-14249, 11723, 15241, -15412, -2878, 13931, 15813, 1803,
                                            -5884, -14130, 15734, 5096, -11398, -1, 7284, -13464};
  localparam int LANE_TIE [LANES][7][11] = '{
    '{'{   -8,   -31,   169,  -550,  1673,  -573, -1011,   424,  -138,    20,     2},   // lane 0 tie
       '{    4,    -1,     3,     4,    -1,     0,    -3,     3,     6,    -9,     1},
       '{    5,    -9,     9,    -1,     1,     3,     4,     6,     6,     1,     2},
       '{  -12,    -5,    -2,     5,     6,    -3,     7,    -3,     3,    -5,    -2},
       '{   -9,   -12,    10,     7,    -4,   -11,    -6,    -8,     3,    -1,    -2},
       '{   13,     0,   -10,    -2,    -5,    -8,    -2,     4,    -6,    -9,     1},
       '{   -1,    -4,    -5,    -4,     3,    13,     2,     4,   -10,    -4,   -11}},
    '{'{   -7,   -29,   156,  -480,  1103,   616, -1831,   593,  -177,    39,    -6},   // lane 1 tie
       '{   -1,     6,     2,    -5,    -2,    -2,    -1,    -4,    -8,     1,     2},
       '{   -1,    -3,     4,    -5,    -3,    10,     4,     0,    -7,     3,     2},
       '{    8,    10,    -5,    -6,    -7,    10,     2,     7,     6,     6,     3},
       '{    3,     9,    10,    -9,     3,     4,     8,     5,    -1,     0,    -3},
       '{   -3,     0,    10,     9,     6,     1,     7,    10,   -12,     3,     0},
       '{  -10,    -2,     7,   -11,    -3,    -2,    -1,    -5,     6,    13,     6}},
    '{'{   -6,    -2,    55,  -185,   497,   290,  -844,   231,   -73,    12,     0},   // lane 2 tie
       '{   -2,    -1,     7,     2,    11,     0,     9,     8,    -1,     2,     0},
       '{   -4,    -3,     0,     8,     4,     8,     0,   -11,     2,   -11,    -1},
       '{    8,     4,     3,    -5,    -9,     4,    -4,    -1,    12,     3,     2},
       '{    3,    -9,     9,    -8,     0,    -5,    -3,   -11,     4,   -12,     4},
       '{   12,     5,    -2,     2,     5,    -9,    -4,    -9,     8,     1,    -5},
       '{   -1,    -2,    -4,   -12,    -4,     6,     5,    11,     3,     5,   -10}},
    '{'{    2,     0,    11,   -47,   201,  -120,   -71,    31,   -10,     9,    -6},   // lane 3 tie
       '{   -1,     0,    -5,     0,     0,    -2,     2,     1,     4,    -3,     4},
       '{    8,     2,    -6,    -8,    -3,    -4,     3,    -2,    -7,     6,     6},
       '{    9,     8,     6,     4,    -5,    -4,    -5,     9,    -6,     7,    10},
       '{    5,     1,     6,    -5,    -4,    -4,    -6,   -11,     9,     5,    -1},
       '{  -12,     2,     2,     1,     6,     9,     1,    -2,     2,     2,     5},
       '{   -2,    13,     6,    -7,    -4,     0,    -3,     5,    -2,    -7,     4}},
    '{'{    5,   -21,    92,  -310,   823,     7,  -828,   304,   -97,    16,    -3},   // lane 4 tie
       '{    2,    -2,    -5,    -5,    -4,    -3,    -1,     2,    -9,    -4,     1},
       '{    6,     2,     4,     5,    -1,    -8,     2,     9,    -9,     6,     0},
       '{   -5,    -5,     3,    -3,     2,     3,     7,     9,    -2,    -5,     3},
       '{    5,    10,     3,     4,     3,    -7,     1,    -1,     1,    -7,     0},
       '{    4,     7,     3,     2,    -5,     6,    -4,     1,   -10,     0,     5},
       '{    4,     3,    -4,     9,     1,     2,    -2,     2,    -1,    -1,   -11}},
    '{'{   -5,   -27,   143,  -477,  1498,  -500,  -904,   361,  -121,    10,     1},   // lane 5 tie
       '{    1,     1,    -1,     8,     0,    -6,    -3,    -6,    -4,    -2,     1},
       '{   -4,     5,     4,     2,    -2,     3,    -5,     4,     8,    -6,     6},
       '{    9,     9,    -3,    -7,    -6,    -4,    -3,     4,     0,     5,     6},
       '{    7,   -10,    11,     1,     2,     8,     1,     1,    -3,    -8,     7},
       '{   -7,     6,    -7,     4,     1,     3,    -2,     3,    -3,   -12,     0},
       '{    9,    12,    -3,    10,     7,     2,     5,     3,     4,    -5,     6}},
    '{'{   -4,    26,   -92,   304,  -983,   284,   653,  -222,    72,   -10,     2},   // lane 6 tie
       '{    9,    -3,     3,    -8,   -10,    -3,    -9,     0,    -6,     5,     3},
       '{   -9,     1,    -5,     8,     4,    -5,     0,    -9,     8,     7,   -10},
       '{    2,    -2,    11,    -6,    -2,    -7,     2,   -10,   -11,     3,     6},
       '{   -6,    10,     6,     0,     5,     5,     2,   -11,    -1,    -3,   -11},
       '{    0,    11,    -1,   -12,     1,    -5,     7,    -4,     2,    -3,     4},
       '{   -1,   -11,    -1,    -2,     2,    -5,     2,    -8,    12,    -5,    -9}},
    '{'{   15,    11,   -80,   257,  -891,   264,   579,  -205,    64,   -14,    -3},   // lane 7 tie
       '{    0,    -4,     4,    10,    -4,    -3,    -9,    -1,    -1,    -8,     3},
       '{   11,    -4,    -9,    -2,    -7,    -7,    -4,    11,     2,     3,     0},
       '{    5,     7,    -6,     6,     1,    -6,     4,    11,     5,    -1,    -2},
       '{   -8,    -3,    -6,   -11,     1,     8,     4,     7,     3,    -8,    -8},
       '{    3,   -11,    -3,     3,     3,    -8,     3,    -9,     6,    -4,     7},
       '{    7,     4,     5,     7,     4,    12,    -3,    -5,    -8,    -6,     3}},
    '{'{   -4,    -9,    25,   -59,   139,    80,  -238,    67,   -15,     6,     4},   // lane 8 tie
       '{   -1,    -1,    -1,     4,    -9,    -3,    -7,     0,    -6,    -1,     1},
       '{  -10,    -8,    -3,    -6,     2,    -9,     1,     4,    -2,     9,     8},
       '{    1,   -10,     3,    -3,    -2,    11,     3,    -1,     2,     5,    -9},
       '{   -7,     7,     9,     5,     5,     9,     2,   -11,     3,    -1,     5},
       '{  -12,     6,   -10,    -4,     0,     7,     2,     2,    11,    -4,     2},
       '{   -3,   -13,   -11,     1,     0,    -2,    -3,    -3,     8,     4,     1}},
    '{'{    0,     9,   -53,   157,  -567,   417,    92,   -77,    21,     1,    -8},   // lane 9 tie
       '{   -3,     5,    -7,    -1,    -1,    -2,     1,    -1,    -5,     0,     5},
       '{   -6,     7,     4,     0,     2,     1,     2,    -8,     1,   -10,     2},
       '{   -5,    -1,     4,   -11,    -7,    -5,    -6,    -7,     2,    11,    -9},
       '{   11,    -1,     2,     8,    -4,    -9,     8,     5,    -4,    -4,    -8},
       '{   -4,     0,     7,    -4,     1,     7,    -7,     6,   -11,    -2,    -6},
       '{   -6,     3,    -2,    -4,     0,     3,    -7,     5,    10,   -12,    -3}},
    '{'{    1,     8,    26,   -76,   109,   397,  -562,   149,   -55,    11,     2},   // lane 10 tie
       '{   -8,     1,     6,     4,     3,     4,     3,    -2,    -6,    -1,     6},
       '{    0,    -9,    -9,     2,     3,     0,     1,     5,     2,    -8,     5},
       '{    4,    -9,    -2,    -8,    -1,    -2,    -4,   -10,     7,    -5,    10},
       '{   -4,     2,    -5,    -7,    12,    -3,     0,    -3,    -3,   -11,     6},
       '{    1,     7,    -9,    12,     3,     7,     2,    -6,    -3,     2,     1},
       '{   -2,     6,    12,     3,    -7,    -2,    -2,     5,    10,     0,     2}},
    '{'{   -3,     8,   -14,    31,   -99,     7,    92,   -26,    15,     0,     2},   // lane 11 tie
       '{   -5,    -4,     1,    -5,     4,     0,     7,     2,    -3,    -6,     0},
       '{    6,     6,     8,    -5,    -8,     5,    -4,     8,    -1,     1,     3},
       '{   -7,    -8,    -5,    -7,    -2,     3,    -1,     0,     7,     5,    -2},
       '{   -3,    -2,     6,     6,    -3,    -3,    -3,     7,     9,     2,     2},
       '{    4,    -6,     9,     0,     2,    -3,     5,     2,    -9,     5,     2},
       '{    8,     0,    -3,     0,     3,    -4,     5,     7,     5,     1,     9}},
    '{'{   -9,   -11,    45,  -157,   522,  -216,  -273,   109,   -35,    -1,     1},   // lane 12 tie
       '{   -7,     9,     0,    -9,    -2,     4,    -4,    -3,     4,    -6,     3},
       '{   -1,    -5,     9,     6,    -1,    -6,    -4,   -10,     9,     0,    -3},
       '{    4,     2,     3,    -4,    -7,    -1,   -11,    -2,     4,     7,    -2},
       '{    2,    -2,    -1,    -9,     1,     2,     2,    -6,     5,   -11,    -3},
       '{   -6,    -3,    10,    -1,     4,    12,    -1,    -5,    -2,     5,    -4},
       '{   -1,     9,   -13,    -3,     6,     2,     9,     2,     7,     2,    -6}},
    '{'{   -3,   -19,   128,  -411,  1073,   365, -1488,   488,  -138,    26,     6},   // lane 13 tie
       '{    1,    -1,    -2,    -7,     3,     5,     6,     2,    -4,   -10,     4},
       '{    1,     5,     8,    -2,    -8,    10,    -3,    -3,    -1,    -2,    -8},
       '{   11,    -5,    -1,    -5,    -1,    -2,     1,     1,    -5,     2,     1},
       '{    4,     4,     6,     1,    -3,   -11,    -4,     2,    -1,    -4,    -3},
       '{   10,    11,    -5,     8,     5,    -2,     2,     6,     2,    -2,     4},
       '{    4,     3,    -3,    -3,     9,    -4,    10,    11,    -3,     9,    -4}},
    '{'{    4,    -6,    11,   -40,    84,   112,  -226,    52,   -12,    -3,     4},   // lane 14 tie
       '{    3,    -3,    -5,    -1,    -5,    -2,    -2,     4,     0,    -2,    -2},
       '{    5,     7,     2,    -9,     5,     0,     3,     0,     5,    -6,    -8},
       '{  -10,    -2,    -7,    -4,     9,   -10,    -2,    -3,    -3,     3,    -7},
       '{   -6,     6,     0,    -6,     7,    -2,     6,    11,    -5,    -3,     5},
       '{    2,     8,   -12,     5,     7,     0,     2,     4,     3,    -1,    -7},
       '{    2,    -5,    -9,    -1,     5,     7,     2,   -13,    -2,     4,     0}},
    '{'{   11,     5,    -3,    36,  -103,    -2,    99,   -32,     9,    -9,     9},   // lane 15 tie
       '{   -2,     4,    -2,     0,     1,    -3,    -1,    -4,     5,     2,     2},
       '{   -5,     0,    -6,     4,     6,    -9,     5,     0,   -10,     1,    -7},
       '{   -1,     9,   -11,   -10,    -4,     4,     0,     4,    -8,    -2,     3},
       '{   -5,    -5,   -12,     2,    -7,     1,   -10,    -3,     5,     1,    -6},
       '{    1,     0,     6,    13,    -8,    -2,   -10,     6,     5,     1,     0},
       '{  -12,    13,    -4,     2,     6,     5,     7,     6,    -5,    -7,     0}}};

  // Booth digit cases of c1, c2 and c3 (+2 and -2 in every digit) that the coefficients can take. Of the
  // 84 per lane, 8 never occur: digit 0 has no +2, c2 is never 2 mod 4, and the top digits of c2 and c3
  // stay inside their sign extension.
  localparam int BOOTH_CASES = 76 * LANES;

  // half-band and subfilter coefficients, scale 2^-12
  localparam longint H1 = 2528;
  localparam longint H2 = -636;
  localparam longint H3 = 208;
  localparam longint H4 = -47;
  localparam longint A1 = 6016;
  localparam longint A2 = -1064;
  localparam longint A3 = 72;
  localparam longint B1 = -16;
  localparam longint B2 = 8640;
  localparam longint B3 = -2079;

  // ROUNDING TIE WINDOWS
  // With SKEW[7], SKEW[8] and SKEW[9] at 300, 1201 and -450, lane 8 has c1 = 1201, c2 = -1802701 and
  // c3 = -900750. Each row of TIE_WINDOW, as x(m-5) .. x(m+5), then puts S mod 2^53 at 2^52 plus the
  // offset noted beside it, and each row of TIE_STEP moves S by a whole multiple of 2^53. The rows are a
  // reduced lattice basis of the windows for that set, so any sum of steps keeps the fraction and only
  // moves the quotient. c2 has Booth digits 9 and 10 set, so its rows reach the low bits below the tie.
  // Both tables are printed by tests/cases/tie_windows.py; run it again after a change of skews or taps.
  localparam int TIE_LANE = 8;
  localparam longint TIE_SKEW [3] = '{300, 1201, -450};        // SKEW[7], SKEW[8], SKEW[9]
  localparam longint TIE_C1 = 1201;
  localparam longint TIE_C2 = -1802701;
  localparam longint TIE_C3 = -900750;

  localparam int TIE_WINDOW [11][11] = '{
    '{   -9,    14,   -88,   331, -1000,   -38,  1050,  -335,   107,   -22,     1},   // exact tie
    '{   -1,    -4,    63,  -203,   622,    21,  -644,   213,   -70,    16,     6},   // + 1
    '{   11,   -11,    83,  -252,   799,    32,  -835,   273,   -86,    17,    -4},   // + 2^5
    '{   -2,    -9,    35,  -128,   359,    14,  -374,   129,   -40,    11,     5},   // + 2^19
    '{    5,    -2,   -31,    92,  -278,   -14,   296,   -87,    23,    -6,     6},   // + 2^20
    '{   -2,    16,   -82,   234,  -701,   -33,   738,  -239,    72,    -6,     7},   // + 2^27
    '{    8,    17,   -67,   212,  -625,   -32,   663,  -205,    63,   -12,     1},   // + 2^30
    '{   -3,     4,   -24,    90,  -258,    -5,   265,   -95,    30,     2,     8},   // + 2^31
    '{   -6,     2,   -45,   148,  -468,   -18,   477,  -156,    46,   -12,    -6},   // + 2^41
    '{    4,    -5,     6,   -20,    89,     9,   -75,    29,    -4,     1,     3},   // + 2^42
    '{    1,    10,   -49,   173,  -497,   -26,   522,  -174,    59,   -12,    -8}};  // + 2^51

  localparam int TIE_STEP [10][11] = '{
    '{    3,     2,    -1,    -7,    -6,     8,    -4,    -3,    -3,     1,    -9},
    '{    6,    -6,    -4,     9,    -9,     1,    -8,     8,   -11,     1,    -3},
    '{   12,    -3,    -2,     0,    -5,   -11,    -8,    -7,     4,     1,    -5},
    '{    4,    -7,     3,   -10,    -3,   -12,    -2,    -9,    -8,    -7,     3},
    '{   -6,     7,     5,    -3,     1,     3,     2,    -1,     3,    13,     2},
    '{  -13,     2,    -9,    -5,    -9,     6,    -7,     1,    -4,    -2,     5},
    '{    4,     5,    -3,     4,     7,    -2,     2,   -13,   -13,    -1,     5},
    '{  -13,     1,     1,     7,    -2,     2,     0,    12,     0,     4,   -10},
    '{   -7,   -16,    -3,     3,     2,     6,     5,    12,     1,     1,     0},
    '{   -6,    -7,    11,    16,     4,     9,    -2,    -7,     1,     6,     5}};

  // DEVICE UNDER TEST

  logic                  clk;
  logic                  rst_n;
  logic                  adc_valid;
  logic [12*LANES-1:0]   adc_data;
  wire                   ddc_valid;
  wire  [16*LANES-1:0]   ddc_data;
  logic                  dac_in_valid;
  logic [255:0]          dac_in_data;
  wire                   dac_out_valid;
  wire  [255:0]          dac_out_data;
  logic                  pclk;
  logic                  presetn;
  logic                  psel;
  logic                  penable;
  logic                  pwrite;
  logic [11:0]           paddr;
  logic [31:0]           pwdata;
  wire  [31:0]           prdata;
  wire                   pready;
  wire                   pslverr;
  logic                  scan_en;
  logic [8:0]            scan_in;
  wire  [8:0]            scan_out;

  tsc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .ddc_valid     (ddc_valid),
    .ddc_data      (ddc_data),
    .dac_in_valid  (dac_in_valid),
    .dac_in_data   (dac_in_data),
    .dac_out_valid (dac_out_valid),
    .dac_out_data  (dac_out_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE

  string  test_name;
  real    clk_period;
  real    clk_high;
  real    clk_low;
  real    watchdog_ns;

  // core domain as the bench sees it
  int     cyc;                         // clk rising edges since time zero
  bit     core_sync1;
  bit     core_sync2;
  bit     in_reset;
  int     r0_cyc;
  int     e0_cyc;
  int     reset_count;
  real    reset_from_ns [8];
  real    reset_to_ns [8];

  // APB domain as the bench sees it
  int     pcyc;
  bit     apb_sync1;
  bit     apb_sync2;
  bit     apb_rst_edge;                // the APB domain acted in reset at the last pclk edge
  bit     apb_in_reset;
  bit     apb_known;
  real    apb_exit_ns;
  real    last_pclk_rise_ns;
  logic [31:0] scratch;

  // in_reg history and pass-through history
  logic [12*LANES-1:0] hist_data [HIST];
  bit                  hist_valid [HIST];
  bit                  hist_rst [HIST];
  logic [255:0]        dac_hist_data [4];
  bit                  dac_hist_valid [4];

  // expected outputs after the last clk edge
  bit                  exp_valid;
  bit                  exp_data_known;
  logic [16*LANES-1:0] exp_data;
  bit                  exp_dac_valid;
  logic [255:0]        exp_dac_data;

  // core registers of the model
  bit          loop_en;
  logic [4:0]  step;
  logic [7:0]  cap_vector;
  logic [2:0]  cap_word;
  longint      skew [LANES];
  longint      corr [LANES];
  int          updates;
  bit          last_ok;
  bit          last_ok_unsure;

  // coefficient sets: in use, next, previous
  longint      act_c1 [LANES];
  longint      act_c2 [LANES];
  longint      act_c3 [LANES];
  bit          act_zero;
  longint      nxt_c1 [LANES];
  longint      nxt_c2 [LANES];
  longint      nxt_c3 [LANES];
  bit          nxt_zero;
  longint      old_c1 [LANES];
  longint      old_c2 [LANES];
  longint      old_c3 [LANES];
  bit          old_zero;
  longint      snap_skew [LANES];
  longint      alt_c1 [LANES];                 // the other candidate set while an override's landing is undecided
  longint      alt_c2 [LANES];
  longint      alt_c3 [LANES];
  bit          alt_zero;
  bit          alt_armed;
  bit          alt_live;
  int          alt_end;
  logic [16*LANES-1:0] alt_exp;

  // Booth digit cases reached by the sets sampled while booth_on is set
  bit          booth_on;
  bit          booth_seen [LANES][3][17][2];
  int          booth_count;

  // snapshot banks and correlator results
  logic [16*LANES-1:0] bank [2][256];
  bit          usable_acc;
  longint      r_slot [2][LANES];
  bit          r_ok [2];
  longint      last_delta [LANES];
  int          last_update_cyc;
  int          update_ring [8];
  int          update_total;

  // capture
  bit          cap_started;
  bit          cap_busy;
  bit          cap_done_flag;
  bit          cap_have_data;
  int          cap_wmin;
  int          cap_wmax;
  int          cap_span;
  bit          cap_cand [CAP_SPAN_MAX];
  logic [12*LANES-1:0] cap_buf [CAP_SPAN_MAX + 256];
  int          arms_ignored;
  bit          cap_done_before;

  // stimulus
  int          stim_mode;
  int          stim_from_cyc;
  int          valid_percent;
  logic [11:0] const_sample;
  int          gap_from [16];
  int          gap_to [16];
  int          gap_count;
  int          random_from;
  int          random_to;
  int          marker_cyc;
  real         true_skew [LANES];
  real         tone_amp [3];
  real         tone_omega [3];
  real         tone_phase [3];
  int          tie_vectors;                    // rounding tie windows offered
  int          tie_exact [2];                  // of them exact ties, by quotient parity
  int          tie_near;
  int          lane_ties [LANES][2];           // exact ties offered per lane, by quotient parity

  // planned vectors by edge, and the traffic between them
  bit                  plan_on [HIST];
  bit                  plan_valid [HIST];
  logic [12*LANES-1:0] plan_data [HIST];
  int                  plan_lead;              // valid vectors from E0 on
  int                  fill_percent;           // background lanes at full scale; 0 leaves gaps
  logic [LANES-1:0]    fill_lanes;

  // output full-scale flags
  logic [LANES-1:0]    clip_row [HIST];        // full-scale lanes of the valid output after an edge
  logic [LANES-1:0]    clip_hit [HIST];        // bits set at an edge
  int                  clip_from [2][LANES];   // last two clears of a lane, 0 the latest, within edges from..to
  int                  clip_to [2][LANES];
  int                  clip_first_from [2][LANES];
  int                  clip_first_to [2][LANES];
  int                  clip_idle_full;         // full-scale outputs with ddc_valid low
  int                  clip_reads_moved;       // reads with a set inside their window
  int                  clip_clears_met;        // clears with a set at every edge of their window
  int                  clip_clears_split;      // clears with a last set inside their window
  int                  clip_apb_sets;          // edges with a set while the APB side is in reset

  // golden stream
  logic [12*LANES:0]   golden_in [3000];
  logic [16*LANES:0]   golden_out [3000];
  logic [31:0]         golden_cfg [1024];
  int                  golden_cycles;
  bit                  golden_on;

  // APB transfer results
  logic [31:0] x_rdata;
  logic        x_err;
  int          x_waits;
  bit          x_abandoned;
  bit          x_active;
  int          x_t0;
  int          x_t1;
  real         x_t0_ns;
  real         x_setup_ns;
  real         x_t1_ns;
  real         last_core_end_ns;
  bit          apb_reset_since_core;
  int          core_waits_max;
  int          core_span_max;
  int          ambiguous_reads;
  int          class_b_count;

  // figures
  bit          fig_on;
  int          latency;
  int          commit_count;
  int          commit_prev;
  int          commit_gap_max;
  int          commit_pending_cyc;
  bit          commit_watch;
  int          commit_watch_end;
  bit          vpc_started;
  int          vpc_cycles;
  int          vpc_valid;

  // FAILURE

  function automatic void fail(string why);
    $display("BENCH FAIL %s (time %0.3f ns, clk edge %0d, E0 + %0d)", why, $realtime, cyc, cyc - e0_cyc);
    $finish;
  endfunction

  // ARITHMETIC

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint sample_of(logic [12*LANES-1:0] vector, int lane);
    return longint'($signed(vector[12*lane +: 12]));
  endfunction

  function automatic longint out_of(logic [16*LANES-1:0] vector, int lane);
    return longint'($signed(vector[16*lane +: 16]));
  endfunction

  function automatic logic signed [127:0] tile_sum(logic [131:0] window, longint c1, longint c2, longint c3);
    longint x [11];
    longint up;
    longint um;
    longint u3p;
    longint u3m;
    longint x0;
    longint x1;
    longint xm1;
    longint e;
    longint d1;
    longint d2;
    longint p1;
    longint p3;
    logic signed [127:0] wide_x;
    logic signed [127:0] wide_p1;
    logic signed [127:0] wide_p3;
    logic signed [127:0] wide_c2;
    logic signed [127:0] wide_d2;

    for (int i = 0; i < 11; i++)
      x[i] = longint'($signed(window[12*i +: 12]));

    // midpoints, x[i] = x(m - 5 + i)
    up  = H1 * (x[6] + x[5]) + H2 * (x[7] + x[4]) + H3 * (x[8] + x[3]) + H4 * (x[9] + x[2]);
    um  = H1 * (x[5] + x[4]) + H2 * (x[6] + x[3]) + H3 * (x[7] + x[2]) + H4 * (x[8] + x[1]);
    u3p = H1 * (x[7] + x[6]) + H2 * (x[8] + x[5]) + H3 * (x[9] + x[4]) + H4 * (x[10] + x[3]);
    u3m = H1 * (x[4] + x[3]) + H2 * (x[5] + x[2]) + H3 * (x[6] + x[1]) + H4 * (x[7] + x[0]);

    // subfilters
    x0  = x[5] * 4096;
    x1  = x[6] * 4096;
    xm1 = x[4] * 4096;
    e   = up - um;
    d1  = A1 * e + A2 * (x1 - xm1) + A3 * (u3p - u3m);
    d2  = B1 * (up + um - 2 * x0) + B2 * (x1 + xm1 - 2 * x0) + B3 * (u3p + u3m - 2 * x0);

    // products and exact sum at scale 2^-57
    p1 = c1 * d1;
    p3 = c3 * e;
    wide_x  = x[5];
    wide_p1 = p1;
    wide_p3 = p3;
    wide_c2 = c2;
    wide_d2 = d2;
    return (wide_x <<< 57) - (wide_p1 <<< 17) + wide_c2 * wide_d2 + (wide_p3 <<< 13);
  endfunction

  // one rounding, ties to even, then saturation
  function automatic logic [15:0] tile_output(logic [131:0] window, longint c1, longint c2, longint c3);
    logic signed [127:0] sum;
    logic signed [127:0] quotient;
    logic signed [127:0] rest;
    logic signed [127:0] half;
    sum = tile_sum(window, c1, c2, c3);
    half = 128'sd1 <<< 52;
    quotient = sum >>> 53;
    rest = sum - (quotient <<< 53);
    if (rest > half || (rest == half && quotient[0]))
      quotient = quotient + 1;
    if (quotient > 32767)
      quotient = 32767;
    else if (quotient < -32768)
      quotient = -32768;
    return quotient[15:0];
  endfunction

  function automatic void next_set_from_skews();
    bit all_zero;
    all_zero = 1;
    for (int k = 0; k < LANES; k++) begin
      longint own;
      longint prior;
      longint later;
      own = snap_skew[k];
      prior = snap_skew[(k + LANES - 1) % LANES];
      later = snap_skew[(k + 1) % LANES];
      nxt_c1[k] = own;
      nxt_c2[k] = 2 * own * later + 2 * prior * own - own * own;
      nxt_c3[k] = own * later - prior * own;
      if (own != 0)
        all_zero = 0;
    end
    nxt_zero = all_zero;
  endfunction

  // BOOTH DIGIT CASES

  // radix-4 Booth digit at a position, from bits 2i+1, 2i and 2i-1
  function automatic int booth_digit(longint value, int position);
    logic [34:0] bits;
    bits = {value[33:0], 1'b0};
    case (bits[2*position +: 3])
      3'b011:  return 2;
      3'b100:  return -2;
      default: return 0;
    endcase
  endfunction

  // cases of one lane's set not reached yet, recorded when mark is set
  function automatic int booth_fresh(int lane, longint prior, longint own, longint later, bit mark);
    longint coef [3];
    int fresh;
    coef[0] = own;
    coef[1] = 2 * own * later + 2 * prior * own - own * own;
    coef[2] = own * later - prior * own;
    fresh = 0;
    /* verilator unroll_disable */
    for (int m = 0; m < 3; m++)
      for (int position = 0; position < ((m == 0) ? 8 : 17); position++) begin
        int digit;
        digit = booth_digit(coef[m], position);
        if (digit != 0 && !booth_seen[lane][m][position][digit > 0]) begin
          fresh = fresh + 1;
          if (mark) begin
            booth_seen[lane][m][position][digit > 0] = 1;
            booth_count = booth_count + 1;
          end
        end
      end
    return fresh;
  endfunction

  // new cases of a trial set over a planned one
  function automatic int booth_gain(longint base [LANES], longint trial [LANES]);
    int gain;
    gain = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < LANES; k++) begin
      int left;
      int right;
      left = (k + LANES - 1) % LANES;
      right = (k + 1) % LANES;
      if (trial[left] != base[left] || trial[k] != base[k] || trial[right] != base[right])
        gain = gain + booth_fresh(k, trial[left], trial[k], trial[right], 0)
                    - booth_fresh(k, base[left], base[k], base[right], 0);
    end
    return gain;
  endfunction

  // output vector for edge c from the in_reg vectors loaded at c-17, c-16 and c-15
  function automatic logic [16*LANES-1:0] model_vector(int c, int which);
    logic [36*LANES-1:0] row;
    logic [16*LANES-1:0] result;
    bit zero_set;
    row = {hist_data[(c - 15) % HIST], hist_data[(c - 16) % HIST], hist_data[(c - 17) % HIST]};
    result = '0;
    if (row == '0)
      return result;
    zero_set = (which == 1) ? old_zero : (which == 2) ? alt_zero : act_zero;
    for (int k = 0; k < LANES; k++) begin
      if (zero_set)
        result[16*k +: 16] = 16'(sample_of(row[12*LANES +: 12*LANES], k) * 16);
      else if (which == 1)
        result[16*k +: 16] = tile_output(row[12*(LANES + k - 5) +: 132], old_c1[k], old_c2[k], old_c3[k]);
      else if (which == 2)
        result[16*k +: 16] = tile_output(row[12*(LANES + k - 5) +: 132], alt_c1[k], alt_c2[k], alt_c3[k]);
      else
        result[16*k +: 16] = tile_output(row[12*(LANES + k - 5) +: 132], act_c1[k], act_c2[k], act_c3[k]);
    end
    return result;
  endfunction

  // CORE MODEL

  function automatic void core_reset_state();
    loop_en = 0;
    step = 5'd12;
    cap_vector = 0;
    cap_word = 0;
    updates = 0;
    last_ok = 0;
    last_ok_unsure = 0;
    usable_acc = 0;
    r_ok[0] = 0;
    r_ok[1] = 0;
    act_zero = 1;
    nxt_zero = 1;
    old_zero = 1;
    for (int k = 0; k < LANES; k++) begin
      skew[k] = 0;
      corr[k] = 0;
      snap_skew[k] = 0;
      act_c1[k] = 0;
      act_c2[k] = 0;
      act_c3[k] = 0;
      nxt_c1[k] = 0;
      nxt_c2[k] = 0;
      nxt_c3[k] = 0;
      old_c1[k] = 0;
      old_c2[k] = 0;
      old_c3[k] = 0;
    end
    if (cap_busy)
      cap_have_data = 0;
    cap_started = 0;
    cap_busy = 0;
    cap_done_flag = 0;
    commit_watch = 0;
    alt_armed = 0;
    alt_live = 0;
  endfunction

  function automatic void correlate(int slot);
    for (int k = 0; k < LANES; k++) begin
      longint total;
      total = 0;
      for (int i = 0; i < 255; i++) begin
        longint own;
        longint other;
        own = out_of(bank[slot][i], k);
        if (k < LANES - 1)
          other = out_of(bank[slot][i], k + 1);
        else
          other = out_of(bank[slot][i + 1], 0);
        total = (own >= 0) ? total + other : total - other;
      end
      r_slot[slot][k] = total;
    end
  endfunction

  function automatic void lms_update(int bank_period);
    int slot;
    longint q [LANES];
    slot = bank_period % 2;
    if (r_ok[slot]) begin
      for (int k = 0; k < LANES; k++) begin
        corr[k] = r_slot[slot][k];
        q[k] = r_slot[slot][k] >>> step;
      end
      for (int k = 0; k < LANES; k++) begin
        last_delta[k] = q[k] - q[(k + LANES - 1) % LANES];
        skew[k] = sat16(skew[k] + last_delta[k]);
      end
      updates = updates + 1;
      last_ok = 1;
      last_ok_unsure = 0;
      last_update_cyc = cyc;
      update_ring[update_total % 8] = cyc;
      update_total = update_total + 1;
    end
    else if (loop_en) begin
      last_ok = 0;
      last_ok_unsure = 0;
    end
    else begin
      // a bank judged while the loop is off may leave LAST_OK as it was
      last_ok_unsure = 1;
    end
  endfunction

  function automatic void capture_edge();
    if (cap_busy && cyc == cap_wmax + 256) begin
      for (int o = 0; o < cap_span + 255; o++)
        cap_buf[o] = hist_data[(cap_wmin + 1 + o) % HIST];
      for (int o = 0; o < CAP_SPAN_MAX; o++)
        cap_cand[o] = (o < cap_span);
      cap_busy = 0;
      cap_done_flag = 1;
      cap_have_data = 1;
    end
  endfunction

  function automatic void loop_edge();
    int j;
    int period;
    int address;
    j = cyc - e0_cyc;
    period = j / 256;
    address = j % 256;

    // period boundary: close the finished bank and switch coefficient sets
    if (address == 0 && j > 0) begin
      bit same;
      r_ok[(period - 1) % 2] = usable_acc;
      correlate((period - 1) % 2);
      same = (act_zero == nxt_zero);
      for (int k = 0; k < LANES; k++) begin
        if (act_c1[k] != nxt_c1[k] || act_c2[k] != nxt_c2[k] || act_c3[k] != nxt_c3[k])
          same = 0;
        old_c1[k] = act_c1[k];
        old_c2[k] = act_c2[k];
        old_c3[k] = act_c3[k];
        act_c1[k] = nxt_c1[k];
        act_c2[k] = nxt_c2[k];
        act_c3[k] = nxt_c3[k];
      end
      old_zero = act_zero;
      act_zero = nxt_zero;
      if (fig_on && !same) begin
        commit_watch = 1;
        commit_watch_end = cyc + 255;
      end
      alt_live = alt_armed;
      alt_armed = 0;
      alt_end = cyc + 255;
    end
    if (address == 0)
      usable_acc = 1;

    // out_reg
    exp_valid = hist_valid[(cyc - 17) % HIST] & hist_valid[(cyc - 16) % HIST] & hist_valid[(cyc - 15) % HIST];
    exp_data_known = 1;
    exp_data = model_vector(cyc, 0);
    if (alt_live) begin
      alt_exp = model_vector(cyc, 2);
      if (cyc > alt_end)
        alt_live = 0;
    end
    if (commit_watch) begin
      if (model_vector(cyc, 1) != exp_data) begin
        commit_pending_cyc = cyc;
        commit_watch = 0;
      end
      else if (cyc >= commit_watch_end)
        commit_watch = 0;
    end

    // snapshot, update, skew sampling, capture
    bank[period % 2][address] = exp_data;
    usable_acc = usable_acc & exp_valid & loop_en;
    if (address == 32 && j >= 544)
      lms_update(period - 2);
    if (address == 64) begin
      for (int k = 0; k < LANES; k++)
        snap_skew[k] = skew[k];
      next_set_from_skews();
      if (booth_on)
        for (int k = 0; k < LANES; k++)
          void'(booth_fresh(k, snap_skew[(k + LANES - 1) % LANES], snap_skew[k], snap_skew[(k + 1) % LANES], 1));
    end
    capture_edge();
  endfunction

  // FULL-SCALE FLAGS

  function automatic logic [LANES-1:0] full_scale_lanes(logic [16*LANES-1:0] vector);
    logic [LANES-1:0] lanes;
    for (int k = 0; k < LANES; k++)
      lanes[k] = (out_of(vector, k) >= CLIP_LEVEL || out_of(vector, k) <= -CLIP_LEVEL);
    return lanes;
  endfunction

  function automatic int clip_first_set(int lane, int from);
    if (cyc - from >= HIST - 4)
      fail("bench schedule: OUT_CLIP clear placed too late");
    for (int c = from; c <= cyc; c++)
      if (clip_hit[c % HIST][lane])
        return c;
    return NEVER;
  endfunction

  // bits cleared at one edge of first..last; a set at that edge wins
  function automatic void clip_clear(logic [LANES-1:0] mask, int first, int last, bit count);
    bit met;
    bit split;
    met = 0;
    split = 0;
    for (int k = 0; k < LANES; k++)
      if (mask[k]) begin
        int sets;
        sets = 0;
        for (int c = first; c <= last; c++)
          sets = sets + int'(clip_hit[c % HIST][k]);
        if (sets == last - first + 1)
          met = 1;
        else if (sets > 0)
          split = 1;
        clip_from[1][k] = clip_from[0][k];
        clip_to[1][k] = clip_to[0][k];
        clip_first_from[1][k] = clip_first_from[0][k];
        clip_first_to[1][k] = clip_first_to[0][k];
        clip_from[0][k] = first;
        clip_to[0][k] = last;
        clip_first_from[0][k] = clip_first_set(k, first);
        clip_first_to[0][k] = clip_first_set(k, last);
      end
    if (count && met)
      clip_clears_met = clip_clears_met + 1;
    if (count && split)
      clip_clears_split = clip_clears_split + 1;
  endfunction

  // a valid full-scale output after edge t sets its bit at edge t + 2, and nothing is set in core reset
  function automatic void clip_edge(bit rst_edge);
    logic [LANES-1:0] hit;
    hit = rst_edge ? '0 : clip_row[(cyc - 2) % HIST];
    clip_hit[cyc % HIST] = hit;
    if (hit != 0 && apb_in_reset)
      clip_apb_sets = clip_apb_sets + 1;
    for (int k = 0; k < LANES; k++)
      if (hit[k])
        for (int i = 0; i < 2; i++) begin
          if (clip_first_from[i][k] == NEVER && cyc >= clip_from[i][k])
            clip_first_from[i][k] = cyc;
          if (clip_first_to[i][k] == NEVER && cyc >= clip_to[i][k])
            clip_first_to[i][k] = cyc;
        end
  endfunction

  // OUT_CLIP after edge e: low has the bits that are 1 for every placement of the clears, high those
  // that can be 1
  function automatic void clip_bounds(int e, output logic [LANES-1:0] low, output logic [LANES-1:0] high);
    for (int k = 0; k < LANES; k++) begin
      if (e >= clip_to[0][k]) begin
        low[k] = (clip_first_to[0][k] <= e);
        high[k] = (clip_first_from[0][k] <= e);
      end
      else if (e >= clip_from[0][k]) begin
        low[k] = clip_hit[e % HIST][k];
        high[k] = (clip_first_from[1][k] <= e);
      end
      else if (e >= clip_to[1][k]) begin
        low[k] = (clip_first_to[1][k] <= e);
        high[k] = (clip_first_from[1][k] <= e);
      end
      else begin
        low[k] = 0;
        high[k] = 1;
      end
    end
  endfunction

  // a read performed at edge u of first..last returns OUT_CLIP as it stood after edge u - 1
  function automatic void check_clip_read(logic [31:0] value, int first, int last);
    logic [LANES-1:0] low;
    logic [LANES-1:0] high;
    logic [LANES-1:0] low_first;
    logic [LANES-1:0] high_first;
    bit fits;
    bit moved;
    if (value[31:LANES] !== 0)
      fail($sformatf("OUT_CLIP reads %h, bits %0d and up must be 0", value, LANES));
    fits = 0;
    moved = 0;
    /* verilator unroll_disable */
    for (int u = first; u <= last; u++) begin
      clip_bounds(u - 1, low, high);
      if (u == first) begin
        low_first = low;
        high_first = high;
      end
      else if (low != low_first || high != high_first)
        moved = 1;
      if ((value[LANES-1:0] & ~high) == 0 && (~value[LANES-1:0] & low) == 0)
        fits = 1;
    end
    if (!fits)
      fail($sformatf("OUT_CLIP reads %h, expected bits %h to %h before edge E0 + %0d, %h to %h before E0 + %0d",
                     value, low_first, high_first, first - e0_cyc, low, high, last - e0_cyc));
    if (moved)
      clip_reads_moved = clip_reads_moved + 1;
  endfunction

  function automatic void core_edge(bit rst_edge);
    int slot;
    slot = cyc % HIST;
    clip_edge(rst_edge);
    if (rst_edge) begin
      if (!in_reset) begin
        in_reset = 1;
        r0_cyc = cyc;
        reset_from_ns[reset_count % 8] = (reset_count == 0) ? 0.0 : $realtime;
        reset_to_ns[reset_count % 8] = 1.0e30;
        reset_count = reset_count + 1;
        clip_clear('1, cyc, cyc, 0);
      end
      hist_valid[slot] = 0;
      hist_data[slot] = '0;
      core_reset_state();
      exp_valid = 0;
      exp_data_known = (cyc >= r0_cyc + 17);
      if (exp_data_known)
        exp_data = model_vector(cyc, 0);
    end
    else begin
      if (in_reset) begin
        in_reset = 0;
        e0_cyc = cyc;
        reset_to_ns[(reset_count - 1) % 8] = $realtime;
      end
      hist_valid[slot] = adc_valid;
      hist_data[slot] = adc_valid ? adc_data : '0;
      loop_edge();
    end
  endfunction

  function automatic void passthrough_edge();
    int slot;
    slot = cyc % 4;
    dac_hist_data[slot] = dac_in_data;
    dac_hist_valid[slot] = dac_in_valid;
    exp_dac_data = dac_hist_data[(cyc + 2) % 4];
    exp_dac_valid = dac_hist_valid[(cyc + 2) % 4] & !hist_rst[(cyc + HIST - 2) % HIST]
                    & !hist_rst[(cyc + HIST - 1) % HIST] & !hist_rst[cyc % HIST];
  endfunction

  always @(posedge clk) begin
    bit rst_edge;
    cyc = cyc + 1;
    rst_edge = !core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    hist_rst[cyc % HIST] = rst_edge;
    passthrough_edge();
    if (cyc >= 3)
      core_edge(rst_edge);
  end

  // OUTPUT CHECKS

  function automatic void check_outputs();
    if (alt_live && alt_exp !== exp_data) begin
      if (ddc_data === alt_exp) begin
        $display("override: the undecided override made the coefficient set of period %0d", (cyc - e0_cyc) / 256);
        for (int k = 0; k < LANES; k++) begin
          act_c1[k] = alt_c1[k];
          act_c2[k] = alt_c2[k];
          act_c3[k] = alt_c3[k];
        end
        act_zero = alt_zero;
        exp_data = alt_exp;
        bank[((cyc - e0_cyc) / 256) % 2][(cyc - e0_cyc) % 256] = alt_exp;
      end
      else
        $display("override: the undecided override missed the coefficient set of period %0d", (cyc - e0_cyc) / 256);
      alt_live = 0;
    end
    if (ddc_valid !== exp_valid)
      fail($sformatf("ddc_valid is %b, expected %b", ddc_valid, exp_valid));
    clip_row[cyc % HIST] = exp_valid ? full_scale_lanes(exp_data) : '0;
    if (!exp_valid && exp_data_known && full_scale_lanes(exp_data) != 0)
      clip_idle_full = clip_idle_full + 1;
    if (exp_data_known && ddc_data !== exp_data) begin
      for (int k = 0; k < LANES; k++)
        if (ddc_data[16*k +: 16] !== exp_data[16*k +: 16])
          fail($sformatf("ddc_data lane %0d is %0d (%h), expected %0d (valid %b)", k,
                         $signed(ddc_data[16*k +: 16]), ddc_data[16*k +: 16], $signed(exp_data[16*k +: 16]), exp_valid));
    end
    if (golden_on && !in_reset && cyc - e0_cyc < golden_cycles) begin
      logic [16*LANES:0] expected;
      expected = golden_out[cyc - e0_cyc];
      if ({ddc_valid, ddc_data} !== expected)
        fail($sformatf("golden output %0d differs: ddc_valid %b, data %h; golden %b, %h", cyc - e0_cyc,
                       ddc_valid, ddc_data, expected[16*LANES], expected[16*LANES-1:0]));
    end
    if (cyc >= 3 && dac_out_data !== exp_dac_data)
      fail($sformatf("dac_out_data is %h, expected %h", dac_out_data, exp_dac_data));
    if (dac_out_valid !== exp_dac_valid)
      fail($sformatf("dac_out_valid is %b, expected %b", dac_out_valid, exp_dac_valid));

    // figures
    if (marker_cyc > 0 && latency < 0 && cyc > marker_cyc && ddc_data !== '0)
      latency = cyc - marker_cyc;
    if (commit_pending_cyc == cyc) begin
      if (ddc_data === exp_data) begin
        if (commit_count > 0 && cyc - commit_prev > commit_gap_max)
          commit_gap_max = cyc - commit_prev;
        commit_prev = cyc;
        commit_count = commit_count + 1;
      end
      commit_pending_cyc = -1;
    end
    if (fig_on) begin
      // the sustained window opens once the continuous stream, which starts after the marker, has reached the output
      if (!vpc_started && ddc_valid === 1'b1 && cyc > stim_from_cyc + 18)
        vpc_started = 1;
      if (vpc_started) begin
        vpc_cycles = vpc_cycles + 1;
        if (ddc_valid === 1'b1)
          vpc_valid = vpc_valid + 1;
      end
    end
  endfunction

  // STIMULUS

  function automatic logic [12*LANES-1:0] random_vector();
    logic [12*LANES-1:0] vector;
    for (int w = 0; w < 12 * LANES / 32; w++)
      vector[32*w +: 32] = $urandom;
    return vector;
  endfunction

  function automatic logic [12*LANES-1:0] tone_vector(int n);
    logic [12*LANES-1:0] vector;
    for (int k = 0; k < LANES; k++) begin
      real t;
      real value;
      longint sample;
      t = 16.0 * n + k + true_skew[k];
      value = 0.0;
      for (int i = 0; i < 3; i++)
        value = value + tone_amp[i] * $sin(tone_omega[i] * t + tone_phase[i]);
      sample = (value >= 0.0) ? longint'($rtoi(value + 0.5)) : -longint'($rtoi(0.5 - value));
      if (sample > 2047)
        sample = 2047;
      if (sample < -2048)
        sample = -2048;
      vector[12*k +: 12] = 12'(sample);
    end
    return vector;
  endfunction

  // Lane 8 window on a rounding tie or next to one, all other samples zero. Even vectors take the
  // exact tie and odd ones the offsets in turn; random steps vary the quotient, and a negated window
  // sits the same offset below the tie.
  function automatic logic [12*LANES-1:0] tie_vector();
    logic [12*LANES-1:0] vector;
    logic signed [127:0] sum;
    int window [11];
    int trial [11];
    int row;
    bit fits;
    row = (tie_vectors % 2 == 0) ? 0 : 1 + (tie_vectors / 2) % 10;
    window = TIE_WINDOW[row];
    /* verilator unroll_disable */
    for (int j = 0; j < 10; j++) begin
      int weight;
      weight = int'($urandom_range(2)) - 1;
      fits = 1;
      for (int i = 0; i < 11; i++) begin
        trial[i] = window[i] + weight * TIE_STEP[j][i];
        if (trial[i] < -2047 || trial[i] > 2047)
          fits = 0;
      end
      if (fits)
        window = trial;
    end
    if ($urandom_range(1) == 1)
      for (int i = 0; i < 11; i++)
        window[i] = -window[i];

    vector = '0;
    for (int i = 0; i < 11; i++)
      vector[12*(TIE_LANE - 5 + i) +: 12] = 12'(window[i]);
    sum = tile_sum(vector[12*(TIE_LANE - 5) +: 132], TIE_C1, TIE_C2, TIE_C3);
    if (sum[52:0] == 53'h10_0000_0000_0000)
      tie_exact[sum[53]] = tie_exact[sum[53]] + 1;
    else
      tie_near = tie_near + 1;
    tie_vectors = tie_vectors + 1;
    return vector;
  endfunction

  function automatic logic [11:0] full_code();
    case ($urandom_range(2))
      0:       return 12'h7FF;
      1:       return 12'h800;
      default: return 12'h801;
    endcase
  endfunction

  function automatic logic [12*LANES-1:0] full_vector();
    logic [12*LANES-1:0] vector;
    for (int k = 0; k < LANES; k++)
      vector[12*k +: 12] = full_code();
    return vector;
  endfunction

  // lanes of fill_lanes at full scale with fill_percent, the rest well inside the range
  function automatic logic [12*LANES-1:0] mixed_vector();
    logic [12*LANES-1:0] vector;
    for (int k = 0; k < LANES; k++)
      if (fill_lanes[k] && $urandom_range(99) < fill_percent)
        vector[12*k +: 12] = full_code();
      else
        vector[12*k +: 12] = 12'(int'($urandom_range(3000)) - 1500);
    return vector;
  endfunction

  function automatic void plan(int c, bit valid, logic [12*LANES-1:0] data);
    if (c <= cyc + 1)
      fail("bench schedule: vector planned too late");
    plan_on[c % HIST] = 1;
    plan_valid[c % HIST] = valid;
    plan_data[c % HIST] = data;
  endfunction

  function automatic bit in_gap(int c);
    for (int g = 0; g < gap_count; g++)
      if (c >= gap_from[g] && c <= gap_to[g])
        return 1;
    return 0;
  endfunction

  function automatic void drive_inputs();
    int c;
    int mode;
    c = cyc + 1;
    dac_in_valid = 1'($urandom);
    for (int w = 0; w < 8; w++)
      dac_in_data[32*w +: 32] = $urandom;

    adc_valid = 0;
    adc_data = random_vector();
    mode = (c >= stim_from_cyc) ? stim_mode : STIM_IDLE;
    if (c >= random_from && c <= random_to)
      mode = STIM_RANDOM;
    case (mode)
      STIM_TONE: begin
        adc_valid = 1;
        adc_data = tone_vector(c);
      end
      STIM_RANDOM: begin
        adc_valid = ($urandom_range(99) < valid_percent);
      end
      STIM_CONST: begin
        adc_valid = 1;
        adc_data = {LANES{const_sample}};
      end
      STIM_TIES: begin
        adc_valid = 1;
        adc_data = tie_vector();
      end
      STIM_PLAN: begin
        // full-scale data is offered in reset and in every gap
        adc_data = full_vector();
        if (in_reset || c - e0_cyc < plan_lead)
          adc_valid = 1;
        else if (plan_on[c % HIST]) begin
          adc_valid = plan_valid[c % HIST];
          adc_data = plan_data[c % HIST];
        end
        else if (fill_percent > 0) begin
          adc_valid = ($urandom_range(99) < valid_percent);
          if (adc_valid)
            adc_data = mixed_vector();
        end
        plan_on[c % HIST] = 0;
      end
      STIM_GOLDEN: begin
        // the golden stream starts at E0, which the bench knows in advance
        int index;
        index = in_reset ? 0 : c - e0_cyc;
        if (core_sync2 && index >= 0 && index < golden_cycles) begin
          adc_valid = golden_in[index][12*LANES];
          adc_data = golden_in[index][12*LANES-1:0];
        end
      end
      default: ;
    endcase
    if (marker_cyc > 0 && c == marker_cyc) begin
      adc_valid = 1;
      adc_data = '0;
      adc_data[12*8 +: 12] = 12'd1000;
    end
    if (marker_cyc > 0 && c > marker_cyc && c <= marker_cyc + 4)
      adc_valid = 0;
    if (in_gap(c))
      adc_valid = 0;
  endfunction

  always @(negedge clk) begin
    if (cyc >= 3)
      check_outputs();
    drive_inputs();
  end

  // APB DOMAIN

  always @(posedge pclk) begin
    pcyc = pcyc + 1;
    last_pclk_rise_ns = $realtime;
    apb_rst_edge = !apb_sync2;
    apb_sync2 = apb_sync1;
    apb_sync1 = presetn;
    if (apb_rst_edge) begin
      scratch = 0;
      apb_in_reset = 1;
      apb_reset_since_core = 1;
    end
    else if (apb_in_reset) begin
      apb_in_reset = 0;
      apb_exit_ns = $realtime;
    end
    if (pcyc >= 3)
      apb_known = 1;
  end

  // protocol outputs, sampled in the middle of every pclk cycle
  always @(negedge pclk) begin
    if (apb_known) begin
      if (!(psel && penable) && pready !== 1'b0)
        fail($sformatf("pready is %b outside an access phase", pready));
      if (psel && penable && pready !== 1'b0 && pready !== 1'b1)
        fail("pready unknown in an access phase");
      if (!(psel && penable && pready === 1'b1 && !pwrite) && prdata !== 32'h0)
        fail($sformatf("prdata is %h outside the completing cycle of a read", prdata));
    end
  end

  function automatic int addr_kind(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == REG_ID || word == REG_SCRATCH || word == REG_STATUS)
      return KIND_APB;
    if (word == REG_CTRL || word == REG_STEP || word == REG_LOOP_STATUS || word == REG_OUT_CLIP
        || word == REG_CAP_CTRL || word == REG_CAP_ADDR || word == REG_CAP_DATA)
      return KIND_CORE;
    if (word >= REG_SKEW && word < REG_SKEW + 12'(4 * LANES))
      return KIND_CORE;
    if (word >= REG_CORR && word < REG_CORR + 12'(4 * LANES))
      return KIND_CORE;
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [11:0] skew_addr(int lane);
    return REG_SKEW + 12'(4 * lane);
  endfunction

  function automatic logic [11:0] corr_addr(int lane);
    return REG_CORR + 12'(4 * lane);
  endfunction

  function automatic bit is_skew(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    return word >= REG_SKEW && word < REG_SKEW + 12'(4 * LANES);
  endfunction

  function automatic bit is_corr(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    return word >= REG_CORR && word < REG_CORR + 12'(4 * LANES);
  endfunction

  // core reset intervals in time, for the APB side's delayed view of the core reset

  function automatic bit core_reset_during(real from_ns, real to_ns);
    for (int i = 0; i < 8 && i < reset_count; i++)
      if (reset_from_ns[i] <= to_ns && reset_to_ns[i] >= from_ns)
        return 1;
    return 0;
  endfunction

  function automatic bit core_reset_throughout(real from_ns, real to_ns);
    for (int i = 0; i < 8 && i < reset_count; i++)
      if (reset_from_ns[i] <= from_ns && reset_to_ns[i] >= to_ns)
        return 1;
    return 0;
  endfunction

  function automatic bit core_reset_began(real from_ns, real to_ns);
    for (int i = 0; i < 8 && i < reset_count; i++)
      if (reset_from_ns[i] >= from_ns && reset_from_ns[i] <= to_ns)
        return 1;
    return 0;
  endfunction

  // ONE APB TRANSFER

  task automatic apb_align();
    if ($realtime - last_pclk_rise_ns < 0.999 || $realtime - last_pclk_rise_ns > 1.001 || !pclk) begin
      @(posedge pclk);
      #1;
    end
  endtask

  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    bit ready;
    logic [31:0] data;
    logic error;
    apb_align();
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : $urandom;
    x_t0 = cyc;
    x_t0_ns = $realtime;
    x_abandoned = 0;
    x_active = 1;
    x_waits = 0;
    ready = 0;
    data = 0;
    error = 0;
    @(posedge pclk);
    #1;
    x_setup_ns = $realtime - 1.0;
    if (!apb_rst_edge) begin
      penable = 1;
      forever begin
        @(negedge pclk);
        ready = (pready === 1'b1);
        data = prdata;
        error = pslverr;
        @(posedge pclk);
        #1;
        if (apb_rst_edge)
          break;
        if (ready)
          break;
        x_waits = x_waits + 1;
        if (x_waits > 100)
          fail($sformatf("APB transfer to %h never completes", addr));
      end
    end
    // the bench's master shares the APB reset and drops the transfer where the block acts in reset
    if (apb_rst_edge)
      x_abandoned = 1;
    x_t1 = cyc;
    x_t1_ns = $realtime - 1.0;
    x_rdata = data;
    x_err = error;
    x_active = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
  endtask

  // REGISTER EXPECTATIONS

  function automatic void model_read(logic [11:0] addr, output logic [31:0] value, output logic [31:0] mask);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    value = 0;
    mask = '1;
    if (word == REG_ID)
      value = ID_VALUE;
    else if (word == REG_SCRATCH)
      value = scratch;
    else if (word == REG_CTRL)
      value = {31'b0, loop_en};
    else if (word == REG_STEP)
      value = {27'b0, step};
    else if (word == REG_LOOP_STATUS) begin
      value = {15'b0, last_ok, 16'(updates)};
      if (last_ok_unsure)
        mask[16] = 0;
    end
    else if (word == REG_OUT_CLIP)
      mask = '0;
    else if (word == REG_CAP_ADDR)
      value = {21'b0, cap_word, cap_vector};
    else if (is_skew(word))
      value = 32'(skew[(word - REG_SKEW) / 4]);
    else if (is_corr(word))
      value = 32'(corr[(word - REG_CORR) / 4]);
  endfunction

  // capture state over a landing window [first, last] of core edges
  function automatic bit capture_surely_busy(int first, int last);
    return cap_started && first >= cap_wmax + 1 && last <= cap_wmin + 254;
  endfunction

  function automatic bit capture_surely_idle(int first, int last);
    return !cap_started || first >= cap_wmax + 258;
  endfunction

  function automatic void check_cap_ctrl(logic [31:0] value);
    logic [1:0] expected;
    logic [1:0] mask;
    mask = 2'b11;
    if (!cap_started)
      expected = 2'b00;
    else if (capture_surely_busy(x_t0 + 1, x_t1))
      expected = {cap_done_before, 1'b1};
    else if (capture_surely_idle(x_t0 + 1, x_t1))
      expected = 2'b10;
    else begin
      expected = 2'b10;
      mask = cap_done_before ? 2'b10 : 2'b00;
    end
    if (value[31:2] !== 0 || (value[1:0] & mask) !== (expected & mask))
      fail($sformatf("CAP_CTRL reads %h, expected %h (mask %b)", value, expected, mask));
  endfunction

  function automatic void cap_advance();
    if (cap_word >= 5) begin
      cap_word = 0;
      cap_vector = cap_vector + 1;
    end
    else
      cap_word = cap_word + 1;
  endfunction

  function automatic void check_cap_data(logic [31:0] value);
    int left;
    logic [31:0] first_expected;
    if (cap_word >= 6) begin
      if (value !== 0)
        fail($sformatf("CAP_DATA word %0d of vector %0d reads %h, expected 0", cap_word, cap_vector, value));
    end
    else begin
      left = 0;
      first_expected = 'x;
      for (int o = 0; o < cap_span; o++) begin
        if (cap_cand[o]) begin
          logic [31:0] expected;
          expected = cap_buf[o + cap_vector][32*cap_word +: 32];
          if (first_expected === 'x)
            first_expected = expected;
          if (expected !== value)
            cap_cand[o] = 0;
          else
            left = left + 1;
        end
      end
      if (left == 0)
        fail($sformatf("CAP_DATA word %0d of vector %0d reads %h, expected %h (no capture start in edges %0d..%0d fits)",
                       cap_word, cap_vector, value, first_expected, cap_wmin, cap_wmax));
    end
    cap_advance();
  endfunction

  // decision edges that a core write must not straddle, so that the model can place it
  function automatic bit updated_at(int c);
    for (int i = 0; i < 8; i++)
      if (update_ring[i] == c)
        return 1;
    return 0;
  endfunction

  function automatic bit write_window_clean(logic [11:0] addr, int first, int last);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    for (int c = first - 2; c <= last + 3; c++) begin
      int j;
      j = c - e0_cyc;
      if (j < 0)
        continue;
      if (is_skew(word) && (j % 256 == 64 || updated_at(c)))
        return 0;
      if (word == REG_CTRL && j % 256 == 0)
        return 0;
      if (word == REG_STEP && j % 256 == 32 && j >= 544 && updated_at(c))
        return 0;
    end
    return 1;
  endfunction

  function automatic void model_write(logic [11:0] addr, logic [31:0] data, int first, int last);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == REG_CTRL)
      loop_en = data[0];
    else if (word == REG_STEP)
      step = data[4:0];
    else if (word == REG_CAP_ADDR) begin
      cap_vector = data[7:0];
      cap_word = data[10:8];
    end
    else if (is_skew(word))
      skew[(word - REG_SKEW) / 4] = longint'($signed(data[15:0]));
    else if (word == REG_OUT_CLIP)
      clip_clear(data[LANES-1:0], (first > e0_cyc) ? first : e0_cyc, last, 1);
    else if (word == REG_CAP_CTRL && data[0]) begin
      if (capture_surely_busy(first, last))
        arms_ignored = arms_ignored + 1;
      else if (capture_surely_idle(first, last)) begin
        if (last - first + 1 > CAP_SPAN_MAX)
          fail("capture arm took too long to place");
        cap_done_before = cap_done_flag;
        cap_started = 1;
        cap_busy = 1;
        cap_wmin = first;
        cap_wmax = last;
        cap_span = last - first + 1;
      end
      else
        fail("bench schedule: capture armed near the end of a running capture");
    end
  endfunction

  // ACCESS WITH CHECKS

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int kind;
    bit gap_ok;
    logic [31:0] pre_value;
    logic [31:0] pre_mask;
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    kind = addr_kind(addr);
    apb_align();
    model_read(addr, pre_value, pre_mask);
    gap_ok = ($realtime - last_core_end_ns >= 40.0) && !apb_reset_since_core;
    apb_xfer(write, addr, wdata);
    rdata = x_rdata;
    if (x_abandoned) begin
      if (write && word == REG_OUT_CLIP)
        fail("bench schedule: OUT_CLIP write abandoned, so its clear cannot be placed");
      if (kind == KIND_CORE) begin
        last_core_end_ns = $realtime;
        apb_reset_since_core = 1;
      end
      return;
    end
    if (x_err !== 1'b0 && x_err !== 1'b1)
      fail($sformatf("pslverr unknown on completion (address %h)", addr));
    if (kind == KIND_UNMAPPED) begin
      if (x_err !== 1'b1)
        fail($sformatf("unmapped address %h completes without pslverr", addr));
      if (x_rdata !== 0)
        fail($sformatf("unmapped address %h returns %h", addr, x_rdata));
      if (x_waits != 0)
        fail($sformatf("unmapped address %h takes %0d wait states", addr, x_waits));
    end
    else if (kind == KIND_APB) begin
      if (x_err !== 1'b0)
        fail($sformatf("APB-domain register %h completes with pslverr", addr));
      if (x_waits != 0)
        fail($sformatf("APB-domain register %h takes %0d wait states", addr, x_waits));
      if (!write) begin
        logic [31:0] expected;
        logic [31:0] mask;
        model_read(addr, expected, mask);
        if (word == REG_STATUS) begin
          bit seen;
          seen = core_reset_throughout(x_setup_ns - 35.0, x_t1_ns);
          expected = {31'b0, seen};
          if (!seen && core_reset_during(x_setup_ns - 35.0, x_t1_ns))
            mask[0] = 0;
          if (x_setup_ns - apb_exit_ns < 40.0)
            mask[0] = 0;
        end
        if ((x_rdata & mask) !== (expected & mask))
          fail($sformatf("register %h reads %h, expected %h", addr, x_rdata, expected));
      end
      else if (word == REG_SCRATCH)
        scratch = wdata;
    end
    else
      core_result(write, addr, wdata, pre_value, pre_mask, gap_ok);
  endtask

  task automatic check_read_value(logic [11:0] addr, logic [31:0] pre_value, logic [31:0] pre_mask, bit post_only);
    logic [11:0] word;
    logic [31:0] post_value;
    logic [31:0] post_mask;
    logic [31:0] mask;
    word = {addr[11:2], 2'b00};
    if (word == REG_CAP_CTRL)
      check_cap_ctrl(x_rdata);
    else if (word == REG_CAP_DATA)
      check_cap_data(x_rdata);
    else if (word == REG_OUT_CLIP)
      check_clip_read(x_rdata, x_t0 + 1, x_t1);
    else begin
      model_read(addr, post_value, post_mask);
      mask = pre_mask & post_mask;
      if (post_only) begin
        if ((x_rdata & mask) !== (post_value & mask))
          fail($sformatf("register %h reads %h, expected %h", addr, x_rdata, post_value));
      end
      else begin
        if ((x_rdata & mask) !== (pre_value & mask) && (x_rdata & mask) !== (post_value & mask))
          fail($sformatf("register %h reads %h, expected %h", addr, x_rdata, post_value));
        if ((pre_value & mask) !== (post_value & mask))
          ambiguous_reads = ambiguous_reads + 1;
      end
    end
  endtask

  task automatic core_result(bit write, logic [11:0] addr, logic [31:0] wdata, logic [31:0] pre_value,
                             logic [31:0] pre_mask, bit gap_ok);
    logic [11:0] word;
    bit near_reset;
    word = {addr[11:2], 2'b00};
    near_reset = core_reset_during(x_setup_ns - 45.0, x_t1_ns);
    last_core_end_ns = $realtime;
    apb_reset_since_core = 0;
    if (!near_reset) begin
      bit expect_error;
      expect_error = 0;
      if (word == REG_CAP_DATA && !write) begin
        if (capture_surely_busy(x_t0 + 1, x_t1))
          expect_error = 1;
        else if (!capture_surely_idle(x_t0 + 1, x_t1))
          fail("bench schedule: CAP_DATA read while the capture state is uncertain");
        else if (!cap_have_data)
          fail("bench schedule: CAP_DATA read with no capture taken");
      end
      if (x_err !== expect_error)
        fail($sformatf("%s of %h completes with pslverr = %b", write ? "write" : "read", addr, x_err));
      if (x_err && x_rdata !== 0)
        fail($sformatf("read of %h with pslverr returns %h", addr, x_rdata));
      if (gap_ok && x_waits > 8)
        fail($sformatf("access to %h takes %0d wait states", addr, x_waits));
      if (x_waits > 40)
        fail($sformatf("access to %h takes %0d wait states", addr, x_waits));
      if (gap_ok && x_waits > core_waits_max)
        core_waits_max = x_waits;
      if (x_t1 - x_t0 > core_span_max)
        core_span_max = x_t1 - x_t0;
      if (expect_error)
        return;
      if (write) begin
        if (!write_window_clean(addr, x_t0, x_t1))
          fail($sformatf("bench schedule: write of %h straddles a decision edge (edges E0 + %0d to %0d)",
                         addr, x_t0 - e0_cyc, x_t1 - e0_cyc));
        model_write(addr, wdata, x_t0 + 1, x_t1);
      end
      else
        check_read_value(addr, pre_value, pre_mask, 0);
    end
    else begin
      bit required;
      bit cut;
      bit began_in_reset;
      class_b_count = class_b_count + 1;
      required = core_reset_throughout(x_setup_ns - 20.0, x_setup_ns);
      cut = core_reset_began(x_t0_ns, x_t1_ns);
      began_in_reset = core_reset_during(x_t0_ns, x_t0_ns);
      if (x_err === 1'b1) begin
        if (x_rdata !== 0)
          fail($sformatf("read of %h with pslverr returns %h", addr, x_rdata));
      end
      else begin
        if (required)
          fail($sformatf("%s of %h during core reset completes without pslverr", write ? "write" : "read", addr));
        if (cut) begin
          // acknowledged before the reset: a write was carried out and then cleared
          if (!write && word == REG_OUT_CLIP)
            check_clip_read(x_rdata, x_t0 + 1, x_t1);
          if (!write && word != REG_CAP_DATA && word != REG_CAP_CTRL && (x_rdata & pre_mask) !== (pre_value & pre_mask))
            fail($sformatf("read of %h cut by a core reset returns %h, expected %h", addr, x_rdata, pre_value));
        end
        else if (write) begin
          if (!write_window_clean(addr, x_t0, x_t1))
            fail($sformatf("bench schedule: write of %h straddles a decision edge", addr));
          model_write(addr, wdata, x_t0 + 1, x_t1);
        end
        else if (word != REG_CAP_DATA && word != REG_CAP_CTRL)
          check_read_value(addr, pre_value, pre_mask, began_in_reset);
      end
    end
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    access(1, addr, data, ignored);
  endtask

  task automatic rd(input logic [11:0] addr);
    logic [31:0] ignored;
    access(0, addr, 0, ignored);
  endtask

  task automatic rd_value(input logic [11:0] addr, output logic [31:0] value);
    access(0, addr, 0, value);
  endtask

  // WAITING

  function automatic int jnow();
    return cyc - e0_cyc;
  endfunction

  task automatic wait_j(int target);
    while (in_reset || cyc - e0_cyc < target)
      @(negedge clk);
    @(posedge pclk);
    #1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
    @(posedge pclk);
    #1;
  endtask

  task automatic wait_edge(int target);
    while (cyc < target)
      @(negedge clk);
    @(posedge pclk);
    #1;
  endtask

  task automatic wait_ns(real delay);
    #(delay);
    @(posedge pclk);
    #1;
  endtask

  task automatic wait_running();
    while (in_reset || apb_in_reset)
      @(negedge clk);
    @(posedge pclk);
    #1;
  endtask

  // start a core write only where its landing window cannot reach a decision edge
  task automatic wait_slot(logic [11:0] addr);
    int low;
    int high;
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (is_skew(word)) begin
      low = 68;
      high = 150;
    end
    else if (word == REG_CTRL) begin
      low = 8;
      high = 130;
    end
    else if (word == REG_STEP) begin
      low = 40;
      high = 160;
    end
    else
      return;
    forever begin
      if (!in_reset && (cyc - e0_cyc) % 256 >= low && (cyc - e0_cyc) % 256 <= high)
        break;
      @(negedge clk);
    end
    @(posedge pclk);
    #1;
  endtask

  task automatic wr_safe(input logic [11:0] addr, input logic [31:0] data);
    wait_slot(addr);
    wr(addr, data);
  endtask

  // RESETS

  // rst_n changes at falling clk edges, so E0 and R0 are exact
  task automatic core_reset_pulse(int length);
    @(negedge clk);
    rst_n = 0;
    repeat (length) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic apb_reset_pulse(int length);
    @(negedge pclk);
    presetn = 0;
    repeat (length) @(negedge pclk);
    presetn = 1;
  endtask

  // a falling clk edge at least 1 ns from any rising pclk edge
  task automatic negedge_clear_of_pclk();
    forever begin
      real phase;
      @(negedge clk);
      phase = $realtime - last_pclk_rise_ns;
      if (phase >= 1.0 && phase <= 9.0)
        break;
    end
  endtask

  task automatic both_reset_pulse(int length);
    negedge_clear_of_pclk();
    rst_n = 0;
    presetn = 0;
    repeat (length - 1) @(negedge clk);
    negedge_clear_of_pclk();
    rst_n = 1;
    presetn = 1;
  endtask

  task automatic wait_apb_exit();
    forever begin
      @(posedge pclk);
      #1;
      if (presetn === 1'b1 && !apb_in_reset)
        break;
    end
  endtask

  task automatic start_up();
    fork
      begin
        repeat (6) @(negedge pclk);
        presetn = 1;
      end
      begin
        repeat (80) @(negedge clk);
        rst_n = 1;
      end
    join
    wait_running();
  endtask

  // check every register that a reset may touch against the model
  task automatic check_registers();
    rd(REG_ID);
    rd(REG_SCRATCH);
    rd(REG_CTRL);
    rd(REG_STEP);
    rd(REG_LOOP_STATUS);
    rd(REG_OUT_CLIP);
    rd(REG_CAP_ADDR);
    rd(REG_STATUS);
  endtask

  // TESTS

  task automatic run_workload();
    watchdog_ns = 8000.0;
    stim_mode = STIM_TONE;
    stim_from_cyc = 1 << 30;
    start_up();
    stim_from_cyc = e0_cyc + 105;
    marker_cyc = e0_cyc + 100;
    fig_on = 1;

    wr(REG_STEP, 10);
    wr_safe(REG_CTRL, 1);
    rd(REG_CTRL);
    rd(REG_STEP);
    for (int p = 4; p < 20; p++) begin
      wait_j(256 * p + 70);
      rd(skew_addr(p - 4));
      rd(corr_addr(p - 4));
    end
    wait_j(256 * 20 + 70);
    rd(REG_LOOP_STATUS);

    if (updates < 12)
      fail($sformatf("workload applied only %0d updates", updates));
    if (latency < 0)
      fail("the marker vector never reached ddc_data");
    if (commit_count < 2)
      fail($sformatf("only %0d commits observed", commit_count));
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE skew_update_cycles %0d", commit_gap_max);
    $display("FIGURE vectors_per_cycle %0.3f", real'(vpc_valid) / real'(vpc_cycles));
    $display("workload: %0d updates, %0d commits observed, final skews %0d %0d %0d %0d", updates, commit_count,
             skew[0], skew[1], skew[2], skew[3]);
  endtask

  task automatic run_golden();
    int lanes;
    int first_edge;
    int last_edge;
    int loop_edge_cfg;
    int step_cfg;
    int periods;
    int base;
    watchdog_ns = 4000.0;
    $readmemh("tests/cases/golden_in.hex", golden_in);
    $readmemh("tests/cases/golden_out.hex", golden_out);
    $readmemh("tests/cases/golden_cfg.hex", golden_cfg);
    golden_cycles = golden_cfg[0];
    lanes = golden_cfg[1];
    first_edge = golden_cfg[2];
    last_edge = golden_cfg[3];
    loop_edge_cfg = golden_cfg[4];
    step_cfg = golden_cfg[5];
    periods = golden_cfg[6 + LANES];
    if (golden_cycles < 256 || golden_cycles > 3000 || lanes != LANES)
      fail($sformatf("golden configuration unreadable (cycles %0d, lanes %0d)", golden_cycles, lanes));
    if ($isunknown(golden_in[golden_cycles - 1]) || $isunknown(golden_out[golden_cycles - 1]))
      fail("golden stream files are shorter than their configuration says");
    stim_mode = STIM_GOLDEN;
    golden_on = 1;
    start_up();

    wr(REG_STEP, step_cfg);
    wait_j(first_edge);
    for (int k = 0; k < LANES; k++)
      if (golden_cfg[6 + k] != 0) begin
        if (jnow() + core_span_max + 4 > last_edge)
          fail($sformatf("golden: the override of SKEW[%0d] cannot be performed by E0 + %0d (one core write takes about %0d clk cycles)",
                         k, last_edge, core_span_max));
        wr(skew_addr(k), golden_cfg[6 + k]);
        if (x_t1 - e0_cyc > last_edge)
          fail($sformatf("golden: the SKEW[%0d] override lands after E0 + %0d, later than the case allows", k, last_edge));
      end
    if (loop_edge_cfg != 32'hFFFF_FFFF) begin
      // any landing inside the period before loop_edge gives the same usable banks
      wait_j(loop_edge_cfg - 256 + 8);
      wr(REG_CTRL, 1);
      if (x_t1 - e0_cyc > loop_edge_cfg - 4)
        fail("golden: LOOP_EN lands too late");
    end

    // recorded loop state, read where it is stable
    base = 7 + LANES;
    for (int p = 1; p < periods && 256 * p + 300 < golden_cycles; p++) begin
      int record;
      record = base + p * (2 * LANES + 2);
      wait_j(256 * p + 80);
      // two core reads a period: they take about 81 clk cycles each and must end before the next update
      begin
        int lane;
        logic [31:0] value;
        lane = (3 * p) % LANES;
        rd_value(skew_addr(lane), value);
        if (value !== golden_cfg[record + lane])
          fail($sformatf("golden: SKEW[%0d] in period %0d reads %h, case says %h", lane, p, value, golden_cfg[record + lane]));
      end
      begin
        logic [31:0] value;
        int lane;
        lane = p % LANES;
        if (p % 2 == 0) begin
          rd_value(corr_addr(lane), value);
          if (value !== golden_cfg[record + LANES + lane])
            fail($sformatf("golden: CORR[%0d] in period %0d reads %h, case says %h", lane, p, value, golden_cfg[record + LANES + lane]));
        end
        else begin
          rd_value(REG_LOOP_STATUS, value);
          if (value[15:0] !== golden_cfg[record + 2 * LANES][15:0])
            fail($sformatf("golden: UPDATES in period %0d reads %0d, case says %0d", p, value[15:0], golden_cfg[record + 2 * LANES]));
        end
      end
    end
    wait_j(golden_cycles);
    golden_on = 0;
    $display("golden: %0d cycles compared, %0d updates", golden_cycles, updates);
  endtask

  task automatic run_reset_core();
    watchdog_ns = 6000.0;
    stim_mode = STIM_RANDOM;
    valid_percent = 90;
    start_up();

    wr(REG_SCRATCH, 32'hA5A5_1234);
    wr(REG_STEP, 9);
    wr_safe(REG_CTRL, 1);
    wr_safe(skew_addr(2), 1234);
    wr_safe(skew_addr(7), -500);
    wr(REG_CAP_ADDR, 32'h123);
    wr(REG_CAP_CTRL, 1);
    wait_cycles(400);
    rd(REG_CAP_CTRL);
    rd(skew_addr(2));

    // minimum core reset, then an access in the first pclk cycle after rst_n rises
    wait_j(256 * 4 + 100);
    core_reset_pulse(64);
    @(posedge pclk);
    #1;
    wr(REG_CAP_ADDR, 32'h0AB);
    rd(REG_STEP);
    wait_ns(60.0);
    check_registers();
    rd(REG_CAP_CTRL);
    rd(skew_addr(2));
    rd(skew_addr(7));
    rd(corr_addr(0));

    // the schedule restarts at the new E0
    wr_safe(skew_addr(5), 2000);
    wr_safe(skew_addr(6), -1500);
    wait_j(256 * 3 + 100);

    // a longer reset with accesses inside it
    fork
      core_reset_pulse(160);
      begin
        while (!in_reset)
          @(negedge clk);
        while ($realtime < reset_from_ns[(reset_count - 1) % 8] + 25.0)
          @(posedge pclk);
        #1;
        wr(skew_addr(5), 77);
        rd(REG_STATUS);
        rd(REG_CTRL);
      end
    join
    wait_running();
    wait_ns(60.0);
    rd(skew_addr(5));
    rd(REG_STATUS);
    wr_safe(skew_addr(1), 900);
    wait_j(256 * 2 + 150);
  endtask

  task automatic run_reset_apb();
    watchdog_ns = 4000.0;
    stim_mode = STIM_TONE;
    start_up();

    wr(REG_SCRATCH, 32'h1234_5678);
    wr(REG_STEP, 11);
    wr_safe(REG_CTRL, 1);
    wr_safe(skew_addr(5), 300);
    wr(REG_CAP_ADDR, 32'h2AA);

    // minimum APB reset, then an access in the first cycle after the APB side leaves reset
    wait_j(256 * 4 + 100);
    apb_reset_pulse(4);
    wait_apb_exit();
    rd(skew_addr(5));
    rd(REG_SCRATCH);
    check_registers();
    rd(REG_CAP_CTRL);
    wr(REG_SCRATCH, 32'hCAFE_0001);
    rd(REG_SCRATCH);
    wait_j(256 * 6 + 80);
    rd(skew_addr(5));
    rd(corr_addr(5));
    rd(REG_LOOP_STATUS);
    wait_j(256 * 6 + 200);
  endtask

  task automatic random_resets(int rounds);
    for (int n = 0; n < rounds; n++) begin
      int kind;
      int lane;
      kind = $urandom_range(2);
      lane = $urandom_range(LANES - 1);
      wr_safe(REG_CTRL, 1);
      wr_safe(skew_addr(lane), $urandom_range(4000) - 2000);
      wr(REG_SCRATCH, $urandom);
      wr(REG_STEP, $urandom_range(8, 14));
      repeat ($urandom_range(50, 500)) @(negedge clk);
      if (kind == 0)
        core_reset_pulse($urandom_range(64, 120));
      else if (kind == 1)
        apb_reset_pulse($urandom_range(4, 9));
      else
        both_reset_pulse($urandom_range(64, 120));
      wait_running();
      wait_ns(60.0);
      check_registers();
      rd(skew_addr(lane));
    end
  endtask

  task automatic run_reset_both();
    watchdog_ns = 8000.0;
    stim_mode = STIM_TONE;
    start_up();

    wr(REG_SCRATCH, 32'h0BAD_F00D);
    wr(REG_STEP, 10);
    wr_safe(REG_CTRL, 1);
    wr_safe(skew_addr(4), 777);
    wr(REG_CAP_ADDR, 32'h155);

    // both resets at minimum length, an access in the first cycle after
    wait_j(256 * 3 + 100);
    both_reset_pulse(64);
    wait_apb_exit();
    rd(REG_CAP_ADDR);
    wait_ns(60.0);
    check_registers();
    rd(skew_addr(4));

    random_resets(4);
    wait_cycles(300);
  endtask

  task automatic run_apb_cut();
    int cycles;
    int cut_error [2];
    int cut_done [2];
    watchdog_ns = 20000.0;
    stim_mode = STIM_RANDOM;
    valid_percent = 85;
    start_up();

    // transfer length in pclk cycles, setup included
    wait_ns(50.0);
    wr(REG_CAP_ADDR, 32'h011);
    cycles = x_waits + 2;
    rd(REG_CAP_ADDR);
    if (x_waits + 2 > cycles)
      cycles = x_waits + 2;

    // core reset starting in each pclk cycle of a write, then of a read
    cut_error[0] = 0;
    cut_error[1] = 0;
    for (int read = 0; read < 2; read++)
      for (int i = 0; i <= cycles; i++) begin
        logic [31:0] result;
        wait_ns(60.0);
        wr(REG_CAP_ADDR, 32'h100 + 8 * i + read);
        wait_ns(20.0);
        fork
          access(!read, REG_CAP_ADDR, 32'h400 + i, result);
          begin
            while (!x_active)
              #0.1;
            #(x_t0_ns + 10.0 * i + 4.0 - $realtime);
            core_reset_pulse(64);
          end
        join
        if (x_err === 1'b1)
          cut_error[read] = cut_error[read] + 1;
        wait_running();
        wait_ns(300.0);
        rd(REG_CAP_ADDR);
      end
    $display("apb_cut: core reset in each of %0d cycles: write ends with pslverr %0d times, read %0d times",
             cycles + 1, cut_error[0], cut_error[1]);

    // APB reset starting in each pclk cycle of a write, then of a read
    cut_done[0] = 0;
    cut_done[1] = 0;
    for (int read = 0; read < 2; read++)
      for (int i = 0; i <= cycles; i++) begin
        logic [31:0] result;
        logic [31:0] prior;
        logic [31:0] later;
        wait_ns(60.0);
        wr(REG_SCRATCH, 32'h5A00_0000 + i);
        prior = 32'h200 + 8 * i + read;
        later = 32'h300 + i;
        wr(REG_CAP_ADDR, prior);
        wait_ns(20.0);
        fork
          access(!read, REG_CAP_ADDR, later, result);
          begin
            while (!x_active)
              #0.1;
            #(x_t0_ns + 10.0 * i + 4.0 - $realtime);
            presetn = 0;
            repeat (4) @(negedge pclk);
            presetn = 1;
          end
        join
        if (!x_abandoned)
          cut_done[read] = cut_done[read] + 1;
        wait_apb_exit();
        if (x_abandoned && !read) begin
          // the abandoned write may or may not have been performed
          logic [31:0] value;
          rd_value_raw(REG_CAP_ADDR, value);
          if (value !== prior && value !== later)
            fail($sformatf("CAP_ADDR reads %h after an abandoned write, expected %h or %h", value, prior, later));
          cap_vector = value[7:0];
          cap_word = value[10:8];
        end
        rd(REG_CAP_ADDR);
        rd(REG_SCRATCH);
      end
    $display("apb_cut: APB reset in each of %0d cycles: write completed %0d times, read %0d times",
             cycles + 1, cut_done[0], cut_done[1]);
    wr(REG_CAP_ADDR, 32'h7FF);
    rd(REG_CAP_ADDR);
  endtask

  // a read whose value the caller judges
  task automatic rd_value_raw(input logic [11:0] addr, output logic [31:0] value);
    apb_xfer(0, addr, 0);
    value = x_rdata;
    if (x_abandoned || x_err !== 1'b0)
      fail($sformatf("read of %h fails (pslverr %b)", addr, x_err));
    last_core_end_ns = $realtime;
    apb_reset_since_core = 0;
  endtask

  task automatic run_stream();
    int start;
    watchdog_ns = 3000.0;
    stim_mode = STIM_TONE;
    stim_from_cyc = 1 << 30;
    valid_percent = 60;
    start_up();

    wr_safe(skew_addr(0), 2500);
    wr_safe(skew_addr(7), -3000);
    wr_safe(skew_addr(8), 1800);
    wr_safe(skew_addr(15), -2200);

    // start the stream with gaps of several shapes
    wait_j(256 * 2 + 20);
    start = cyc + 20;
    gap_from[0] = start + 100;  gap_to[0] = start + 100;
    gap_from[1] = start + 200;  gap_to[1] = start + 201;
    gap_from[2] = start + 300;  gap_to[2] = start + 360;
    gap_from[3] = start + 400;  gap_to[3] = start + 419;
    gap_from[4] = start + 421;  gap_to[4] = start + 440;
    gap_count = 5;
    for (int i = 0; i < 10; i++) begin
      gap_from[5 + i] = start + 500 + 4 * i;
      gap_to[5 + i] = start + 500 + 4 * i + 1 + (i % 2);
    end
    gap_count = 15;
    random_from = start + 600;
    random_to = start + 800;
    stim_from_cyc = start;
    wait_cycles(start + 900 - cyc);
    rd(skew_addr(7));
  endtask

  task automatic run_clipped();
    int on_period;
    int tone_period;
    watchdog_ns = 5000.0;
    stim_mode = STIM_CONST;
    const_sample = 12'h800;
    start_up();

    wr_safe(skew_addr(0), 2500);
    wr_safe(skew_addr(3), -1800);
    wr_safe(skew_addr(8), 3100);
    wr_safe(skew_addr(15), -2900);
    wr_safe(REG_CTRL, 1);
    on_period = (x_t1 - e0_cyc) / 256;

    // Bank on_period + 1 and the ones after it hold negative full scale only, so every CORR[K] reads
    // 255 x 32768 after the update. Reading all of them takes about five periods.
    wait_j(256 * (on_period + 3) + 80);
    for (int k = 0; k < LANES; k++)
      rd(corr_addr(k));
    rd(REG_LOOP_STATUS);
    for (int k = 0; k < LANES; k++)
      if (corr[k] != 255 * 32768)
        $display("clipped: CORR[%0d] is %0d", k, corr[k]);

    // then a full-scale tone with STEP = 0 drives the skews into saturation
    tone_period = jnow() / 256;
    stim_from_cyc = e0_cyc + 256 * tone_period;
    stim_mode = STIM_TONE;
    tone_amp[0] = 1300.0;
    tone_amp[1] = 700.0;
    tone_amp[2] = 47.0;
    wr_safe(REG_STEP, 0);
    wait_j(256 * (tone_period + 3) + 80);
    for (int k = 0; k < 4; k++)
      rd(skew_addr(k));
    rd(REG_LOOP_STATUS);
    $display("clipped: skews %0d %0d %0d %0d, CORR[0] %0d", skew[0], skew[1], skew[2], skew[3], corr[0]);
    wait_j(256 * (tone_period + 4) + 20);
  endtask

  task automatic run_gates();
    int gap;
    watchdog_ns = 6000.0;
    stim_mode = STIM_TONE;
    start_up();

    // run the loop and a capture so that their state is far from reset values
    wr(REG_STEP, 10);
    wr_safe(REG_CTRL, 1);
    wr(REG_CAP_CTRL, 1);
    wait_cycles(400);
    wr(REG_CAP_ADDR, 32'h003);
    rd(REG_CAP_DATA);
    rd(REG_CAP_DATA);

    // a gap makes bank 4 unusable, so clearing LOOP_EN in period 5 leaves nothing undecided
    gap = e0_cyc + 256 * 4 + 100;
    gap_from[0] = gap;
    gap_to[0] = gap;
    gap_count = 1;
    wait_j(256 * 5 + 90);
    wr(REG_CTRL, 0);
    rd(REG_LOOP_STATUS);

    // every gate closed for a whole period, then the core reset
    wait_j(256 * 6 + 150);
    core_reset_pulse(64);
    wait_running();
    wait_ns(50.0);

    // loop on in period 0: bank 1 is the first usable one, its update lands at E0 + 800
    wr_safe(REG_CTRL, 1);
    rd(REG_LOOP_STATUS);
    rd(REG_CAP_CTRL);
    rd(skew_addr(0));
    wait_j(256 * 3 + 80);
    rd(REG_LOOP_STATUS);
    rd(skew_addr(1));
    wait_j(256 * 4 + 80);
    rd(REG_LOOP_STATUS);
    wait_j(256 * 5 + 80);
    rd(REG_LOOP_STATUS);
    rd(skew_addr(2));
    if (updates != 3)
      fail($sformatf("gates: %0d updates after the reset, the schedule gives 3", updates));
    wait_j(256 * 5 + 200);
  endtask

  task automatic run_capture();
    int first_min;
    watchdog_ns = 150000.0;
    stim_mode = STIM_RANDOM;
    valid_percent = 80;
    start_up();

    rd(REG_CAP_CTRL);
    wr(REG_CAP_CTRL, 1);
    first_min = cap_wmin;

    // a core access takes about 81 clk cycles, so only two fit inside the 256-cycle capture
    rd(REG_CAP_DATA);

    // an arm while busy is ignored
    wr(REG_CAP_CTRL, 1);
    if (arms_ignored != 1)
      fail("bench schedule: second arm not placed inside the running capture");
    rd(REG_CAP_CTRL);
    rd(REG_CAP_ADDR);
    wr(REG_CAP_ADDR, 32'h005);
    rd(REG_CAP_ADDR);
    while (cyc < cap_wmax + 262)
      @(negedge clk);
    rd(REG_CAP_CTRL);

    // full readback with auto-advance and wrap
    stim_mode = STIM_IDLE;
    wr(REG_CAP_ADDR, 0);
    for (int i = 0; i < 256 * 6; i++)
      rd(REG_CAP_DATA);
    rd(REG_CAP_ADDR);

    // words 6 and 7, the last vector
    wr(REG_CAP_ADDR, {21'b0, 3'd6, 8'd17});
    rd(REG_CAP_DATA);
    rd(REG_CAP_ADDR);
    wr(REG_CAP_ADDR, {21'b0, 3'd7, 8'd255});
    rd(REG_CAP_DATA);
    rd(REG_CAP_ADDR);
    wr(REG_CAP_ADDR, {21'b0, 3'd5, 8'd255});
    rd(REG_CAP_DATA);
    rd(REG_CAP_ADDR);
    wr(REG_CAP_ADDR, {21'b0, 3'd2, 8'd128});
    rd(REG_CAP_DATA);
    rd(REG_CAP_DATA);

    // read-only registers ignore writes, CAP_DATA does not advance on a write
    wr(REG_ID, 32'h0);
    wr(REG_STATUS, 32'hFFFF_FFFF);
    wr(REG_LOOP_STATUS, 32'hFFFF_FFFF);
    wr(REG_CAP_DATA, 32'h1234_5678);
    wr(corr_addr(0), 32'h0155_5555);
    wr(corr_addr(LANES - 1), 32'h00AA_AAAA);
    rd(REG_ID);
    rd(REG_LOOP_STATUS);
    rd(REG_CAP_ADDR);
    rd(REG_CAP_DATA);
    rd(corr_addr(0));
    rd(corr_addr(LANES - 1));

    // unused bits and ignored address bits
    wr(REG_CTRL, 32'hFFFF_FFFE);
    rd(REG_CTRL);
    wr(REG_STEP, 32'hFFFF_FFFF);
    rd(REG_STEP);
    wr(REG_STEP, 32'h0000_000C);
    wr(REG_CAP_ADDR, 32'hFFFF_FFFF);
    rd(REG_CAP_ADDR);
    wr_safe(skew_addr(LANES - 1), 32'h0001_8001);
    rd(skew_addr(LANES - 1));
    wr(REG_CAP_CTRL, 32'hFFFF_FFFE);
    rd(REG_CAP_CTRL);
    wr(REG_SCRATCH | 12'h003, 32'hDEAD_BEEF);
    rd(REG_SCRATCH | 12'h002);
    rd(REG_SCRATCH);
    wr(REG_OUT_CLIP | 12'h003, 32'hFFFF_0000);
    rd(REG_OUT_CLIP | 12'h001);

    // unmapped addresses and the ends of the lane-dependent ranges
    rd(12'h00C);
    wr(12'h00C, 32'h1);
    rd(12'h02C);
    wr(12'h02C, 32'h1);
    rd(12'h030);
    rd(12'h03C);
    wr(12'h03C, 32'h1);
    rd(REG_CORR + 12'(4 * LANES));
    wr(REG_CORR + 12'(4 * LANES), 32'h1);
    rd(12'h0FC);
    rd(12'h100);
    rd(12'h800);
    rd(12'hFFC);
    wr(12'hFFC, 32'hFFFF_FFFF);
    rd(skew_addr(LANES - 1));
    rd(corr_addr(LANES - 1));
    rd(REG_SCRATCH);
    rd(REG_CAP_ADDR);
    rd(REG_CAP_CTRL);
  endtask

  // An override aimed near an update edge u. Landing before u, the update adds to the override, at or
  // after u the override stands. A write still running at the sampling edge u + 32 may or may not make
  // the next set, which the outputs of that period then decide.
  task automatic skew_collision(int lane, longint value, int period, int start);
    logic [31:0] result;
    longint prior_value;
    int update_edge;
    int first;
    int last;
    update_edge = e0_cyc + 256 * period + 32;
    wait_j(256 * period + 32 + start);
    apb_xfer(1, skew_addr(lane), 32'(value));
    if (x_err !== 1'b0 || x_abandoned)
      fail("collision override fails");
    last_core_end_ns = $realtime;
    first = x_t0 + 1;
    last = x_t1;
    if (first > update_edge + 32 || last + 3 >= update_edge + 256)
      fail("bench schedule: collision override misses its window");
    while (cyc <= update_edge)
      @(negedge clk);
    if (last_update_cyc != update_edge)
      fail("collision override: no update at the aimed edge");

    // value: before the update or not
    prior_value = sat16(value + last_delta[lane]);
    rd_value_raw(skew_addr(lane), result);
    if (result[31:16] !== {16{result[15]}})
      fail("SKEW is not sign-extended");
    if (longint'($signed(result[15:0])) == prior_value && first <= update_edge - 1)
      $display("override: SKEW[%0d] written in edges E0 + %0d..%0d landed before the update at E0 + %0d", lane,
               first - e0_cyc, last - e0_cyc, update_edge - e0_cyc);
    else if (longint'($signed(result[15:0])) == value && last >= update_edge)
      $display("override: SKEW[%0d] written in edges E0 + %0d..%0d stands over the update at E0 + %0d", lane,
               first - e0_cyc, last - e0_cyc, update_edge - e0_cyc);
    else
      fail($sformatf("SKEW[%0d] reads %0d after an override of %0d in edges E0 + %0d..%0d near the update at E0 + %0d (before it gives %0d)",
                     lane, $signed(result[15:0]), value, first - e0_cyc, last - e0_cyc, update_edge - e0_cyc, prior_value));
    skew[lane] = longint'($signed(result[15:0]));

    // the set sampled at u + 32
    if (last < update_edge + 32) begin
      snap_skew[lane] = skew[lane];
      next_set_from_skews();
    end
    else if (first <= update_edge + 32) begin
      longint kept;
      kept = snap_skew[lane];
      snap_skew[lane] = skew[lane];
      next_set_from_skews();
      for (int k = 0; k < LANES; k++) begin
        alt_c1[k] = nxt_c1[k];
        alt_c2[k] = nxt_c2[k];
        alt_c3[k] = nxt_c3[k];
      end
      alt_zero = nxt_zero;
      alt_armed = 1;
      snap_skew[lane] = kept;
      next_set_from_skews();
    end
  endtask

  function automatic bit reachable(longint value);
    return value >= -32768 && value <= 32767;
  endfunction

  // Overrides aimed at the Booth digit cases that the loop has not reached. A write lands after the
  // sampling edge and before the next update, which adds its own change, so the value written is the
  // target less that change. The change is known because bank p - 1 is closed when period p starts.
  // Pairs of full-scale writes to neighbouring lanes reach the top digits of c3.
  task automatic aim_overrides(int first_period, int last_period);
    longint fixed [28];
    fixed = '{32767, -32768, 32766, -32767, 30000, -30000, 24576, -24577, 20000, -20000, 16384, -16385,
              12000, -12000, 8192, -8193, 4096, -4097, 21845, -21846, 10922, -10923, 6, -6, 2, -2, 1, -1};
    /* verilator unroll_disable */
    for (int p = first_period; p < last_period && booth_count < BOOTH_CASES; p++) begin
      int slot;
      longint q [LANES];
      longint change [LANES];
      longint ahead [LANES];
      wait_j(256 * p + 67);
      slot = (p + 1) % 2;
      /* verilator unroll_disable */
      for (int k = 0; k < LANES; k++)
        q[k] = r_ok[slot] ? (r_slot[slot][k] >>> step) : 0;
      /* verilator unroll_disable */
      for (int k = 0; k < LANES; k++) begin
        change[k] = q[k] - q[(k + LANES - 1) % LANES];
        ahead[k] = sat16(skew[k] + change[k]);
      end

      // as many writes as end clear of the update edge, each pair counted as two
      while (jnow() + core_span_max + 6 < 256 * (p + 1) + 32) begin
        longint trial [LANES];
        longint best [LANES];
        int best_score;
        bit pairs;
        best_score = 0;
        best = ahead;
        pairs = (jnow() + 2 * core_span_max + 6 < 256 * (p + 1) + 32);
        /* verilator unroll_disable */
        for (int lane = 0; lane < LANES; lane++) begin
          /* verilator unroll_disable */
          for (int c = 0; c < 40; c++) begin
            int score;
            trial = ahead;
            trial[lane] = (c < 28) ? fixed[c] : longint'($urandom_range(65535)) - 32768;
            score = 2 * booth_gain(ahead, trial);
            if (score > best_score && reachable(trial[lane] - change[lane])) begin
              best_score = score;
              best = trial;
            end
          end
          /* verilator unroll_disable */
          for (int c = 0; c < 8 && pairs; c++) begin
            int other;
            int score;
            other = (lane + 1 + c[2]) % LANES;
            trial = ahead;
            trial[lane] = c[0] ? 32767 : -32768;
            trial[other] = c[1] ? 32767 : -32768;
            score = booth_gain(ahead, trial);
            if (score > best_score && reachable(trial[lane] - change[lane]) && reachable(trial[other] - change[other])) begin
              best_score = score;
              best = trial;
            end
          end
        end
        if (best_score == 0)
          break;
        /* verilator unroll_disable */
        for (int k = 0; k < LANES; k++)
          if (best[k] != ahead[k]) begin
            wr(skew_addr(k), 32'(best[k] - change[k]));
            ahead[k] = best[k];
          end
      end
    end
  endtask

  task automatic run_override();
    int g;
    int p;
    int held;
    int lane;
    watchdog_ns = 17000.0;
    stim_mode = STIM_TONE;
    start_up();

    // loop off: overrides reach the tiles at the commit after the next sampling edge
    wr_safe(skew_addr(0), 1500);
    wr_safe(skew_addr(1), -1200);
    wait_j(256 + 70);
    wr(skew_addr(5), 3000);
    wr_safe(skew_addr(15), -2500);
    // landing just before a sampling edge and just after it
    wait_j(512 + 64 - core_span_max - 30);
    wr(skew_addr(9), -32768);
    wait_j(512 + 70);
    wr(skew_addr(8), 32767);
    wait_j(768 + 70);
    wr(skew_addr(10), 32767);
    wr(skew_addr(11), -32768);
    wait_j(1024 + 70);
    wr(skew_addr(8), 1000);
    wr(skew_addr(9), -800);
    wait_j(1280 + 70);
    wr(skew_addr(10), 200);
    wr(skew_addr(11), -300);

    // loop on from period 6, first update from bank 7 at E0 + 256*9 + 32
    wr_safe(REG_STEP, 11);
    wait_j(256 * 6 + 8);
    wr(REG_CTRL, 1);
    // override between the sampling edge and the next update, which then adds to it
    wait_j(256 * 8 + 70);
    wr(skew_addr(3), 1700);
    wait_j(256 * 9 + 70);
    rd(skew_addr(3));
    // overrides aimed at update edges, and reads across them
    skew_collision(6, 2222, 10, -60);
    skew_collision(12, -1717, 11, -12);
    skew_collision(2, 999, 12, -24);
    wait_j(256 * 13 + 32 - 20);
    rd(skew_addr(13));
    rd(REG_LOOP_STATUS);

    // STEP changes between a bank and its update
    wr_safe(REG_STEP, 9);
    wait_j(256 * 14 + 100);
    wr_safe(REG_STEP, 13);

    // LOOP_EN cleared in period 15 while bank 14 is unusable from a gap
    g = e0_cyc + 256 * 14 + 100;
    gap_from[0] = g;
    gap_to[0] = g;
    gap_count = 1;
    wait_j(256 * 15 + 90);
    wr(REG_CTRL, 0);
    wait_j(256 * 16 + 80);
    rd(REG_LOOP_STATUS);
    // set again in the middle of period 17: bank 17 unusable, bank 18 usable
    wait_j(256 * 17 + 90);
    wr(REG_CTRL, 1);
    wait_j(256 * 19 + 80);
    rd(REG_LOOP_STATUS);
    wait_j(256 * 20 + 80);
    rd(REG_LOOP_STATUS);
    rd(skew_addr(0));
    if (!last_ok)
      fail("override: bank 18 was not usable");

    // COEFFICIENT VARIETY
    // Random full-scale input with STEP = 7 moves every skew by thousands each period, and aimed
    // overrides add the Booth digit cases still missing.
    wait_j(256 * 20 + 200);
    random_from = e0_cyc + 256 * 21;
    random_to = 1 << 30;
    booth_on = 1;
    wr_safe(REG_STEP, 7);
    aim_overrides(22, 70);
    booth_on = 0;
    $display("override: %0d of %0d Booth digit cases reached by period %0d", booth_count, BOOTH_CASES, jnow() / 256 + 1);
    if (booth_count < BOOTH_CASES)
      fail($sformatf("override: only %0d of %0d Booth digit cases reached", booth_count, BOOTH_CASES));

    // CORRELATOR HELD
    // A gap spoils bank p and LOOP_EN is off from period p + 1 into p + 5, so nothing is applied after
    // the update from bank p - 1 until bank p + 6 is. CORR keeps bank p - 1's results meanwhile.
    p = jnow() / 256 + 1;
    gap_from[1] = e0_cyc + 256 * p + 100;
    gap_to[1] = gap_from[1];
    gap_count = 2;
    wait_j(256 * (p + 1) + 40);
    held = updates;
    wr(REG_CTRL, 0);
    rd(REG_LOOP_STATUS);
    lane = 0;
    while (lane < LANES && jnow() + core_span_max + 20 < 256 * (p + 5)) begin
      rd(corr_addr(lane));
      lane = lane + 1;
    end
    wait_j(256 * (p + 5) + 8);
    wr(REG_CTRL, 1);
    if (x_t1 - e0_cyc >= 256 * (p + 6))
      fail("bench schedule: LOOP_EN set again too late");
    while (lane < LANES && jnow() + core_span_max + 10 < 256 * (p + 8) + 32) begin
      rd(corr_addr(lane));
      lane = lane + 1;
    end
    if (lane < LANES)
      fail($sformatf("bench schedule: only %0d CORR reads fit while the correlator was held", lane));
    wait_j(256 * (p + 8) + 40);
    if (updates != held + 1 || last_update_cyc != e0_cyc + 256 * (p + 8) + 32)
      fail($sformatf("override: %0d updates after bank %0d, the schedule gives one from bank %0d", updates - held, p - 1, p + 6));
    rd(REG_LOOP_STATUS);
    rd(corr_addr(0));
    rd(corr_addr(LANES - 1));
    rd(skew_addr(1));
    wait_j(256 * (p + 9) + 100);

    // ROUNDING TIES
    // The skews are written after the last update from the banks that were still usable when
    // LOOP_EN went low, and the tie windows start with the first out_reg period of their set.
    wr_safe(REG_CTRL, 0);
    p = jnow() / 256;
    wait_j(256 * (p + 1) + 40);
    for (int k = 0; k < 3; k++)
      wr_safe(skew_addr(TIE_LANE - 1 + k), 32'(TIE_SKEW[k]));
    p = (x_t1 - e0_cyc) / 256 + 2;
    stim_mode = STIM_TIES;
    random_to = e0_cyc + 256 * p - 17;
    wait_j(256 * p + 8);
    if (act_c1[TIE_LANE] != TIE_C1 || act_c2[TIE_LANE] != TIE_C2 || act_c3[TIE_LANE] != TIE_C3)
      fail($sformatf("override: lane %0d runs c1 %0d, c2 %0d, c3 %0d instead of the tie set", TIE_LANE,
                     act_c1[TIE_LANE], act_c2[TIE_LANE], act_c3[TIE_LANE]));
    wait_j(256 * (p + 2) - 16);
    stim_mode = STIM_TONE;
    wait_j(256 * (p + 2) + 20);
    $display("override: %0d rounding tie windows, %0d exact ties with even and %0d with odd quotient, %0d near ties",
             tie_vectors, tie_exact[0], tie_exact[1], tie_near);
    if (tie_exact[0] < 64 || tie_exact[1] < 64)
      fail("override: too few exact rounding ties");
  endtask

  // FULL-SCALE PROBES

  // Three vectors, oldest first, whose middle one puts target on one lane under the set in use, with no
  // other lane of that vector at full scale. A window near full scale lands within some hundred LSB of
  // 16 x 2047, so a random search finds an exact value in a few hundred trials.
  function automatic logic [36*LANES-1:0] probe_row(int lane, longint target);
    logic [36*LANES-1:0] row;
    logic signed [127:0] limit;
    longint sign;
    sign = (target > 0) ? 1 : -1;
    limit = (target > 0) ? (128'sd32768 <<< 53) : -(128'sd32769 <<< 53);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 200000; trial++) begin
      logic signed [127:0] sum;
      bit hit;
      row = '0;
      for (int i = 0; i < 11; i++)
        row[12*(LANES + lane - 5 + i) +: 12] = 12'(sign * longint'($urandom_range(1900, 1500)));
      row[12*(LANES + lane) +: 12] = 12'((sign > 0) ? 2047 - longint'($urandom_range(2)) : -2048 + longint'($urandom_range(2)));
      sum = tile_sum(row[12*(LANES + lane - 5) +: 132], act_c1[lane], act_c2[lane], act_c3[lane]);
      if (target > 32767)
        hit = (sum >= limit);
      else if (target < -32768)
        hit = (sum <= limit);
      else
        hit = (longint'($signed(tile_output(row[12*(LANES + lane - 5) +: 132], act_c1[lane], act_c2[lane], act_c3[lane])))
               == target);
      /* verilator unroll_disable */
      for (int k = 0; k < LANES && hit; k++)
        if (k != lane) begin
          longint other;
          other = longint'($signed(tile_output(row[12*(LANES + k - 5) +: 132], act_c1[k], act_c2[k], act_c3[k])));
          if (other >= CLIP_LEVEL || other <= -CLIP_LEVEL)
            hit = 0;
        end
      if (hit)
        return row;
    end
    fail($sformatf("bench: no probe window found for %0d on lane %0d", target, lane));
    return row;
  endfunction

  // A window on a rounding tie for one lane under LANE_TIE_SKEW. Random multiples of the steps vary the
  // data and the quotient, and a negated window sits on a tie of the other parity.
  function automatic logic [131:0] lane_tie_window(int lane);
    int window [11];
    logic [131:0] samples;
    logic signed [127:0] sum;
    logic signed [127:0] quotient;
    for (int i = 0; i < 11; i++)
      window[i] = LANE_TIE[lane][0][i];
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++)
      /* verilator unroll_disable */
      for (int j = 1; j < 7; j++) begin
        int weight;
        int trial [11];
        bit fits;
        weight = int'($urandom_range(240)) - 120;
        fits = 1;
        for (int i = 0; i < 11; i++) begin
          trial[i] = window[i] + weight * LANE_TIE[lane][j][i];
          if (trial[i] < -2047 || trial[i] > 2047)
            fits = 0;
        end
        if (fits)
          window = trial;
      end
    if ($urandom_range(1) == 1)
      for (int i = 0; i < 11; i++)
        window[i] = -window[i];

    for (int i = 0; i < 11; i++)
      samples[12*i +: 12] = 12'(window[i]);
    sum = tile_sum(samples, act_c1[lane], act_c2[lane], act_c3[lane]);
    if (sum[52:0] != 53'h10_0000_0000_0000)
      fail($sformatf("bench: the tie window of lane %0d misses the tie", lane));
    quotient = sum >>> 53;
    if (quotient >= -32768 && quotient < 32767)
      lane_ties[lane][quotient[0]] = lane_ties[lane][quotient[0]] + 1;
    return samples;
  endfunction

  // Vectors from first on whose samples are tie windows laid end to end. Every eleventh sample is the
  // centre of a window for its own lane, so the centres step through the lanes by 11.
  function automatic void plan_ties(int first, int count);
    int stream [$];
    for (int n = 0; n < count; n++) begin
      logic [12*LANES-1:0] vector;
      while (stream.size() < LANES) begin
        int position;
        logic [131:0] window;
        position = LANES * n + stream.size();
        window = '0;
        if (position + 11 <= LANES * count)
          window = lane_tie_window((position + 5) % LANES);
        for (int i = 0; i < 11; i++)
          stream.push_back(int'($signed(window[12*i +: 12])));
      end
      for (int k = 0; k < LANES; k++)
        vector[12*k +: 12] = 12'(stream.pop_front());
      plan(first + n, 1, vector);
    end
  endfunction

  // TEST OF THE FULL-SCALE FLAGS

  // a stream from first to last with lane K at full scale from vector rise + K to vector fall + K, else
  // inside the range
  function automatic void plan_stream(int first, int last, int rise, int fall);
    for (int c = first; c <= last; c++) begin
      logic [12*LANES-1:0] vector;
      for (int k = 0; k < LANES; k++)
        if (c >= rise + k && c <= fall + k)
          vector[12*k +: 12] = full_code();
        else
          vector[12*k +: 12] = 12'(int'($urandom_range(3000)) - 1500);
      plan(c, 1, vector);
    end
  endfunction

  task automatic expect_clip(logic [LANES-1:0] expected, string where);
    logic [31:0] value;
    rd_value(REG_OUT_CLIP, value);
    if (value !== 32'(expected))
      fail($sformatf("clip: OUT_CLIP reads %h %s, expected %h", value, where, expected));
  endtask

  task automatic run_clip();
    int base;
    int start;
    int apb_sets;
    int fewest;
    watchdog_ns = 25000.0;
    stim_mode = STIM_PLAN;
    plan_lead = 2;
    start_up();

    // STREAM START AND GAPS
    // Full-scale vectors alone or in pairs never fill a window, so ddc_valid stays low. The stream
    // start at E0 does the same.
    base = cyc + 4;
    for (int i = 0; i < 50; i++)
      if (i % 5 != 1 && i % 5 != 4)
        plan(base + i, 1, full_vector());
    wait_edge(base + 70);
    expect_clip('0, "after full-scale data with ddc_valid low");
    if (clip_idle_full < 20)
      fail($sformatf("clip: only %0d full-scale outputs with ddc_valid low", clip_idle_full));

    // EACH LANE AT +2047, -2048, +2046 AND -2047
    for (int r = 0; r < 4; r++) begin
      logic [12*LANES-1:0] vector;
      logic [LANES-1:0] expected;
      for (int k = 0; k < LANES; k++) begin
        vector[12*k +: 12] = EDGE_CODES[(k + r) % 4];
        expected[k] = ((k + r) % 4 != 2);
      end
      base = cyc + 4;
      for (int i = 0; i < 5; i++)
        plan(base + i, 1, vector);
      wait_edge(base + 25);
      expect_clip(expected, $sformatf("after round %0d of the zero-skew codes", r));
      wr(REG_OUT_CLIP, 32'h5555_5555 << (r % 2));
      expect_clip(expected & ~LANES'(32'h5555_5555 << (r % 2)), "after a clear of every other bit");
      wr(REG_OUT_CLIP, 32'hFFFF_FFFF);
    end
    expect_clip('0, "after a clear of every bit");
    check_registers();

    // codes one bit of the output short of full scale, on every lane
    base = cyc + 4;
    for (int i = 0; i < 24; i++) begin
      logic [12*LANES-1:0] vector;
      for (int k = 0; k < LANES; k++) begin
        int j;
        j = (i + k) % 22;
        vector[12*k +: 12] = (j < 11) ? 12'(2047 - (1 << j)) : 12'(-2047 + (1 << (j - 11)));
      end
      plan(base + i, 1, vector);
    end
    wait_edge(base + 45);
    expect_clip('0, "after codes short of full scale");

    // CLEARS AROUND SUSTAINED FULL-SCALE DATA
    // The clear starts near vector start, and lane K's last set falls offset + K edges after that. Large
    // offsets put sets on every edge the clear may land on, small ones none, and the rest split a
    // lane's sets across the clear's window.
    for (int t = 0; t < 14; t++) begin
      int offset;
      logic [31:0] mask;
      offset = 10 * t - 30;
      mask = $urandom;
      if (t % 3 == 0)
        mask[LANES-1:0] = 1 << $urandom_range(LANES - 1);
      base = cyc + 4;
      start = base + 60;
      plan_stream(base, start + offset + LANES, base, start + offset - 18);
      wait_edge(start - 14);
      wr(REG_OUT_CLIP, mask);
      wait_edge(start + offset + LANES + 24);
      rd(REG_OUT_CLIP);
    end

    // READS AROUND A FULL-SCALE BURST
    // Lane K's first set falls offset + K edges after the read starts, and the next read sees every
    // lane that the first one may have missed.
    wr(REG_OUT_CLIP, 32'hFFFF_FFFF);
    for (int t = 0; t < 14; t++) begin
      int offset;
      offset = 10 * t - 30;
      base = cyc + 4;
      start = base + 60;
      plan_stream(base, start + offset + LANES + 8, start + offset - 18, NEVER);
      wait_edge(start - 14);
      rd(REG_OUT_CLIP);
      rd(REG_OUT_CLIP);
      wait_edge(start + offset + LANES + 30);
      wr(REG_OUT_CLIP, 32'hFFFF_FFFF);
    end
    expect_clip('0, "after the bursts");

    // NON-ZERO SKEWS
    // With the loop off the written skews reach the tiles with the commit after the next sampling edge.
    // Writes to other registers leave the flags.
    base = cyc + 4;
    for (int i = 0; i < 5; i++)
      plan(base + i, 1, full_vector());
    wait_edge(base + 25);
    for (int k = 0; k < LANES; k++)
      wr_safe(skew_addr(k), 32'(CLIP_SKEW[k]));
    wr(REG_CAP_ADDR, 32'hFFFF_FFFF);
    wr(REG_STEP, 32'hFFFF_FFFF);
    expect_clip('1, "after writes to other registers");
    wr(REG_OUT_CLIP, 32'hFFFF_FFFF);
    wait_j(256 * ((x_t1 - e0_cyc) / 256 + 2) + 4);
    for (int k = 0; k < LANES; k++)
      if (act_zero || act_c1[k] != CLIP_SKEW[k] || nxt_c1[k] != CLIP_SKEW[k])
        fail("bench schedule: the probe skews are not in use");

    // each lane just below, at and above the threshold and saturated, one output a lane and round
    for (int r = 0; r < 8; r++) begin
      logic [LANES-1:0] expected;
      base = cyc + 4;
      for (int k = 0; k < LANES; k++) begin
        logic [36*LANES-1:0] row;
        longint target;
        target = PROBE_TARGET[(k + r) % 8];
        row = probe_row(k, target);
        for (int i = 0; i < 3; i++)
          plan(base + 4 * k + i, 1, row[12*LANES*i +: 12*LANES]);
        expected[k] = (target >= CLIP_LEVEL || target <= -CLIP_LEVEL);
      end
      wait_edge(base + 4 * LANES + 20);
      expect_clip(expected, $sformatf("after round %0d of the threshold probes", r));
      wr(REG_OUT_CLIP, 32'hFFFF_FFFF);
    end

    // ROUNDING TIES ON EVERY LANE
    // Exact ties of both quotient parities in every tile. There an error of any size in the products,
    // the carry-save tree or the sticky bits changes the rounding of one parity. The tie windows start
    // once the tie skews are in use.
    for (int k = 0; k < LANES; k++)
      wr_safe(skew_addr(k), 32'(LANE_TIE_SKEW[k]));
    wait_j(256 * ((x_t1 - e0_cyc) / 256 + 2) + 4);
    for (int k = 0; k < LANES; k++)
      if (act_zero || act_c1[k] != LANE_TIE_SKEW[k] || nxt_c1[k] != LANE_TIE_SKEW[k])
        fail("bench schedule: the tie skews are not in use");
    for (int round = 0; round < 2; round++) begin
      base = cyc + 4;
      plan_ties(base, 512);
      wait_edge(base + 512 + 20);
    end
    fewest = 1 << 30;
    for (int k = 0; k < LANES; k++)
      for (int parity = 0; parity < 2; parity++)
        if (lane_ties[k][parity] < fewest)
          fewest = lane_ties[k][parity];
    $display("clip: at least %0d exact rounding ties of each quotient parity on every lane", fewest);
    if (fewest < 8)
      fail("clip: too few exact rounding ties on some lane");
    wr(REG_OUT_CLIP, 32'hFFFF_FFFF);

    // random traffic near full scale
    fill_lanes = '1;
    fill_percent = 30;
    valid_percent = 85;
    wait_cycles(100);
    rd(REG_OUT_CLIP);
    wr(REG_OUT_CLIP, $urandom);
    fill_percent = 0;
    wait_cycles(25);
    rd(REG_OUT_CLIP);

    // CORE RESET IN MID-TRAFFIC
    // Lanes 4 to 11 stay at full scale into the reset, which must still clear them. The stream start
    // after it sets nothing.
    fill_lanes = 16'h0FF0;
    fill_percent = 20;
    wait_cycles(120);
    rd(REG_OUT_CLIP);
    fill_percent = 100;
    valid_percent = 100;
    wait_cycles(30);
    core_reset_pulse(64);
    fill_percent = 0;
    @(posedge pclk);
    #1;
    rd(REG_OUT_CLIP);
    wait_ns(60.0);
    expect_clip('0, "after a core reset");

    // APB RESET IN MID-TRAFFIC
    // Lanes 0 to 7 are set before the reset and lanes 8 to 15 while the APB side is in it.
    fill_lanes = 16'h00FF;
    fill_percent = 20;
    wait_cycles(100);
    fill_percent = 0;
    wait_cycles(25);
    rd(REG_OUT_CLIP);
    apb_sets = clip_apb_sets;
    fork
      apb_reset_pulse(4);
      begin
        logic [12*LANES-1:0] vector;
        while (!apb_in_reset)
          @(negedge clk);
        for (int k = 0; k < LANES; k++)
          vector[12*k +: 12] = (k >= 8) ? full_code() : 12'h100;
        for (int i = 0; i < 8; i++)
          plan(cyc + 2 + i, 1, vector);
      end
    join
    wait_apb_exit();
    rd(REG_OUT_CLIP);
    if (clip_apb_sets == apb_sets)
      fail("bench schedule: no flag set while the APB side was in reset");
    rd(REG_OUT_CLIP);

    // MINIMUM RESETS FROM A RANDOM START
    // Core, APB and both in turn, each in traffic and followed by an access in the first cycle it can
    // take.
    for (int n = 0; n < 6; n++) begin
      fill_lanes = LANES'($urandom) | 1 << (n + 5);
      fill_percent = 15;
      valid_percent = 90;
      repeat ($urandom_range(400, 20)) @(negedge clk);
      fill_percent = 100;
      valid_percent = 100;
      repeat ($urandom_range(40, 20)) @(negedge clk);
      if (n % 3 == 0) begin
        core_reset_pulse(64);
        fill_percent = 0;
        @(posedge pclk);
        #1;
      end
      else if (n % 3 == 1) begin
        apb_reset_pulse(4);
        fill_percent = 0;
        wait_apb_exit();
      end
      else begin
        both_reset_pulse(64);
        fill_percent = 0;
        wait_apb_exit();
      end
      rd(REG_OUT_CLIP);
      wait_running();
      wait_ns(60.0);
      check_registers();
      wr(REG_OUT_CLIP, $urandom);
      rd(REG_OUT_CLIP);
    end

    $display("clip: %0d full-scale outputs with ddc_valid low, %0d reads with a set inside their window, %0d clears met by sets, %0d clears across a last set",
             clip_idle_full, clip_reads_moved, clip_clears_met, clip_clears_split);
    if (clip_reads_moved == 0 || clip_clears_met == 0 || clip_clears_split == 0)
      fail("clip: no access landed on a set");
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.7407;
    clk_high = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    clk_low = real'($rtoi(clk_period * 1000.0 + 0.5)) / 1000.0 - clk_high;
    clk = 0;
    forever begin
      #(clk_low);
      clk = 1;
      #(clk_high);
      clk = 0;
    end
  end

  // pclk phase 3.3 ns, not a multiple of the core period
  initial begin
    pclk = 0;
    #3.3;
    forever begin
      pclk = 1;
      #5.0;
      pclk = 0;
      #5.0;
    end
  end

  initial begin
    watchdog_ns = 200000.0;
    #1000.0;
    forever begin
      if ($realtime > watchdog_ns)
        fail("watchdog");
      #1000.0;
    end
  end

  initial begin
    rst_n = 0;
    presetn = 0;
    adc_valid = 0;
    adc_data = '0;
    dac_in_valid = 0;
    dac_in_data = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    scan_en = 0;
    scan_in = 0;

    cyc = 0;
    core_sync1 = 0;
    core_sync2 = 0;
    in_reset = 0;
    r0_cyc = 0;
    e0_cyc = 1 << 30;
    reset_count = 0;
    for (int i = 0; i < 8; i++) begin
      reset_from_ns[i] = 0.0;
      reset_to_ns[i] = 0.0;
    end
    pcyc = 0;
    apb_sync1 = 0;
    apb_sync2 = 0;
    apb_rst_edge = 1;
    apb_in_reset = 1;
    apb_known = 0;
    apb_exit_ns = 0.0;
    last_pclk_rise_ns = -100.0;
    scratch = 0;
    for (int i = 0; i < HIST; i++) begin
      hist_data[i] = '0;
      hist_valid[i] = 0;
      hist_rst[i] = 1;
    end
    for (int i = 0; i < 4; i++) begin
      dac_hist_data[i] = '0;
      dac_hist_valid[i] = 0;
    end
    exp_valid = 0;
    exp_data_known = 0;
    exp_data = '0;
    exp_dac_valid = 0;
    exp_dac_data = '0;
    cap_have_data = 0;
    cap_busy = 0;
    cap_wmin = 0;
    cap_wmax = 0;
    cap_span = 0;
    arms_ignored = 0;
    cap_done_before = 0;
    update_total = 0;
    for (int i = 0; i < 8; i++)
      update_ring[i] = -1;
    core_reset_state();
    for (int k = 0; k < LANES; k++)
      last_delta[k] = 0;
    last_update_cyc = -1;

    stim_mode = STIM_IDLE;
    stim_from_cyc = 0;
    valid_percent = 100;
    const_sample = 0;
    gap_count = 0;
    random_from = 1 << 30;
    random_to = 0;
    marker_cyc = 0;
    true_skew = '{0.030, -0.020, 0.012, 0.025, -0.030, 0.004, 0.016, -0.010,
                  0.021, -0.026, 0.006, -0.015, 0.028, -0.019, -0.007, -0.015};
    tone_amp = '{900.0, 700.0, 350.0};
    tone_omega = '{0.291, 1.16, 1.70};
    tone_phase = '{0.3, 1.9, 4.1};
    golden_cycles = 0;
    golden_on = 0;
    tie_vectors = 0;
    tie_exact = '{0, 0};
    tie_near = 0;
    for (int k = 0; k < LANES; k++)
      lane_ties[k] = '{0, 0};
    plan_lead = 0;
    fill_percent = 0;
    fill_lanes = '0;
    for (int i = 0; i < HIST; i++) begin
      plan_on[i] = 0;
      plan_valid[i] = 0;
      plan_data[i] = '0;
      clip_row[i] = '0;
      clip_hit[i] = '0;
    end
    // the flags are unknown until the first core reset
    for (int i = 0; i < 2; i++)
      for (int k = 0; k < LANES; k++) begin
        clip_from[i][k] = 0;
        clip_to[i][k] = 0;
        clip_first_from[i][k] = 0;
        clip_first_to[i][k] = NEVER;
      end
    clip_idle_full = 0;
    clip_reads_moved = 0;
    clip_clears_met = 0;
    clip_clears_split = 0;
    clip_apb_sets = 0;
    booth_on = 0;
    booth_count = 0;
    for (int k = 0; k < LANES; k++)
      for (int m = 0; m < 3; m++)
        for (int position = 0; position < 17; position++) begin
          booth_seen[k][m][position][0] = 0;
          booth_seen[k][m][position][1] = 0;
        end

    x_rdata = 0;
    x_err = 0;
    x_waits = 0;
    x_abandoned = 0;
    x_active = 0;
    x_t0 = 0;
    x_t1 = 0;
    x_t0_ns = 0.0;
    x_setup_ns = 0.0;
    x_t1_ns = 0.0;
    last_core_end_ns = -1000.0;
    apb_reset_since_core = 0;
    core_waits_max = 0;
    core_span_max = 60;
    ambiguous_reads = 0;
    class_b_count = 0;

    fig_on = 0;
    latency = -1;
    commit_count = 0;
    commit_prev = 0;
    commit_gap_max = 0;
    commit_pending_cyc = -1;
    commit_watch = 0;
    commit_watch_end = 0;
    vpc_started = 0;
    vpc_cycles = 0;
    vpc_valid = 0;
  end

  // The test process starts after the state above is set, in a process of its own, so that the
  // simulator cannot carry the initial values across the task calls below.
  initial begin
    #0.001;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":   run_workload();
      "golden":     run_golden();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_both": run_reset_both();
      "apb_cut":    run_apb_cut();
      "stream":     run_stream();
      "clipped":    run_clipped();
      "gates":      run_gates();
      "capture":    run_capture();
      "override":   run_override();
      "clip":       run_clip();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // full-scale flags against the output model
    rd(REG_OUT_CLIP);
    $display("%s: %0d clk cycles, longest core access %0d wait states, %0d reads across a register change, %0d accesses near a core reset",
             test_name, cyc, core_waits_max, ambiguous_reads, class_b_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
