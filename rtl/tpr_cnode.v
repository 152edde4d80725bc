module tpr_cnode #(
    parameter LANES = 32
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 tst_scan_en,
    input  wire                 bist_active,
    input  wire [2:0]           slot_active,
    input  wire [1:0]           param_beta,
    input  wire                 v2c_valid,
    input  wire [LANES*5-1:0]   v2c0,
    input  wire [LANES*5-1:0]   v2c1,
    input  wire [LANES*5-1:0]   v2c2,
    input  wire [LANES-1:0]     syn_bits,
    output wire [LANES*4-1:0]   c2v0,
    output wire [LANES*4-1:0]   c2v1,
    output wire [LANES*4-1:0]   c2v2
);

    localparam V_BITS = 5 * LANES;
    localparam V_GATES = (V_BITS + 31) / 32;
    localparam C_BITS = 4 * LANES;
    localparam C_GATES = (C_BITS + 31) / 32;

    reg x1_valid;
    reg c1_valid;

    always @(posedge clk) begin
        if (rst) begin
            x1_valid <= 1'b0;
            c1_valid <= 1'b0;
        end else begin
            x1_valid <= v2c_valid;
            c1_valid <= x1_valid;
        end
    end

    wire [V_BITS-1:0] v2c_in [0:2];
    wire [V_BITS-1:0] x1 [0:2];
    wire [C_BITS-1:0] c1_next [0:2];
    wire [C_BITS-1:0] c1 [0:2];
    wire [C_BITS-1:0] c2_next [0:2];
    wire [C_BITS-1:0] c2 [0:2];

    assign v2c_in[0] = v2c0;
    assign v2c_in[1] = v2c1;
    assign v2c_in[2] = v2c2;
    assign c2v0 = c2[0];
    assign c2v1 = c2[1];
    assign c2v2 = c2[2];

    // stage registers of each slot, gated off for an inactive slot
    genvar slot;
    genvar chunk;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
            wire x1_enable = (v2c_valid & slot_active[slot]) | bist_active | rst;
            wire c1_enable = (x1_valid & slot_active[slot]) | bist_active | rst;
            wire c2_enable = (c1_valid & slot_active[slot]) | bist_active | rst;

            for (chunk = 0; chunk < V_GATES; chunk = chunk + 1) begin : g_x1
                localparam LOW = chunk * 32;
                localparam WIDTH = (V_BITS - LOW < 32) ? (V_BITS - LOW) : 32;
                wire gated_clk;
                reg [WIDTH-1:0] data;

                tpr_icg u_icg (
                    .clk         (clk),
                    .enable      (x1_enable),
                    .test_enable (tst_scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    data <= v2c_in[slot][LOW +: WIDTH];
                end

                assign x1[slot][LOW +: WIDTH] = data;
            end

            for (chunk = 0; chunk < C_GATES; chunk = chunk + 1) begin : g_c1
                localparam LOW = chunk * 32;
                localparam WIDTH = (C_BITS - LOW < 32) ? (C_BITS - LOW) : 32;
                wire gated_clk;
                reg [WIDTH-1:0] data;

                tpr_icg u_icg (
                    .clk         (clk),
                    .enable      (c1_enable),
                    .test_enable (tst_scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    data <= c1_next[slot][LOW +: WIDTH];
                end

                assign c1[slot][LOW +: WIDTH] = data;
            end

            for (chunk = 0; chunk < C_GATES; chunk = chunk + 1) begin : g_c2
                localparam LOW = chunk * 32;
                localparam WIDTH = (C_BITS - LOW < 32) ? (C_BITS - LOW) : 32;
                wire gated_clk;
                reg [WIDTH-1:0] data;

                tpr_icg u_icg (
                    .clk         (clk),
                    .enable      (c2_enable),
                    .test_enable (tst_scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    data <= c2_next[slot][LOW +: WIDTH];
                end

                assign c2[slot][LOW +: WIDTH] = data;
            end
        end
    endgenerate

    // check nodes: c1 holds each slot's sign and its magnitude less beta,
    // clipped to 0..7; c2 takes the least of the other two slots, which
    // equals min1 or min2 by the index of min1. an inactive slot's c1
    // register is gated and stale, so c2 reads it as 7
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [2:0] hard;
            wire [2:0] clipped [0:2];

            for (slot = 0; slot < 3; slot = slot + 1) begin : g_c1_slot
                wire [4:0] value = x1[slot][5 * lane +: 5];
                wire [4:0] magnitude = value[4] ? (5'd0 - value) : value;
                wire [5:0] reduced = {1'b0, magnitude} - {4'd0, param_beta};
                wire over = ~reduced[5] & (reduced[4:3] != 2'd0);
                assign hard[slot] = value[4] & slot_active[slot];
                assign clipped[slot] = over ? 3'd7 : (reduced[5] ? 3'd0 : reduced[2:0]);
            end

            wire parity = syn_bits[lane] ^ hard[0] ^ hard[1] ^ hard[2];

            for (slot = 0; slot < 3; slot = slot + 1) begin : g_c2_slot
                assign c1_next[slot][4 * lane +: 4] = {parity ^ hard[slot], clipped[slot]};

                wire [3:0] own = c1[slot][4 * lane +: 4];
                wire [2:0] first = slot_active[(slot + 1) % 3] ? c1[(slot + 1) % 3][4 * lane +: 3] : 3'd7;
                wire [2:0] second = slot_active[(slot + 2) % 3] ? c1[(slot + 2) % 3][4 * lane +: 3] : 3'd7;
                wire [2:0] least = (first < second) ? first : second;
                assign c2_next[slot][4 * lane +: 4] = own[3] ? (4'd0 - {1'b0, least}) : {1'b0, least};
            end
        end
    endgenerate

endmodule
