module tpr_collar #(
    parameter GROUPS = 2
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    tst_mode,
    input  wire                    tst_scan_en,
    input  wire                    func_ce,
    input  wire                    func_we,
    input  wire [7:0]              func_addr,
    input  wire [GROUPS-1:0]       func_wd_load,
    input  wire [256/GROUPS-1:0]   func_wd_group,
    input  wire                    bist_active,
    input  wire                    bist_clear,
    input  wire                    bist_valid,
    input  wire                    bist_we,
    input  wire [7:0]              bist_row,
    input  wire                    bist_invert,
    input  wire                    bist_checker,
    output wire [255:0]            rd_data,
    output reg                     bist_fail,
    output reg  [7:0]              bist_first_row
);

    localparam GW = 256 / GROUPS;
    localparam GATE_BITS = 32;
    localparam GATES = 256 / GATE_BITS;

    // bist data pattern
    wire pattern_even = bist_invert ^ (bist_checker & bist_row[0]);
    wire pattern_odd = bist_invert ^ (bist_checker & ~bist_row[0]);
    wire [GW-1:0] pattern_group = {(GW / 2){pattern_odd, pattern_even}};

    // bist multiplexers
    wire ce_next = bist_active ? bist_valid : func_ce;
    wire we_next = bist_active ? bist_we : func_we;
    wire [7:0] addr_next = bist_active ? bist_row : func_addr;
    wire [GW-1:0] wd_next = bist_active ? pattern_group : func_wd_group;

    // address and control registers
    reg ce_q;
    reg we_q;
    reg [7:0] addr_q;

    always @(posedge clk) begin
        if (rst) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
        end else begin
            ce_q <= ce_next;
            we_q <= we_next;
        end
    end

    always @(posedge clk) begin
        addr_q <= addr_next;
    end

    // write-data register
    wire [255:0] wd_q;

    genvar gate;
    generate
        for (gate = 0; gate < GATES; gate = gate + 1) begin : g_wd
            wire gated_clk;
            reg [GATE_BITS-1:0] data;

            tpr_icg u_icg (
                .clk         (clk),
                .enable      (func_wd_load[gate * GATE_BITS / GW] | bist_active | rst),
                .test_enable (tst_scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= wd_next[(gate * GATE_BITS) % GW +: GATE_BITS];
            end

            assign wd_q[gate * GATE_BITS +: GATE_BITS] = data;
        end
    endgenerate

    // macro
    wire macro_ce = ce_q & ~tst_mode;
    wire [255:0] macro_rd;

    tpr_sram u_sram (
        .clk  (clk),
        .ce   (macro_ce),
        .we   (we_q),
        .addr (addr_q),
        .wd   (wd_q),
        .rd   (macro_rd)
    );

    // read register
    reg read_done;

    always @(posedge clk) begin
        if (rst) begin
            read_done <= 1'b0;
        end else begin
            read_done <= macro_ce & ~we_q;
        end
    end

    generate
        for (gate = 0; gate < GATES; gate = gate + 1) begin : g_rd
            wire gated_clk;
            reg [GATE_BITS-1:0] data;

            tpr_icg u_icg (
                .clk         (clk),
                .enable      (read_done | rst),
                .test_enable (tst_scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= macro_rd[gate * GATE_BITS +: GATE_BITS];
            end

            assign rd_data[gate * GATE_BITS +: GATE_BITS] = data;
        end
    endgenerate

    // compare pipeline, the address register being its first row stage
    reg [2:0] check;
    reg [7:0] check_row2;
    reg [7:0] check_row3;
    reg [1:0] check_pattern1;
    reg [1:0] check_pattern2;
    reg [1:0] check_pattern3;

    always @(posedge clk) begin
        if (rst) begin
            check <= 3'b000;
        end else begin
            check <= {check[1:0], bist_active & bist_valid & ~bist_we};
        end
    end

    always @(posedge clk) begin
        check_row2 <= addr_q;
        check_row3 <= check_row2;
        check_pattern1 <= {pattern_odd, pattern_even};
        check_pattern2 <= check_pattern1;
        check_pattern3 <= check_pattern2;
    end

    // compare and result
    wire [255:0] expected = {128{check_pattern3}};
    wire mismatch = check[2] & (rd_data != expected);

    always @(posedge clk) begin
        if (rst | bist_clear) begin
            bist_fail <= 1'b0;
            bist_first_row <= 8'd0;
        end else if (mismatch & ~bist_fail) begin
            bist_fail <= 1'b1;
            bist_first_row <= check_row3;
        end
    end

endmodule
