module tpr_cfg #(
    parameter LANES = 32
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         tst_scan_en,

    input  wire         tst_bist_start,
    output reg          tst_bist_done,
    output reg          tst_bist_fail,

    input  wire         llr_start,
    input  wire [1:0]   llr_start_slot,
    input  wire         llr_end,
    input  wire [1:0]   llr_end_slot,
    input  wire         llr_end_ok,
    input  wire         cfg_wr_valid,
    input  wire [7:0]   cfg_wr_addr,
    input  wire [63:0]  cfg_wr_data,
    input  wire         cfg_rd_valid,
    input  wire [7:0]   cfg_rd_addr,
    input  wire         bist_request,
    input  wire         err_bad_packet,
    input  wire         err_llr_length,

    output reg  [2:0]   state,
    output reg  [1:0]   param_n,
    output reg          bist_pending,
    output wire         resp_busy,

    input  wire         syn_first,
    input  wire         syn_held0,
    input  wire         syn_loaded,
    input  wire         err_syn,
    output wire         bm_enable,
    output wire         syn_clear,

    output reg  [3:0]   param_iterations,
    output reg  [1:0]   param_beta,
    output reg  [8:0]   param_k,
    output reg  [5:0]   param_s0,
    output reg  [5:0]   param_s1,
    output reg  [5:0]   param_s2,
    output reg          run_start,
    output reg          pass_end,
    input  wire         run_done,
    input  wire         drain_done,

    output reg          bist_start,
    input  wire         bist_done,
    input  wire         bist_busy,
    input  wire [18:0]  bist_fail,
    input  wire [151:0] bist_first_row,

    output reg          resp_valid,
    output wire [63:0]  resp_header,
    output wire [63:0]  resp_data,
    input  wire         resp_taken
);

    localparam IDLE = 3'd0;
    localparam LOADING = 3'd1;
    localparam RUNNING = 3'd2;
    localparam DRAINING = 3'd3;
    localparam BIST = 3'd4;

    localparam ADDRESS_ID = 8'h00;
    localparam ADDRESS_PARAM = 8'h01;
    localparam ADDRESS_STATUS = 8'h02;
    localparam ADDRESS_ERRORS = 8'h03;
    localparam ADDRESS_BIST_FAIL = 8'h04;
    localparam ADDRESS_BIST_RESULT0 = 8'h10;
    localparam ADDRESS_BIST_RESULT1 = 8'h11;
    localparam ADDRESS_BIST_RESULT2 = 8'h12;
    localparam ADDRESS_BIST_RESULT3 = 8'h13;

    localparam MACROS = 19;
    localparam [7:0] LANE_COUNT = LANES;

    // bist requests. the pin's first register has no other load, so that it
    // can be placed at the pin on the south edge, away from this unit
    reg start_sample;
    reg start_pin;
    reg start_pin_last;

    always @(posedge clk) begin
        start_sample <= tst_bist_start;
        start_pin <= start_sample;
        start_pin_last <= start_pin;
    end

    wire pin_request = start_pin & ~start_pin_last;
    wire request = bist_request | pin_request;

    // the collars' fail bits are read one cycle after done, when the last
    // compare has certainly reached them
    reg bist_finish;

    always @(posedge clk) begin
        if (rst) begin
            bist_finish <= 1'b0;
        end else begin
            bist_finish <= bist_done;
        end
    end

    // parameter writes
    wire [1:0] write_n = cfg_wr_data[1:0];
    wire [3:0] write_iterations = cfg_wr_data[7:4];
    wire [5:0] write_s0 = cfg_wr_data[37:32];
    wire [5:0] write_s1 = cfg_wr_data[45:40];
    wire [5:0] write_s2 = cfg_wr_data[53:48];

    wire sectors_distinct = ((write_n == 2'd1) | (write_s0 != write_s1)) & ((write_n != 2'd3) | ((write_s0 != write_s2) & (write_s1 != write_s2)));
    wire param_good = (write_n != 2'd0) & (write_iterations != 4'd0) & sectors_distinct;
    wire param_write = cfg_wr_valid & (cfg_wr_addr == ADDRESS_PARAM);
    wire param_update = param_write & param_good;
    wire errors_write = cfg_wr_valid & (cfg_wr_addr == ADDRESS_ERRORS);
    wire write_bad = cfg_wr_valid & ~param_update & ~errors_write;

    always @(posedge clk) begin
        if (rst) begin
            param_n <= 2'd1;
            param_iterations <= 4'd1;
            param_beta <= 2'd0;
            param_k <= 9'd0;
            param_s0 <= 6'd0;
            param_s1 <= 6'd1;
            param_s2 <= 6'd2;
        end else if (param_update) begin
            param_n <= write_n;
            param_iterations <= write_iterations;
            param_beta <= cfg_wr_data[9:8];
            param_k <= cfg_wr_data[24:16];
            param_s0 <= write_s0;
            param_s1 <= write_s1;
            param_s2 <= write_s2;
        end
    end

    // slot loaded flags. a packet in progress has cleared its own slot's
    // flag at its header, so all flags set means no packet in progress.
    reg [2:0] slot_loaded;
    reg [2:0] slot_loaded_next;

    wire [2:0] active_slots = {param_n == 2'd3, param_n != 2'd1, 1'b1};
    wire       drain_go = (state == DRAINING) & drain_done;

    always @(*) begin
        slot_loaded_next = slot_loaded;
        if (llr_end & llr_end_ok) begin
            slot_loaded_next = slot_loaded_next | (3'd1 << llr_end_slot);
        end
        if (llr_start) begin
            slot_loaded_next = slot_loaded_next & ~(3'd1 << llr_start_slot);
        end
        if (param_update | drain_go) begin
            slot_loaded_next = 3'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            slot_loaded <= 3'd0;
        end else begin
            slot_loaded <= slot_loaded_next;
        end
    end

    // engine state
    wire all_loaded = syn_loaded & ((slot_loaded_next & active_slots) == active_slots);
    wire run_go = (state == LOADING) & all_loaded;

    // in idle a pending request wins over the syndrome port, whose ready has
    // already fallen; the ingress holds llr headers while a request is pending
    wire bist_go = (state == IDLE) & bist_pending & ~syn_first & ~bist_busy;
    wire load_go = (state == IDLE) & ~bist_go & (llr_start | syn_first);
    wire bist_end = (state == BIST) & bist_finish;

    reg [2:0] state_next;

    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (bist_go) begin
                    state_next = BIST;
                end else if (load_go) begin
                    state_next = LOADING;
                end
            end
            LOADING: begin
                if (run_go) begin
                    state_next = RUNNING;
                end
            end
            RUNNING: begin
                if (run_done) begin
                    state_next = DRAINING;
                end
            end
            DRAINING: begin
                if (drain_done) begin
                    state_next = IDLE;
                end
            end
            BIST: begin
                if (bist_finish) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    wire pending_next = request | (bist_pending & ~bist_go);

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            bist_pending <= 1'b0;
            run_start <= 1'b0;
            pass_end <= 1'b0;
            bist_start <= 1'b0;
        end else begin
            state <= state_next;
            bist_pending <= pending_next;
            run_start <= run_go;
            pass_end <= drain_go;
            bist_start <= bist_go;
        end
    end

    // bm_enable is the level of the next cycle, which tpr_bm_rx registers
    // into bm_tready. it stays high from LOADING into RUNNING because
    // syn_loaded already holds ready low there, and so keeps the parameter
    // checks out of this path.
    reg bm_enable_next;

    always @(*) begin
        case (state)
            IDLE: begin
                bm_enable_next = ~bist_go & (load_go | ~pending_next);
            end
            LOADING: begin
                bm_enable_next = 1'b1;
            end
            DRAINING: begin
                bm_enable_next = drain_done & ~pending_next;
            end
            BIST: begin
                bm_enable_next = bist_finish & ~pending_next;
            end
            default: begin
                bm_enable_next = 1'b0;
            end
        endcase
    end

    assign bm_enable = bm_enable_next;
    assign syn_clear = drain_go | bist_go;

    // bist pins; a request during a run keeps done low through the next run
    always @(posedge clk) begin
        if (rst) begin
            tst_bist_done <= 1'b0;
            tst_bist_fail <= 1'b0;
        end else if (request) begin
            tst_bist_done <= 1'b0;
            tst_bist_fail <= 1'b0;
        end else if (bist_end & ~bist_pending) begin
            tst_bist_done <= 1'b1;
            tst_bist_fail <= |bist_fail;
        end
    end

    // bist results, macro i at bits 9i+8:9i: fail bit, then first failing row
    wire [9*MACROS-1:0] bist_result;
    wire [MACROS-1:0]   result_fail;
    wire                result_load = rst | bist_end;

    genvar group;
    genvar member;
    generate
        for (group = 0; group < (MACROS + 2) / 3; group = group + 1) begin : result_group
            wire gated_clk;

            tpr_icg u_icg (
                .clk         (clk),
                .enable      (result_load),
                .test_enable (tst_scan_en),
                .gated_clk   (gated_clk)
            );

            for (member = 0; member < 3; member = member + 1) begin : result_member
                if (3 * group + member < MACROS) begin : present
                    reg [8:0] value;

                    always @(posedge gated_clk) begin
                        if (rst) begin
                            value <= 9'd0;
                        end else begin
                            value <= {bist_fail[3*group+member], bist_first_row[8*(3*group+member) +: 8]};
                        end
                    end

                    assign bist_result[9*(3*group+member) +: 9] = value;
                    assign result_fail[3*group+member] = value[8];
                end
            end
        end
    endgenerate

    // error counters, each saturating; a write of ERRORS clears all three
    reg [15:0] bad_count;
    reg [15:0] length_count;
    reg [15:0] syndrome_count;

    wire read_mapped;
    wire read_bad = cfg_rd_valid & ~read_mapped;
    wire bad_increment = err_bad_packet | write_bad | read_bad;

    always @(posedge clk) begin
        if (rst) begin
            bad_count <= 16'd0;
        end else if (errors_write) begin
            bad_count <= 16'd0;
        end else if (bad_increment & ~&bad_count) begin
            bad_count <= bad_count + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            length_count <= 16'd0;
        end else if (errors_write) begin
            length_count <= {15'd0, err_llr_length};
        end else if (err_llr_length & ~&length_count) begin
            length_count <= length_count + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            syndrome_count <= 16'd0;
        end else if (errors_write) begin
            syndrome_count <= {15'd0, err_syn};
        end else if (err_syn & ~&syndrome_count) begin
            syndrome_count <= syndrome_count + 16'd1;
        end
    end

    // register read
    wire [215:0] result_words = {45'd0, bist_result};

    reg [63:0] read_value;
    reg        read_found;

    always @(*) begin
        read_value = 64'd0;
        read_found = 1'b1;
        case (cfg_rd_addr)
            ADDRESS_ID: begin
                read_value[7:0] = LANE_COUNT;
                read_value[15:8] = 8'h01;
                read_value[31:16] = 16'h7470;
            end
            ADDRESS_PARAM: begin
                read_value[1:0] = param_n;
                read_value[7:4] = param_iterations;
                read_value[9:8] = param_beta;
                read_value[24:16] = param_k;
                read_value[37:32] = param_s0;
                read_value[45:40] = param_s1;
                read_value[53:48] = param_s2;
            end
            ADDRESS_STATUS: begin
                read_value[2:0] = state;
                read_value[6:4] = slot_loaded;
                read_value[8] = syn_held0;
                read_value[9] = syn_loaded;
                read_value[12] = bist_pending;
                read_value[16] = tst_bist_done;
                read_value[17] = tst_bist_fail;
            end
            ADDRESS_ERRORS: begin
                read_value[15:0] = bad_count;
                read_value[31:16] = length_count;
                read_value[47:32] = syndrome_count;
            end
            ADDRESS_BIST_FAIL: begin
                read_value[MACROS-1:0] = result_fail;
            end
            ADDRESS_BIST_RESULT0: begin
                read_value[53:0] = result_words[53:0];
            end
            ADDRESS_BIST_RESULT1: begin
                read_value[53:0] = result_words[107:54];
            end
            ADDRESS_BIST_RESULT2: begin
                read_value[53:0] = result_words[161:108];
            end
            ADDRESS_BIST_RESULT3: begin
                read_value[53:0] = result_words[215:162];
            end
            default: begin
                read_found = 1'b0;
            end
        endcase
    end

    assign read_mapped = read_found;

    // response to tpr_egress
    reg [7:0] resp_address;
    reg       resp_error;

    wire resp_load = rst | cfg_rd_valid;

    always @(posedge clk) begin
        if (rst) begin
            resp_valid <= 1'b0;
        end else if (cfg_rd_valid) begin
            resp_valid <= 1'b1;
        end else if (resp_taken) begin
            resp_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (cfg_rd_valid) begin
            resp_address <= cfg_rd_addr;
            resp_error <= ~read_found;
        end
    end

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : response
            wire gated_clk;

            tpr_icg u_icg (
                .clk         (clk),
                .enable      (resp_load),
                .test_enable (tst_scan_en),
                .gated_clk   (gated_clk)
            );

            reg [31:0] data;

            always @(posedge gated_clk) begin
                data <= read_value[32*half +: 32];
            end

            assign resp_data[32*half +: 32] = data;
        end
    endgenerate

    assign resp_header = {8'h83, 47'd0, resp_error, resp_address};
    assign resp_busy = resp_valid;

endmodule
