// ----------------------------------------------------------------------------
// sld_clock_gate.sv  Clock gate with test enable
// ----------------------------------------------------------------------------

module sld_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic enable_latched;

    // Transparent while clk is low, as in the kit's sg13g2_slgcp_1
    always_latch begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latched;

endmodule
