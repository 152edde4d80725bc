module tpr_bist (
    input  wire       clk,
    input  wire       rst,
    input  wire       start,
    output reg        bist_active,
    output reg        bist_clear,
    output reg        bist_valid,
    output reg        bist_we,
    output reg  [7:0] bist_row,
    output reg        bist_invert,
    output reg        bist_checker,
    output wire       busy,
    output reg        done
);

    localparam MARCH_SOLID = 2'd0;
    localparam MARCH_CHECKER = 2'd1;
    localparam DECODER = 2'd2;

    // done follows the last step by six cycles: broadcast register, bank
    // register, collar input registers, macro, read register, compare
    localparam TAIL = 3'd5;

    reg running;
    reg [1:0] phase;
    reg [2:0] element;
    reg [3:0] operation;
    reg [7:0] count;
    reg [2:0] tail;

    // sequence position
    wire decoder = (phase == DECODER);
    wire down = ~decoder & ((element == 3'd3) | (element == 3'd4));
    wire single = (element == 3'd0) | (element == 3'd5);
    wire last_operation = decoder ? (operation == 4'd9) : (single | operation[0]);
    wire last_row = (count == 8'd255);
    wire last_element = decoder | (element == 3'd5);
    wire last_step = decoder & last_operation & last_row;

    // march element: a read of one background, then a write of the other
    reg march_we;
    reg march_invert;

    always @(*) begin
        case (element)
            3'd0: begin
                march_we = 1'b1;
                march_invert = 1'b0;
            end
            3'd1, 3'd3: begin
                march_we = operation[0];
                march_invert = operation[0];
            end
            3'd2, 3'd4: begin
                march_we = operation[0];
                march_invert = ~operation[0];
            end
            default: begin
                march_we = 1'b0;
                march_invert = 1'b0;
            end
        endcase
    end

    wire [7:0] march_row = down ? ~count : count;

    // decoder pass: write the row, write its eight neighbours inverted, read the row
    wire decoder_read = (operation == 4'd9);
    wire decoder_neighbour = (operation != 4'd0) & ~decoder_read;
    wire [7:0] neighbour_bit = 8'd1 << (operation - 4'd1);
    wire [7:0] decoder_row = decoder_neighbour ? (count ^ neighbour_bit) : count;

    wire step_we = decoder ? ~decoder_read : march_we;
    wire step_invert = decoder ? decoder_neighbour : march_invert;
    wire step_checker = (phase == MARCH_CHECKER);
    wire [7:0] step_row = decoder ? decoder_row : march_row;

    // sequence counters
    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            phase <= MARCH_SOLID;
            element <= 3'd0;
            operation <= 4'd0;
            count <= 8'd0;
        end else if (start & ~bist_active) begin
            running <= 1'b1;
            phase <= MARCH_SOLID;
            element <= 3'd0;
            operation <= 4'd0;
            count <= 8'd0;
        end else if (running) begin
            if (last_operation) begin
                operation <= 4'd0;
                count <= count + 8'd1;
                if (last_row) begin
                    if (last_element) begin
                        element <= 3'd0;
                        if (decoder) begin
                            running <= 1'b0;
                        end else begin
                            phase <= phase + 2'd1;
                        end
                    end else begin
                        element <= element + 3'd1;
                    end
                end
            end else begin
                operation <= operation + 4'd1;
            end
        end
    end

    // broadcast
    always @(posedge clk) begin
        if (rst) begin
            bist_clear <= 1'b0;
            bist_valid <= 1'b0;
            bist_we <= 1'b0;
        end else begin
            bist_clear <= start & ~bist_active;
            bist_valid <= running;
            bist_we <= step_we;
        end
    end

    always @(posedge clk) begin
        bist_row <= step_row;
        bist_invert <= step_invert;
        bist_checker <= step_checker;
    end

    // end of run
    always @(posedge clk) begin
        if (rst) begin
            tail <= 3'd0;
        end else if (running & last_step) begin
            tail <= TAIL;
        end else if (tail != 3'd0) begin
            tail <= tail - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bist_active <= 1'b0;
            done <= 1'b0;
        end else begin
            bist_active <= (start & ~bist_active) | (bist_active & (tail != 3'd1));
            done <= (tail == 3'd1);
        end
    end

    assign busy = bist_active;

endmodule
