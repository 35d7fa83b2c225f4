// ----------------------------------------------------------------------------
// sld_traceback.sv  Pointer selection and label assembly
// ----------------------------------------------------------------------------

module sld_traceback #(
    parameter int COLUMNS = 32
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 clock_enable,
    input  logic                 trace_start,
    input  logic                 trace_valid,
    input  logic                 trace_last,
    input  logic [9:0]           min_cost,
    input  logic [5:0]           min_index,
    input  logic [2*COLUMNS-1:0] ptr_rdata,
    input  logic [16:0]          edge_rdata,
    input  logic [7:0]           confidences,
    input  logic [10:0]          row_number,
    input  logic [3:0]           unresolved_limit,
    output logic [39:0]          label
);

    logic traceback_clk;

    sld_clock_gate u_gate_traceback (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (traceback_clk)
    );

    // ------------------------------------------------------------------------
    // Pointer selection
    // ------------------------------------------------------------------------
    logic [5:0] column;
    logic       saturated;
    logic [1:0] pointer_selected;
    logic [5:0] column_next;

    always_comb begin
        pointer_selected = 2'd0;
        for (int j = 0; j < COLUMNS; j++) begin
            pointer_selected = pointer_selected | ({2{column == 6'(j)}} & ptr_rdata[2*j +: 2]);
        end
    end

    always_comb begin
        if (trace_start) begin
            column_next = min_index;
        end else if (column >= {4'd0, pointer_selected}) begin
            column_next = column - {4'd0, pointer_selected};
        end else begin
            column_next = 6'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Label fields
    // ------------------------------------------------------------------------
    logic [3:0] confidence;
    logic       unresolved;
    logic [5:0] stripe_index;

    assign confidence   = {2'b00, confidences[1:0]} + {2'b00, confidences[3:2]}
                        + {2'b00, confidences[5:4]} + {2'b00, confidences[7:6]};
    assign unresolved   = saturated || (confidence < unresolved_limit);
    assign stripe_index = saturated ? 6'd0 : column;

    // ------------------------------------------------------------------------
    // Traceback registers
    // ------------------------------------------------------------------------
    always_ff @(posedge traceback_clk or negedge rst_n) begin
        if (!rst_n) begin
            column    <= '0;
            saturated <= 1'b0;
            label     <= '0;
        end else begin
            column <= column_next;
            if (trace_start) begin
                saturated <= (min_cost == 10'd1023);
            end
            if (trace_valid) begin
                label <= {trace_last, unresolved, confidence, row_number, edge_rdata, stripe_index};
            end
        end
    end

endmodule
