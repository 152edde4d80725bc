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

    // cycles between the last issue of a phase and the first of the next:
    // the last write request leaves the bank 8 cycles after its issue
    localparam [3:0] DRAIN = 4'd8;

    // issue counters
    reg issuing;
    reg draining;
    reg [3:0] drain_count;
    reg set;
    reg [3:0] iteration;
    reg [8:0] word;
    reg [1:0] group;
    reg pass_start;

    wire last_group = (group == LAST_GROUP);
    wire last_word = (word == 9'd511);
    wire phase_end = issuing & last_group & last_word;
    wire final_iteration = (iteration == param_iterations);
    wire pass_end = phase_end & set & final_iteration;

    always @(posedge clk) begin
        if (rst) begin
            issuing <= 1'b0;
            draining <= 1'b0;
            drain_count <= 4'd0;
            set <= 1'b0;
            iteration <= 4'd0;
            word <= 9'd0;
            group <= 2'd0;
            pass_start <= 1'b0;
        end else begin
            pass_start <= run_start;
            if (run_start) begin
                issuing <= 1'b1;
                draining <= 1'b0;
                set <= 1'b0;
                iteration <= 4'd1;
                word <= 9'd0;
                group <= 2'd0;
            end else if (issuing) begin
                if (last_group) begin
                    group <= 2'd0;
                    word <= word + 9'd1;
                end else begin
                    group <= group + 2'd1;
                end
                if (phase_end) begin
                    issuing <= 1'b0;
                    if (~pass_end) begin
                        draining <= 1'b1;
                        drain_count <= DRAIN;
                        set <= ~set;
                        if (set) begin
                            iteration <= iteration + 4'd1;
                        end
                    end
                end
            end else if (draining) begin
                drain_count <= drain_count - 4'd1;
                if (drain_count == 4'd1) begin
                    draining <= 1'b0;
                    issuing <= 1'b1;
                end
            end
        end
    end

    // set-1 offsets: k times (s_f - s_0) and k times -s_0, modulo 512 words,
    // by shift and add over nine cycles in the first set-0 phase
    reg [8:0] k_shift;
    reg [8:0] factor1;
    reg [8:0] factor2;
    reg [8:0] factor_check;
    reg [8:0] offset1;
    reg [8:0] offset2;
    reg [8:0] offset_check;

    always @(posedge clk) begin
        if (run_start) begin
            k_shift <= param_k;
            factor1 <= {3'd0, param_s1} - {3'd0, param_s0};
            factor2 <= {3'd0, param_s2} - {3'd0, param_s0};
            factor_check <= 9'd0 - {3'd0, param_s0};
            offset1 <= 9'd0;
            offset2 <= 9'd0;
            offset_check <= 9'd0;
        end else begin
            k_shift <= {k_shift[7:0], 1'b0};
            factor1 <= {1'b0, factor1[8:1]};
            factor2 <= {1'b0, factor2[8:1]};
            factor_check <= {1'b0, factor_check[8:1]};
            offset1 <= offset1 + (factor1[0] ? k_shift : 9'd0);
            offset2 <= offset2 + (factor2[0] ? k_shift : 9'd0);
            offset_check <= offset_check + (factor_check[0] ? k_shift : 9'd0);
        end
    end

    // step broadcast
    always @(posedge clk) begin
        if (rst) begin
            slot_active <= 3'b000;
            step_valid <= 1'b0;
            step_start <= 1'b0;
            run_done <= 1'b0;
        end else begin
            slot_active <= {param_n == 2'd3, param_n[1], param_n != 2'd0};
            step_valid <= issuing;
            step_start <= pass_start;
            run_done <= pass_end;
        end
    end

    always @(posedge clk) begin
        step_set <= set;
        step_first <= ~set & (iteration == 4'd1);
        step_final <= final_iteration;
        step_group <= group;
        step_word0 <= word;
        step_word1 <= word + (set ? offset1 : 9'd0);
        step_word2 <= word + (set ? offset2 : 9'd0);
        step_check <= word + (set ? offset_check : 9'd0);
    end

endmodule
