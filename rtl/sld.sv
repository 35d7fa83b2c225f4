// ----------------------------------------------------------------------------
// sld.sv  Coded-stripe line decoder, top level
// ----------------------------------------------------------------------------

module sld #(
    parameter int COLUMNS = 32
) (
    input  logic [19:0] pix_data,
    input  logic        pix_line_start,
    input  logic        pix_frame_start,
    input  logic        pix_valid,

    output logic [39:0] label_data,
    output logic        label_valid,
    input  logic        label_ready,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        ring_si,
    input  logic        ring_shift,
    input  logic        ring_capture,
    input  logic        ring_update,
    output logic        ring_so,

    input  logic        test_mode,
    input  logic        scan_en,
    // Scan chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]  scan_out,

    input  logic        bist_en,
    input  logic [5:0]  bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [47:0] bist_din,
    input  logic [2:0]  bist_sel,
    output logic [47:0] bist_dout
);

    assign scan_out = '0;

    // ========================================================================
    // Resets
    // ========================================================================
    logic core_rst_n;
    logic ring_rst_n_sync;
    logic ring_rst_n_core;
    logic core_rst_n_ring;
    logic ring_in_reset;

    sld_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    sld_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n_sync)
    );

    // Ring reset as seen by the core, which takes no copy while it is low
    sld_reset_sync u_ring_reset_core (
        .clk       (clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n_core)
    );

    // Core reset as seen by the ring, whose release raises a request. The
    // ring decides on each update from this output, so it follows the
    // assertion only at ring_clk edges, and the update stages, the request
    // and the lost-update flag all see one decision.
    sld_reset_sync #(
        .CLEAR_OUTPUT (1'b0)
    ) u_core_reset_ring (
        .clk       (ring_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_ring)
    );

    assign ring_in_reset = !ring_rst_n_core;

    // ========================================================================
    // Control ring and settings crossing
    // ========================================================================
    logic                 request;
    logic                 acknowledge;
    logic                 copy_pending;
    logic                 copy_abort;
    logic                 copy_take;
    logic                 copy_done;
    logic                 dropped_flag;
    logic                 truncated_flag;
    logic                 ring_clear_status;
    logic [11:0]          ring_threshold;
    logic [9:0]           ring_width_low;
    logic [9:0]           ring_width_high;
    logic [9:0]           ring_margin;
    logic [7:0]           penalty_same;
    logic [7:0]           penalty_skip1;
    logic [7:0]           penalty_skip2;
    logic [3:0]           unresolved_limit;
    logic [8*COLUMNS-1:0] windows;

    sld_ring #(
        .COLUMNS (COLUMNS)
    ) u_ring (
        .ring_clk          (ring_clk),
        .rst_n             (ring_rst_n_sync),
        .core_rst_n        (core_rst_n_ring),
        .ring_si           (ring_si),
        .ring_shift        (ring_shift),
        .ring_capture      (ring_capture),
        .ring_update       (ring_update),
        .ring_so           (ring_so),
        .dropped_flag      (dropped_flag),
        .truncated_flag    (truncated_flag),
        .acknowledge       (acknowledge),
        .request           (request),
        .clear_status      (ring_clear_status),
        .edge_threshold    (ring_threshold),
        .width_low         (ring_width_low),
        .width_high        (ring_width_high),
        .confidence_margin (ring_margin),
        .penalty_same      (penalty_same),
        .penalty_skip1     (penalty_skip1),
        .penalty_skip2     (penalty_skip2),
        .unresolved_limit  (unresolved_limit),
        .windows           (windows)
    );

    sld_settings_sync u_settings_sync (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .request       (request),
        .ring_in_reset (ring_in_reset),
        .copy_take     (copy_take),
        .copy_done     (copy_done),
        .pending       (copy_pending),
        .copy_abort    (copy_abort),
        .acknowledge   (acknowledge)
    );

    // ========================================================================
    // Front end
    // ========================================================================
    logic        status_clear;
    logic        edge_row_start;
    logic        edge_row_end;
    logic        edge_row_bank;
    logic [10:0] edge_row_number;
    logic        edge_row_copy;
    logic        edge_write;
    logic [7:0]  edge_write_address;
    logic [17:0] edge_write_data;

    sld_edge_unit u_edge_unit (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .pix_data          (pix_data),
        .pix_line_start    (pix_line_start),
        .pix_frame_start   (pix_frame_start),
        .pix_valid         (pix_valid),
        .ring_threshold    (ring_threshold),
        .ring_clear_status (ring_clear_status),
        .copy_pending      (copy_pending),
        .copy_take         (copy_take),
        .status_clear      (status_clear),
        .dropped_flag      (dropped_flag),
        .row_start         (edge_row_start),
        .row_end           (edge_row_end),
        .row_bank          (edge_row_bank),
        .row_number        (edge_row_number),
        .row_copy          (edge_row_copy),
        .edge_write        (edge_write),
        .edge_address      (edge_write_address),
        .edge_data         (edge_write_data)
    );

    logic        code_bank;
    logic        front_request;
    logic        front_write;
    logic [7:0]  front_address;
    logic [16:0] front_write_data;
    logic        front_grant;
    logic [17:0] front_read_data;
    logic        window_write;
    logic [6:0]  window_address;
    logic [15:0] window_data;
    logic        code_finish;
    logic [7:0]  code_finish_stripes;

    sld_code_unit u_code_unit (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .row_start        (edge_row_start),
        .row_end          (edge_row_end),
        .row_bank         (edge_row_bank),
        .row_copy         (edge_row_copy),
        .edge_write       (edge_write),
        .ring_width_low   (ring_width_low),
        .ring_width_high  (ring_width_high),
        .ring_margin      (ring_margin),
        .copy_abort       (copy_abort),
        .code_bank        (code_bank),
        .front_request    (front_request),
        .front_write      (front_write),
        .front_address    (front_address),
        .front_write_data (front_write_data),
        .front_grant      (front_grant),
        .front_read_data  (front_read_data),
        .window_write     (window_write),
        .window_address   (window_address),
        .window_data      (window_data),
        .row_finish       (code_finish),
        .row_stripes      (code_finish_stripes)
    );

    // ========================================================================
    // Memories and test port
    // ========================================================================
    logic                 ready_q;
    logic                 row_valid;
    logic                 row_bank;
    logic [10:0]          row_number;
    logic [7:0]           row_stripes;
    logic                 row_copy;
    logic                 row_take;
    logic                 row_done;
    logic                 trunc_valid;
    logic [10:0]          trunc_row;
    logic                 trunc_copy;
    logic                 trunc_current;
    logic                 back_bank;
    logic                 code_read;
    logic [7:0]           code_addr;
    logic [15:0]          code_rdata;
    logic                 edge_read;
    logic [7:0]           edge_addr;
    logic [16:0]          edge_rdata;
    logic                 code_read_valid;
    logic                 edge_read_valid;
    logic                 ptr_write;
    logic                 ptr_read;
    logic [7:0]           ptr_addr;
    logic [2*COLUMNS-1:0] ptr_wdata;
    logic [2*COLUMNS-1:0] ptr_rdata;

    logic        test_block;
    logic        bist_enable;
    logic [5:0]  bist_memory_enable;
    logic        bist_write_enable;
    logic        bist_read_enable;
    logic [7:0]  bist_address;
    logic [47:0] bist_write_data;
    logic [31:0] edge_bank_0_data;
    logic [31:0] edge_bank_1_data;
    logic [15:0] code_bank_0_data;
    logic [15:0] code_bank_1_data;
    logic [47:0] pointer_west_data;
    logic [47:0] pointer_east_data;

    sld_memory #(
        .COLUMNS (COLUMNS)
    ) u_memory (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .edge_row_start      (edge_row_start),
        .edge_row_bank       (edge_row_bank),
        .edge_row_number     (edge_row_number),
        .edge_row_copy       (edge_row_copy),
        .edge_write          (edge_write),
        .edge_write_address  (edge_write_address),
        .edge_write_data     (edge_write_data),
        .status_clear        (status_clear),
        .truncated_flag      (truncated_flag),
        .code_bank           (code_bank),
        .front_request       (front_request),
        .front_write         (front_write),
        .front_address       (front_address),
        .front_write_data    (front_write_data),
        .front_grant         (front_grant),
        .front_read_data     (front_read_data),
        .window_write        (window_write),
        .window_address      (window_address),
        .window_data         (window_data),
        .code_finish         (code_finish),
        .code_finish_stripes (code_finish_stripes),
        .ready_q             (ready_q),
        .row_valid           (row_valid),
        .row_bank            (row_bank),
        .row_number          (row_number),
        .row_stripes         (row_stripes),
        .row_copy            (row_copy),
        .row_take            (row_take),
        .row_done            (row_done),
        .trunc_valid         (trunc_valid),
        .trunc_row           (trunc_row),
        .trunc_copy          (trunc_copy),
        .trunc_current       (trunc_current),
        .back_bank           (back_bank),
        .code_read           (code_read),
        .code_addr           (code_addr),
        .code_rdata          (code_rdata),
        .edge_read           (edge_read),
        .edge_addr           (edge_addr),
        .edge_rdata          (edge_rdata),
        .code_read_valid     (code_read_valid),
        .edge_read_valid     (edge_read_valid),
        .ptr_write           (ptr_write),
        .ptr_read            (ptr_read),
        .ptr_addr            (ptr_addr),
        .ptr_wdata           (ptr_wdata),
        .ptr_rdata           (ptr_rdata),
        .test_block          (test_block),
        .bist_enable         (bist_enable),
        .bist_memory_enable  (bist_memory_enable),
        .bist_write_enable   (bist_write_enable),
        .bist_read_enable    (bist_read_enable),
        .bist_address        (bist_address),
        .bist_write_data     (bist_write_data),
        .edge_bank_0_data    (edge_bank_0_data),
        .edge_bank_1_data    (edge_bank_1_data),
        .code_bank_0_data    (code_bank_0_data),
        .code_bank_1_data    (code_bank_1_data),
        .pointer_west_data   (pointer_west_data),
        .pointer_east_data   (pointer_east_data)
    );

    sld_test_port u_test_port (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .bist_en            (bist_en),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr),
        .bist_din           (bist_din),
        .bist_sel           (bist_sel),
        .bist_dout          (bist_dout),
        .test_block         (test_block),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write_enable  (bist_write_enable),
        .bist_read_enable   (bist_read_enable),
        .bist_address       (bist_address),
        .bist_write_data    (bist_write_data),
        .edge_bank_0_data   (edge_bank_0_data),
        .edge_bank_1_data   (edge_bank_1_data),
        .code_bank_0_data   (code_bank_0_data),
        .code_bank_1_data   (code_bank_1_data),
        .pointer_west_data  (pointer_west_data),
        .pointer_east_data  (pointer_east_data)
    );

    // ========================================================================
    // Back end
    // ========================================================================
    sld_back_end #(
        .COLUMNS (COLUMNS)
    ) u_back_end (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .label_ready      (label_ready),
        .label_valid      (label_valid),
        .label_data       (label_data),
        .ready_q          (ready_q),
        .row_valid        (row_valid),
        .row_bank         (row_bank),
        .row_number       (row_number),
        .row_stripes      (row_stripes),
        .row_copy         (row_copy),
        .row_take         (row_take),
        .row_done         (row_done),
        .trunc_valid      (trunc_valid),
        .trunc_row        (trunc_row),
        .trunc_copy       (trunc_copy),
        .trunc_current    (trunc_current),
        .back_bank        (back_bank),
        .code_read        (code_read),
        .code_addr        (code_addr),
        .code_rdata       (code_rdata),
        .edge_read        (edge_read),
        .edge_addr        (edge_addr),
        .edge_rdata       (edge_rdata),
        .code_read_valid  (code_read_valid),
        .edge_read_valid  (edge_read_valid),
        .ptr_write        (ptr_write),
        .ptr_read         (ptr_read),
        .ptr_addr         (ptr_addr),
        .ptr_wdata        (ptr_wdata),
        .ptr_rdata        (ptr_rdata),
        .penalty_same     (penalty_same),
        .penalty_skip1    (penalty_skip1),
        .penalty_skip2    (penalty_skip2),
        .unresolved_limit (unresolved_limit),
        .windows          (windows),
        .copy_abort       (copy_abort),
        .copy_done        (copy_done)
    );

endmodule
