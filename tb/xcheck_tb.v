`timescale 1ns/1ps

module xcheck_tb;

    localparam RESET_CYCLES = 8;
    localparam WAIT_LIMIT = 200;
    localparam [63:0] PARAM_RESET = 64'h0002_0100_0000_0011;
    localparam [63:0] PARAM_WRITTEN = 64'h0028_1103_0005_0113;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg rc_in_valid = 1'b0;
    reg [63:0] rc_in_data = 64'd0;
    reg rc_in_last = 1'b0;
    reg rc_out_ready = 1'b1;
    reg bm_tvalid = 1'b0;
    reg [63:0] bm_tdata = 64'd0;
    reg bm_tlast = 1'b0;
    reg bm_tuser = 1'b0;
    reg tst_mode = 1'b0;
    reg tst_scan_en = 1'b0;
    reg [15:0] tst_scan_in = 16'd0;
    reg tst_bist_start = 1'b0;
    wire rc_in_ready;
    wire rc_out_valid;
    wire [63:0] rc_out_data;
    wire rc_out_last;
    wire bm_tready;
    wire [15:0] tst_scan_out;
    wire tst_bist_done;
    wire tst_bist_fail;

    woad_tpr dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rc_in_valid    (rc_in_valid),
        .rc_in_ready    (rc_in_ready),
        .rc_in_data     (rc_in_data),
        .rc_in_last     (rc_in_last),
        .rc_out_valid   (rc_out_valid),
        .rc_out_ready   (rc_out_ready),
        .rc_out_data    (rc_out_data),
        .rc_out_last    (rc_out_last),
        .bm_tvalid      (bm_tvalid),
        .bm_tready      (bm_tready),
        .bm_tdata       (bm_tdata),
        .bm_tlast       (bm_tlast),
        .bm_tuser       (bm_tuser),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .tst_scan_in    (tst_scan_in),
        .tst_scan_out   (tst_scan_out),
        .tst_bist_start (tst_bist_start),
        .tst_bist_done  (tst_bist_done),
        .tst_bist_fail  (tst_bist_fail)
    );

    // 943 ps clock
    always begin
        #0.472 clk = 1'b1;
        #0.471 clk = 1'b0;
    end

    integer cycle = 0;
    integer failures = 0;
    integer fall_cycle = 0;
    integer rise_cycle = 1000000;

    always @(posedge clk) cycle <= cycle + 1;

    function known;
        input [63:0] value;
        begin
            known = ((value ^ value) === 64'd0);
        end
    endfunction

    task report;
        input [8*64-1:0] message;
        begin
            failures = failures + 1;
            if (failures <= 20) $display("XCHECK FAIL cycle %0d: %0s", cycle, message);
        end
    endtask

    // the five ports that the interface holds low in reset are checked from its third cycle, the rest once it ends
    always @(negedge clk) begin
        if (cycle >= fall_cycle + 3) begin
            if (!known(rc_in_ready)) report("rc_in_ready unknown");
            if (!known(bm_tready)) report("bm_tready unknown");
            if (!known(rc_out_valid)) report("rc_out_valid unknown");
            if (!known(tst_bist_done)) report("tst_bist_done unknown");
            if (!known(tst_bist_fail)) report("tst_bist_fail unknown");
        end
        if (cycle > rise_cycle) begin
            if (!known(rc_out_last)) report("rc_out_last unknown");
            if (rc_out_valid === 1'b1 && !known(rc_out_data)) report("rc_out_data unknown while rc_out_valid is high");
        end
    end

    // egress sink, rc_out_ready held high
    reg [63:0] response_header = 64'd0;
    reg [63:0] response_data = 64'd0;
    integer response_beats = 0;

    always @(negedge clk) begin
        if (cycle > rise_cycle && rc_out_valid === 1'b1) begin
            if (response_beats % 2 == 0) begin
                response_header = rc_out_data;
            end else begin
                response_data = rc_out_data;
            end
            response_beats = response_beats + 1;
        end
    end

    // called just after a falling edge; ready is registered, so its value now is its value at the next rising edge
    task offer;
        input [63:0] data;
        input last;
        integer waited;
        begin
            rc_in_valid = 1'b1;
            rc_in_data = data;
            rc_in_last = last;
            waited = 0;
            while (rc_in_ready !== 1'b1 && waited < WAIT_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited == WAIT_LIMIT) report("rc_in_ready stayed low");
            @(negedge clk);
            rc_in_valid = 1'b0;
            rc_in_data = 64'd0;
            rc_in_last = 1'b0;
        end
    endtask

    task read_register;
        input [7:0] address;
        input [63:0] expected;
        integer beats;
        integer waited;
        begin
            beats = response_beats;
            offer({8'h03, 48'd0, address}, 1'b1);
            waited = 0;
            while (response_beats < beats + 2 && waited < WAIT_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (response_beats < beats + 2) begin
                report("no configuration response");
            end else begin
                if (response_header !== {8'h83, 48'd0, address}) report("wrong response header");
                if (response_data !== expected) report("wrong register value");
                $display("xcheck: register 0x%02h reads %016h", address, response_data);
            end
        end
    endtask

    initial begin
        // rst_n low for the least reset length, every other input known
        fall_cycle = 0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        rise_cycle = cycle;
        repeat (4) @(negedge clk);

        // a PARAM read, a PARAM write and its read-back, then STATUS
        read_register(8'h01, PARAM_RESET);
        offer({8'h02, 48'd0, 8'h01}, 1'b0);
        offer(PARAM_WRITTEN, 1'b1);
        read_register(8'h01, PARAM_WRITTEN);
        read_register(8'h02, 64'd0);
        repeat (64) @(negedge clk);

        if (failures == 0) begin
            $display("XCHECK PASS: known control outputs for %0d cycles after reset", cycle - rise_cycle);
        end else begin
            $display("XCHECK FAIL: %0d checks failed", failures);
        end
        $finish;
    end

endmodule
