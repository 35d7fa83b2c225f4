// ----------------------------------------------------------------------------
// sld_sram_256x32.sv  Edge bank macro wrapper, 256 words of 32 bits
// ----------------------------------------------------------------------------

module sld_sram_256x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_enable,
    input  logic        read_enable,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    input  logic        bist_enable,
    input  logic        bist_memory_enable,
    input  logic        bist_write_enable,
    input  logic        bist_read_enable,
    input  logic [7:0]  bist_address,
    input  logic [31:0] bist_write_data
);

    // Whole words only, so both bit masks are all ones
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_memory_enable),
        .A_BIST_WEN  (bist_write_enable),
        .A_BIST_REN  (bist_read_enable),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({32{1'b1}})
    );

endmodule
