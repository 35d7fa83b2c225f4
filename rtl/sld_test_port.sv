// ----------------------------------------------------------------------------
// sld_test_port.sv  Macro test port registers and read data return
// ----------------------------------------------------------------------------

module sld_test_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bist_en,
    input  logic [5:0]  bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [47:0] bist_din,
    input  logic [2:0]  bist_sel,
    output logic [47:0] bist_dout,

    output logic        test_block,
    output logic        bist_enable,
    output logic [5:0]  bist_memory_enable,
    output logic        bist_write_enable,
    output logic        bist_read_enable,
    output logic [7:0]  bist_address,
    output logic [47:0] bist_write_data,

    input  logic [31:0] edge_bank_0_data,
    input  logic [31:0] edge_bank_1_data,
    input  logic [15:0] code_bank_0_data,
    input  logic [15:0] code_bank_1_data,
    input  logic [47:0] pointer_west_data,
    input  logic [47:0] pointer_east_data
);

    // ------------------------------------------------------------------------
    // Port registers and enable stages
    // ------------------------------------------------------------------------
    // The macro forbids any access in the cycle before or after A_BIST_EN
    // changes. E2 drives A_BIST_EN, E1 and E3 are its neighbours in time.
    logic        enable_stage_1_q;
    logic        enable_stage_2_q;
    logic        enable_stage_3_q;
    logic [5:0]  memory_enable_q;
    logic        write_enable_q;
    logic        read_enable_q;
    logic [7:0]  address_q;
    logic [47:0] write_data_q;
    logic [2:0]  select_q;
    logic [2:0]  select_delay_q [2];
    logic [1:0]  read_delay_q;
    logic [47:0] dout_q;
    logic        test_access;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_stage_1_q  <= 1'b0;
            enable_stage_2_q  <= 1'b0;
            enable_stage_3_q  <= 1'b0;
            memory_enable_q   <= '0;
            write_enable_q    <= 1'b0;
            read_enable_q     <= 1'b0;
            address_q         <= '0;
            write_data_q      <= '0;
            select_q          <= '0;
            select_delay_q[0] <= '0;
            select_delay_q[1] <= '0;
        end else begin
            enable_stage_1_q  <= bist_en;
            enable_stage_2_q  <= enable_stage_1_q;
            enable_stage_3_q  <= enable_stage_2_q;
            memory_enable_q   <= bist_men;
            write_enable_q    <= bist_wen;
            read_enable_q     <= bist_ren;
            address_q         <= bist_addr;
            write_data_q      <= bist_din;
            select_q          <= bist_sel;
            select_delay_q[0] <= select_q;
            select_delay_q[1] <= select_delay_q[0];
        end
    end

    assign test_access        = enable_stage_1_q & enable_stage_2_q & enable_stage_3_q;
    assign test_block         = enable_stage_1_q | enable_stage_2_q | enable_stage_3_q;
    assign bist_enable        = enable_stage_2_q;
    assign bist_memory_enable = memory_enable_q & {6{test_access}};
    assign bist_write_enable  = write_enable_q;
    assign bist_read_enable   = read_enable_q;
    assign bist_address       = address_q;
    assign bist_write_data    = write_data_q;

    // ------------------------------------------------------------------------
    // Read data return
    // ------------------------------------------------------------------------
    // The macro reads at the edge after the pins are sampled, the bank's read
    // register takes the word at the next one, and bist_dout at the third.
    logic [47:0] selected;

    always_comb begin
        case (select_delay_q[1])
            3'd0:    selected = {16'b0, edge_bank_0_data};
            3'd1:    selected = {16'b0, edge_bank_1_data};
            3'd2:    selected = {32'b0, code_bank_0_data};
            3'd3:    selected = {32'b0, code_bank_1_data};
            3'd4:    selected = pointer_west_data;
            3'd5:    selected = pointer_east_data;
            default: selected = '0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay_q <= '0;
            dout_q       <= '0;
        end else begin
            read_delay_q <= {read_delay_q[0], read_enable_q & test_access};
            if (read_delay_q[1]) begin
                dout_q <= selected;
            end
        end
    end

    assign bist_dout = dout_q;

endmodule
