// ----------------------------------------------------------------------------
// sld_broadcast.sv  Central and group registers of the observed window
// ----------------------------------------------------------------------------

module sld_broadcast #(
    parameter int COLUMNS = 32
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    clock_enable,
    input  logic [15:0]             window,
    input  logic                    first,
    input  logic [23:0]             penalties,
    output logic [2*COLUMNS-1:0]    group_window,
    output logic [COLUMNS/8-1:0]    group_first,
    output logic [3*COLUMNS-1:0]    group_penalties
);

    localparam int          GROUPS          = COLUMNS / 8;
    localparam logic [23:0] PENALTIES_RESET = {8'd16, 8'd8, 8'd16};

    // ------------------------------------------------------------------------
    // Central register
    // ------------------------------------------------------------------------
    logic        central_clk;
    logic [15:0] central_window;
    logic        central_first;

    sld_clock_gate u_gate_central (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (central_clk)
    );

    always_ff @(posedge central_clk or negedge rst_n) begin
        if (!rst_n) begin
            central_window <= '0;
            central_first  <= 1'b0;
        end else begin
            central_window <= window;
            central_first  <= first;
        end
    end

    // ------------------------------------------------------------------------
    // Group registers
    // ------------------------------------------------------------------------
    // The first flag is held one stage longer than the window, because the
    // columns register their mismatch cost before the add-compare-select.
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        logic        group_clk;
        logic [15:0] window_q;
        logic        first_early;
        logic        first_late;
        logic [23:0] penalties_q;

        sld_clock_gate u_gate_group (
            .clk         (clk),
            .enable      (clock_enable),
            .test_enable (scan_en),
            .gated_clk   (group_clk)
        );

        always_ff @(posedge group_clk or negedge rst_n) begin
            if (!rst_n) begin
                window_q    <= '0;
                first_early <= 1'b0;
                first_late  <= 1'b0;
                penalties_q <= PENALTIES_RESET;
            end else begin
                window_q    <= central_window;
                first_early <= central_first;
                first_late  <= first_early;
                penalties_q <= penalties;
            end
        end

        assign group_window[16*g +: 16]    = window_q;
        assign group_first[g]              = first_late;
        assign group_penalties[24*g +: 24] = penalties_q;
    end

endmodule
