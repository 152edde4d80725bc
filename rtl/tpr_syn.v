module tpr_syn #(
    parameter LANES = 32
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               tst_mode,
    input  wire               tst_scan_en,
    input  wire               syn_valid,
    input  wire [9:0]         syn_beat,
    input  wire [63:0]        syn_data,
    input  wire               step_valid,
    input  wire               step_set,
    input  wire [1:0]         step_group,
    input  wire [8:0]         step_check,
    output wire [LANES-1:0]   syn_bits,
    input  wire               bist_active,
    input  wire               bist_clear,
    input  wire               bist_valid,
    input  wire               bist_we,
    input  wire [7:0]         bist_row,
    input  wire               bist_invert,
    input  wire               bist_checker,
    output wire               bist_fail,
    output wire [7:0]         bist_first_row
);

    localparam S_GATES = (LANES + 31) / 32;

    // bist broadcast, registered once before the collar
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

    // step, one cycle behind the banks so that the bits meet v2c at the hub
    reg [1:0] s_valid;
    reg [1:0] s_set;
    reg [1:0] s_group [0:1];
    reg [8:0] s_check [0:1];

    always @(posedge clk) begin
        if (rst) begin
            s_valid <= 2'b00;
        end else begin
            s_valid <= {s_valid[0], step_valid};
        end
    end

    always @(posedge clk) begin
        s_set <= {s_set[0], step_set};
        s_group[0] <= step_group;
        s_group[1] <= s_group[0];
        s_check[0] <= step_check;
        s_check[1] <= s_check[0];
    end

    wire a_valid = s_valid[1];
    wire a_read = a_valid & (s_group[1] == 2'd0);
    wire [7:0] a_row = {s_set[1], s_check[1][8:2]};

    // read pipeline to the select
    reg [3:1] r_valid;
    reg [1:0] r_quarter [1:3];
    reg [1:0] r_group [1:3];

    always @(posedge clk) begin
        if (rst) begin
            r_valid <= 3'd0;
        end else begin
            r_valid <= {r_valid[2:1], a_valid};
        end
    end

    always @(posedge clk) begin
        r_quarter[1] <= s_check[1][1:0];
        r_quarter[2] <= r_quarter[1];
        r_quarter[3] <= r_quarter[2];
        r_group[1] <= s_group[1];
        r_group[2] <= r_group[1];
        r_group[3] <= r_group[2];
    end

    // syndrome beats from the port: beat q of set t to row 128t + q[8:2]
    wire w_request = syn_valid & (syn_beat[1:0] == 2'd3);
    wire [3:0] w_load = syn_valid ? (4'b0001 << syn_beat[1:0]) : 4'b0000;
    wire [7:0] w_row = {syn_beat[9], syn_beat[8:2]};

    wire [255:0] rd_data;

    tpr_collar #(.GROUPS(4)) u_collar (
        .clk            (clk),
        .rst            (rst),
        .tst_mode       (tst_mode),
        .tst_scan_en    (tst_scan_en),
        .func_ce        (w_request | a_read),
        .func_we        (w_request),
        .func_addr      (syn_valid ? w_row : a_row),
        .func_wd_load   (w_load),
        .func_wd_group  (syn_data),
        .bist_active    (b_active),
        .bist_clear     (b_clear),
        .bist_valid     (b_valid),
        .bist_we        (b_we),
        .bist_row       (b_row),
        .bist_invert    (b_invert),
        .bist_checker   (b_checker),
        .rd_data        (rd_data),
        .bist_fail      (bist_fail),
        .bist_first_row (bist_first_row)
    );

    // select the check word's quarter and the lane group
    wire [63:0] quarter = rd_data[r_quarter[3] * 64 +: 64];
    wire [LANES-1:0] select_next = quarter[r_group[3] * LANES +: LANES];
    wire select_enable = r_valid[3] | b_active | rst;

    genvar chunk;
    generate
        for (chunk = 0; chunk < S_GATES; chunk = chunk + 1) begin : g_select
            localparam LOW = chunk * 32;
            localparam WIDTH = (LANES - LOW < 32) ? (LANES - LOW) : 32;
            wire gated_clk;
            reg [WIDTH-1:0] data;

            tpr_icg u_icg (
                .clk         (clk),
                .enable      (select_enable),
                .test_enable (tst_scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= select_next[LOW +: WIDTH];
            end

            assign syn_bits[LOW +: WIDTH] = data;
        end
    endgenerate

endmodule
