module tpr_reset #(
    parameter COPIES = 12
) (
    input  wire              clk,
    input  wire              rst_n,
    output wire [COPIES-1:0] rst_out
);

    reg rst_root;

    always @(posedge clk) begin
        rst_root <= ~rst_n;
    end

    // one register per unit keeps each copy's fanout local. keep stops
    // synthesis from merging the copies, which have the same input.
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : tree
            reg rst;

            (* keep *)
            always @(posedge clk) begin
                rst <= rst_root;
            end

            assign rst_out[copy] = rst;
        end
    endgenerate

endmodule
