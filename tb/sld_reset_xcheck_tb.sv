// ----------------------------------------------------------------------------
// sld_reset_xcheck_tb.sv  Four-state check of the outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module sld_reset_xcheck_tb;

    logic        clk;
    logic        rst_n;
    logic        ring_clk;
    logic        ring_rst_n;
    logic [19:0] pix_data;
    logic        pix_line_start;
    logic        pix_frame_start;
    logic        pix_valid;
    logic [39:0] label_data;
    logic        label_valid;
    logic        label_ready;
    logic        ring_si;
    logic        ring_shift;
    logic        ring_capture;
    logic        ring_update;
    logic        ring_so;
    logic        test_mode;
    logic        scan_en;
    logic [9:0]  scan_in;
    logic [9:0]  scan_out;
    logic        bist_en;
    logic [5:0]  bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [47:0] bist_din;
    logic [2:0]  bist_sel;
    logic [47:0] bist_dout;

    sld dut (.*);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    initial clk = 1'b0;
    always #3.635 clk = ~clk;

    initial ring_clk = 1'b0;
    always #25 ring_clk = ~ring_clk;

    // ------------------------------------------------------------------------
    // Reset and check
    // ------------------------------------------------------------------------
    // Every register starts unknown. Both resets are held for their minimum
    // length of four periods of their own clock, and every output must be
    // known at each clk edge of the 40 cycles that follow. +skip_reset leaves
    // the resets high, which must fail.
    int unknown_count;

    task automatic check_outputs(string when);
        if ($isunknown(label_valid)) begin
            $display("FAIL %s: label_valid is unknown", when);
            unknown_count++;
        end
        if ($isunknown(label_data)) begin
            $display("FAIL %s: label_data is unknown (%b)", when, label_data);
            unknown_count++;
        end
        if ($isunknown(ring_so)) begin
            $display("FAIL %s: ring_so is unknown", when);
            unknown_count++;
        end
        if ($isunknown(scan_out)) begin
            $display("FAIL %s: scan_out is unknown", when);
            unknown_count++;
        end
        if ($isunknown(bist_dout)) begin
            $display("FAIL %s: bist_dout is unknown", when);
            unknown_count++;
        end
    endtask

    initial begin
        unknown_count   = 0;
        pix_data        = '0;
        pix_line_start  = 1'b0;
        pix_frame_start = 1'b0;
        pix_valid       = 1'b0;
        label_ready     = 1'b1;
        ring_si         = 1'b0;
        ring_shift      = 1'b0;
        ring_capture    = 1'b0;
        ring_update     = 1'b0;
        test_mode       = 1'b0;
        scan_en         = 1'b0;
        scan_in         = '0;
        bist_en         = 1'b0;
        bist_men        = '0;
        bist_wen        = 1'b0;
        bist_ren        = 1'b0;
        bist_addr       = '0;
        bist_din        = '0;
        bist_sel        = '0;
        rst_n           = 1'b1;
        ring_rst_n      = 1'b1;

        #1;
        if (!$test$plusargs("skip_reset")) begin
            rst_n      = 1'b0;
            ring_rst_n = 1'b0;
        end
        #200;
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;

        repeat (40) begin
            @(posedge clk);
            #1;
            check_outputs($sformatf("%0t ns", $time));
        end

        if (unknown_count == 0) begin
            $display("PASS no output is unknown in the 40 cycles after reset");
        end else begin
            $display("FAIL %0d unknown outputs after reset", unknown_count);
        end
        $finish;
    end

endmodule
