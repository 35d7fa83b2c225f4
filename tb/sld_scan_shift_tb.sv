// ----------------------------------------------------------------------------
// sld_scan_shift_tb.sv  Shift test of every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

module sld_scan_shift_tb;

    localparam integer CHAINS   = 10;
    localparam integer MARGIN   = 32;
    localparam integer REPORTED = 4;

    // ========================================================================
    // Clocks and pins
    // ========================================================================
    reg         clk;
    reg         ring_clk;
    reg         rst_n;
    reg         ring_rst_n;
    reg         test_mode;
    reg         scan_en;
    reg  [9:0]  scan_in;
    wire [9:0]  scan_out;
    wire [39:0] label_data;
    wire        label_valid;
    wire        ring_so;
    wire [47:0] bist_dout;

    // 25 MHz shift clocks. ring_clk lags by a quarter period, because the
    // two clocks are asynchronous and no chain may depend on their phase.
    initial begin
        clk = 1'b0;
        forever #20 clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #10;
        forever #20 ring_clk = ~ring_clk;
    end

    sld dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .pix_data        (20'd0),
        .pix_line_start  (1'b0),
        .pix_frame_start (1'b0),
        .pix_valid       (1'b0),
        .label_data      (label_data),
        .label_valid     (label_valid),
        .label_ready     (1'b0),
        .ring_si         (1'b0),
        .ring_shift      (1'b0),
        .ring_capture    (1'b0),
        .ring_update     (1'b0),
        .ring_so         (ring_so),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .bist_en         (1'b0),
        .bist_men        (6'd0),
        .bist_wen        (1'b0),
        .bist_ren        (1'b0),
        .bist_addr       (8'd0),
        .bist_din        (48'd0),
        .bist_sel        (3'd0),
        .bist_dout       (bist_dout)
    );

    // ========================================================================
    // Chains and patterns
    // ========================================================================
    integer chain_length [0:CHAINS-1];
    integer chain_invert [0:CHAINS-1];
    integer chain_clock  [0:CHAINS-1];
    integer compared     [0:CHAINS-1];
    integer mismatches   [0:CHAINS-1];
    integer unknown      [0:CHAINS-1];
    integer cycles;

    // Ones, zeros and a pseudo-random pattern, each of length plus margin,
    // then zeros until the last random bit has left the chain
    function automatic [0:0] pattern_bit(input integer chain, input integer k);
        integer   phase;
        reg [31:0] hash;
        begin
            phase = chain_length[chain] + MARGIN;
            if (k < phase) begin
                pattern_bit = 1'b1;
            end else if (k < 2 * phase || k >= 3 * phase) begin
                pattern_bit = 1'b0;
            end else begin
                hash = (chain + 1) * 32'h9e3779b9 ^ k;
                hash = (hash ^ (hash >> 16)) * 32'h7feb352d;
                hash = (hash ^ (hash >> 15)) * 32'h846ca68b;
                hash = hash ^ (hash >> 16);
                pattern_bit = hash[0];
            end
        end
    endfunction

    // ========================================================================
    // Shift
    // ========================================================================
    // Each step samples scan_out while the clock is low, k rising edges after
    // the start, where it holds the bit that entered at edge k - length.
    task automatic shift_domain(input integer clock);
        integer   k;
        integer   chain;
        reg [0:0] expected;
        reg       observed;
        begin
            for (k = 0; k <= cycles; k = k + 1) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    if (chain_clock[chain] == clock) begin
                        if (k >= chain_length[chain]) begin
                            expected = pattern_bit(chain, k - chain_length[chain]) ^ chain_invert[chain];
                            observed = scan_out[chain];
                            compared[chain] = compared[chain] + 1;
                            if (observed !== expected[0]) begin
                                mismatches[chain] = mismatches[chain] + 1;
                                if (observed !== 1'b0 && observed !== 1'b1) begin
                                    unknown[chain] = unknown[chain] + 1;
                                end
                                if (mismatches[chain] <= REPORTED) begin
                                    $display("mismatch chain %0d bit %0d: expected %b, scan_out %b at %0t",
                                             chain, k - chain_length[chain], expected, observed, $time);
                                end
                            end
                        end
                        if (k < cycles) begin
                            scan_in[chain] = pattern_bit(chain, k);
                        end
                    end
                end
                if (k < cycles) begin
                    if (clock == 0) begin
                        @(posedge clk);
                        @(negedge clk);
                    end else begin
                        @(posedge ring_clk);
                        @(negedge ring_clk);
                    end
                end
            end
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    integer chain;
    integer longest;

    // Both resets stay asserted, so any register that test_mode fails to
    // release shows up as a stuck bit.
    initial begin
        $timeformat(-9, 0, " ns", 0);
        test_mode  = 1'b1;
        scan_en    = 1'b1;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        scan_in    = 10'd0;

`include "scan_chains.vh"

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared[chain]   = 0;
            mismatches[chain] = 0;
            unknown[chain]    = 0;
            if (chain_length[chain] > longest) longest = chain_length[chain];
        end
        cycles = 3 * (longest + MARGIN) + longest;

        fork
            shift_domain(0);
            shift_domain(1);
        join

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d %0s length %0d compared %0d mismatches %0d unknown %0d",
                     chain, chain_clock[chain] == 0 ? "clk" : "ring_clk", chain_length[chain],
                     compared[chain], mismatches[chain], unknown[chain]);
        end
        $display("shift done after %0d cycles", cycles);
        $finish;
    end

endmodule
