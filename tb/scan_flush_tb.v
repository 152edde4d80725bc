`timescale 1ns/10ps

module scan_flush_tb;

    localparam CHAINS = 16;
    localparam MAX_CYCLES = 8192;
    localparam PERIOD_NS = 10;
    localparam RESET_CYCLES = 8;
    localparam PATTERN_BITS = 64;
    localparam TAIL_CYCLES = 64;

    reg         clk;
    reg         rst_n;
    reg         tst_mode;
    reg         tst_scan_en;
    reg  [15:0] tst_scan_in;
    wire [15:0] tst_scan_out;
    wire        rc_in_ready;
    wire        rc_out_valid;
    wire        rc_out_last;
    wire [63:0] rc_out_data;
    wire        bm_tready;
    wire        tst_bist_done;
    wire        tst_bist_fail;

    woad_tpr dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rc_in_valid    (1'b0),
        .rc_in_ready    (rc_in_ready),
        .rc_in_last     (1'b0),
        .rc_in_data     (64'd0),
        .rc_out_valid   (rc_out_valid),
        .rc_out_ready   (1'b0),
        .rc_out_last    (rc_out_last),
        .rc_out_data    (rc_out_data),
        .bm_tvalid      (1'b0),
        .bm_tready      (bm_tready),
        .bm_tlast       (1'b0),
        .bm_tuser       (1'b0),
        .bm_tdata       (64'd0),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .tst_scan_in    (tst_scan_in),
        .tst_scan_out   (tst_scan_out),
        .tst_bist_start (1'b0),
        .tst_bist_done  (tst_bist_done),
        .tst_bist_fail  (tst_bist_fail)
    );

    // expected figures from the chain report, given as plusargs
    integer length_expected [0:CHAINS-1];
    integer inversion_expected [0:CHAINS-1];
    integer length_seen;
    integer inversion_seen;
    integer longest;
    integer cycles;
    integer chain;
    integer cycle;
    integer failures;
    integer matched;
    integer value;
    integer last_unknown;
    integer changes;
    reg [8*32-1:0] name;

    // bit c of each word is chain c in that cycle
    reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];

    always begin
        clk = 1'b0;
        #(PERIOD_NS / 2.0);
        clk = 1'b1;
        #(PERIOD_NS / 2.0);
    end

    // 0011 repeated, then the chain's own 32-bit marker, then zeros, so only the true delay and
    // the true chain match, and the flops toggle only while the pattern passes
    function pattern_bit;
        input integer c;
        input integer t;
        reg [31:0] marker;
        begin
            marker = 32'h1234_5679 + c * 32'h9E37_79B9;
            if (t < 32) begin
                pattern_bit = (t % 4) >= 2;
            end else if (t < PATTERN_BITS) begin
                pattern_bit = marker[t - 32];
            end else begin
                pattern_bit = 1'b0;
            end
        end
    endfunction

    // first delay at which the output repeats the input, with one fixed inversion, to the end of the run
    task find_delay;
        input integer c;
        output integer found_delay;
        output integer found_inversion;
        integer d;
        integer t;
        integer p;
        integer ok;
        begin
            found_delay = -1;
            found_inversion = -1;
            for (d = 0; d <= cycles - PATTERN_BITS && found_delay < 0; d = d + 1) begin
                for (p = 0; p < 2 && found_delay < 0; p = p + 1) begin
                    ok = 1;
                    for (t = d; t < cycles && ok; t = t + 1) begin
                        if (seen[t][c] !== (sent[t - d][c] ^ p[0])) begin
                            ok = 0;
                        end
                    end
                    if (ok) begin
                        found_delay = d;
                        found_inversion = p;
                    end
                end
            end
        end
    endtask

    initial begin
        failures = 0;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(name, "length%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("SCAN FLUSH FAIL: no +length%0d", chain);
                $finish;
            end
            length_expected[chain] = value;
            $sformat(name, "inversion%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("SCAN FLUSH FAIL: no +inversion%0d", chain);
                $finish;
            end
            inversion_expected[chain] = value;
            if (length_expected[chain] > longest) begin
                longest = length_expected[chain];
            end
        end
        cycles = longest + PATTERN_BITS + TAIL_CYCLES;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FLUSH FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $finish;
        end

        // shift mode throughout; reset is given and released, since it enters only the functional D path
        rst_n = 1'b0;
        tst_mode = 1'b1;
        tst_scan_en = 1'b1;
        tst_scan_in = 16'd0;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            seen[cycle] = tst_scan_out;
            if (cycle == RESET_CYCLES) begin
                rst_n = 1'b1;
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                tst_scan_in[chain] = pattern_bit(chain, cycle);
            end
            sent[cycle] = tst_scan_in;
        end
        // seen[t] is sampled before the edge that takes sent[t], so a chain of N flops shows sent[t] at seen[t + N]

        $display("shifted %0d cycles at %0d ns, longest chain expected %0d", cycles, PERIOD_NS, longest);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            find_delay(chain, length_seen, inversion_seen);
            matched = (length_seen == length_expected[chain]) && (inversion_seen == inversion_expected[chain]);
            if (!matched) begin
                failures = failures + 1;
            end
            if (length_seen < 0) begin
                $display("chain %2d: length seen none, expected %0d; parity seen none, expected %0s; FAIL",
                         chain, length_expected[chain], inversion_expected[chain] ? "odd" : "even");
                // a cut chain shows its unloaded flops, then the constant behind the cut
                last_unknown = -1;
                changes = 0;
                for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                    if (seen[cycle][chain] === 1'bx) begin
                        last_unknown = cycle;
                    end else if (cycle > 0 && seen[cycle - 1][chain] !== 1'bx && seen[cycle][chain] !== seen[cycle - 1][chain]) begin
                        changes = changes + 1;
                    end
                end
                if (changes == 0) begin
                    $display("chain %2d: output unknown to cycle %0d, then constant: a cut at about flop %0d of %0d from the scan input",
                             chain, last_unknown, length_expected[chain] - last_unknown - 1, length_expected[chain]);
                end else begin
                    $display("chain %2d: output unknown to cycle %0d, then %0d changes that match no delay",
                             chain, last_unknown, changes);
                end
            end else begin
                $display("chain %2d: length seen %0d, expected %0d; parity seen %0s, expected %0s; %0s",
                         chain, length_seen, length_expected[chain], inversion_seen ? "odd" : "even",
                         inversion_expected[chain] ? "odd" : "even", matched ? "PASS" : "FAIL");
            end
        end
        if (failures == 0) begin
            $display("SCAN FLUSH PASS");
        end else begin
            $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule

// the kit's scan flop switches QN in the same instant as its clock, so flops later on the zero-delay
// clock tree would take the new value; 50 ps on QN orders every edge before any data change
module scan_flush_SDFHx1 (QN, D, SE, SI, CLK);
    output QN;
    input D, SE, SI, CLK;
    wire qn_cell;
    SDFHx1_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = qn_cell;
endmodule

module scan_flush_SDFHx2 (QN, D, SE, SI, CLK);
    output QN;
    input D, SE, SI, CLK;
    wire qn_cell;
    SDFHx2_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = qn_cell;
endmodule

module scan_flush_SDFHx3 (QN, D, SE, SI, CLK);
    output QN;
    input D, SE, SI, CLK;
    wire qn_cell;
    SDFHx3_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = qn_cell;
endmodule

module scan_flush_SDFHx4 (QN, D, SE, SI, CLK);
    output QN;
    input D, SE, SI, CLK;
    wire qn_cell;
    SDFHx4_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = qn_cell;
endmodule
