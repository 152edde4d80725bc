module tpr_ingress (
    input  wire        clk,
    input  wire        rst,
    input  wire        tst_scan_en,

    input  wire        rc_in_valid,
    output reg         rc_in_ready,
    input  wire [63:0] rc_in_data,
    input  wire        rc_in_last,

    input  wire [2:0]  state,
    input  wire [1:0]  param_n,
    input  wire        bist_pending,
    input  wire        resp_busy,

    output reg         llr_valid,
    output wire [1:0]  llr_slot,
    output reg  [10:0] llr_beat,
    output reg  [63:0] llr_data,

    output wire        llr_start,
    output wire [1:0]  llr_start_slot,
    output reg         llr_end,
    output reg  [1:0]  llr_end_slot,
    output reg         llr_end_ok,
    output wire        cfg_wr_valid,
    output wire [7:0]  cfg_wr_addr,
    output wire [63:0] cfg_wr_data,
    output wire        cfg_rd_valid,
    output wire [7:0]  cfg_rd_addr,
    output wire        bist_request,
    output wire        err_bad_packet,
    output wire        err_llr_length
);

    localparam IDLE = 3'd0;
    localparam LOADING = 3'd1;

    localparam TYPE_LLR = 8'h01;
    localparam TYPE_WRITE = 8'h02;
    localparam TYPE_READ = 8'h03;
    localparam TYPE_BIST = 8'h04;

    localparam HEADER = 2'd0;
    localparam PAYLOAD = 2'd1;
    localparam DISCARD = 2'd2;

    localparam LAST_BEAT = 11'd2047;

    // two-beat input buffer
    wire [127:0] buffer_data;
    wire [1:0]   buffer_last;
    reg          write_pointer;
    reg          read_pointer;
    reg  [1:0]   fill;

    wire        take_beat = rc_in_valid & rc_in_ready;
    wire        head_valid = (fill != 2'd0);
    wire        second_valid = (fill == 2'd2);
    wire [63:0] head_data = read_pointer ? buffer_data[127:64] : buffer_data[63:0];
    wire        head_last = read_pointer ? buffer_last[1] : buffer_last[0];
    wire [63:0] second_data = read_pointer ? buffer_data[63:0] : buffer_data[127:64];
    wire        second_last = read_pointer ? buffer_last[0] : buffer_last[1];

    // the free entry is loaded in every cycle that ready is high, valid or
    // not, so no port input reaches a clock-gate enable
    genvar entry;
    genvar half;
    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : buffer
            wire load = rst | (rc_in_ready & (write_pointer == entry));
            reg  last;

            for (half = 0; half < 2; half = half + 1) begin : data_half
                wire       gated_clk;
                reg [31:0] data;

                tpr_icg u_icg (
                    .clk         (clk),
                    .enable      (load),
                    .test_enable (tst_scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    data <= rc_in_data[32*half +: 32];
                end

                assign buffer_data[64*entry + 32*half +: 32] = data;
            end

            always @(posedge clk) begin
                if (load) begin
                    last <= rc_in_last;
                end
            end

            assign buffer_last[entry] = last;
        end
    endgenerate

    // header fields
    wire [7:0] head_type = head_data[63:56];
    wire [1:0] head_slot = head_data[1:0];

    wire is_llr = (head_type == TYPE_LLR);
    wire is_write = (head_type == TYPE_WRITE);
    wire is_read = (head_type == TYPE_READ);
    wire is_bist = (head_type == TYPE_BIST);
    wire is_unknown = ~is_llr & ~is_write & ~is_read & ~is_bist;
    wire slot_active = (head_slot < param_n);

    // decoder
    reg [1:0]  phase;
    reg [1:0]  slot;
    reg [10:0] beat_count;
    reg        beat_overflow;
    reg        end_pending;
    reg        end_pending_ok;
    reg [1:0]  end_pending_slot;

    // the end of an llr packet reaches tpr_cfg two cycles after its last
    // beat. other headers wait for it, so that tpr_cfg has updated its flags
    // and counters first. an llr header of another slot goes ahead, so that
    // back-to-back sectors stream without a gap.
    wire tail_busy = end_pending | llr_end;
    wire tail_same_slot = (end_pending & (end_pending_slot == head_slot)) | (llr_end & (llr_end_slot == head_slot));
    wire decide = (phase == HEADER) & head_valid;
    wire load_open = (state == LOADING) | ((state == IDLE) & ~bist_pending);

    wire llr_go = decide & is_llr & load_open & ~tail_same_slot;
    wire write_go = decide & ~tail_busy & is_write & load_open & (head_last | second_valid);
    wire read_go = decide & ~tail_busy & is_read & ~resp_busy;
    wire bist_go = decide & ~tail_busy & is_bist & load_open;
    wire unknown_go = decide & ~tail_busy & is_unknown;
    wire header_go = llr_go | write_go | read_go | bist_go | unknown_go;

    // a write is taken with its payload beat, in one decision, so that
    // tpr_cfg sees it in the cycle the state was read
    wire write_whole = write_go & ~head_last & second_last;
    wire header_bad = head_last & ((llr_go & ~slot_active) | write_go | unknown_go);
    wire to_discard = header_go & ~head_last & ~write_whole & ~(llr_go & slot_active);

    wire payload_take = (phase == PAYLOAD) & head_valid;
    wire discard_take = (phase == DISCARD) & head_valid;
    wire payload_end = payload_take & head_last;
    wire payload_good = (beat_count == LAST_BEAT) & ~beat_overflow;

    wire pop_one = (header_go & ~write_whole) | payload_take | discard_take;
    wire pop_two = write_whole;

    assign llr_start = llr_go & slot_active;
    assign llr_start_slot = head_slot;
    assign cfg_wr_valid = write_whole;
    assign cfg_wr_addr = head_data[7:0];
    assign cfg_wr_data = second_data;
    assign cfg_rd_valid = read_go & head_last;
    assign cfg_rd_addr = head_data[7:0];
    assign bist_request = bist_go & head_last;
    assign err_bad_packet = header_bad | (discard_take & head_last);
    assign err_llr_length = llr_end & ~llr_end_ok;
    assign llr_slot = slot;

    // buffer pointers and ready
    reg [1:0] fill_next;

    always @(*) begin
        fill_next = fill;
        if (take_beat) begin
            fill_next = fill_next + 2'd1;
        end
        if (pop_one) begin
            fill_next = fill_next - 2'd1;
        end
        if (pop_two) begin
            fill_next = fill_next - 2'd2;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            fill <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            rc_in_ready <= 1'b0;
        end else begin
            fill <= fill_next;
            write_pointer <= write_pointer ^ take_beat;
            read_pointer <= read_pointer ^ pop_one;
            rc_in_ready <= (fill_next != 2'd2);
        end
    end

    // packet phase
    always @(posedge clk) begin
        if (rst) begin
            phase <= HEADER;
        end else if (llr_start & ~head_last) begin
            phase <= PAYLOAD;
        end else if (to_discard) begin
            phase <= DISCARD;
        end else if (payload_end | (discard_take & head_last)) begin
            phase <= HEADER;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            slot <= 2'd0;
        end else if (llr_start) begin
            slot <= head_slot;
        end
    end

    // payload count; beats past 2,048 are consumed but not broadcast
    always @(posedge clk) begin
        if (rst) begin
            beat_count <= 11'd0;
            beat_overflow <= 1'b0;
        end else if (llr_start) begin
            beat_count <= 11'd0;
            beat_overflow <= 1'b0;
        end else if (payload_take) begin
            beat_count <= beat_count + 11'd1;
            if (beat_count == LAST_BEAT) begin
                beat_overflow <= 1'b1;
            end
        end
    end

    // llr broadcast
    genvar nibble;
    wire [63:0] head_saturated;

    generate
        for (nibble = 0; nibble < 16; nibble = nibble + 1) begin : saturate
            wire [3:0] value = head_data[4*nibble +: 4];
            assign head_saturated[4*nibble +: 4] = (value == 4'b1000) ? 4'b1001 : value;
        end
    endgenerate

    always @(posedge clk) begin
        llr_data <= head_saturated;
        llr_beat <= beat_count;
    end

    always @(posedge clk) begin
        if (rst) begin
            llr_valid <= 1'b0;
        end else begin
            llr_valid <= payload_take & ~beat_overflow;
        end
    end

    // end of an llr packet, one cycle after its last broadcast beat
    always @(posedge clk) begin
        if (rst) begin
            end_pending <= 1'b0;
            end_pending_ok <= 1'b0;
            llr_end <= 1'b0;
            llr_end_ok <= 1'b0;
        end else begin
            end_pending <= payload_end | (llr_start & head_last);
            end_pending_ok <= payload_end & payload_good;
            llr_end <= end_pending;
            llr_end_ok <= end_pending_ok;
        end
    end

    always @(posedge clk) begin
        end_pending_slot <= payload_end ? slot : head_slot;
        llr_end_slot <= end_pending_slot;
    end

endmodule
