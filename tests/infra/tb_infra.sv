// Unit testbench for the top-level infrastructure of tsc_top.
`timescale 1ps/10fs
module tb_infra;

parameter LANES = 16;

localparam WORDS = (12*LANES + 31) / 32;
localparam HIST  = 1024;

// CLOCKS

reg clk  = 1'b0;
reg pclk = 1'b0;

always #370.35 clk = !clk;

initial begin
    #1234;
    forever #5000 pclk = !pclk;
end

// DUT

reg                  rst_n        = 1'b0;
reg                  presetn      = 1'b0;
reg                  adc_valid    = 1'b0;
reg  [12*LANES-1:0]  adc_data     = {12*LANES{1'b0}};
reg                  dac_in_valid = 1'b0;
reg  [255:0]         dac_in_data  = 256'd0;
reg                  psel         = 1'b0;
reg                  penable      = 1'b0;
reg                  pwrite       = 1'b0;
reg  [11:0]          paddr        = 12'd0;
reg  [31:0]          pwdata       = 32'd0;
reg                  scan_en      = 1'b0;
reg  [8:0]           scan_in      = 9'd0;

wire                 ddc_valid;
wire [16*LANES-1:0]  ddc_data;
wire                 dac_out_valid;
wire [255:0]         dac_out_data;
wire [31:0]          prdata;
wire                 pready;
wire                 pslverr;
wire [8:0]           scan_out;

tsc_top #(
    .LANES (LANES)
) dut (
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

// Tile windows, loop outputs and capture strobes seen through the hierarchy
wire [132*LANES-1:0] win_probe;
wire [16*LANES-1:0]  skew_probe = dut.u_loop.skew;
wire [25*LANES-1:0]  corr_probe = dut.u_loop.corr;
wire [15:0]          update_probe = dut.u_loop.update_count;
wire                 last_ok_probe = dut.u_loop.last_ok;
wire                 arm_probe = dut.u_core_regs.cap_arm;
wire                 core_rst = dut.rst;

genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_probe
        assign win_probe[132*lane +: 132] = dut.g_lane[lane].u_tile.win_data;
    end
endgenerate

// BOOKKEEPING

integer passes = 0;
integer fails = 0;
integer seed = 1;
integer tests_passed = 0;
integer tests_failed = 0;
integer fails_at_start = 0;

task automatic check;
    input          ok;
    input [1023:0] what;
    begin
        if (ok) begin
            passes = passes + 1;
        end
        else begin
            fails = fails + 1;
            if (fails < 40)
                $display("FAIL at %0t ps: %0s", $time, what);
        end
    end
endtask

task begin_test;
    input [255:0] name;
    begin
        $display("test %0s", name);
        fails_at_start = fails;
    end
endtask

task end_test;
    input [255:0] name;
    begin
        if (fails == fails_at_start) begin
            tests_passed = tests_passed + 1;
            $display("test %0s passed", name);
        end
        else begin
            tests_failed = tests_failed + 1;
            $display("test %0s FAILED (%0d checks)", name, fails - fails_at_start);
        end
    end
endtask

// CORE-SIDE DRIVER AND HISTORY

// Inputs change at the falling edge of clk. Entry e of each history is what
// the registers sample at rising edge e.
integer ecount = 0;

always @(posedge clk)
    ecount = ecount + 1;

reg [12*LANES-1:0] in_hist       [0:HIST-1];
reg                in_valid_hist [0:HIST-1];
reg                rst_hist      [0:HIST-1];
reg [255:0]        dac_hist      [0:HIST-1];
reg                dac_valid_hist[0:HIST-1];

integer drive_mode = 0;           // 0 idle, 1 random, 2 counting pattern
integer invalid_percent = 20;
integer check_from = 1 << 30;     // first edge whose outputs are checked
integer datapath_checks = 0;
integer window_checks = 0;
integer arm_count = 0;
integer arm_edge = 0;

reg [12*LANES-1:0] cap_expect [0:255];

integer hist_index;
integer sample;
integer element;
integer position;
integer chunk;

function integer wrap;
    input integer edge_number;
    begin
        wrap = ((edge_number % HIST) + HIST) % HIST;
    end
endfunction

function [11:0] window_sample;
    input integer edge_number;
    input integer index;
    begin
        if (index < 0)
            window_sample = in_hist[wrap(edge_number - 3)][12*(index + LANES) +: 12];
        else if (index < LANES)
            window_sample = in_hist[wrap(edge_number - 2)][12*index +: 12];
        else
            window_sample = in_hist[wrap(edge_number - 1)][12*(index - LANES) +: 12];
    end
endfunction

reg [16*LANES-1:0] expect_ddc;
reg                expect_valid;
reg                reset_near;
reg                window_ok;

always @(negedge clk) begin
    // CHECK OUTPUTS OF EDGE ecount
    if (ecount >= check_from) begin
        reset_near = 1'b0;
        for (hist_index = ecount - 17; hist_index <= ecount; hist_index = hist_index + 1)
            if (rst_hist[wrap(hist_index)])
                reset_near = 1'b1;
        for (sample = 0; sample < LANES; sample = sample + 1)
            expect_ddc[16*sample +: 16] = {in_hist[wrap(ecount - 16)][12*sample +: 12], 4'd0};
        expect_valid = in_valid_hist[wrap(ecount - 17)] && in_valid_hist[wrap(ecount - 16)] && in_valid_hist[wrap(ecount - 15)];
        check(ddc_data === expect_ddc, "ddc_data is the input vector of 16 edges before");
        if (!reset_near)
            check(ddc_valid === expect_valid, "ddc_valid is the AND of three neighbouring valid bits");
        else if (rst_hist[wrap(ecount)])
            check(ddc_valid === 1'b0, "ddc_valid low in core reset");
        datapath_checks = datapath_checks + 1;

        window_ok = 1'b1;
        for (sample = 0; sample < LANES; sample = sample + 1)
            for (element = 0; element < 11; element = element + 1)
                if (win_probe[132*sample + 12*element +: 12] !== window_sample(ecount, sample - 5 + element))
                    window_ok = 1'b0;
        check(window_ok, "tile windows hold samples K-5 to K+5");
        window_checks = window_checks + 1;

        check(dac_out_data === dac_hist[wrap(ecount - 2)], "dac_out_data is dac_in_data of two edges before");
        check(dac_out_valid === (dac_valid_hist[wrap(ecount - 2)] && !rst_hist[wrap(ecount - 2)] && !rst_hist[wrap(ecount - 1)] && !rst_hist[wrap(ecount)]),
              "dac_out_valid follows with reset clearing");
    end

    if (arm_probe) begin
        arm_count = arm_count + 1;
        arm_edge = ecount;
    end
    if (arm_count > 0 && ecount > arm_edge && ecount <= arm_edge + 256)
        cap_expect[ecount - arm_edge - 1] = in_hist[wrap(ecount)];

    // DRIVE INPUTS FOR EDGE ecount + 1
    if (drive_mode == 1) begin
        adc_valid = ($random(seed) % 100 + 100) % 100 >= invalid_percent;
        for (chunk = 0; chunk < 12*LANES; chunk = chunk + 32)
            adc_data[chunk +: 32] = $random(seed);
    end
    else if (drive_mode == 2) begin
        adc_valid = ($random(seed) % 100 + 100) % 100 >= invalid_percent;
        for (sample = 0; sample < LANES; sample = sample + 1)
            adc_data[12*sample +: 12] = ecount * 7 + sample * 131;
    end
    else begin
        adc_valid = 1'b0;
    end
    dac_in_valid = $random(seed);
    for (chunk = 0; chunk < 256; chunk = chunk + 32)
        dac_in_data[chunk +: 32] = $random(seed);

    position = wrap(ecount + 1);
    in_valid_hist[position] = adc_valid && !core_rst;
    in_hist[position] = (adc_valid && !core_rst) ? adc_data : {12*LANES{1'b0}};
    rst_hist[position] = core_rst;
    dac_hist[position] = dac_in_data;
    dac_valid_hist[position] = dac_in_valid;
end

initial begin
    for (hist_index = 0; hist_index < HIST; hist_index = hist_index + 1) begin
        in_hist[hist_index] = {12*LANES{1'b0}};
        in_valid_hist[hist_index] = 1'b0;
        rst_hist[hist_index] = 1'b1;
        dac_hist[hist_index] = 256'd0;
        dac_valid_hist[hist_index] = 1'b0;
    end
end

// APB MONITOR

reg apb_monitor = 1'b0;

always @(negedge pclk) begin
    if (apb_monitor) begin
        if (pready && !(psel && penable))
            check(1'b0, "pready only in an access phase");
        if (pslverr && !pready)
            check(1'b0, "pslverr only with pready");
        if (prdata !== 32'd0 && !(pready && psel && penable && !pwrite))
            check(1'b0, "prdata zero outside the completing cycle of a read");
    end
end

// HANDSHAKE MONITOR

// The held request must stay put while req is high, and the read data while
// ack is high. Each rising request is accepted at most once.
reg [5:0]  held_addr;
reg        held_write;
reg [15:0] held_wdata;
reg [31:0] held_rdata;
reg        held_error;
reg        req_seen = 1'b0;
reg        ack_seen = 1'b0;
integer    accepts_this_request = 0;
integer    accept_total = 0;
integer    gated_edges = 0;

always @(negedge clk) begin
    if (dut.req === 1'b1) begin
        if (req_seen)
            check(dut.req_addr === held_addr && dut.req_write === held_write && dut.req_wdata === held_wdata,
                  "held request stable while req is high");
        held_addr = dut.req_addr;
        held_write = dut.req_write;
        held_wdata = dut.req_wdata;
    end
    req_seen = dut.req === 1'b1;

    if (dut.ack === 1'b1) begin
        if (ack_seen)
            check(dut.ack_rdata === held_rdata && dut.ack_error === held_error, "read data stable while ack is high");
        held_rdata = dut.ack_rdata;
        held_error = dut.ack_error;
    end
    ack_seen = dut.ack === 1'b1;

    if (dut.u_core_regs.req_sync !== 1'b1)
        accepts_this_request = 0;
    if (dut.u_core_regs.accept === 1'b1) begin
        accepts_this_request = accepts_this_request + 1;
        accept_total = accept_total + 1;
        check(accepts_this_request == 1, "one accept per rising request");
    end
end

always @(posedge dut.u_capture.gated_clk)
    gated_edges = gated_edges + 1;

// APB MASTER

reg [31:0] apb_rdata;
reg        apb_err;
reg        apb_done;
reg        apb_abort = 1'b0;
integer    apb_waits;
integer    apb_guard;
integer    core_waits_min = 1000;
integer    core_waits_max = 0;

// Called just after a rising pclk edge. Returns just after the rising edge
// that completes the transfer, so a following call runs back to back.
task apb_access;
    input        write;
    input [11:0] addr;
    input [31:0] wdata;
    begin
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = addr;
        pwdata = wdata;
        @(posedge pclk);
        #100;
        penable = 1'b1;
        apb_waits = 0;
        apb_done = 1'b0;
        apb_guard = 0;
        apb_err = 1'b0;
        apb_rdata = 32'd0;
        while (!apb_done && !apb_abort && apb_guard < 400) begin
            @(negedge pclk);
            if (pready && !apb_abort) begin
                apb_done = 1'b1;
                apb_rdata = prdata;
                apb_err = pslverr;
            end
            else begin
                apb_waits = apb_waits + 1;
            end
            apb_guard = apb_guard + 1;
        end
        if (!apb_abort) begin
            check(apb_done, "transfer completes");
            @(posedge pclk);
            #100;
        end
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = $random(seed);
        pwdata = $random(seed);
    end
endtask

task apb_idle;
    input integer cycles;
    integer count;
    begin
        for (count = 0; count < cycles; count = count + 1) begin
            @(posedge pclk);
            #100;
        end
    end
endtask

function core_address;
    input [11:0] addr;
    reg [9:0] word;
    begin
        word = addr[11:2];
        core_address = word == 4 || word == 5 || word == 6 || word == 7 || word == 8 || word == 9 || word == 10 ||
                       (word >= 16 && word < 16 + LANES) || (word >= 32 && word < 32 + LANES);
    end
endfunction

function apb_address;
    input [11:0] addr;
    begin
        apb_address = addr[11:2] <= 2;
    end
endfunction

task note_waits;
    begin
        if (apb_waits < core_waits_min)
            core_waits_min = apb_waits;
        if (apb_waits > core_waits_max)
            core_waits_max = apb_waits;
    end
endtask

task apb_write;
    input [11:0] addr;
    input [31:0] wdata;
    begin
        apb_access(1'b1, addr, wdata);
        check(!apb_err, "write completes without error");
        if (core_address(addr))
            note_waits;
    end
endtask

task apb_read_expect;
    input [11:0] addr;
    input [31:0] expected;
    begin
        apb_access(1'b0, addr, 32'd0);
        check(!apb_err, "read completes without error");
        if (apb_rdata !== expected)
            $display("  read 0x%03h gave 0x%08h, expected 0x%08h", addr, apb_rdata, expected);
        check(apb_rdata === expected, "read data");
        if (core_address(addr))
            note_waits;
    end
endtask

task apb_expect_error;
    input        write;
    input [11:0] addr;
    begin
        apb_access(write, addr, 32'hffff_ffff);
        check(apb_err === 1'b1, "pslverr for this access");
        check(apb_rdata === 32'd0, "prdata zero with pslverr");
    end
endtask

// RESETS

task core_reset;
    input integer clk_cycles;
    begin
        rst_n = 1'b0;
        repeat (clk_cycles) @(posedge clk);
        #100;
        rst_n = 1'b1;
    end
endtask

task wait_core_status;
    input expected;
    integer count;
    begin
        count = 0;
        apb_access(1'b0, 12'h008, 32'd0);
        while (apb_rdata[0] !== expected && count < 100) begin
            apb_access(1'b0, 12'h008, 32'd0);
            count = count + 1;
        end
        check(apb_rdata[0] === expected, "STATUS.CORE_RESET reaches the expected state");
    end
endtask

task full_reset;
    begin
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (80) @(posedge clk);
        @(posedge pclk);
        @(posedge pclk);
        #100;
        rst_n = 1'b1;
        presetn = 1'b1;
        apb_idle(4);
    end
endtask

// TEST: APB PROTOCOL AND DECODE

integer word_index;
reg [11:0] address;

task test_apb;
    begin
        begin_test("apb");
        apb_monitor = 1'b1;

        apb_access(1'b0, 12'h000, 32'd0);
        check(!apb_err && apb_rdata === 32'h5453_4301, "ID value");
        check(apb_waits == 0, "ID read without wait state");

        apb_access(1'b1, 12'h004, 32'hdead_beef);
        check(!apb_err && apb_waits == 0, "SCRATCH write without wait state");
        apb_access(1'b0, 12'h004, 32'd0);
        check(!apb_err && apb_waits == 0 && apb_rdata === 32'hdead_beef, "SCRATCH read back");

        apb_access(1'b0, 12'h008, 32'd0);
        check(!apb_err && apb_waits == 0 && apb_rdata === 32'd0, "STATUS out of reset");

        // Bits 1:0 of the address are ignored
        apb_access(1'b0, 12'h003, 32'd0);
        check(!apb_err && apb_rdata === 32'h5453_4301, "ID at byte address 3");

        // Every word address: unmapped ones fail at once, others complete cleanly
        for (word_index = 0; word_index < 1024; word_index = word_index + 1) begin
            address = word_index << 2;
            apb_access(1'b0, address, 32'd0);
            if (core_address(address) || apb_address(address)) begin
                check(!apb_err, "mapped address completes without error");
            end
            else begin
                check(apb_err === 1'b1, "unmapped address gives pslverr");
                check(apb_rdata === 32'd0, "unmapped address reads zero");
                check(apb_waits == 0, "unmapped address completes at once");
            end
            if (apb_address(address))
                check(apb_waits == 0, "APB-domain register without wait state");
        end

        // Writes to unmapped addresses have no effect on SCRATCH
        apb_access(1'b1, 12'h00c, 32'h1234_5678);
        check(apb_err === 1'b1 && apb_waits == 0, "write to 0x00c gives pslverr at once");
        apb_access(1'b1, 12'hffc, 32'h1234_5678);
        check(apb_err === 1'b1, "write to 0xffc gives pslverr");
        apb_read_expect(12'h004, 32'hdead_beef);

        // Writes to read-only APB registers are ignored without error
        apb_write(12'h000, 32'h0);
        apb_write(12'h008, 32'hffff_ffff);
        apb_read_expect(12'h000, 32'h5453_4301);
        apb_read_expect(12'h008, 32'd0);

        // Idle cycles between transfers
        apb_idle(3);
        apb_read_expect(12'h004, 32'hdead_beef);
        apb_write(12'h004, 32'h0);

        end_test("apb");
    end
endtask

// TEST: CORE-DOMAIN REGISTERS

integer channel;
reg [15:0] skew_value;
reg [24:0] corr_value;
reg [31:0] status_value;

task test_regs;
    begin
        begin_test("regs");
        full_reset;
        apb_monitor = 1'b1;

        apb_read_expect(12'h010, 32'd0);
        apb_read_expect(12'h014, 32'd12);
        apb_read_expect(12'h020, 32'd0);
        apb_read_expect(12'h024, 32'd0);

        apb_write(12'h010, 32'hffff_ffff);
        check(dut.loop_en === 1'b1, "LOOP_EN reaches the loop");
        apb_read_expect(12'h010, 32'd1);
        apb_write(12'h010, 32'hffff_fffe);
        apb_read_expect(12'h010, 32'd0);

        apb_write(12'h014, 32'hffff_ffff);
        apb_read_expect(12'h014, 32'd31);
        check(dut.step === 5'd31, "STEP reaches the loop");
        apb_write(12'h014, 32'd5);
        apb_read_expect(12'h014, 32'd5);

        status_value = {15'd0, last_ok_probe, update_probe};
        apb_read_expect(12'h018, status_value);
        apb_write(12'h018, 32'hffff_ffff);
        apb_read_expect(12'h018, status_value);

        apb_write(12'h024, 32'hffff_ffff);
        apb_read_expect(12'h024, 32'h7ff);
        apb_write(12'h024, 32'h0000_0305);
        apb_read_expect(12'h024, 32'h305);
        apb_write(12'h024, 32'd0);

        // CAP_CTRL with ARM clear starts nothing
        apb_write(12'h020, 32'hffff_fffe);
        apb_read_expect(12'h020, 32'd0);
        check(arm_count == 0, "no arm from a write with ARM clear");

        // Read-only core registers ignore writes
        apb_write(12'h028, 32'hffff_ffff);
        apb_read_expect(12'h024, 32'd0);

        for (channel = 0; channel < LANES; channel = channel + 1) begin
            skew_value = (channel * 16'h1357) ^ ((channel % 2) ? 16'h8000 : 16'h0000);
            apb_write(12'h040 + 4*channel, {~skew_value, skew_value});
        end
        for (channel = 0; channel < LANES; channel = channel + 1) begin
            skew_value = (channel * 16'h1357) ^ ((channel % 2) ? 16'h8000 : 16'h0000);
            apb_read_expect(12'h040 + 4*channel, {{16{skew_value[15]}}, skew_value});
            check(skew_probe[16*channel +: 16] === skew_value, "SKEW value reaches the loop");
        end
        for (channel = 0; channel < LANES; channel = channel + 1)
            apb_write(12'h040 + 4*channel, 32'd0);

        for (channel = 0; channel < LANES; channel = channel + 1) begin
            corr_value = corr_probe[25*channel +: 25];
            apb_read_expect(12'h080 + 4*channel, {{7{corr_value[24]}}, corr_value});
            apb_write(12'h080 + 4*channel, 32'h0155_5555);
            apb_read_expect(12'h080 + 4*channel, {{7{corr_value[24]}}, corr_value});
        end

        for (channel = LANES; channel < 16; channel = channel + 1) begin
            apb_expect_error(1'b1, 12'h040 + 4*channel);
            check(apb_waits == 0, "SKEW beyond LANES fails at once");
            apb_expect_error(1'b0, 12'h040 + 4*channel);
            apb_expect_error(1'b0, 12'h080 + 4*channel);
            check(apb_waits == 0, "CORR beyond LANES fails at once");
        end

        // Back-to-back core accesses meet a pending handshake
        apb_write(12'h014, 32'd9);
        apb_access(1'b0, 12'h014, 32'd0);
        check(!apb_err && apb_rdata === 32'd9 && apb_waits <= 8, "back-to-back core read within 8 wait states");
        $display("  back-to-back core read: %0d wait states", apb_waits);
        apb_write(12'h014, 32'd12);

        end_test("regs");
    end
endtask

// TEST: WAIT STATES OVER CLOCK PHASES

integer trial;
integer spacing;

task test_waits;
    begin
        begin_test("waits");
        apb_monitor = 1'b1;
        core_waits_min = 1000;
        core_waits_max = 0;
        for (trial = 0; trial < 200; trial = trial + 1) begin
            spacing = 1 + ($random(seed) % 3 + 3) % 3;
            apb_idle(spacing);
            apb_write(12'h014, trial % 32);
            apb_idle(spacing);
            apb_read_expect(12'h014, trial % 32);
        end
        check(core_waits_max <= 8, "core access within 8 wait states");
        $display("  core-domain access with no pending handshake: %0d to %0d wait states", core_waits_min, core_waits_max);
        apb_write(12'h014, 32'd12);
        end_test("waits");
    end
endtask

// TEST: HANDSHAKE AGAINST RESETS

integer offset;
integer fraction;
integer operation;
reg [31:0] before_value;
reg        result_err;
reg [31:0] result_data;
integer    result_waits;
integer    completions_ok;
integer    completions_err;

task test_handshake;
    begin
        begin_test("handshake");

        // An access while the core is in reset fails at once
        apb_monitor = 1'b1;
        rst_n = 1'b0;
        wait_core_status(1'b1);
        apb_expect_error(1'b1, 12'h014);
        apb_expect_error(1'b0, 12'h014);
        apb_expect_error(1'b0, 12'h040);
        apb_access(1'b0, 12'h004, 32'd0);
        check(!apb_err, "APB-domain register during core reset");
        rst_n = 1'b1;
        wait_core_status(1'b0);
        apb_read_expect(12'h014, 32'd12);

        // Core reset at every pclk cycle of a transfer, for a write and a read
        completions_ok = 0;
        completions_err = 0;
        for (operation = 0; operation < 2; operation = operation + 1) begin
            for (offset = 0; offset < 14; offset = offset + 1) begin
                for (fraction = 0; fraction < 4; fraction = fraction + 1) begin
                    apb_monitor = 1'b1;
                    apb_write(12'h014, 32'd7);
                    apb_idle(2);
                    fork
                        begin
                            apb_access(operation == 0, 12'h014, 32'd9);
                            result_err = apb_err;
                            result_data = apb_rdata;
                            result_waits = apb_waits;
                        end
                        begin
                            #(offset * 10000 + fraction * 2500 + 50);
                            core_reset(90);
                        end
                    join
                    if (result_err) begin
                        completions_err = completions_err + 1;
                        check(result_data === 32'd0, "aborted access reads zero");
                    end
                    else begin
                        completions_ok = completions_ok + 1;
                        if (operation == 1)
                            check(result_data === 32'd7, "acknowledged read returns the value before reset");
                    end
                    wait_core_status(1'b0);
                    apb_read_expect(12'h014, 32'd12);
                    apb_idle(20);
                    apb_read_expect(12'h014, 32'd12);
                end
            end
        end
        $display("  core reset sweep: %0d completed, %0d with pslverr", completions_ok, completions_err);
        check(completions_err > 0 && completions_ok > 0, "sweep covers both outcomes");

        // APB reset at every pclk cycle of a transfer
        for (operation = 0; operation < 2; operation = operation + 1) begin
            for (offset = 0; offset < 14; offset = offset + 1) begin
                apb_monitor = 1'b1;
                apb_write(12'h014, 32'd7);
                apb_write(12'h004, 32'h5a5a_0000 + offset);
                apb_idle(1);
                apb_monitor = 1'b0;
                fork
                    apb_access(operation == 0, 12'h014, 32'd9);
                    begin
                        #(offset * 10000 + 3000);
                        apb_abort = 1'b1;
                        presetn = 1'b0;
                    end
                join
                apb_idle(5);
                presetn = 1'b1;
                apb_abort = 1'b0;
                apb_idle(3);
                apb_monitor = 1'b1;
                apb_read_expect(12'h004, 32'd0);
                apb_access(1'b0, 12'h014, 32'd0);
                check(!apb_err, "first core access after APB reset");
                if (operation == 0)
                    check(apb_rdata === 32'd7 || apb_rdata === 32'd9, "abandoned write performed or not");
                else
                    check(apb_rdata === 32'd7, "abandoned read leaves STEP");
                check(apb_waits <= 16, "first core access after APB reset completes");
                apb_write(12'h014, 32'd3);
                apb_read_expect(12'h014, 32'd3);
            end
        end
        apb_write(12'h014, 32'd12);

        // A request held high through a core reset is not carried out, and a
        // new rising request is carried out once
        apb_write(12'h014, 32'd5);
        apb_write(12'h014, 32'd12);
        apb_write(12'h014, 32'd6);
        apb_idle(4);
        apb_monitor = 1'b0;
        force dut.req = 1'b0;
        apb_idle(2);
        rst_n = 1'b0;
        repeat (10) @(posedge clk);
        force dut.req = 1'b1;
        repeat (60) @(posedge clk);
        #100;
        rst_n = 1'b1;
        accept_total = 0;
        repeat (40) @(posedge clk);
        check(dut.step === 5'd12, "request held through reset not carried out");
        check(accept_total == 0 && dut.ack === 1'b0, "no accept without a new rising request");
        force dut.req = 1'b0;
        repeat (10) @(posedge clk);
        force dut.req = 1'b1;
        repeat (40) @(posedge clk);
        check(dut.step === 5'd6 && accept_total == 1 && dut.ack === 1'b1, "new rising request carried out once");
        force dut.req = 1'b0;
        repeat (10) @(posedge clk);
        check(dut.ack === 1'b0, "ack falls with the request");
        release dut.req;
        apb_idle(4);
        apb_monitor = 1'b1;
        apb_read_expect(12'h014, 32'd6);
        apb_write(12'h014, 32'd12);

        end_test("handshake");
    end
endtask

// TEST: CAPTURE

integer vector;
integer word;
integer arms_before;
reg [64*((12*LANES+63)/64)-1:0] padded;

task test_capture;
    begin
        begin_test("capture");
        apb_monitor = 1'b1;
        drive_mode = 2;
        invalid_percent = 15;

        apb_read_expect(12'h020, 32'd0);

        // First capture, with a capture-data read while busy
        apb_write(12'h024, 32'h0000_0205);
        arms_before = arm_count;
        apb_write(12'h020, 32'd1);
        check(arm_count == arms_before + 1, "arm accepted");
        apb_access(1'b0, 12'h028, 32'd0);
        check(apb_err === 1'b1 && apb_rdata === 32'd0, "CAP_DATA during capture gives pslverr and zero");
        apb_read_expect(12'h024, 32'h205);
        wait_capture_done;

        // Second capture, with an arm while busy
        arms_before = arm_count;
        apb_write(12'h020, 32'd1);
        apb_write(12'h020, 32'd1);
        check(arm_count == arms_before + 1, "arm while busy is ignored");
        wait_capture_done;

        // Third capture, with CAP_ADDR written while busy
        arms_before = arm_count;
        apb_write(12'h020, 32'd1);
        apb_access(1'b0, 12'h020, 32'd0);
        check(!apb_err && apb_rdata[0] === 1'b1, "BUSY while capturing");
        apb_write(12'h024, 32'h0000_0000);
        apb_read_expect(12'h024, 32'h000);
        wait_capture_done;
        drive_mode = 0;

        // Read back every word
        for (vector = 0; vector < 256; vector = vector + 1) begin
            padded = cap_expect[vector];
            for (word = 0; word < WORDS; word = word + 1)
                apb_read_expect(12'h028, padded[32*word +: 32]);
            if (vector % 64 == 63)
                apb_read_expect(12'h024, (vector + 1) % 256);
        end

        // Words past the end read zero and move to the next vector
        apb_write(12'h024, {21'd0, 3'd6, 8'd10});
        apb_read_expect(12'h028, 32'd0);
        apb_read_expect(12'h024, 32'd11);
        apb_write(12'h024, {21'd0, 3'd7, 8'd255});
        apb_read_expect(12'h028, 32'd0);
        apb_read_expect(12'h024, 32'd0);
        apb_write(12'h024, {21'd0, 3'd5, 8'd255});
        padded = cap_expect[255];
        apb_read_expect(12'h028, WORDS > 5 ? padded[32*5 +: 32] : 32'd0);
        apb_read_expect(12'h024, 32'd0);
        apb_write(12'h024, {21'd0, WORDS[2:0] - 3'd1, 8'd3});
        padded = cap_expect[3];
        apb_read_expect(12'h028, padded[32*(WORDS-1) +: 32]);
        apb_read_expect(12'h024, 32'd4);

        apb_read_expect(12'h020, 32'd2);

        // A core reset clears DONE, CAP_ADDR and a running capture
        apb_write(12'h024, 32'h0000_0123);
        core_reset(80);
        wait_core_status(1'b0);
        apb_read_expect(12'h020, 32'd0);
        apb_read_expect(12'h024, 32'd0);
        apb_write(12'h020, 32'd1);
        core_reset(80);
        wait_core_status(1'b0);
        apb_read_expect(12'h020, 32'd0);
        end_test("capture");
    end
endtask

integer poll;

task wait_capture_done;
    begin
        poll = 0;
        apb_access(1'b0, 12'h020, 32'd0);
        while (apb_rdata[0] !== 1'b0 && poll < 100) begin
            apb_access(1'b0, 12'h020, 32'd0);
            poll = poll + 1;
        end
        check(!apb_err && apb_rdata === 32'd2, "capture ends with DONE");
    end
endtask

// TEST: DATAPATH, PASS-THROUGH AND RESET BEHAVIOUR

task test_datapath;
    begin
        begin_test("datapath");
        drive_mode = 1;
        invalid_percent = 20;
        repeat (20) @(negedge clk);
        check_from = ecount + 20;
        gated_edges = 0;
        repeat (600) @(negedge clk);
        invalid_percent = 0;
        repeat (100) @(negedge clk);
        invalid_percent = 60;
        repeat (100) @(negedge clk);
        invalid_percent = 5;

        check(gated_edges == 0, "capture clock stopped while idle");

        // Core reset in the middle of traffic
        rst_n = 1'b0;
        repeat (70) @(negedge clk);
        check(ddc_data === {16*LANES{1'b0}}, "ddc_data zero late in reset");
        check(ddc_valid === 1'b0 && dac_out_valid === 1'b0, "valid bits low in reset");
        check(dut.coef_bus_commit === 1'b1 && dut.coef_bus_load === {LANES{1'b1}} && dut.coef_bus_data === 83'd0,
              "coefficient spine in reset");
        rst_n = 1'b1;
        repeat (300) @(negedge clk);
        check_from = 1 << 30;
        drive_mode = 0;
        check(datapath_checks > 1000 && window_checks > 1000, "datapath checks ran");
        $display("  %0d output cycles and windows checked", datapath_checks);
        check(scan_out === 9'd0, "scan outputs low");
        end_test("datapath");
    end
endtask

// TEST: SCAN PORTS IN FUNCTIONAL MODE

// The scan ports stand in the RTL with their outputs tied low, so scan_out stays zero on every chain however
// scan_in moves, at every LANES.
task test_scan;
    integer step;
    integer pattern_seed;
    reg     outputs_low;
    begin
        begin_test("scan");
        pattern_seed = 7;
        scan_en = 1'b0;
        outputs_low = 1'b1;
        for (step = 0; step < 40; step = step + 1) begin
            @(negedge clk);
            case (step)
                0:       scan_in = 9'h199;
                1:       scan_in = 9'h1ff;
                2:       scan_in = 9'h000;
                default: scan_in = (step < 20) ? 9'd1 << (step % 9) : $random(pattern_seed);
            endcase
            #1;
            if (scan_out !== 9'd0) begin
                if (outputs_low)
                    $display("  scan_in %h gives scan_out %h", scan_in, scan_out);
                outputs_low = 1'b0;
            end
            @(posedge clk);
            #1;
            if (scan_out !== 9'd0)
                outputs_low = 1'b0;
        end
        scan_in = 9'd0;
        check(outputs_low, "scan outputs low while scan_in moves");
        end_test("scan");
    end
endtask

// SEQUENCE

reg [255:0] selected;

initial begin
    if (!$value$plusargs("test=%s", selected))
        selected = "all";
    if ($value$plusargs("seed=%d", seed))
        $display("seed %0d", seed);
    $display("LANES %0d", LANES);

    full_reset;

    if (selected == "all" || selected == "datapath")
        test_datapath;
    if (selected == "all" || selected == "scan")
        test_scan;
    if (selected == "all" || selected == "apb")
        test_apb;
    if (selected == "all" || selected == "regs")
        test_regs;
    if (selected == "all" || selected == "waits")
        test_waits;
    if (selected == "all" || selected == "handshake")
        test_handshake;
    if (selected == "all" || selected == "capture") begin
        full_reset;
        test_capture;
    end

    if (tests_passed + tests_failed == 0) begin
        $display("no test named %0s", selected);
        $fatal(1, "no test ran");
    end
    $display("%0d checks passed, %0d failed", passes, fails);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (fails != 0)
        $fatal(1, "unit test failed");
    $finish;
end

endmodule
