module tpr_seq #(
    parameter LANES = 32
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       run_start,
    input  wire [1:0] param_n,
    input  wire [3:0] param_iterations,
    input  wire [8:0] param_k,
    input  wire [5:0] param_s0,
    input  wire [5:0] param_s1,
    input  wire [5:0] param_s2,
    output reg  [2:0] slot_active,
    output reg        step_valid,
    output reg        step_start,
    output reg        step_set,
    output reg        step_first,
    output reg        step_final,
    output reg  [1:0] step_group,
    output reg  [8:0] step_word0,
    output reg  [8:0] step_word1,
    output reg  [8:0] step_word2,
    output reg  [8:0] step_check,
    output reg        run_done
);

    localparam GROUPS = 64 / LANES;
    localparam [1:0] LAST_GROUP = (GROUPS == 4) ? 2'd3 : ((GROUPS == 2) ? 2'd1 : 2'd0);

    // a write request leaves the bank 8 cycles after the issue of its word's
    // last group. with two or four groups a word, the set-0 start word keeps
    // the last writes of each phase out of the first reads of the next, so
    // phases follow without a gap. with one group a read and a write of one
    // macro can meet in a cycle, so every phase change waits 8 cycles.
    localparam [3:0] DRAIN = (GROUPS == 1) ? 4'd8 : 4'd0;
    localparam [8:0] WINDOW = (GROUPS == 4) ? 9'd2 : 9'd4;
    localparam [8:0] WINDOW_HIGH = 9'd0 - WINDOW;

    // set-1 offsets k (s_f - s_0) and -k s_0 modulo 512 words. the
    // parameters are fixed for at least a whole LLR packet before run_start
    reg [8:0] offset1;
    reg [8:0] offset2;
    reg [8:0] offset_check;

    always @(posedge clk) begin
        offset1 <= param_k * ({3'd0, param_s1} - {3'd0, param_s0});
        offset2 <= param_k * ({3'd0, param_s2} - {3'd0, param_s0});
        offset_check <= param_k * (9'd0 - {3'd0, param_s0});
    end

    // set-0 start word: the first of 0, 128 and 256 with neither offset 1 to
    // WINDOW words on either side of it. an offset excludes at most one
    // candidate, and slot 0's offset is 0, so one always remains
    wire [8:0] distance1 [0:2];
    wire [8:0] distance2 [0:2];
    wire [2:0] excluded;

    genvar candidate;
    generate
        for (candidate = 0; candidate < 3; candidate = candidate + 1) begin : g_candidate
            localparam [8:0] BASE = candidate * 128;
            assign distance1[candidate] = BASE - offset1;
            assign distance2[candidate] = BASE - offset2;
            assign excluded[candidate] = ((distance1[candidate] != 9'd0) & ((distance1[candidate] <= WINDOW) | (distance1[candidate] >= WINDOW_HIGH)))
                                       | ((distance2[candidate] != 9'd0) & ((distance2[candidate] <= WINDOW) | (distance2[candidate] >= WINDOW_HIGH)));
        end
    endgenerate

    reg [8:0] start_word;

    always @(posedge clk) begin
        if (GROUPS == 1) begin
            start_word <= 9'd0;
        end else if (~excluded[0]) begin
            start_word <= 9'd0;
        end else if (~excluded[1]) begin
            start_word <= 9'd128;
        end else begin
            start_word <= 9'd256;
        end
    end

    // issue counters; between passes they rest at the first issue of a pass,
    // so the cycle of run_start is that issue
    reg issuing;
    reg set;
    reg [3:0] iteration;
    reg [8:0] word;
    reg [1:0] group;
    reg pass_start;

    wire issue = issuing | run_start;
    wire last_group = (group == LAST_GROUP);
    wire last_word = (word == 9'd511);
    wire phase_end = issue & last_group & last_word;
    wire final_iteration = (iteration == param_iterations);
    wire pass_end = phase_end & set & final_iteration;
    wire drain_start = phase_end & ~pass_end & (DRAIN != 4'd0);
    wire drain_over;

    always @(posedge clk) begin
        if (rst) begin
            issuing <= 1'b0;
            set <= 1'b0;
            iteration <= 4'd1;
            word <= 9'd0;
            group <= 2'd0;
            pass_start <= 1'b0;
        end else begin
            pass_start <= run_start;
            if (issue) begin
                if (last_group) begin
                    group <= 2'd0;
                    word <= word + 9'd1;
                end else begin
                    group <= group + 2'd1;
                end
                if (pass_end) begin
                    issuing <= 1'b0;
                    set <= 1'b0;
                    iteration <= 4'd1;
                end else begin
                    issuing <= ~drain_start;
                    if (phase_end) begin
                        set <= ~set;
                        if (set) begin
                            iteration <= iteration + 4'd1;
                        end
                    end
                end
            end else if (drain_over) begin
                issuing <= 1'b1;
            end
        end
    end

    generate
        if (DRAIN != 4'd0) begin : g_drain
            reg draining;
            reg [3:0] drain_count;

            always @(posedge clk) begin
                if (rst) begin
                    draining <= 1'b0;
                    drain_count <= 4'd0;
                end else if (drain_start) begin
                    draining <= 1'b1;
                    drain_count <= DRAIN;
                end else if (draining) begin
                    drain_count <= drain_count - 4'd1;
                    if (drain_count == 4'd1) begin
                        draining <= 1'b0;
                    end
                end
            end

            assign drain_over = draining & (drain_count == 4'd1);
        end else begin : g_no_drain
            assign drain_over = 1'b0;
        end
    endgenerate

    // step broadcast; set 0 runs from the start word, set 1 in slot 0's
    // natural order
    wire [8:0] base0 = set ? 9'd0 : start_word;
    wire [8:0] base1 = set ? offset1 : start_word;
    wire [8:0] base2 = set ? offset2 : start_word;
    wire [8:0] base_check = set ? offset_check : start_word;

    always @(posedge clk) begin
        if (rst) begin
            slot_active <= 3'b000;
            step_valid <= 1'b0;
            step_start <= 1'b0;
            run_done <= 1'b0;
        end else begin
            slot_active <= {param_n == 2'd3, param_n[1], param_n != 2'd0};
            step_valid <= issue;
            step_start <= pass_start;
            run_done <= pass_end;
        end
    end

    always @(posedge clk) begin
        step_set <= set;
        step_first <= ~set & (iteration == 4'd1);
        step_final <= final_iteration;
        step_group <= group;
        step_word0 <= word + base0;
        step_word1 <= word + base1;
        step_word2 <= word + base2;
        step_check <= word + base_check;
    end

endmodule
