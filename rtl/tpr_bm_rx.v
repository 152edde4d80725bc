module tpr_bm_rx (
    input  wire        clk,
    input  wire        rst,

    input  wire        bm_tvalid,
    output reg         bm_tready,
    input  wire [63:0] bm_tdata,
    input  wire        bm_tlast,
    input  wire        bm_tuser,

    output reg         syn_valid,
    output reg  [9:0]  syn_beat,
    output reg  [63:0] syn_data,

    output wire        syn_first,
    output reg         syn_held0,
    output reg         syn_loaded,
    output reg         err_syn,

    input  wire        bm_enable,
    input  wire        syn_clear
);

    localparam LAST_BEAT = 9'd511;

    // the port inputs reach only shallow logic. each beat is registered
    // first, and the set tracking takes it from that register one cycle
    // later; the next beat is judged against the tracking state with the
    // registered beat already counted in.
    reg       beat_taken;
    reg       beat_last;
    reg       beat_user;

    reg [8:0] beat_count;
    reg       beat_overflow;
    reg       set_user;
    reg       user_changed;

    wire take = bm_tvalid & bm_tready;

    // tracking state with the registered beat counted in
    wire       beat_first = (beat_count == 9'd0) & ~beat_overflow;
    wire       set_end = beat_taken & beat_last;
    wire       length_good = (beat_count == LAST_BEAT) & ~beat_overflow;
    wire       user_good = ~user_changed & (beat_user == set_user);
    wire       set_good = length_good & user_good;
    wire       good_set0 = set_end & set_good & ~beat_user;
    wire       good_pair = set_end & set_good & beat_user & syn_held0;
    wire       bad_set = set_end & ~good_set0 & ~good_pair;

    reg  [8:0] count_after;
    reg        overflow_after;

    always @(*) begin
        count_after = beat_count;
        overflow_after = beat_overflow;
        if (set_end) begin
            count_after = 9'd0;
            overflow_after = 1'b0;
        end else if (beat_taken) begin
            count_after = beat_count + 9'd1;
            overflow_after = beat_overflow | (beat_count == LAST_BEAT);
        end
    end

    wire set_user_after = (beat_taken & beat_first) ? beat_user : set_user;
    wire user_changed_after = beat_taken & ~beat_first & ~beat_last & (user_changed | (beat_user != set_user));
    wire changed_after = beat_taken ? user_changed_after : user_changed;
    wire held0_after = good_set0 | (syn_held0 & ~bad_set);
    wire loaded_after = syn_loaded | good_pair;

    // a beat at the port completes the pair when it is set 1's last beat
    // and every earlier beat of the set was right
    wire pair_armed = (count_after == LAST_BEAT) & ~overflow_after & ~changed_after & set_user_after & held0_after;
    wire pair_complete = take & bm_tlast & bm_tuser & pair_armed;

    // input register
    always @(posedge clk) begin
        if (rst) begin
            beat_taken <= 1'b0;
        end else begin
            beat_taken <= take;
        end
    end

    always @(posedge clk) begin
        beat_last <= bm_tlast;
        beat_user <= bm_tuser;
    end

    // set tracking
    always @(posedge clk) begin
        if (rst | syn_clear) begin
            beat_count <= 9'd0;
            beat_overflow <= 1'b0;
            user_changed <= 1'b0;
            syn_held0 <= 1'b0;
            syn_loaded <= 1'b0;
        end else begin
            beat_count <= count_after;
            beat_overflow <= overflow_after;
            user_changed <= changed_after;
            syn_held0 <= held0_after;
            syn_loaded <= loaded_after;
        end
    end

    always @(posedge clk) begin
        set_user <= set_user_after;
    end

    always @(posedge clk) begin
        if (rst) begin
            err_syn <= 1'b0;
        end else begin
            err_syn <= bad_set;
        end
    end

    // ready falls in the cycle after the beat that completes the pair
    always @(posedge clk) begin
        if (rst) begin
            bm_tready <= 1'b0;
        end else begin
            bm_tready <= bm_enable & (syn_clear | ~(loaded_after | pair_complete));
        end
    end

    // beat broadcast to tpr_syn; beats past 512 in a set are not sent
    always @(posedge clk) begin
        syn_beat <= {bm_tuser, count_after};
        syn_data <= bm_tdata;
    end

    always @(posedge clk) begin
        if (rst) begin
            syn_valid <= 1'b0;
        end else begin
            syn_valid <= take & ~overflow_after;
        end
    end

    assign syn_first = beat_taken;

endmodule
