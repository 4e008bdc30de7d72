// Pin lists of the loop and the tile, which the top's model cuts out.
(* blackbox *)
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
endmodule

(* blackbox *)
module tsc_tile (
    input          clk,
    input  [131:0] win_data,
    input  [82:0]  coef_data,
    input          coef_load,
    input          coef_commit,
    output [15:0]  out_data,
    input          scan_en,
    input  [3:0]   scan_in,
    output [3:0]   scan_out
);
endmodule
