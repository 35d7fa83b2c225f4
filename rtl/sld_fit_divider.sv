// ----------------------------------------------------------------------------
// sld_fit_divider.sv  Pipelined restoring divider of the subpixel fit
// ----------------------------------------------------------------------------

module sld_fit_divider #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 in_valid,
    input  logic [21:0]          dividend,
    input  logic [15:0]          divisor,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [6:0]           quotient,
    output logic [TAG_WIDTH-1:0] out_tag
);

    localparam int STAGES = 7;

    logic                 valid_q     [STAGES];
    logic [6:0]           quotient_q  [STAGES];
    logic [TAG_WIDTH-1:0] tag_q       [STAGES];
    logic [21:0]          remainder_q [STAGES-1];
    logic [15:0]          divisor_q   [STAGES-1];

    // ------------------------------------------------------------------------
    // One stage per quotient bit, most significant first
    // ------------------------------------------------------------------------
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        localparam int BIT = STAGES - 1 - stage;

        logic                 stage_valid;
        logic [21:0]          stage_remainder;
        logic [15:0]          stage_divisor;
        logic [6:0]           stage_quotient;
        logic [TAG_WIDTH-1:0] stage_tag;
        // The last stage uses only the sign of its trial
        /* verilator lint_off UNUSEDSIGNAL */
        logic [22:0]          trial;
        /* verilator lint_on UNUSEDSIGNAL */
        logic                 fits;
        logic [6:0]           next_quotient;

        if (stage == 0) begin : g_input
            assign stage_valid     = in_valid;
            assign stage_remainder = dividend;
            assign stage_divisor   = divisor;
            assign stage_quotient  = '0;
            assign stage_tag       = in_tag;
        end else begin : g_chain
            assign stage_valid     = valid_q[stage-1];
            assign stage_remainder = remainder_q[stage-1];
            assign stage_divisor   = divisor_q[stage-1];
            assign stage_quotient  = quotient_q[stage-1];
            assign stage_tag       = tag_q[stage-1];
        end

        assign trial = {1'b0, stage_remainder} - ({7'b0, stage_divisor} << BIT);
        assign fits  = !trial[22];

        always_comb begin
            next_quotient      = stage_quotient;
            next_quotient[BIT] = fits;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid_q[stage]    <= 1'b0;
                quotient_q[stage] <= '0;
                tag_q[stage]      <= '0;
            end else begin
                valid_q[stage]    <= stage_valid;
                quotient_q[stage] <= next_quotient;
                tag_q[stage]      <= stage_tag;
            end
        end

        if (stage < STAGES - 1) begin : g_remainder
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    remainder_q[stage] <= '0;
                    divisor_q[stage]   <= '0;
                end else begin
                    remainder_q[stage] <= fits ? trial[21:0] : stage_remainder;
                    divisor_q[stage]   <= stage_divisor;
                end
            end
        end
    end

    assign out_valid = valid_q[STAGES-1];
    assign quotient  = quotient_q[STAGES-1];
    assign out_tag   = tag_q[STAGES-1];

endmodule
