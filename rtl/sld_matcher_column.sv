// ----------------------------------------------------------------------------
// sld_matcher_column.sv  One matcher column with add-compare-select
// ----------------------------------------------------------------------------

module sld_matcher_column (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clock_enable,
    input  logic        settings_load,
    input  logic [7:0]  window_setting,
    input  logic [15:0] observed,
    input  logic        first,
    input  logic [7:0]  penalty_same,
    input  logic [7:0]  penalty_skip1,
    input  logic [7:0]  penalty_skip2,
    input  logic [9:0]  cost_diagonal,
    input  logic [9:0]  cost_skip1,
    input  logic [9:0]  cost_skip2,
    output logic [9:0]  cost,
    output logic [1:0]  pointer
);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    logic column_clk;
    logic settings_clk;

    sld_clock_gate u_gate_column (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    sld_clock_gate u_gate_settings (
        .clk         (clk),
        .enable      (settings_load),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    // ------------------------------------------------------------------------
    // Projected window copy
    // ------------------------------------------------------------------------
    logic [7:0] projected;

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            projected <= '0;
        end else begin
            projected <= window_setting;
        end
    end

    // ------------------------------------------------------------------------
    // Mismatch cost, one step ahead
    // ------------------------------------------------------------------------
    logic [3:0] mismatch_term [4];
    logic [3:0] mismatch_next;
    logic [3:0] mismatch;

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            if (observed[4*t +: 2] != projected[2*t +: 2]) begin
                mismatch_term[t] = {2'b00, observed[4*t+2 +: 2]};
            end else begin
                mismatch_term[t] = 4'd0;
            end
        end
    end

    assign mismatch_next = mismatch_term[0] + mismatch_term[1] + mismatch_term[2] + mismatch_term[3];

    // ------------------------------------------------------------------------
    // Candidates
    // ------------------------------------------------------------------------
    // The mismatch cost is the same for every candidate, so it is added to
    // each before the compare instead of to the winner after it. The sums are
    // unsaturated, so the order and the ties are those of adding it after.
    // Penalty and mismatch come from local registers and are summed while the
    // neighbours' costs are still on their way.
    logic [8:0]  step_skip2;
    logic [8:0]  step_skip1;
    logic [8:0]  step_same;
    logic [10:0] candidate_diagonal;
    logic [10:0] candidate_skip2;
    logic [10:0] candidate_skip1;
    logic [10:0] candidate_same;

    assign step_skip2 = {1'b0, penalty_skip2} + {5'd0, mismatch};
    assign step_skip1 = {1'b0, penalty_skip1} + {5'd0, mismatch};
    assign step_same  = {1'b0, penalty_same}  + {5'd0, mismatch};

    assign candidate_diagonal = {1'b0, cost_diagonal} + {7'd0, mismatch};
    assign candidate_skip2    = {1'b0, cost_skip2}    + {2'b00, step_skip2};
    assign candidate_skip1    = {1'b0, cost_skip1}    + {2'b00, step_skip1};
    assign candidate_same     = {1'b0, cost}          + {2'b00, step_same};

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------
    // All six comparisons run in parallel. A later candidate in the order
    // diagonal, skip2, skip1, same wins only when it is strictly lower than
    // every earlier one, which gives the tie order.
    logic skip2_below_diagonal;
    logic skip1_below_diagonal;
    logic same_below_diagonal;
    logic skip1_below_skip2;
    logic same_below_skip2;
    logic same_below_skip1;

    assign skip2_below_diagonal = candidate_skip2 < candidate_diagonal;
    assign skip1_below_diagonal = candidate_skip1 < candidate_diagonal;
    assign same_below_diagonal  = candidate_same  < candidate_diagonal;
    assign skip1_below_skip2    = candidate_skip1 < candidate_skip2;
    assign same_below_skip2     = candidate_same  < candidate_skip2;
    assign same_below_skip1     = candidate_same  < candidate_skip1;

    logic select_diagonal;
    logic select_skip2;
    logic select_skip1;
    logic select_same;

    assign select_diagonal = !skip2_below_diagonal && !skip1_below_diagonal && !same_below_diagonal;
    assign select_skip2    = skip2_below_diagonal && !skip1_below_skip2 && !same_below_skip2;
    assign select_skip1    = skip1_below_diagonal && skip1_below_skip2 && !same_below_skip1;
    assign select_same     = same_below_diagonal && same_below_skip2 && same_below_skip1;

    // ------------------------------------------------------------------------
    // Select and saturate
    // ------------------------------------------------------------------------
    logic [10:0] winner;
    logic [9:0]  winner_saturated;
    logic [9:0]  cost_next;
    logic [1:0]  pointer_next;

    assign winner = ({11{select_diagonal}} & candidate_diagonal)
                  | ({11{select_skip2}}    & candidate_skip2)
                  | ({11{select_skip1}}    & candidate_skip1)
                  | ({11{select_same}}     & candidate_same);

    assign winner_saturated = winner[10] ? 10'd1023 : winner[9:0];
    assign cost_next        = first ? {6'd0, mismatch} : winner_saturated;

    // Pointer is the number of columns stepped back
    assign pointer_next = {select_skip2 | select_skip1, select_skip2 | select_diagonal};

    // ------------------------------------------------------------------------
    // Column registers
    // ------------------------------------------------------------------------
    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch <= '0;
            cost     <= '0;
            pointer  <= '0;
        end else begin
            mismatch <= mismatch_next;
            cost     <= cost_next;
            pointer  <= pointer_next;
        end
    end

endmodule
