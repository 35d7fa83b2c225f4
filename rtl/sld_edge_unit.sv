// ----------------------------------------------------------------------------
// sld_edge_unit.sv  Pixel input, derivative filters, peaks and fit
// ----------------------------------------------------------------------------

module sld_edge_unit (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [19:0] pix_data,
    input  logic        pix_line_start,
    input  logic        pix_frame_start,
    input  logic        pix_valid,

    input  logic [11:0] ring_threshold,
    input  logic        ring_clear_status,
    input  logic        copy_pending,
    output logic        copy_take,
    output logic        status_clear,
    output logic        dropped_flag,

    output logic        row_start,
    output logic        row_end,
    output logic        row_bank,
    output logic [10:0] row_number,
    output logic        row_copy,
    output logic        edge_write,
    output logic [7:0]  edge_address,
    output logic [17:0] edge_data
);

    // ------------------------------------------------------------------------
    // Pixel port registers
    // ------------------------------------------------------------------------
    logic [19:0] pixel_q;
    logic        line_start_q;
    logic        frame_start_q;
    logic        valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_q       <= '0;
            line_start_q  <= 1'b0;
            frame_start_q <= 1'b0;
            valid_q       <= 1'b0;
        end else begin
            pixel_q       <= pix_data;
            line_start_q  <= pix_line_start;
            frame_start_q <= pix_frame_start;
            valid_q       <= pix_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Beat acceptance
    // ------------------------------------------------------------------------
    logic       row_open_q;
    logic [9:0] beat_count_q;
    logic       line_beat;
    logic       frame_beat;
    logic       accept;
    logic [9:0] beat_index;
    logic       last_beat;

    assign line_beat  = valid_q & line_start_q;
    assign frame_beat = line_beat & frame_start_q;
    assign accept     = valid_q & (line_start_q | row_open_q);
    assign beat_index = line_start_q ? 10'd0 : beat_count_q;
    assign last_beat  = accept & (beat_index == 10'd1023);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_open_q   <= 1'b0;
            beat_count_q <= '0;
        end else begin
            if (line_beat) begin
                row_open_q <= 1'b1;
            end else if (last_beat) begin
                row_open_q <= 1'b0;
            end
            if (accept) begin
                beat_count_q <= beat_index + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Settings copy at the frame start beat
    // ------------------------------------------------------------------------
    logic [11:0] threshold_q;
    logic        clear_copy_q;
    logic        copy_now;
    logic        copy_q;

    assign copy_now = frame_beat & copy_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_q  <= 12'd256;
            clear_copy_q <= 1'b0;
        end else begin
            if (copy_now) begin
                threshold_q  <= ring_threshold;
                clear_copy_q <= ring_clear_status;
            end
        end
    end

    // Pending falls asynchronously with a ring reset, so the settings sync
    // follows the copy mark register instead of sampling the take itself.
    // Two registers sampling it could resolve differently.
    assign copy_take    = copy_q;
    assign status_clear = copy_q & clear_copy_q;

    // ------------------------------------------------------------------------
    // Derivative filters, one per lane
    // ------------------------------------------------------------------------
    // The history holds p[2b-4] to p[2b-1] while beat b is in the port register.
    logic [9:0]         history_q [4];
    logic [9:0]         pixel_even;
    logic [9:0]         pixel_odd;
    logic [11:0]        even_plus;
    logic [11:0]        even_minus;
    logic [11:0]        odd_plus;
    logic [11:0]        odd_minus;
    logic signed [12:0] derivative_even;
    logic signed [12:0] derivative_odd;

    assign pixel_even = pixel_q[9:0];
    assign pixel_odd  = pixel_q[19:10];

    assign even_plus       = {1'b0, history_q[3], 1'b0} + {2'b0, pixel_even};
    assign even_minus      = {2'b0, history_q[0]} + {1'b0, history_q[1], 1'b0};
    assign odd_plus        = {1'b0, pixel_even, 1'b0} + {2'b0, pixel_odd};
    assign odd_minus       = {2'b0, history_q[1]} + {1'b0, history_q[2], 1'b0};
    assign derivative_even = $signed({1'b0, even_plus}) - $signed({1'b0, even_minus});
    assign derivative_odd  = $signed({1'b0, odd_plus}) - $signed({1'b0, odd_minus});

    // The window holds d[2b-4] to d[2b-1] after beat b.
    logic signed [12:0] window_q [4];
    logic               beat_q;
    logic [9:0]         beat_index_q;
    logic               start_q;
    logic               end_q;
    logic               frame_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_q[0] <= '0;
            history_q[1] <= '0;
            history_q[2] <= '0;
            history_q[3] <= '0;
            window_q[0]  <= '0;
            window_q[1]  <= '0;
            window_q[2]  <= '0;
            window_q[3]  <= '0;
            beat_q       <= 1'b0;
            beat_index_q <= '0;
            start_q      <= 1'b0;
            end_q        <= 1'b0;
            frame_q      <= 1'b0;
            copy_q       <= 1'b0;
        end else begin
            if (accept) begin
                history_q[0] <= history_q[2];
                history_q[1] <= history_q[3];
                history_q[2] <= pixel_even;
                history_q[3] <= pixel_odd;
                window_q[0]  <= window_q[2];
                window_q[1]  <= window_q[3];
                window_q[2]  <= derivative_even;
                window_q[3]  <= derivative_odd;
                beat_index_q <= beat_index;
            end
            beat_q  <= accept;
            start_q <= line_beat;
            end_q   <= (line_beat & row_open_q) | last_beat;
            frame_q <= frame_beat;
            copy_q  <= copy_now;
        end
    end

    // ------------------------------------------------------------------------
    // Peak detection with adjacent suppression
    // ------------------------------------------------------------------------
    // Beat b decides positions 2b-3 (odd lane) and 2b-2 (even lane).
    logic signed [12:0] threshold;
    logic signed [12:0] threshold_negative;
    logic               evaluate;
    logic               rise_odd;
    logic               fall_odd;
    logic               rise_even;
    logic               fall_even;
    logic               take_odd;
    logic               take_even;
    logic               found;
    logic               kept;
    logic               taken_q;
    logic [8:0]         edge_count_q;
    logic               dropped_q;

    assign threshold          = $signed({1'b0, threshold_q});
    assign threshold_negative = -threshold;
    assign evaluate           = beat_q & (beat_index_q >= 10'd3);

    assign rise_odd  = (window_q[1] >= threshold) & (window_q[1] > window_q[0]) & (window_q[1] >= window_q[2]);
    assign fall_odd  = (window_q[1] <= threshold_negative) & (window_q[1] < window_q[0]) & (window_q[1] <= window_q[2]);
    assign rise_even = (window_q[2] >= threshold) & (window_q[2] > window_q[1]) & (window_q[2] >= window_q[3]);
    assign fall_even = (window_q[2] <= threshold_negative) & (window_q[2] < window_q[1]) & (window_q[2] <= window_q[3]);

    assign take_odd  = evaluate & (rise_odd | fall_odd) & !taken_q;
    assign take_even = evaluate & (rise_even | fall_even) & !take_odd;
    assign found     = take_odd | take_even;
    assign kept      = found & !edge_count_q[8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_q      <= 1'b0;
            edge_count_q <= '0;
            dropped_q    <= 1'b0;
        end else begin
            if (beat_q) begin
                taken_q <= take_even;
            end
            if (start_q) begin
                edge_count_q <= '0;
            end else if (kept) begin
                edge_count_q <= edge_count_q + 9'd1;
            end
            if (found & edge_count_q[8]) begin
                dropped_q <= 1'b1;
            end else if (status_clear) begin
                dropped_q <= 1'b0;
            end
        end
    end

    assign dropped_flag = dropped_q;

    // ------------------------------------------------------------------------
    // Fit operands
    // ------------------------------------------------------------------------
    // Position x - 1 is carried, so that P = 64 (x - 1) + 32 + u at the end.
    localparam int TAG_WIDTH = 24;

    logic                 fit_valid_q;
    logic                 fit_rise_q;
    logic [7:0]           fit_index_q;
    logic [10:0]          fit_base_q;
    logic signed [12:0]   fit_left_q;
    logic signed [12:0]   fit_peak_q;
    logic signed [12:0]   fit_right_q;
    logic                 fit_start_q;
    logic                 fit_end_q;
    logic                 fit_frame_q;
    logic                 fit_copy_q;
    logic [9:0]           beat_base;

    assign beat_base = beat_index_q - 10'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_valid_q <= 1'b0;
            fit_rise_q  <= 1'b0;
            fit_index_q <= '0;
            fit_base_q  <= '0;
            fit_left_q  <= '0;
            fit_peak_q  <= '0;
            fit_right_q <= '0;
            fit_start_q <= 1'b0;
            fit_end_q   <= 1'b0;
            fit_frame_q <= 1'b0;
            fit_copy_q  <= 1'b0;
        end else begin
            fit_valid_q <= kept;
            fit_index_q <= edge_count_q[7:0];
            fit_start_q <= start_q;
            fit_end_q   <= end_q;
            fit_frame_q <= frame_q;
            fit_copy_q  <= copy_q;
            if (take_odd) begin
                fit_rise_q  <= rise_odd;
                fit_base_q  <= {beat_base, 1'b0};
                fit_left_q  <= window_q[0];
                fit_peak_q  <= window_q[1];
                fit_right_q <= window_q[2];
            end else begin
                fit_rise_q  <= rise_even;
                fit_base_q  <= {beat_base, 1'b1};
                fit_left_q  <= window_q[1];
                fit_peak_q  <= window_q[2];
                fit_right_q <= window_q[3];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Numerator and curvature
    // ------------------------------------------------------------------------
    // A falling edge uses s = -d, so its operands swap and the curvature
    // changes sign.
    logic signed [13:0]   minuend;
    logic signed [13:0]   subtrahend;
    logic signed [13:0]   side_sum;
    logic signed [13:0]   peak_double;
    logic signed [13:0]   curvature_rise;
    logic signed [13:0]   curvature_fall;
    logic                 numerator_valid_q;
    logic signed [13:0]   numerator_q;
    logic [13:0]          curvature_q;
    logic [TAG_WIDTH-1:0] numerator_tag_q;

    assign minuend        = fit_rise_q ? 14'(fit_right_q) : 14'(fit_left_q);
    assign subtrahend     = fit_rise_q ? 14'(fit_left_q) : 14'(fit_right_q);
    assign side_sum       = 14'(fit_left_q) + 14'(fit_right_q);
    assign peak_double    = {fit_peak_q, 1'b0};
    assign curvature_rise = peak_double - side_sum;
    assign curvature_fall = side_sum - peak_double;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            numerator_valid_q <= 1'b0;
            numerator_q       <= '0;
            curvature_q       <= '0;
            numerator_tag_q   <= '0;
        end else begin
            numerator_valid_q <= fit_valid_q;
            numerator_q       <= minuend - subtrahend;
            curvature_q       <= fit_rise_q ? curvature_rise : curvature_fall;
            numerator_tag_q   <= {fit_rise_q, fit_index_q, fit_base_q, fit_start_q, fit_end_q, fit_frame_q, fit_copy_q};
        end
    end

    // ------------------------------------------------------------------------
    // Dividend and divisor
    // ------------------------------------------------------------------------
    // u = (128 num + 65 den) / (2 den) with den = 2 t. The dividend is
    // positive and below 2^22, so modulo arithmetic on 22 bits is exact.
    logic [21:0]          dividend;
    logic                 division_valid_q;
    logic [21:0]          dividend_q;
    logic [15:0]          divisor_q;
    logic [TAG_WIDTH-1:0] division_tag_q;

    assign dividend = {numerator_q[13], numerator_q, 7'b0} + {1'b0, curvature_q, 7'b0} + {7'b0, curvature_q, 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            division_valid_q <= 1'b0;
            dividend_q       <= '0;
            divisor_q        <= '0;
            division_tag_q   <= '0;
        end else begin
            division_valid_q <= numerator_valid_q;
            dividend_q       <= dividend;
            divisor_q        <= {curvature_q, 2'b00};
            division_tag_q   <= numerator_tag_q;
        end
    end

    logic                 quotient_valid;
    logic [6:0]           quotient;
    logic [TAG_WIDTH-1:0] quotient_tag;

    sld_fit_divider #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_fit_divider (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (division_valid_q),
        .dividend  (dividend_q),
        .divisor   (divisor_q),
        .in_tag    (division_tag_q),
        .out_valid (quotient_valid),
        .quotient  (quotient),
        .out_tag   (quotient_tag)
    );

    // ------------------------------------------------------------------------
    // Edge record and row events
    // ------------------------------------------------------------------------
    logic        out_rise;
    logic [7:0]  out_index;
    logic [10:0] out_base;
    logic        out_start;
    logic        out_end;
    logic        out_frame;
    logic        out_copy;
    logic [16:0] position;

    assign {out_rise, out_index, out_base, out_start, out_end, out_frame, out_copy} = quotient_tag;

    assign position = {out_base, 6'b0} + {10'b0, quotient} + 17'd32;

    logic        edge_write_q;
    logic [7:0]  edge_address_q;
    logic [17:0] edge_data_q;
    logic        row_start_q;
    logic        row_end_q;
    logic        row_bank_q;
    logic [10:0] row_number_q;
    logic        row_copy_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_write_q   <= 1'b0;
            edge_address_q <= '0;
            edge_data_q    <= '0;
            row_start_q    <= 1'b0;
            row_end_q      <= 1'b0;
            row_bank_q     <= 1'b1;
            row_number_q   <= 11'h7ff;
            row_copy_q     <= 1'b0;
        end else begin
            edge_write_q <= quotient_valid;
            row_start_q  <= out_start;
            row_end_q    <= out_end;
            if (quotient_valid) begin
                edge_address_q <= out_index;
                edge_data_q    <= {out_rise, position};
            end
            if (out_start) begin
                row_bank_q   <= !row_bank_q;
                row_number_q <= out_frame ? 11'd0 : row_number_q + 11'd1;
                row_copy_q   <= out_copy;
            end
        end
    end

    assign edge_write   = edge_write_q;
    assign edge_address = edge_address_q;
    assign edge_data    = edge_data_q;
    assign row_start    = row_start_q;
    assign row_end      = row_end_q;
    assign row_bank     = row_bank_q;
    assign row_number   = row_number_q;
    assign row_copy     = row_copy_q;

endmodule
