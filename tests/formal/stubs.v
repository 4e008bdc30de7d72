// Pin lists of the kit cells that the loop instantiates, which the model script replaces.
(* blackbox *)
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);
endmodule

(* blackbox *)
module fakeram_256x64 (
    input         clk,
    input         ce_in,
    input         we_in,
    input  [7:0]  addr_in,
    input  [63:0] wd_in,
    output [63:0] rd_out
);
endmodule
