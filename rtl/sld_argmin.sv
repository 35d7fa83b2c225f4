// ----------------------------------------------------------------------------
// sld_argmin.sv  Pipelined argmin of the final costs
// ----------------------------------------------------------------------------

module sld_argmin #(
    parameter int COUNT = 40
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                clock_enable,
    input  logic [10*COUNT-1:0] costs,
    output logic [9:0]          min_cost,
    output logic [5:0]          min_index
);

    // The first stage takes the column costs from across the array, so it
    // reduces pairs only. Two-, four- and eight-to-one stages cover up to 64
    // entries.
    localparam int FIRST  = (COUNT + 1) / 2;
    localparam int SECOND = (FIRST + 3) / 4;

    localparam logic [15:0] PADDING = {10'd1023, 6'd0};

    // ------------------------------------------------------------------------
    // Reductions
    // ------------------------------------------------------------------------
    // Entries are {cost, index} in ascending index order. A later entry wins
    // only with a strictly lower cost, so ties go to the lowest index and a
    // padding entry never displaces a real one.
    function automatic logic [15:0] lower(input logic [15:0] early, input logic [15:0] late);
        return (late[15:6] < early[15:6]) ? late : early;
    endfunction

    function automatic logic [15:0] reduce(input logic [63:0] entries);
        return lower(lower(entries[15:0], entries[31:16]), lower(entries[47:32], entries[63:48]));
    endfunction

    function automatic logic [15:0] reduce_eight(input logic [127:0] entries);
        return lower(reduce(entries[63:0]), reduce(entries[127:64]));
    endfunction

    // ------------------------------------------------------------------------
    // Stage inputs
    // ------------------------------------------------------------------------
    logic [32*FIRST-1:0]  first_entries;
    logic [64*SECOND-1:0] second_entries;
    logic [127:0]         third_entries;
    logic [16*FIRST-1:0]  first_q;
    logic [16*SECOND-1:0] second_q;
    logic [15:0]          third_q;

    for (genvar k = 0; k < 2 * FIRST; k++) begin : gen_first_entry
        if (k < COUNT) begin : gen_column
            assign first_entries[16*k +: 16] = {costs[10*k +: 10], 6'(k)};
        end else begin : gen_padding
            assign first_entries[16*k +: 16] = PADDING;
        end
    end

    for (genvar k = 0; k < 4 * SECOND; k++) begin : gen_second_entry
        if (k < FIRST) begin : gen_group
            assign second_entries[16*k +: 16] = first_q[16*k +: 16];
        end else begin : gen_padding
            assign second_entries[16*k +: 16] = PADDING;
        end
    end

    for (genvar k = 0; k < 8; k++) begin : gen_third_entry
        if (k < SECOND) begin : gen_group
            assign third_entries[16*k +: 16] = second_q[16*k +: 16];
        end else begin : gen_padding
            assign third_entries[16*k +: 16] = PADDING;
        end
    end

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------
    logic argmin_clk;

    sld_clock_gate u_gate_argmin (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (argmin_clk)
    );

    always_ff @(posedge argmin_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q  <= '0;
            second_q <= '0;
            third_q  <= '0;
        end else begin
            for (int g = 0; g < FIRST; g++) begin
                first_q[16*g +: 16] <= lower(first_entries[32*g +: 16], first_entries[32*g+16 +: 16]);
            end
            for (int g = 0; g < SECOND; g++) begin
                second_q[16*g +: 16] <= reduce(second_entries[64*g +: 64]);
            end
            third_q <= reduce_eight(third_entries);
        end
    end

    assign min_cost  = third_q[15:6];
    assign min_index = third_q[5:0];

endmodule
