// Behavioural model of the kit's 256 x 64 single-port SRAM macro.
module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

parameter BITS = 64;
parameter WORD_DEPTH = 256;
parameter ADDR_WIDTH = 8;

output reg [BITS-1:0]       rd_out;
input      [ADDR_WIDTH-1:0] addr_in;
input                       we_in;
input      [BITS-1:0]       wd_in;
input                       clk;
input                       ce_in;

reg [BITS-1:0] mem [0:WORD_DEPTH-1];

integer word;

// The kit's own model ORs the new word into the old one. A write here
// replaces the word, and an unknown write enable or address wipes the array.
always @(posedge clk) begin
    if (ce_in === 1'b1) begin
        if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
            for (word = 0; word < WORD_DEPTH; word = word + 1)
                mem[word] <= {BITS{1'bx}};
            rd_out <= {BITS{1'bx}};
        end
        else begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end
    else if (ce_in === 1'b0) begin
        rd_out <= {BITS{1'bx}};
    end
    else begin
        for (word = 0; word < WORD_DEPTH; word = word + 1)
            mem[word] <= {BITS{1'bx}};
        rd_out <= {BITS{1'bx}};
    end
end

endmodule
