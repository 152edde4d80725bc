module tpr_bank #(
    parameter LANES = 32,
    parameter SLOT = 0
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 tst_mode,
    input  wire                 tst_scan_en,
    input  wire                 slot_active,
    input  wire                 step_valid,
    input  wire                 step_start,
    input  wire                 step_set,
    input  wire                 step_first,
    input  wire                 step_final,
    input  wire [1:0]           step_group,
    input  wire [8:0]           step_word,
    input  wire                 llr_valid,
    input  wire [1:0]           llr_slot,
    input  wire [10:0]          llr_beat,
    input  wire [63:0]          llr_data,
    output reg                  v2c_valid,
    output wire [LANES*5-1:0]   v2c,
    input  wire [LANES*4-1:0]   c2v,
    input  wire                 credit,
    output reg                  prior_valid,
    output wire [63:0]          prior_data,
    input  wire                 bist_active,
    input  wire                 bist_clear,
    input  wire                 bist_valid,
    input  wire                 bist_we,
    input  wire [7:0]           bist_row,
    input  wire                 bist_invert,
    input  wire                 bist_checker,
    output wire [5:0]           bist_fail,
    output wire [47:0]          bist_first_row
);

    localparam GROUPS = 64 / LANES;
    localparam [1:0] LAST_GROUP = (GROUPS == 4) ? 2'd3 : ((GROUPS == 2) ? 2'd1 : 2'd0);
    localparam GROUP_BITS = 4 * LANES;
    localparam V_BITS = 5 * LANES;
    localparam V_GATES = (V_BITS + 31) / 32;
    localparam C_BITS = 4 * LANES;
    localparam C_GATES = (C_BITS + 31) / 32;

    // slot 0 sends its priors while its set-1 writes are still under way
    localparam TRAIL = (SLOT == 0);

    // at 16 lanes a lane group is one prior beat, so slot 0 forms the beats of
    // its first word from X2 rather than waiting to read the written word
    localparam DIRECT = TRAIL & (GROUPS == 4);

    // bist broadcast, registered once before the collars
    reg b_active;
    reg b_clear;
    reg b_valid;
    reg b_we;
    reg [7:0] b_row;
    reg b_invert;
    reg b_checker;

    always @(posedge clk) begin
        if (rst) begin
            b_active <= 1'b0;
            b_clear <= 1'b0;
            b_valid <= 1'b0;
            b_we <= 1'b0;
        end else begin
            b_active <= bist_active;
            b_clear <= bist_clear;
            b_valid <= bist_valid;
            b_we <= bist_we;
        end
    end

    always @(posedge clk) begin
        b_row <= bist_row;
        b_invert <= bist_invert;
        b_checker <= bist_checker;
    end

    // step from the sequencer
    reg s_valid;
    reg s_start;
    reg s_set;
    reg s_first;
    reg s_final;
    reg [1:0] s_group;
    reg [8:0] s_word;

    always @(posedge clk) begin
        if (rst) begin
            s_valid <= 1'b0;
            s_start <= 1'b0;
        end else begin
            s_valid <= step_valid & slot_active;
            s_start <= step_start;
        end
    end

    always @(posedge clk) begin
        s_set <= step_set;
        s_first <= step_first;
        s_final <= step_final;
        s_group <= step_group;
        s_word <= step_word;
    end

    // step pipeline from issue (stage 0) to write (stage 8)
    reg [8:1] p_valid;
    reg [8:1] p_set;
    reg [3:1] p_first;
    reg [8:1] p_final;
    reg [1:0] p_group [1:8];
    reg [8:0] p_word [1:8];

    always @(posedge clk) begin
        if (rst) begin
            p_valid <= 8'd0;
        end else begin
            p_valid <= {p_valid[7:1], s_valid};
        end
    end

    integer stage;

    always @(posedge clk) begin
        p_set <= {p_set[7:1], s_set};
        p_first <= {p_first[2:1], s_first};
        p_final <= {p_final[7:1], s_final};
        p_group[1] <= s_group;
        p_word[1] <= s_word;
        for (stage = 2; stage <= 8; stage = stage + 1) begin
            p_group[stage] <= p_group[stage - 1];
            p_word[stage] <= p_word[stage - 1];
        end
    end

    // llr beats from the ingress
    reg l_hit;
    reg [10:0] l_beat;
    wire [63:0] l_data;

    always @(posedge clk) begin
        if (rst) begin
            l_hit <= 1'b0;
        end else begin
            l_hit <= llr_valid & (llr_slot == SLOT);
        end
    end

    always @(posedge clk) begin
        l_beat <= llr_beat;
    end

    wire l_enable = (llr_valid & (llr_slot == SLOT)) | b_active | rst;

    genvar chunk;
    generate
        for (chunk = 0; chunk < 2; chunk = chunk + 1) begin : g_llr_in
            wire gated_clk;
            reg [31:0] data;

            tpr_icg u_icg (
                .clk         (clk),
                .enable      (l_enable),
                .test_enable (tst_scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= llr_data[chunk * 32 +: 32];
            end

            assign l_data[chunk * 32 +: 32] = data;
        end
    endgenerate

    // access requests
    wire s_issue = s_valid & (s_group == 2'd0);
    wire w_valid = p_valid[8];
    wire w_set = p_set[8];
    wire [1:0] w_group = p_group[8];
    wire [8:0] w_word = p_word[8];
    wire w_request = w_valid & (w_group == LAST_GROUP);
    wire [3:0] w_onehot = 4'b0001 << w_group;
    wire [GROUPS-1:0] w_load = w_valid ? w_onehot[GROUPS-1:0] : {GROUPS{1'b0}};
    wire [3:0] l_load = l_hit ? (4'b0001 << l_beat[1:0]) : 4'b0000;
    wire l_request = l_hit & (l_beat[1:0] == 2'd3);

    wire e_read;
    reg [9:0] e_word;

    wire [1:0] llr_ce;
    wire [1:0] llr_we;
    wire [7:0] llr_addr [0:1];
    wire [3:0] llr_load [0:1];
    wire [1:0] m0_ce;
    wire [1:0] m0_we;
    wire [7:0] m0_addr [0:1];
    wire [GROUPS-1:0] m0_load [0:1];
    wire [1:0] m1_ce;
    wire [1:0] m1_we;
    wire [7:0] m1_addr [0:1];
    wire [GROUPS-1:0] m1_load [0:1];

    genvar macro;
    generate
        for (macro = 0; macro < 2; macro = macro + 1) begin : g_request
            wire s_here = s_issue & (s_word[0] == macro);
            wire w_here = w_valid & (w_word[0] == macro);
            wire l_here = l_hit & (l_beat[2] == macro);
            wire e_here = e_read & (e_word[0] == macro);

            wire m0_read = s_here & s_set;
            wire m1_read = s_here & ~s_set & ~s_first;
            wire m0_gather = w_here & ~w_set;
            wire m1_gather = w_here & w_set;
            wire m0_write = m0_gather & w_request;
            wire m1_write = m1_gather & w_request;

            assign llr_ce[macro] = s_here | (l_here & l_request);
            assign llr_we[macro] = l_here & l_request;
            assign llr_addr[macro] = l_hit ? l_beat[10:3] : s_word[8:1];
            assign llr_load[macro] = l_here ? l_load : 4'b0000;

            assign m0_ce[macro] = m0_read | m0_write | e_here;
            assign m0_we[macro] = m0_write;
            assign m0_addr[macro] = m0_write ? w_word[8:1] : (m0_read ? s_word[8:1] : e_word[8:1]);
            assign m0_load[macro] = m0_gather ? w_load : {GROUPS{1'b0}};

            assign m1_ce[macro] = m1_read | m1_write | e_here;
            assign m1_we[macro] = m1_write;
            assign m1_addr[macro] = m1_write ? w_word[8:1] : (m1_read ? s_word[8:1] : e_word[8:1]);
            assign m1_load[macro] = m1_gather ? w_load : {GROUPS{1'b0}};
        end
    endgenerate

    // collars: macros 6b+0 to 6b+5
    wire [255:0] llr_rd [0:1];
    wire [255:0] m0_rd [0:1];
    wire [255:0] m1_rd [0:1];
    wire [C_BITS-1:0] x2;

    tpr_collar #(.GROUPS(4)) u_llr0 (
        .clk            (clk),
        .rst            (rst),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .func_ce        (llr_ce[0]),
        .func_we        (llr_we[0]),
        .func_addr      (llr_addr[0]),
        .func_wd_load   (llr_load[0]),
        .func_wd_group  (l_data),
        .bist_active    (b_active),
        .bist_clear     (b_clear),
        .bist_valid     (b_valid),
        .bist_we        (b_we),
        .bist_row       (b_row),
        .bist_invert    (b_invert),
        .bist_checker   (b_checker),
        .rd_data        (llr_rd[0]),
        .bist_fail      (bist_fail[0]),
        .bist_first_row (bist_first_row[7:0])
    );

    tpr_collar #(.GROUPS(4)) u_llr1 (
        .clk            (clk),
        .rst            (rst),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .func_ce        (llr_ce[1]),
        .func_we        (llr_we[1]),
        .func_addr      (llr_addr[1]),
        .func_wd_load   (llr_load[1]),
        .func_wd_group  (l_data),
        .bist_active    (b_active),
        .bist_clear     (b_clear),
        .bist_valid     (b_valid),
        .bist_we        (b_we),
        .bist_row       (b_row),
        .bist_invert    (b_invert),
        .bist_checker   (b_checker),
        .rd_data        (llr_rd[1]),
        .bist_fail      (bist_fail[1]),
        .bist_first_row (bist_first_row[15:8])
    );

    tpr_collar #(.GROUPS(GROUPS)) u_m0_0 (
        .clk            (clk),
        .rst            (rst),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .func_ce        (m0_ce[0]),
        .func_we        (m0_we[0]),
        .func_addr      (m0_addr[0]),
        .func_wd_load   (m0_load[0]),
        .func_wd_group  (x2),
        .bist_active    (b_active),
        .bist_clear     (b_clear),
        .bist_valid     (b_valid),
        .bist_we        (b_we),
        .bist_row       (b_row),
        .bist_invert    (b_invert),
        .bist_checker   (b_checker),
        .rd_data        (m0_rd[0]),
        .bist_fail      (bist_fail[2]),
        .bist_first_row (bist_first_row[23:16])
    );

    tpr_collar #(.GROUPS(GROUPS)) u_m0_1 (
        .clk            (clk),
        .rst            (rst),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .func_ce        (m0_ce[1]),
        .func_we        (m0_we[1]),
        .func_addr      (m0_addr[1]),
        .func_wd_load   (m0_load[1]),
        .func_wd_group  (x2),
        .bist_active    (b_active),
        .bist_clear     (b_clear),
        .bist_valid     (b_valid),
        .bist_we        (b_we),
        .bist_row       (b_row),
        .bist_invert    (b_invert),
        .bist_checker   (b_checker),
        .rd_data        (m0_rd[1]),
        .bist_fail      (bist_fail[3]),
        .bist_first_row (bist_first_row[31:24])
    );

    tpr_collar #(.GROUPS(GROUPS)) u_m1_0 (
        .clk            (clk),
        .rst            (rst),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .func_ce        (m1_ce[0]),
        .func_we        (m1_we[0]),
        .func_addr      (m1_addr[0]),
        .func_wd_load   (m1_load[0]),
        .func_wd_group  (x2),
        .bist_active    (b_active),
        .bist_clear     (b_clear),
        .bist_valid     (b_valid),
        .bist_we        (b_we),
        .bist_row       (b_row),
        .bist_invert    (b_invert),
        .bist_checker   (b_checker),
        .rd_data        (m1_rd[0]),
        .bist_fail      (bist_fail[4]),
        .bist_first_row (bist_first_row[39:32])
    );

    tpr_collar #(.GROUPS(GROUPS)) u_m1_1 (
        .clk            (clk),
        .rst            (rst),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .func_ce        (m1_ce[1]),
        .func_we        (m1_we[1]),
        .func_addr      (m1_addr[1]),
        .func_wd_load   (m1_load[1]),
        .func_wd_group  (x2),
        .bist_active    (b_active),
        .bist_clear     (b_clear),
        .bist_valid     (b_valid),
        .bist_we        (b_we),
        .bist_row       (b_row),
        .bist_invert    (b_invert),
        .bist_checker   (b_checker),
        .rd_data        (m1_rd[1]),
        .bist_fail      (bist_fail[5]),
        .bist_first_row (bist_first_row[47:40])
    );

    // group select and v2c, three cycles after issue
    wire v_macro = p_word[3][0];
    wire [1:0] v_group = p_group[3];
    wire [255:0] v_llr_word = v_macro ? llr_rd[1] : llr_rd[0];
    wire [255:0] v_m0_word = v_macro ? m0_rd[1] : m0_rd[0];
    wire [255:0] v_m1_word = v_macro ? m1_rd[1] : m1_rd[0];
    wire [255:0] v_m_word = p_set[3] ? v_m0_word : v_m1_word;
    wire v_m_zero = ~p_set[3] & p_first[3];
    wire [GROUP_BITS-1:0] v_llr = v_llr_word[v_group * GROUP_BITS +: GROUP_BITS];
    wire [GROUP_BITS-1:0] v_m = v_m_zero ? {GROUP_BITS{1'b0}} : v_m_word[v_group * GROUP_BITS +: GROUP_BITS];
    wire [V_BITS-1:0] v_next;

    // both operands are -7..+7, so the sum needs no saturation
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_v2c
            wire [3:0] llr_value = v_llr[4 * lane +: 4];
            wire [3:0] m_value = v_m[4 * lane +: 4];
            assign v_next[5 * lane +: 5] = {llr_value[3], llr_value} + {m_value[3], m_value};
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            v2c_valid <= 1'b0;
        end else begin
            v2c_valid <= p_valid[3];
        end
    end

    wire v_enable = p_valid[3] | b_active | rst;

    generate
        for (chunk = 0; chunk < V_GATES; chunk = chunk + 1) begin : g_v
            localparam LOW = chunk * 32;
            localparam WIDTH = (V_BITS - LOW < 32) ? (V_BITS - LOW) : 32;
            wire gated_clk;
            reg [WIDTH-1:0] data;

            tpr_icg u_icg (
                .clk         (clk),
                .enable      (v_enable),
                .test_enable (tst_scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= v_next[LOW +: WIDTH];
            end

            assign v2c[LOW +: WIDTH] = data;
        end
    endgenerate

    // c2v back from the hub, seven cycles after issue
    wire x2_enable = p_valid[7] | b_active | rst;

    generate
        for (chunk = 0; chunk < C_GATES; chunk = chunk + 1) begin : g_x2
            localparam LOW = chunk * 32;
            localparam WIDTH = (C_BITS - LOW < 32) ? (C_BITS - LOW) : 32;
            wire gated_clk;
            reg [WIDTH-1:0] data;

            tpr_icg u_icg (
                .clk         (clk),
                .enable      (x2_enable),
                .test_enable (tst_scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= c2v[LOW +: WIDTH];
            end

            assign x2[LOW +: WIDTH] = data;
        end
    endgenerate

    // prior words written in the final set-1 phase
    reg [9:0] written;

    always @(posedge clk) begin
        if (rst | s_start) begin
            written <= 10'd0;
        end else if (w_request & w_set & p_final[8]) begin
            written <= written + 10'd1;
        end
    end

    // first prior word: stage V's m0 word is kept in the m0 register, and
    // stage W forms each group's beat from it and X2. bank 0 still holds the
    // four credits granted at run_start, so the word takes one unchecked
    wire d_load = DIRECT & p_valid[3] & p_set[3] & p_final[3] & (p_word[3] == 9'd0) & (p_group[3] == 2'd0);
    wire d_beat = DIRECT & w_valid & w_set & p_final[8] & (w_word == 9'd0);
    wire d_word = d_beat & (w_group == 2'd0);

    // prior egress: one word read from m0 and m1 in a cycle that the datapath
    // leaves free, then four beats; the other slots wait for every word
    reg credit_in;
    reg [3:0] credits;
    reg [2:0] e_gap;
    reg [3:1] e_pipe;
    reg [3:1] e_macro;
    reg beat_active;
    reg [1:0] beat_index;
    reg beat_macro;

    wire e_ready = TRAIL ? (e_word < written) : (written[9] & ~e_word[9]);
    wire e_busy_issue = s_valid & (s_word[0] == e_word[0]);
    wire e_busy_write = w_request & (w_word[0] == e_word[0]);

    assign e_read = (credits != 4'd0) & e_ready & (e_gap == 3'd0) & ~e_busy_issue & ~e_busy_write;

    always @(posedge clk) begin
        if (rst) begin
            credit_in <= 1'b0;
            credits <= 4'd0;
            e_gap <= 3'd0;
            e_pipe <= 3'd0;
            beat_active <= 1'b0;
            beat_index <= 2'd0;
        end else begin
            credit_in <= credit;
            credits <= credits + {3'd0, credit_in} - {3'd0, e_read | d_word};
            if (e_read) begin
                e_gap <= 3'd3;
            end else if (e_gap != 3'd0) begin
                e_gap <= e_gap - 3'd1;
            end
            e_pipe <= {e_pipe[2:1], e_read};
            if (e_pipe[3]) begin
                beat_active <= 1'b1;
                beat_index <= 2'd0;
            end else if (beat_active) begin
                beat_index <= beat_index + 2'd1;
                if (beat_index == 2'd3) begin
                    beat_active <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst | s_start) begin
            e_word <= 10'd0;
        end else if (e_read | d_word) begin
            e_word <= e_word + 10'd1;
        end
    end

    always @(posedge clk) begin
        e_macro <= {e_macro[2:1], e_word[0]};
        if (e_pipe[3]) begin
            beat_macro <= e_macro[3];
        end
    end

    // m0 of the trailing slot is held, since set-1 reads replace its read register
    wire [255:0] e_m0_word;

    generate
        if (TRAIL) begin : g_snap
            wire [255:0] snap_next = (e_macro[3] & ~d_load) ? m0_rd[1] : m0_rd[0];
            wire snap_enable = e_pipe[3] | d_load | b_active | rst;

            for (chunk = 0; chunk < 8; chunk = chunk + 1) begin : g_chunk
                wire gated_clk;
                reg [31:0] data;

                tpr_icg u_icg (
                    .clk         (clk),
                    .enable      (snap_enable),
                    .test_enable (tst_scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    data <= snap_next[chunk * 32 +: 32];
                end

                assign e_m0_word[chunk * 32 +: 32] = data;
            end
        end else begin : g_direct
            assign e_m0_word = beat_macro ? m0_rd[1] : m0_rd[0];
        end
    endgenerate

    wire [255:0] e_m1_word = beat_macro ? m1_rd[1] : m1_rd[0];
    wire [1:0] m0_index = d_beat ? w_group : beat_index;
    wire [63:0] e_m0_beat = e_m0_word[m0_index * 64 +: 64];
    wire [63:0] e_m1_beat = d_beat ? x2[63:0] : e_m1_word[beat_index * 64 +: 64];
    wire [63:0] prior_next;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_prior
            wire [3:0] m0_value = e_m0_beat[4 * lane +: 4];
            wire [3:0] m1_value = e_m1_beat[4 * lane +: 4];
            wire [4:0] sum = {m0_value[3], m0_value} + {m1_value[3], m1_value};
            wire high = ~sum[4] & sum[3];
            wire low = sum[4] & (~sum[3] | (sum[2:0] == 3'd0));
            assign prior_next[4 * lane +: 4] = high ? 4'b0111 : (low ? 4'b1001 : sum[3:0]);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            prior_valid <= 1'b0;
        end else begin
            prior_valid <= beat_active | d_beat;
        end
    end

    wire prior_enable = beat_active | d_beat | b_active | rst;

    generate
        for (chunk = 0; chunk < 2; chunk = chunk + 1) begin : g_prior_out
            wire gated_clk;
            reg [31:0] data;

            tpr_icg u_icg (
                .clk         (clk),
                .enable      (prior_enable),
                .test_enable (tst_scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= prior_next[chunk * 32 +: 32];
            end

            assign prior_data[chunk * 32 +: 32] = data;
        end
    endgenerate

endmodule
