// ----------------------------------------------------------------------------
// sld_reset_sync.sv  Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module sld_reset_sync #(
    parameter bit CLEAR_OUTPUT = 1'b1
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic sync_stage1;
    logic sync_stage2;
    logic reset_async_n;

    // test_mode holds the reset released so that a scan shift never resets a chain
    assign reset_async_n = rst_n_in | test_mode;

    always_ff @(posedge clk or negedge reset_async_n) begin
        if (!reset_async_n) begin
            sync_stage1 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
        end
    end

    // Without CLEAR_OUTPUT the second stage takes the assertion from the
    // first one at the next edge, so that the output changes only at clock
    // edges and many registers can use it as data and agree.
    if (CLEAR_OUTPUT) begin : g_clear_output
        always_ff @(posedge clk or negedge reset_async_n) begin
            if (!reset_async_n) begin
                sync_stage2 <= 1'b0;
            end else begin
                sync_stage2 <= sync_stage1;
            end
        end
    end else begin : g_edge_output
        always_ff @(posedge clk) begin
            sync_stage2 <= sync_stage1;
        end
    end

    assign rst_n_out = sync_stage2 | test_mode;

endmodule
