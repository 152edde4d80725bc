// The function of the kit's clock-gate cell, for Verilator benches of the RTL.
// The kit's own model of this cell uses a UDP and timing checks that drive its
// delayed inputs, and Verilator builds neither. The latch is open while CLK is
// low, so an enable that changes while CLK is high waits for the next cycle.
module ICGx2_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
