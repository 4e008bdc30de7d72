// Unit testbench for tsc_loop against a cycle reference of the loop schedule.
`timescale 1ns/1ps
module tb_loop;

parameter LANES = 16;
parameter PERIODS = 28;        // periods before and after the mid-run reset
parameter SEED = 1;

localparam PERIOD = 256;
localparam UPDATE_OFFSET = 32;
localparam SAMPLE_OFFSET = 64;
localparam STEP_OFFSET = 12;   // STEP as it stands after this edge of the update period
localparam COMMIT_LEAD = 9;    // the tiles commit at edge 256P - 9
localparam WORDS = (LANES + 3) / 4;
localparam RESET_OFFSET = (77 + 53 * SEED) % PERIOD;   // the second reset starts here in a period

// CLOCK AND DUT

reg clk = 1'b0;

always #5 clk = !clk;

reg                  rst = 1'b1;
reg                  scan_en = 1'b0;
reg                  out_valid = 1'b0;
reg  [16*LANES-1:0]  out_data = {16*LANES{1'b0}};
reg                  loop_en = 1'b0;
reg  [4:0]           step = 5'd12;
reg                  skew_wr = 1'b0;
reg  [3:0]           skew_wr_index = 4'd0;
reg  [15:0]          skew_wr_data = 16'd0;

wire [16*LANES-1:0]  skew;
wire [25*LANES-1:0]  corr;
wire [15:0]          update_count;
wire                 last_ok;
wire [82:0]          coef_data;
wire [LANES-1:0]     coef_load;
wire                 coef_commit;

tsc_loop #(
    .LANES (LANES)
) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .loop_en       (loop_en),
    .step          (step),
    .skew_wr       (skew_wr),
    .skew_wr_index (skew_wr_index),
    .skew_wr_data  (skew_wr_data),
    .skew          (skew),
    .corr          (corr),
    .update_count  (update_count),
    .last_ok       (last_ok),
    .coef_data     (coef_data),
    .coef_load     (coef_load),
    .coef_commit   (coef_commit)
);

// CHECK COUNTS

integer passed = 0;
integer failed = 0;
integer dump = 0;

task check(input bit condition, input [8*48-1:0] what, input integer at_edge);
    if (condition) begin
        passed = passed + 1;
    end
    else begin
        failed = failed + 1;
        if (failed <= 40)
            $display("FAIL %0s at edge E0+%0d", what, at_edge);
    end
endtask

// RANDOM NUMBERS
// A generator of our own gives the same stimulus in both simulators.

reg [63:0] rng = 64'h9E3779B97F4A7C15 ^ SEED;

task next_random(output [31:0] value);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    value = rng[63:32];
endtask

function automatic integer below(input [31:0] value, input integer limit);
    below = value % limit;
endfunction

// TILE MODEL
// Spine registers of the top and the shadow and active sets of every tile.

reg [82:0]       spine_data;
reg [LANES-1:0]  spine_load;
reg              spine_commit;
reg [82:0]       shadow [0:LANES-1];
reg [82:0]       active [0:LANES-1];

integer t;

always @(posedge clk) begin
    spine_data <= rst ? 83'd0 : coef_data;
    spine_load <= rst ? {LANES{1'b1}} : coef_load;
    spine_commit <= rst ? 1'b1 : coef_commit;
    for (t = 0; t < LANES; t = t + 1) begin
        if (spine_load[t])
            shadow[t] <= spine_data;
        if (spine_commit)
            active[t] <= shadow[t];
    end
end

// REFERENCE STATE
// Everything below describes the loop after the previous edge.

integer edge_number = -1;         // edge from E0, -1 in reset
longint ref_skew [0:LANES-1];
longint ref_corr [0:LANES-1];
integer ref_count;
integer ref_last_ok;

reg [16*LANES-1:0] bank_vector [0:1][0:255];
reg                bank_written [0:1][0:255];
reg                period_ok;
reg                usable [0:3];
longint            result [0:3][0:LANES-1];
integer            step_taken [0:3];
reg [82:0]         expected_set [0:3][0:LANES-1];
integer            loads_seen [0:LANES-1];
reg [16*LANES-1:0] history [0:3];
integer            load_edge [0:LANES-1];
integer            step_now = 12;
integer            reset_edges = 0;
integer            total_updates = 0;
integer            c2_corner = 0;
integer            c3_corner = 0;

function automatic longint lane_value(input [16*LANES-1:0] vector, input integer lane);
    reg [15:0] bits;
    bits = vector[16*lane+:16];
    lane_value = {{48{bits[15]}}, bits};
endfunction

function automatic longint sat16(input longint value);
    if (value > 32767)
        sat16 = 32767;
    else if (value < -32768)
        sat16 = -32768;
    else
        sat16 = value;
endfunction

function automatic [82:0] pack_set(input longint s_previous, input longint s_own, input longint s_next);
    longint c2;
    longint c3;
    reg [33:0] c2_bits;
    reg [32:0] c3_bits;
    reg [15:0] c1_bits;
    c2 = 2 * s_own * s_next + 2 * s_previous * s_own - s_own * s_own;
    c3 = s_own * s_next - s_previous * s_own;
    c2_bits = c2[33:0];
    c3_bits = c3[32:0];
    c1_bits = s_own[15:0];
    pack_set = {c3_bits, c2_bits, c1_bits};
endfunction

task reset_reference;
    integer k;
    for (k = 0; k < LANES; k = k + 1) begin
        ref_skew[k] = 0;
        ref_corr[k] = 0;
        loads_seen[k] = 0;
    end
    for (k = 0; k < 4; k = k + 1) begin
        usable[k] = 1'b0;
        step_taken[k] = 12;
    end
    for (k = 0; k < LANES; k = k + 1) begin
        expected_set[0][k] = 83'd0;
        expected_set[1][k] = 83'd0;
        expected_set[2][k] = 83'd0;
        expected_set[3][k] = 83'd0;
    end
    ref_count = 0;
    ref_last_ok = 0;
    period_ok = 1'b0;
endtask

// correlation of a finished bank, 255 products per pair
task correlate(input integer bank, input integer slot);
    integer k;
    integer i;
    longint total;
    longint a;
    longint b;
    for (k = 0; k < LANES; k = k + 1) begin
        total = 0;
        for (i = 0; i < PERIOD - 1; i = i + 1) begin
            a = lane_value(bank_vector[bank][i], k);
            if (k < LANES - 1)
                b = lane_value(bank_vector[bank][i], k + 1);
            else
                b = lane_value(bank_vector[bank][i+1], 0);
            total = total + ((a >= 0) ? b : -b);
        end
        result[slot][k] = total;
    end
endtask

task apply_update(input integer slot, input integer shift);
    integer k;
    longint q [0:LANES-1];
    for (k = 0; k < LANES; k = k + 1)
        q[k] = result[slot][k] >>> shift;
    for (k = 0; k < LANES; k = k + 1)
        ref_skew[k] = sat16(ref_skew[k] + q[k] - q[(k + LANES - 1) % LANES]);
endtask

// STIMULUS PLAN
// Each period draws its data kind and the places of gaps, LOOP_EN drops,
// STEP writes and overrides.

integer data_kind = 0;
integer gap_position = -1;
integer drop_position = -1;
integer drop_length = 0;
integer drop_left = 0;
integer step_position = -1;
integer step_value = 12;
integer override_offset = -1;
integer walk = 0;
integer cycle = 0;
integer reset_cycle = -1;
integer reset_length = 0;

task plan_period;
    reg [31:0] r;
    next_random(r);
    data_kind = below(r, 7);
    next_random(r);
    case (below(r, 16))
        0: gap_position = 0;
        1: gap_position = 255;
        2: begin
            next_random(r);
            gap_position = below(r, 256);
        end
        default: gap_position = -1;
    endcase
    next_random(r);
    case (below(r, 16))
        0: drop_position = 0;
        1: drop_position = 255;
        2: begin
            next_random(r);
            drop_position = below(r, 256);
        end
        default: drop_position = -1;
    endcase
    next_random(r);
    drop_length = 1 + below(r, 3) * below(r >> 8, 200);
    next_random(r);
    case (below(r, 6))
        0: step_position = STEP_OFFSET;
        1: step_position = STEP_OFFSET + 1;
        2, 3: begin
            next_random(r);
            step_position = below(r, 256);
        end
        default: step_position = -1;
    endcase
    next_random(r);
    case (below(r, 10))
        0, 1: step_value = below(r >> 8, 4);
        2: step_value = 16 + below(r >> 8, 16);
        default: step_value = 6 + below(r >> 8, 9);
    endcase
    next_random(r);
    case (below(r, 6))
        0, 1: override_offset = UPDATE_OFFSET;
        2: override_offset = SAMPLE_OFFSET;
        3: override_offset = SAMPLE_OFFSET + 1;
        default: override_offset = -1;
    endcase
endtask

task make_vector(output [16*LANES-1:0] vector);
    integer k;
    reg [31:0] r;
    reg [15:0] value;
    next_random(r);
    walk = walk + $signed(r[7:0]) * 64;
    if (walk > 30000)
        walk = 30000;
    if (walk < -30000)
        walk = -30000;
    for (k = 0; k < LANES; k = k + 1) begin
        next_random(r);
        case (data_kind)
            0, 1: value = r[15:0];
            2: value = walk + $signed(r[9:0]);
            3: value = 16'h8000;
            4: value = r[0] ? 16'h8000 : 16'h7FFF;
            5: value = $signed(r[7:0]);
            default: value = (k % 2) ? r[15:0] : ~r[15:0];
        endcase
        vector[16*k+:16] = value;
    end
endtask

// MAIN LOOP

integer k;
integer w;
integer slot;
integer period;
integer offset;
integer lane;
integer bank;
integer expect_period;
reg     rst_seen;
reg [31:0] r;
reg [16*LANES-1:0] vector;
reg     new_valid;
reg     new_loop_en;
reg     commit_expected;
reg     check_banks;
integer check_bank;
longint dut_value;
reg [82:0] want;

initial begin
    if (!$value$plusargs("dump=%d", dump))
        dump = 0;
    reset_reference();
    for (k = 0; k < LANES; k = k + 1)
        load_edge[k] = -1;
end

always @(posedge clk) begin
    rst_seen = rst;
    cycle = cycle + 1;
    check_banks = 1'b0;

    if (rst_seen) begin
        // RESET
        // From the second edge of a reset on, the loop shows its reset values.
        reset_edges = reset_edges + 1;
        if (reset_edges >= 2) begin
            check(skew === {16*LANES{1'b0}}, "skews zero in reset", edge_number);
            check(corr === {25*LANES{1'b0}}, "CORR zero in reset", edge_number);
            check(update_count === 16'd0, "UPDATES zero in reset", edge_number);
            check(last_ok === 1'b0, "LAST_OK zero in reset", edge_number);
            check(coef_load === {LANES{1'b0}}, "coef_load low in reset", edge_number);
            check(coef_commit === 1'b0, "coef_commit low in reset", edge_number);
        end
        edge_number = -1;
        reset_reference();
    end
    else begin
        reset_edges = 0;
        edge_number = edge_number + 1;
        period = edge_number / PERIOD;
        offset = edge_number % PERIOD;

        // OUTPUTS AFTER THE PREVIOUS EDGE
        for (k = 0; k < LANES; k = k + 1) begin
            dut_value = lane_value(skew, k);
            check(dut_value == ref_skew[k], "skew register", edge_number);
            dut_value = {{39{corr[25*k+24]}}, corr[25*k+:25]};
            check(dut_value == ref_corr[k], "CORR register", edge_number);
        end
        check(update_count == ref_count[15:0], "LOOP_STATUS.UPDATES", edge_number);
        check(last_ok == ref_last_ok[0], "LOOP_STATUS.LAST_OK", edge_number);

        commit_expected = (edge_number >= 1) && ((edge_number - 1) % PERIOD == PERIOD - COMMIT_LEAD - 2);
        check(coef_commit === commit_expected, "coef_commit edge", edge_number);
        if (edge_number == 0)
            check(coef_load === {LANES{1'b0}}, "coef_load low out of reset", edge_number);

        // tile view: one load per tile between commits, and the active set
        for (k = 0; k < LANES; k = k + 1) begin
            if (coef_load[k]) begin
                loads_seen[k] = loads_seen[k] + 1;
                load_edge[k] = (edge_number - 1) % PERIOD;
            end
        end
        if (commit_expected) begin
            for (k = 0; k < LANES; k = k + 1) begin
                check(loads_seen[k] == 1, "one coef_load per tile and period", edge_number);
                loads_seen[k] = 0;
            end
        end
        if (edge_number >= 1) begin
            expect_period = (edge_number - 1 + COMMIT_LEAD) / PERIOD;
            for (k = 0; k < LANES; k = k + 1) begin
                want = expected_set[expect_period % 4][k];
                if ($signed(want[49:16]) == -34'sd5368578048)
                    c2_corner = c2_corner + 1;
                if ($signed(want[82:50]) == 33'sd2147450880)
                    c3_corner = c3_corner + 1;
                check(active[k] === want, "active set at the tile", edge_number);
            end
        end

        // SRAM pins at this edge
        for (bank = 0; bank < 2; bank = bank + 1) begin
            check(^{dut.sram_ce, dut.sram_we, dut.sram_addr} !== 1'bx, "SRAM control known", edge_number);
            if (dut.sram_we[bank]) begin
                check(edge_number >= 2, "no write before E0+2", edge_number);
                check(dut.sram_addr == (edge_number - 2) % PERIOD, "write address", edge_number);
                check(bank == ((edge_number - 2) / PERIOD) % 2, "write bank", edge_number);
                check(dut.u_snapshot.write_data == history[(edge_number - 2) % 4], "write data", edge_number);
            end
            else if (dut.sram_ce[bank]) begin
                check(edge_number >= PERIOD + 2, "no read before the first bank", edge_number);
                check(dut.sram_addr == (edge_number - 2) % PERIOD, "read address", edge_number);
                check(bank != ((edge_number - 2) / PERIOD) % 2, "read bank", edge_number);
                check(usable[((edge_number - 2) / PERIOD + 3) % 4], "read of a usable bank", edge_number);
            end
        end

        // the previous bank is complete in its SRAMs
        if (offset == 3 && period >= 1) begin
            check_banks = 1'b1;
            check_bank = (period - 1) % 2;
        end

        // REFERENCE FOR THIS EDGE
        // step_now still holds STEP as it stood after the previous edge
        if (offset == STEP_OFFSET + 1)
            step_taken[period % 4] = step_now;
        if (offset == UPDATE_OFFSET && period >= 2) begin
            slot = (period - 2) % 4;
            ref_last_ok = usable[slot];
            if (usable[slot]) begin
                if (dump != 0) begin
                    $write("UPDATE %0d", step_taken[period % 4]);
                    for (k = 0; k < LANES; k = k + 1)
                        $write(" %0d", ref_skew[k]);
                    for (k = 0; k < LANES; k = k + 1)
                        $write(" %0d", result[slot][k]);
                end
                apply_update(slot, step_taken[period % 4]);
                if (dump != 0) begin
                    for (k = 0; k < LANES; k = k + 1)
                        $write(" %0d", ref_skew[k]);
                    $write("\n");
                end
                for (k = 0; k < LANES; k = k + 1)
                    ref_corr[k] = result[slot][k];
                ref_count = ref_count + 1;
                total_updates = total_updates + 1;
            end
        end
        if (skew_wr && skew_wr_index < LANES)
            ref_skew[skew_wr_index] = {{48{skew_wr_data[15]}}, skew_wr_data};
        if (offset == SAMPLE_OFFSET) begin
            for (k = 0; k < LANES; k = k + 1)
                expected_set[(period + 1) % 4][k] = pack_set(ref_skew[(k + LANES - 1) % LANES], ref_skew[k], ref_skew[(k + 1) % LANES]);
            if (dump != 0) begin
                $write("COEF");
                for (k = 0; k < LANES; k = k + 1)
                    $write(" %0d", ref_skew[k]);
                for (k = 0; k < LANES; k = k + 1)
                    $write(" %0d %0d %0d", $signed(expected_set[(period + 1) % 4][k][15:0]), $signed(expected_set[(period + 1) % 4][k][49:16]), $signed(expected_set[(period + 1) % 4][k][82:50]));
                $write("\n");
            end
        end
    end

    // NEW STIMULUS
    // Registers upstream of the loop load at this edge.
    skew_wr <= 1'b0;
    if (reset_cycle >= 0 && cycle >= reset_cycle && cycle < reset_cycle + reset_length) begin
        rst <= 1'b1;
        out_valid <= 1'b0;
        loop_en <= 1'b0;
        step <= 5'd12;
        step_now = 12;
    end
    else if (cycle < 10) begin
        rst <= 1'b1;
    end
    else begin
        rst <= 1'b0;
        if (!rst_seen) begin
            // the vector out_reg loads at edge E0+edge_number
            if (offset == 0)
                plan_period();
            make_vector(vector);
            new_valid = (offset != gap_position) && (period >= 1 || offset >= 20);
            if (offset == drop_position)
                drop_left = drop_length;
            new_loop_en = (drop_left == 0) && (period >= 1 || offset >= 5);
            // Period 6 has LOOP_EN high for one cycle inside a long drop, with
            // no read open, as period 5 has a gap.
            if (period == 6 && offset >= 100 && offset <= 150)
                new_loop_en = (offset == 120);
            if (period == 5 && offset == 17)
                new_valid = 1'b0;
            if (drop_left > 0)
                drop_left = drop_left - 1;
            if (offset == step_position) begin
                step <= step_value[4:0];
                step_now = step_value;
            end
            // The vector counts with LOOP_EN as this edge samples it.
            out_data <= vector;
            out_valid <= new_valid;
            loop_en <= new_loop_en;
            history[edge_number % 4] = vector;
            bank = period % 2;
            bank_vector[bank][offset] = vector;
            bank_written[bank][offset] = loop_en;
            if (offset == 0)
                period_ok = new_valid & loop_en;
            else
                period_ok = period_ok & new_valid & loop_en;
            if (offset == PERIOD - 1) begin
                usable[period % 4] = period_ok;
                if (period_ok) begin
                    correlate(bank, period % 4);
                    if (dump != 0) begin
                        for (w = 0; w < PERIOD; w = w + 1) begin
                            $write("VECTOR");
                            for (k = 0; k < LANES; k = k + 1)
                                $write(" %0d", lane_value(bank_vector[bank][w], k));
                            $write("\n");
                        end
                        $write("RESULT");
                        for (k = 0; k < LANES; k = k + 1)
                            $write(" %0d", result[period % 4][k]);
                        $write("\n");
                    end
                end
            end

            // override performed at the next edge
            // Periods 3 and 4 load the patterns that give the extreme c2
            // (-32768 between two 32767) and c3 (32767, -32768, -32768).
            next_random(r);
            lane = (edge_number + 1) % PERIOD - 40;
            if ((period == 3 || period == 4) && lane >= 0 && lane < LANES) begin
                skew_wr <= 1'b1;
                skew_wr_index <= lane;
                if (period == 3)
                    skew_wr_data <= (lane % 2 == 1 && lane != LANES - 1) ? 16'h8000 : 16'h7FFF;
                else
                    skew_wr_data <= (lane % 3 == 0) ? 16'h7FFF : 16'h8000;
            end
            else if (((edge_number + 1) % PERIOD == override_offset) || below(r, 150) == 0) begin
                next_random(r);
                skew_wr <= 1'b1;
                skew_wr_index <= below(r, LANES);
                case (below(r, 8))
                    0: skew_wr_data <= 16'h8000;
                    1: skew_wr_data <= 16'h7FFF;
                    default: skew_wr_data <= r[31:16];
                endcase
            end
        end
        else begin
            out_valid <= 1'b0;
        end
    end
    if (cycle == 10 + PERIODS * PERIOD + RESET_OFFSET) begin
        reset_cycle = cycle + 1;
        reset_length = 70;
    end
    if (cycle == 10 + PERIODS * PERIOD + RESET_OFFSET + 70 + PERIODS * PERIOD) begin
        for (k = 0; k < LANES; k = k + 1)
            $display("coef_load[%0d] edge +%0d", k, load_edge[k]);
        $display("updates applied: %0d", total_updates);
        $display("tile-cycles at the c2 corner: %0d, at the c3 corner: %0d", c2_corner, c3_corner);
        check(c2_corner > 0 && c3_corner > 0, "coefficient corners reached", edge_number);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "tsc_loop unit test failed");
        $finish;
    end
end

// SNAPSHOT CONTENTS
// Every address written in the last period holds its vector.

genvar g;
generate
    for (g = 0; g < WORDS; g = g + 1) begin : g_contents
        integer address;
        reg [63:0] stored;
        reg [63:0] wanted;
        reg [64*WORDS-1:0] padded;

        always @(negedge clk) begin
            if (check_banks) begin
                for (address = 0; address < PERIOD; address = address + 1) begin
                    if (bank_written[check_bank][address]) begin
                        padded = {{(64*WORDS){1'b0}}};
                        padded[16*LANES-1:0] = bank_vector[check_bank][address];
                        wanted = padded[64*g+:64];
                        if (check_bank == 0)
                            stored = dut.u_snapshot.g_bank0[g].u_snapshot_ram.u_ram.mem[address];
                        else
                            stored = dut.u_snapshot.g_bank1[g].u_snapshot_ram.u_ram.mem[address];
                        check(stored === wanted, "snapshot SRAM contents", edge_number);
                    end
                end
            end
        end
    end
endgenerate

endmodule
