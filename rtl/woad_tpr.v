module woad_tpr #(
    parameter LANES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rc_in_valid,
    output wire        rc_in_ready,
    input  wire [63:0] rc_in_data,
    input  wire        rc_in_last,
    output wire        rc_out_valid,
    input  wire        rc_out_ready,
    output wire [63:0] rc_out_data,
    output wire        rc_out_last,
    input  wire        bm_tvalid,
    output wire        bm_tready,
    input  wire [63:0] bm_tdata,
    input  wire        bm_tlast,
    input  wire        bm_tuser,
    input  wire        tst_mode,
    input  wire        tst_scan_en,
    input  wire [15:0] tst_scan_in,
    output wire [15:0] tst_scan_out,
    input  wire        tst_bist_start,
    output wire        tst_bist_done,
    output wire        tst_bist_fail
);

    // scan chains are stitched in layout
    assign tst_scan_out = 16'd0;

    // reset copies
    wire [10:0] rst_unit;
    wire rst_ingress = rst_unit[0];
    wire rst_bm_rx = rst_unit[1];
    wire rst_cfg = rst_unit[2];
    wire rst_seq = rst_unit[3];
    wire rst_bank0 = rst_unit[4];
    wire rst_bank1 = rst_unit[5];
    wire rst_bank2 = rst_unit[6];
    wire rst_syn = rst_unit[7];
    wire rst_cnode = rst_unit[8];
    wire rst_egress = rst_unit[9];
    wire rst_bist = rst_unit[10];

    tpr_reset #(
        .COPIES (11)
    ) u_reset (
        .clk     (clk),
        .rst_n   (rst_n),
        .rst_out (rst_unit)
    );

    // ingress to the banks and to the configuration
    wire llr_valid;
    wire [1:0] llr_slot;
    wire [10:0] llr_beat;
    wire [63:0] llr_data;
    wire llr_start;
    wire [1:0] llr_start_slot;
    wire llr_end;
    wire [1:0] llr_end_slot;
    wire llr_end_ok;
    wire cfg_wr_valid;
    wire [7:0] cfg_wr_addr;
    wire [63:0] cfg_wr_data;
    wire cfg_rd_valid;
    wire [7:0] cfg_rd_addr;
    wire bist_request;
    wire err_bad_packet;
    wire err_llr_length;

    // configuration
    wire [2:0] state;
    wire [1:0] param_n;
    wire bist_pending;
    wire resp_busy;
    wire bm_enable;
    wire syn_clear;
    wire [3:0] param_iterations;
    wire [1:0] param_beta;
    wire [8:0] param_k;
    wire [5:0] param_s0;
    wire [5:0] param_s1;
    wire [5:0] param_s2;
    wire run_start;
    wire pass_end;
    wire run_done;
    wire drain_done;
    wire bist_start;
    wire resp_valid;
    wire [63:0] resp_header;
    wire [63:0] resp_data;
    wire resp_taken;

    // syndrome port
    wire syn_valid;
    wire [9:0] syn_beat;
    wire [63:0] syn_data;
    wire syn_first;
    wire syn_held0;
    wire syn_loaded;
    wire err_syn;

    // bist
    wire bist_active;
    wire bist_clear;
    wire bist_valid;
    wire bist_we;
    wire [7:0] bist_row;
    wire bist_invert;
    wire bist_checker;
    wire bist_busy;
    wire bist_done;
    wire [18:0] bist_fail;
    wire [151:0] bist_first_row;

    // step broadcast
    wire [2:0] slot_active;
    wire step_valid;
    wire step_start;
    wire step_set;
    wire step_first;
    wire step_final;
    wire [1:0] step_group;
    wire [8:0] step_word0;
    wire [8:0] step_word1;
    wire [8:0] step_word2;
    wire [8:0] step_check;

    // datapath
    wire v2c_valid;
    wire [LANES*5-1:0] v2c0;
    wire [LANES*5-1:0] v2c1;
    wire [LANES*5-1:0] v2c2;
    wire [LANES-1:0] syn_bits;
    wire [LANES*4-1:0] c2v0;
    wire [LANES*4-1:0] c2v1;
    wire [LANES*4-1:0] c2v2;

    // prior egress
    wire credit0;
    wire credit1;
    wire credit2;
    wire prior_valid0;
    wire prior_valid1;
    wire prior_valid2;
    wire [63:0] prior_data0;
    wire [63:0] prior_data1;
    wire [63:0] prior_data2;

    tpr_ingress u_ingress (
        .clk            (clk),
        .rst            (rst_ingress),
        .tst_scan_en    (tst_scan_en),
        .rc_in_valid    (rc_in_valid),
        .rc_in_ready    (rc_in_ready),
        .rc_in_data     (rc_in_data),
        .rc_in_last     (rc_in_last),
        .state          (state),
        .param_n        (param_n),
        .bist_pending   (bist_pending),
        .resp_busy      (resp_busy),
        .llr_valid      (llr_valid),
        .llr_slot       (llr_slot),
        .llr_beat       (llr_beat),
        .llr_data       (llr_data),
        .llr_start      (llr_start),
        .llr_start_slot (llr_start_slot),
        .llr_end        (llr_end),
        .llr_end_slot   (llr_end_slot),
        .llr_end_ok     (llr_end_ok),
        .cfg_wr_valid   (cfg_wr_valid),
        .cfg_wr_addr    (cfg_wr_addr),
        .cfg_wr_data    (cfg_wr_data),
        .cfg_rd_valid   (cfg_rd_valid),
        .cfg_rd_addr    (cfg_rd_addr),
        .bist_request   (bist_request),
        .err_bad_packet (err_bad_packet),
        .err_llr_length (err_llr_length)
    );

    tpr_bm_rx u_bm_rx (
        .clk        (clk),
        .rst        (rst_bm_rx),
        .bm_tvalid  (bm_tvalid),
        .bm_tready  (bm_tready),
        .bm_tdata   (bm_tdata),
        .bm_tlast   (bm_tlast),
        .bm_tuser   (bm_tuser),
        .syn_valid  (syn_valid),
        .syn_beat   (syn_beat),
        .syn_data   (syn_data),
        .syn_first  (syn_first),
        .syn_held0  (syn_held0),
        .syn_loaded (syn_loaded),
        .err_syn    (err_syn),
        .bm_enable  (bm_enable),
        .syn_clear  (syn_clear)
    );

    tpr_cfg #(
        .LANES (LANES)
    ) u_cfg (
        .clk              (clk),
        .rst              (rst_cfg),
        .tst_scan_en      (tst_scan_en),
        .tst_bist_start   (tst_bist_start),
        .tst_bist_done    (tst_bist_done),
        .tst_bist_fail    (tst_bist_fail),
        .llr_start        (llr_start),
        .llr_start_slot   (llr_start_slot),
        .llr_end          (llr_end),
        .llr_end_slot     (llr_end_slot),
        .llr_end_ok       (llr_end_ok),
        .cfg_wr_valid     (cfg_wr_valid),
        .cfg_wr_addr      (cfg_wr_addr),
        .cfg_wr_data      (cfg_wr_data),
        .cfg_rd_valid     (cfg_rd_valid),
        .cfg_rd_addr      (cfg_rd_addr),
        .bist_request     (bist_request),
        .err_bad_packet   (err_bad_packet),
        .err_llr_length   (err_llr_length),
        .state            (state),
        .param_n          (param_n),
        .bist_pending     (bist_pending),
        .resp_busy        (resp_busy),
        .syn_first        (syn_first),
        .syn_held0        (syn_held0),
        .syn_loaded       (syn_loaded),
        .err_syn          (err_syn),
        .bm_enable        (bm_enable),
        .syn_clear        (syn_clear),
        .param_iterations (param_iterations),
        .param_beta       (param_beta),
        .param_k          (param_k),
        .param_s0         (param_s0),
        .param_s1         (param_s1),
        .param_s2         (param_s2),
        .run_start        (run_start),
        .pass_end         (pass_end),
        .run_done         (run_done),
        .drain_done       (drain_done),
        .bist_start       (bist_start),
        .bist_done        (bist_done),
        .bist_busy        (bist_busy),
        .bist_fail        (bist_fail),
        .bist_first_row   (bist_first_row),
        .resp_valid       (resp_valid),
        .resp_header      (resp_header),
        .resp_data        (resp_data),
        .resp_taken       (resp_taken)
    );

    tpr_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk              (clk),
        .rst              (rst_seq),
        .run_start        (run_start),
        .param_n          (param_n),
        .param_iterations (param_iterations),
        .param_k          (param_k),
        .param_s0         (param_s0),
        .param_s1         (param_s1),
        .param_s2         (param_s2),
        .slot_active      (slot_active),
        .step_valid       (step_valid),
        .step_start       (step_start),
        .step_set         (step_set),
        .step_first       (step_first),
        .step_final       (step_final),
        .step_group       (step_group),
        .step_word0       (step_word0),
        .step_word1       (step_word1),
        .step_word2       (step_word2),
        .step_check       (step_check),
        .run_done         (run_done)
    );

    tpr_bank #(
        .LANES (LANES),
        .SLOT  (0)
    ) u_bank0 (
        .clk            (clk),
        .rst            (rst_bank0),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .slot_active    (slot_active[0]),
        .step_valid     (step_valid),
        .step_start     (step_start),
        .step_set       (step_set),
        .step_first     (step_first),
        .step_final     (step_final),
        .step_group     (step_group),
        .step_word      (step_word0),
        .llr_valid      (llr_valid),
        .llr_slot       (llr_slot),
        .llr_beat       (llr_beat),
        .llr_data       (llr_data),
        .v2c_valid      (v2c_valid),
        .v2c            (v2c0),
        .c2v            (c2v0),
        .credit         (credit0),
        .prior_valid    (prior_valid0),
        .prior_data     (prior_data0),
        .bist_active    (bist_active),
        .bist_clear     (bist_clear),
        .bist_valid     (bist_valid),
        .bist_we        (bist_we),
        .bist_row       (bist_row),
        .bist_invert    (bist_invert),
        .bist_checker   (bist_checker),
        .bist_fail      (bist_fail[5:0]),
        .bist_first_row (bist_first_row[47:0])
    );

    tpr_bank #(
        .LANES (LANES),
        .SLOT  (1)
    ) u_bank1 (
        .clk            (clk),
        .rst            (rst_bank1),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .slot_active    (slot_active[1]),
        .step_valid     (step_valid),
        .step_start     (step_start),
        .step_set       (step_set),
        .step_first     (step_first),
        .step_final     (step_final),
        .step_group     (step_group),
        .step_word      (step_word1),
        .llr_valid      (llr_valid),
        .llr_slot       (llr_slot),
        .llr_beat       (llr_beat),
        .llr_data       (llr_data),
        .v2c_valid      (),
        .v2c            (v2c1),
        .c2v            (c2v1),
        .credit         (credit1),
        .prior_valid    (prior_valid1),
        .prior_data     (prior_data1),
        .bist_active    (bist_active),
        .bist_clear     (bist_clear),
        .bist_valid     (bist_valid),
        .bist_we        (bist_we),
        .bist_row       (bist_row),
        .bist_invert    (bist_invert),
        .bist_checker   (bist_checker),
        .bist_fail      (bist_fail[11:6]),
        .bist_first_row (bist_first_row[95:48])
    );

    tpr_bank #(
        .LANES (LANES),
        .SLOT  (2)
    ) u_bank2 (
        .clk            (clk),
        .rst            (rst_bank2),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .slot_active    (slot_active[2]),
        .step_valid     (step_valid),
        .step_start     (step_start),
        .step_set       (step_set),
        .step_first     (step_first),
        .step_final     (step_final),
        .step_group     (step_group),
        .step_word      (step_word2),
        .llr_valid      (llr_valid),
        .llr_slot       (llr_slot),
        .llr_beat       (llr_beat),
        .llr_data       (llr_data),
        .v2c_valid      (),
        .v2c            (v2c2),
        .c2v            (c2v2),
        .credit         (credit2),
        .prior_valid    (prior_valid2),
        .prior_data     (prior_data2),
        .bist_active    (bist_active),
        .bist_clear     (bist_clear),
        .bist_valid     (bist_valid),
        .bist_we        (bist_we),
        .bist_row       (bist_row),
        .bist_invert    (bist_invert),
        .bist_checker   (bist_checker),
        .bist_fail      (bist_fail[17:12]),
        .bist_first_row (bist_first_row[143:96])
    );

    tpr_syn #(
        .LANES (LANES)
    ) u_syn (
        .clk            (clk),
        .rst            (rst_syn),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .syn_valid      (syn_valid),
        .syn_beat       (syn_beat),
        .syn_data       (syn_data),
        .step_valid     (step_valid),
        .step_set       (step_set),
        .step_group     (step_group),
        .step_check     (step_check),
        .syn_bits       (syn_bits),
        .bist_active    (bist_active),
        .bist_clear     (bist_clear),
        .bist_valid     (bist_valid),
        .bist_we        (bist_we),
        .bist_row       (bist_row),
        .bist_invert    (bist_invert),
        .bist_checker   (bist_checker),
        .bist_fail      (bist_fail[18]),
        .bist_first_row (bist_first_row[151:144])
    );

    tpr_cnode #(
        .LANES (LANES)
    ) u_cnode (
        .clk         (clk),
        .rst         (rst_cnode),
        .tst_scan_en (tst_scan_en),
        .bist_active (bist_active),
        .slot_active (slot_active),
        .param_beta  (param_beta),
        .v2c_valid   (v2c_valid),
        .v2c0        (v2c0),
        .v2c1        (v2c1),
        .v2c2        (v2c2),
        .syn_bits    (syn_bits),
        .c2v0        (c2v0),
        .c2v1        (c2v1),
        .c2v2        (c2v2)
    );

    tpr_egress u_egress (
        .clk          (clk),
        .rst          (rst_egress),
        .tst_scan_en  (tst_scan_en),
        .bist_active  (bist_active),
        .run_start    (run_start),
        .param_n      (param_n),
        .param_s0     (param_s0),
        .param_s1     (param_s1),
        .param_s2     (param_s2),
        .prior_valid0 (prior_valid0),
        .prior_data0  (prior_data0),
        .prior_valid1 (prior_valid1),
        .prior_data1  (prior_data1),
        .prior_valid2 (prior_valid2),
        .prior_data2  (prior_data2),
        .credit0      (credit0),
        .credit1      (credit1),
        .credit2      (credit2),
        .resp_valid   (resp_valid),
        .resp_header  (resp_header),
        .resp_data    (resp_data),
        .resp_taken   (resp_taken),
        .rc_out_valid (rc_out_valid),
        .rc_out_ready (rc_out_ready),
        .rc_out_data  (rc_out_data),
        .rc_out_last  (rc_out_last),
        .drain_done   (drain_done)
    );

    tpr_bist u_bist (
        .clk          (clk),
        .rst          (rst_bist),
        .start        (bist_start),
        .bist_active  (bist_active),
        .bist_clear   (bist_clear),
        .bist_valid   (bist_valid),
        .bist_we      (bist_we),
        .bist_row     (bist_row),
        .bist_invert  (bist_invert),
        .bist_checker (bist_checker),
        .busy         (bist_busy),
        .done         (bist_done)
    );

endmodule
