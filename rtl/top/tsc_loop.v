// Background skew-estimation loop: snapshot banks, correlator, LMS and coefficient unit.
module tsc_loop #(
    parameter LANES = 16
) (
    input                   clk,
    input                   rst,
    input                   scan_en,
    input                   out_valid,
    input  [16*LANES-1:0]   out_data,
    input                   loop_en,
    input  [4:0]            step,
    input                   skew_wr,
    input  [3:0]            skew_wr_index,
    input  [15:0]           skew_wr_data,
    output [16*LANES-1:0]   skew,
    output [25*LANES-1:0]   corr,
    output [15:0]           update_count,
    output                  last_ok,
    output [82:0]           coef_data,
    output [LANES-1:0]      coef_load,
    output                  coef_commit
);

wire [7:0]            phase;
wire [7:0]            sram_addr;
wire [1:0]            sram_ce;
wire [1:0]            sram_we;
wire                  loop_en_seen;
wire                  read_bank;
wire                  read_valid;
wire                  read_first;
wire                  read_last;
wire                  bank_ok;
wire                  update_ok;
wire                  hold_load;
wire                  step_load;
wire                  update_edge;
wire                  sample_edge;
wire                  coef_window;
wire                  snapshot_clk;
wire                  correlator_clk;
wire [16*LANES-1:0]   read_data;
wire [25*LANES-1:0]   result;

// CLOCK GATES
// Both gates stay open after LOOP_EN falls until a usable bank has been
// written, read and applied.
wire snapshot_enable = rst | loop_en | loop_en_seen | sram_ce[0] | sram_ce[1];
wire correlator_enable = rst | loop_en | bank_ok | update_ok;

tsc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
);

tsc_clock_gate u_correlator_gate (
    .clk         (clk),
    .enable      (correlator_enable),
    .test_enable (scan_en),
    .gated_clk   (correlator_clk)
);

// SCHEDULE
tsc_loop_scheduler #(
    .LANES (LANES)
) u_scheduler (
    .clk         (clk),
    .rst         (rst),
    .out_valid   (out_valid),
    .loop_en     (loop_en),
    .phase       (phase),
    .sram_addr   (sram_addr),
    .sram_ce     (sram_ce),
    .sram_we     (sram_we),
    .loop_en_seen (loop_en_seen),
    .read_bank   (read_bank),
    .read_valid  (read_valid),
    .read_first  (read_first),
    .read_last   (read_last),
    .bank_ok     (bank_ok),
    .update_ok   (update_ok),
    .hold_load   (hold_load),
    .step_load   (step_load),
    .update_edge (update_edge),
    .sample_edge (sample_edge),
    .coef_window (coef_window)
);

// SNAPSHOT BANKS
tsc_loop_snapshot #(
    .LANES (LANES)
) u_snapshot (
    .snapshot_clk (snapshot_clk),
    .out_data     (out_data),
    .sram_addr    (sram_addr),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .read_bank    (read_bank),
    .read_data    (read_data)
);

// CORRELATOR
tsc_loop_correlator #(
    .LANES (LANES)
) u_correlator (
    .correlator_clk (correlator_clk),
    .read_data      (read_data),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_last      (read_last),
    .result         (result)
);

// LMS UPDATE
tsc_loop_lms #(
    .LANES (LANES)
) u_lms (
    .clk            (clk),
    .correlator_clk (correlator_clk),
    .rst            (rst),
    .result         (result),
    .hold_load      (hold_load),
    .step_load      (step_load),
    .update_edge    (update_edge),
    .update_ok      (update_ok),
    .step           (step),
    .skew_wr        (skew_wr),
    .skew_wr_index  (skew_wr_index),
    .skew_wr_data   (skew_wr_data),
    .skew           (skew),
    .corr           (corr),
    .update_count   (update_count),
    .last_ok        (last_ok)
);

// COEFFICIENTS
tsc_loop_coef #(
    .LANES (LANES)
) u_coef (
    .clk         (clk),
    .rst         (rst),
    .phase       (phase),
    .sample_edge (sample_edge),
    .coef_window (coef_window),
    .skew        (skew),
    .coef_data   (coef_data),
    .coef_load   (coef_load),
    .coef_commit (coef_commit)
);

endmodule
