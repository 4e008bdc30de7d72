`timescale 1ns / 1ps

module tsc_tile_tb;

    localparam integer MAX_VECTORS = 16384;
    localparam integer MAX_EDGES = 65536;
    localparam integer LATENCY = 12;
    localparam integer COEF_LEAD = 4;   // a commit at edge c first serves the window of edge c - 4
    localparam integer RUNS = 1500;

    reg clk;
    reg [131:0] win_data;
    reg [82:0] coef_data;
    reg coef_load;
    reg coef_commit;
    wire [15:0] out_data;
    wire [3:0] scan_out;

    tsc_tile dut (
        .clk(clk),
        .win_data(win_data),
        .coef_data(coef_data),
        .coef_load(coef_load),
        .coef_commit(coef_commit),
        .out_data(out_data),
        .scan_en(1'b0),
        .scan_in(4'b0000),
        .scan_out(scan_out)
    );

    // VECTORS
    // One word a line: window[131:0], coef[82:0], expected out[15:0].
    reg [231:0] vectors [0:MAX_VECTORS-1];
    reg [1023:0] path;
    integer count;

    // SCHEDULE
    // Inputs driven before edge k, and the output expected after edge k.
    reg [131:0] edge_window [0:MAX_EDGES-1];
    reg [82:0] edge_coef [0:MAX_EDGES-1];
    reg edge_load [0:MAX_EDGES-1];
    reg edge_commit [0:MAX_EDGES-1];
    reg edge_check [0:MAX_EDGES-1];
    reg [15:0] edge_expect [0:MAX_EDGES-1];
    integer edge_vector [0:MAX_EDGES-1];
    integer edges;

    integer index;
    integer k;
    integer run;
    integer vector;
    integer length;
    integer start;
    integer commit_edge;
    integer load_edge;
    integer previous_commit;
    integer seed;
    integer checks;
    integer scheduled;
    integer errors;
    integer phase_a_end;
    reg [95:0] noise;

    function [82:0] vector_coef;
        input integer v;
        begin
            vector_coef = vectors[v][98:16];
        end
    endfunction

    task schedule_window;
        input integer at;
        input integer v;
        begin
            edge_window[at] = vectors[v][230:99];
            edge_check[at + LATENCY] = 1'b1;
            scheduled = scheduled + 1;
            edge_expect[at + LATENCY] = vectors[v][15:0];
            edge_vector[at + LATENCY] = v;
        end
    endtask

    initial begin
        seed = 1;
        if (!$value$plusargs("vectors=%s", path))
            path = "tests/cases/tile_vectors.hex";
        if ($value$plusargs("seed=%d", seed))
            $display("tile: seed %0d", seed);

        // an all-ones word cannot be a vector (bit 231 is never set), so it marks the end
        for (index = 0; index < MAX_VECTORS; index = index + 1)
            vectors[index] = {232{1'b1}};
        $readmemh(path, vectors);
        count = 0;
        while (count < MAX_VECTORS && vectors[count] !== {232{1'b1}})
            count = count + 1;
        if (count == 0) begin
            $error("tile: no vectors read from %0s", path);
            $finish;
        end
        $display("tile: %0d vectors from %0s", count, path);

        scheduled = 0;
        for (k = 0; k < MAX_EDGES; k = k + 1) begin
            edge_window[k] = 132'd0;
            edge_coef[k] = 83'd0;
            edge_load[k] = 1'b0;
            edge_commit[k] = 1'b0;
            edge_check[k] = 1'b0;
            edge_expect[k] = 16'd0;
            edge_vector[k] = -1;
        end

        // Phase A: a new window and a new coefficient set at every edge. The
        // set of window i is loaded at edge i+3 and committed at edge i+4.
        for (index = 0; index < count; index = index + 1) begin
            schedule_window(index, index);
            edge_coef[index + COEF_LEAD - 1] = vector_coef(index);
            edge_load[index + COEF_LEAD - 1] = 1'b1;
            edge_commit[index + COEF_LEAD] = 1'b1;
        end
        phase_a_end = count;

        // Phase B: runs of one window repeated at full rate, with one commit a
        // run. Before the real load the shadow set takes random data, which
        // must never reach the active set, and a load may share the edge of
        // the previous commit.
        start = phase_a_end;
        previous_commit = count + COEF_LEAD - 1;
        for (run = 0; run < RUNS; run = run + 1) begin
            vector = {$random(seed)} % count;
            length = 1 + {$random(seed)} % 6;
            commit_edge = start + COEF_LEAD;
            load_edge = previous_commit + {$random(seed)} % (commit_edge - previous_commit);
            for (k = previous_commit; k < load_edge; k = k + 1) begin
                if ({$random(seed)} % 2 == 0) begin
                    edge_load[k] = 1'b1;
                    noise = {$random(seed), $random(seed), $random(seed)};
                    edge_coef[k] = noise[82:0];
                end
            end
            edge_load[load_edge] = 1'b1;
            edge_coef[load_edge] = vector_coef(vector);
            edge_commit[commit_edge] = 1'b1;
            for (k = 0; k < length; k = k + 1)
                schedule_window(start + k, vector);
            start = start + length;
            previous_commit = commit_edge;
        end
        edges = start + LATENCY + 2;

        // RUN
        checks = 0;
        errors = 0;
        clk = 1'b0;
        win_data = 132'd0;
        coef_data = 83'd0;
        coef_load = 1'b0;
        coef_commit = 1'b0;
        for (k = 0; k < edges; k = k + 1) begin
            win_data = edge_window[k];
            coef_data = edge_coef[k];
            coef_load = edge_load[k];
            coef_commit = edge_commit[k];
            #1 clk = 1'b1;
            #1 clk = 1'b0;
            if (edge_check[k]) begin
                checks = checks + 1;
                if (out_data !== edge_expect[k]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("tile: edge %0d (%0s), vector %0d: out %h, expected %h", k,
                                 (k - LATENCY < phase_a_end) ? "every edge" : "runs",
                                 edge_vector[k], out_data, edge_expect[k]);
                end
            end
        end

        $display("tile: %0d checks, %0d errors", checks, errors);
        if (errors != 0 || checks != scheduled)
            $error("tile: FAIL");
        else
            $display("tile: PASS");
        $finish;
    end

endmodule
