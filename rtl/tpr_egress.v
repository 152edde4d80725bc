module tpr_egress #(
    parameter DEPTH = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        tst_scan_en,
    input  wire        bist_active,
    input  wire        run_start,
    input  wire [1:0]  param_n,
    input  wire [5:0]  param_s0,
    input  wire [5:0]  param_s1,
    input  wire [5:0]  param_s2,
    input  wire        prior_valid0,
    input  wire [63:0] prior_data0,
    input  wire        prior_valid1,
    input  wire [63:0] prior_data1,
    input  wire        prior_valid2,
    input  wire [63:0] prior_data2,
    output wire        credit0,
    output wire        credit1,
    output wire        credit2,
    input  wire        resp_valid,
    input  wire [63:0] resp_header,
    input  wire [63:0] resp_data,
    output wire        resp_taken,
    output reg         rc_out_valid,
    input  wire        rc_out_ready,
    output wire [63:0] rc_out_data,
    output reg         rc_out_last,
    output wire        drain_done
);

    localparam POINTER_BITS = (DEPTH > 16) ? 5 : 4;
    localparam [4:0] LAST_ENTRY = DEPTH - 1;
    localparam [5:0] RESERVE_LIMIT = DEPTH - 4;

    // bus stages from the banks: one for banks 0 and 1, two for bank 2,
    // which lies across the hub
    reg in_valid0;
    reg in_valid1;
    reg mid_valid2;
    reg in_valid2;
    wire [63:0] in_data0;
    wire [63:0] in_data1;
    wire [63:0] mid_data2;
    wire [63:0] in_data2;

    always @(posedge clk) begin
        if (rst) begin
            in_valid0 <= 1'b0;
            in_valid1 <= 1'b0;
            mid_valid2 <= 1'b0;
            in_valid2 <= 1'b0;
        end else begin
            in_valid0 <= prior_valid0;
            in_valid1 <= prior_valid1;
            mid_valid2 <= prior_valid2;
            in_valid2 <= mid_valid2;
        end
    end

    wire [3:0] stage_enable = {mid_valid2, prior_valid2, prior_valid1, prior_valid0};
    wire [63:0] stage_next [0:3];
    wire [63:0] stage_data [0:3];

    assign stage_next[0] = prior_data0;
    assign stage_next[1] = prior_data1;
    assign stage_next[2] = prior_data2;
    assign stage_next[3] = mid_data2;
    assign in_data0 = stage_data[0];
    assign in_data1 = stage_data[1];
    assign mid_data2 = stage_data[2];
    assign in_data2 = stage_data[3];

    genvar stage;
    genvar chunk;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : g_stage
            for (chunk = 0; chunk < 2; chunk = chunk + 1) begin : g_chunk
                wire gated_clk;
                reg [31:0] data;

                tpr_icg u_icg (
                    .clk         (clk),
                    .enable      (stage_enable[stage] | bist_active | rst),
                    .test_enable (tst_scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    data <= stage_next[stage][chunk * 32 +: 32];
                end

                assign stage_data[stage][chunk * 32 +: 32] = data;
            end
        end
    endgenerate

    // pass and slot tracking: credits go to one slot at a time, and the next
    // slot gets credits only once every beat of the last one has arrived
    reg pass_active;
    reg [1:0] in_slot;
    reg [9:0] granted;
    reg [10:0] received;
    reg [5:0] reserved;
    reg [2:0] credit_out;
    reg credit_mid2;

    wire in_valid = (in_slot == 2'd0) ? in_valid0 : ((in_slot == 2'd1) ? in_valid1 : in_valid2);
    wire [63:0] in_data = (in_slot == 2'd0) ? in_data0 : ((in_slot == 2'd1) ? in_data1 : in_data2);
    wire in_slot_done = in_valid & (received == 11'd2047);
    wire grant = pass_active & (in_slot < param_n) & ~granted[9] & (reserved <= RESERVE_LIMIT);
    wire pop;

    always @(posedge clk) begin
        if (rst) begin
            in_slot <= 2'd0;
            granted <= 10'd0;
            received <= 11'd0;
            reserved <= 6'd0;
            credit_out <= 3'b000;
            credit_mid2 <= 1'b0;
        end else begin
            if (run_start) begin
                in_slot <= 2'd0;
                granted <= 10'd0;
                received <= 11'd0;
            end else begin
                if (in_slot_done) begin
                    in_slot <= in_slot + 2'd1;
                    granted <= 10'd0;
                end else if (grant) begin
                    granted <= granted + 10'd1;
                end
                if (in_valid) begin
                    received <= received + 11'd1;
                end
            end
            reserved <= reserved + (grant ? 6'd4 : 6'd0) - {5'd0, pop};
            credit_out <= grant ? (3'b001 << in_slot) : 3'b000;
            credit_mid2 <= credit_out[2];
        end
    end

    assign credit0 = credit_out[0];
    assign credit1 = credit_out[1];
    assign credit2 = credit_mid2;

    // beat buffer, never overrun since each beat was granted a place
    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS:0] count;
    wire [63:0] entry [0:DEPTH-1];

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            count <= {(POINTER_BITS + 1){1'b0}};
        end else begin
            if (in_valid) begin
                write_pointer <= (write_pointer == LAST_ENTRY[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST_ENTRY[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
            end
            count <= count + in_valid - pop;
        end
    end

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire entry_enable = (in_valid & (write_pointer == index)) | bist_active | rst;

            for (chunk = 0; chunk < 2; chunk = chunk + 1) begin : g_chunk
                wire gated_clk;
                reg [31:0] data;

                tpr_icg u_icg (
                    .clk         (clk),
                    .enable      (entry_enable),
                    .test_enable (tst_scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    data <= in_data[chunk * 32 +: 32];
                end

                assign entry[index][chunk * 32 +: 32] = data;
            end
        end
    endgenerate

    wire buffer_ready = (count != {(POINTER_BITS + 1){1'b0}});

    // packet control: a response goes out between prior packets, whole
    // packets only. it sees only out_room, a register, so rc_out_ready stays
    // in the output stage below
    localparam [1:0] WAIT = 2'd0;
    localparam [1:0] PAYLOAD = 2'd1;
    localparam [1:0] RESPONSE = 2'd2;

    reg [1:0] out_state;
    reg [1:0] out_slot;
    reg [10:0] out_count;
    reg response_hold;
    reg skid_valid;

    wire out_room = ~skid_valid;

    // a prior header goes out once its first beat is in the input register,
    // since that beat then reaches the buffer in the same cycle
    wire beat_waiting = buffer_ready | in_valid;
    wire start_response = (out_state == WAIT) & resp_valid & ~response_hold;
    wire start_prior = (out_state == WAIT) & ~start_response & pass_active & beat_waiting;
    wire send_payload = (out_state == PAYLOAD) & buffer_ready;
    wire send_response = (out_state == RESPONSE);
    wire push = out_room & (start_response | start_prior | send_payload | send_response);
    wire payload_last = (out_count == 11'd2047);
    wire pass_last = payload_last & (out_slot == param_n - 2'd1);
    wire push_last = (send_payload & payload_last) | send_response;
    wire push_response_last = send_response;
    wire push_pass_last = send_payload & pass_last;

    assign pop = out_room & send_payload;

    wire [5:0] slot_sector = (out_slot == 2'd0) ? param_s0 : ((out_slot == 2'd1) ? param_s1 : param_s2);
    wire [63:0] prior_header = {8'h81, 42'd0, slot_sector, 6'd0, out_slot};
    wire [63:0] push_data = start_response ? resp_header : (start_prior ? prior_header : (send_response ? resp_data : entry[read_pointer]));

    reg drain_done_q;

    always @(posedge clk) begin
        if (rst) begin
            pass_active <= 1'b0;
            out_state <= WAIT;
            out_slot <= 2'd0;
            out_count <= 11'd0;
            response_hold <= 1'b0;
        end else begin
            if (run_start) begin
                pass_active <= 1'b1;
                out_slot <= 2'd0;
            end else if (drain_done_q) begin
                pass_active <= 1'b0;
            end
            if (resp_taken) begin
                response_hold <= 1'b0;
            end else if (out_room & start_response) begin
                response_hold <= 1'b1;
            end
            if (out_room) begin
                if (start_response) begin
                    out_state <= RESPONSE;
                end else if (start_prior) begin
                    out_state <= PAYLOAD;
                    out_count <= 11'd0;
                end else if (send_payload) begin
                    out_count <= out_count + 11'd1;
                    if (payload_last) begin
                        out_state <= WAIT;
                        out_slot <= out_slot + 2'd1;
                    end
                end else if (send_response) begin
                    out_state <= WAIT;
                end
            end
        end
    end

    // output stage at the port: the output register and one skid entry. a
    // beat pushed while the output register holds an untaken beat waits in
    // the skid entry, and the control above stops while that entry is full
    reg skid_last;
    reg skid_response_last;
    reg skid_pass_last;
    reg out_response_last;
    reg out_pass_last;
    reg resp_taken_q;
    wire [63:0] skid_data;

    wire out_free = ~rc_out_valid | rc_out_ready;
    wire out_taken = rc_out_valid & rc_out_ready;
    wire out_load = out_free & (skid_valid | push);
    wire skid_load = push & ~out_free;
    wire [63:0] out_next = skid_valid ? skid_data : push_data;

    always @(posedge clk) begin
        if (rst) begin
            rc_out_valid <= 1'b0;
            rc_out_last <= 1'b0;
            out_response_last <= 1'b0;
            out_pass_last <= 1'b0;
            skid_valid <= 1'b0;
            drain_done_q <= 1'b0;
            resp_taken_q <= 1'b0;
        end else begin
            if (out_free) begin
                rc_out_valid <= skid_valid | push;
                rc_out_last <= skid_valid ? skid_last : push_last;
                out_response_last <= skid_valid ? skid_response_last : push_response_last;
                out_pass_last <= skid_valid ? skid_pass_last : push_pass_last;
            end
            skid_valid <= ~out_free & (skid_valid | push);
            drain_done_q <= out_taken & out_pass_last;
            resp_taken_q <= out_taken & out_response_last;
        end
    end

    always @(posedge clk) begin
        if (skid_load) begin
            skid_last <= push_last;
            skid_response_last <= push_response_last;
            skid_pass_last <= push_pass_last;
        end
    end

    assign drain_done = drain_done_q;
    assign resp_taken = resp_taken_q;

    // no bist_active here: a configuration response is answered during BIST
    // and must hold in these registers while rc_out_ready is low
    wire out_enable = out_load | rst;
    wire skid_enable = skid_load | rst;

    generate
        for (chunk = 0; chunk < 2; chunk = chunk + 1) begin : g_out
            wire out_clk;
            wire skid_clk;
            reg [31:0] out_data;
            reg [31:0] skid_word;

            tpr_icg u_icg (
                .clk         (clk),
                .enable      (out_enable),
                .test_enable (tst_scan_en),
                .gated_clk   (out_clk)
            );

            tpr_icg u_skid_icg (
                .clk         (clk),
                .enable      (skid_enable),
                .test_enable (tst_scan_en),
                .gated_clk   (skid_clk)
            );

            always @(posedge out_clk) begin
                out_data <= out_next[chunk * 32 +: 32];
            end

            always @(posedge skid_clk) begin
                skid_word <= push_data[chunk * 32 +: 32];
            end

            assign rc_out_data[chunk * 32 +: 32] = out_data;
            assign skid_data[chunk * 32 +: 32] = skid_word;
        end
    endgenerate

endmodule
