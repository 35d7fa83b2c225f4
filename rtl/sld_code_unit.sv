// ----------------------------------------------------------------------------
// sld_code_unit.sv  Stripe pairing, classification and windows
// ----------------------------------------------------------------------------

module sld_code_unit (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        row_start,
    input  logic        row_end,
    input  logic        row_bank,
    input  logic        row_copy,
    input  logic        edge_write,

    input  logic [9:0]  ring_width_low,
    input  logic [9:0]  ring_width_high,
    input  logic [9:0]  ring_margin,
    input  logic        copy_abort,

    output logic        code_bank,
    output logic        front_request,
    output logic        front_write,
    output logic [7:0]  front_address,
    output logic [16:0] front_write_data,
    input  logic        front_grant,
    input  logic [17:0] front_read_data,
    output logic        window_write,
    output logic [6:0]  window_address,
    output logic [15:0] window_data,
    output logic        row_finish,
    output logic [7:0]  row_stripes
);

    // ------------------------------------------------------------------------
    // Row slots
    // ------------------------------------------------------------------------
    // The current slot is the row being decoded. The next slot is the row
    // that the edge unit writes while the current one is still decoded.
    logic       current_valid_q;
    logic       current_bank_q;
    logic [8:0] current_count_q;
    logic       current_ended_q;
    logic       next_valid_q;
    logic       next_bank_q;
    logic       next_copy_q;
    logic [8:0] next_count_q;
    logic       next_ended_q;

    logic       finish;
    logic       abort;
    logic       retire;
    logic       occupied;
    logic       begin_row;
    logic       begin_copy;
    logic [8:0] current_count_live;
    logic       current_ended_live;
    logic [8:0] next_count_live;
    logic       next_ended_live;

    assign current_count_live = current_count_q + {8'b0, edge_write & !next_valid_q};
    assign current_ended_live = current_ended_q | (row_end & !next_valid_q);
    assign next_count_live    = next_count_q + {8'b0, edge_write & next_valid_q};
    assign next_ended_live    = next_ended_q | (row_end & next_valid_q);

    // A third row start finds both slots taken, so the current row has lost
    // its bank to the new row and is dropped here.
    assign abort      = row_start & current_valid_q & next_valid_q & !finish;
    assign retire     = finish | abort;
    assign occupied   = retire ? next_valid_q : current_valid_q;
    assign begin_row  = (retire & next_valid_q) | (row_start & !occupied);
    assign begin_copy = (retire & next_valid_q) ? next_copy_q : row_copy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid_q <= 1'b0;
            current_bank_q  <= 1'b0;
            current_count_q <= '0;
            current_ended_q <= 1'b0;
            next_valid_q    <= 1'b0;
            next_bank_q     <= 1'b0;
            next_copy_q     <= 1'b0;
            next_count_q    <= '0;
            next_ended_q    <= 1'b0;
        end else begin
            if (retire) begin
                current_valid_q <= next_valid_q;
                current_bank_q  <= next_bank_q;
                current_count_q <= next_count_live;
                current_ended_q <= next_ended_live;
                next_valid_q    <= 1'b0;
            end else begin
                current_count_q <= current_count_live;
                current_ended_q <= current_ended_live;
                next_count_q    <= next_count_live;
                next_ended_q    <= next_ended_live;
            end
            if (row_start & occupied) begin
                next_valid_q <= 1'b1;
                next_bank_q  <= row_bank;
                next_copy_q  <= row_copy;
                next_count_q <= '0;
                next_ended_q <= 1'b0;
            end else if (row_start) begin
                current_valid_q <= 1'b1;
                current_bank_q  <= row_bank;
                current_count_q <= '0;
                current_ended_q <= 1'b0;
            end
        end
    end

    assign code_bank = current_bank_q;

    // ------------------------------------------------------------------------
    // Settings copy
    // ------------------------------------------------------------------------
    logic [9:0] width_low_q;
    logic [9:0] width_high_q;
    logic [9:0] margin_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            width_low_q  <= 10'd24;
            width_high_q <= 10'd48;
            margin_q     <= 10'd4;
        end else if (begin_row & begin_copy & !copy_abort) begin
            width_low_q  <= ring_width_low;
            width_high_q <= ring_width_high;
            margin_q     <= ring_margin;
        end
    end

    // ------------------------------------------------------------------------
    // Edge bank requests
    // ------------------------------------------------------------------------
    // Stripe writes go ahead of reads. Reads are issued only while no stripe
    // write waits, which keeps the write queue within two entries.
    logic [8:0]  read_pointer_q;
    logic [2:0]  pending_q;
    logic [16:0] queue_q [2];
    logic        queue_head_q;
    logic [1:0]  queue_count_q;
    logic [6:0]  stripe_write_index_q;
    logic        queue_waiting;
    logic        read_available;
    logic        issue_read;
    logic        issue_write;

    assign queue_waiting  = queue_count_q != 2'd0;
    assign read_available = current_valid_q & (read_pointer_q != current_count_q);
    assign issue_read     = front_grant & !queue_waiting;
    assign issue_write    = front_grant & queue_waiting;

    assign front_request    = queue_waiting | read_available;
    assign front_write      = queue_waiting;
    assign front_address    = queue_waiting ? {1'b0, stripe_write_index_q} : read_pointer_q[7:0];
    assign front_write_data = queue_q[queue_head_q];

    // ------------------------------------------------------------------------
    // Pairing
    // ------------------------------------------------------------------------
    // Read data is in the bank's read register two edges after the grant.
    logic        arrived;
    logic        arrived_rise;
    logic [16:0] arrived_position;
    logic        open_valid_q;
    logic [16:0] open_position_q;
    logic        close;
    logic [7:0]  stripe_count_q;
    logic        queue_tail;

    // Only the upper bits of the sum and the width are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] stripe_sum;
    logic [16:0] stripe_width;
    /* verilator lint_on UNUSEDSIGNAL */

    assign arrived          = pending_q[2];
    assign arrived_rise     = front_read_data[17];
    assign arrived_position = front_read_data[16:0];
    assign close            = arrived & !arrived_rise & open_valid_q;
    assign stripe_sum       = {1'b0, open_position_q} + {1'b0, arrived_position};
    assign stripe_width     = arrived_position - open_position_q;
    assign queue_tail       = queue_head_q ^ queue_count_q[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer_q       <= '0;
            pending_q            <= '0;
            open_valid_q         <= 1'b0;
            open_position_q      <= '0;
            stripe_count_q       <= '0;
            queue_q[0]           <= '0;
            queue_q[1]           <= '0;
            queue_head_q         <= 1'b0;
            queue_count_q        <= '0;
            stripe_write_index_q <= '0;
        end else if (retire) begin
            read_pointer_q       <= '0;
            pending_q            <= '0;
            open_valid_q         <= 1'b0;
            stripe_count_q       <= '0;
            queue_head_q         <= 1'b0;
            queue_count_q        <= '0;
            stripe_write_index_q <= '0;
        end else begin
            pending_q <= {pending_q[1:0], issue_read};
            if (issue_read) begin
                read_pointer_q <= read_pointer_q + 9'd1;
            end
            if (arrived & arrived_rise) begin
                open_valid_q    <= 1'b1;
                open_position_q <= arrived_position;
            end else if (arrived) begin
                open_valid_q <= 1'b0;
            end
            if (close) begin
                stripe_count_q      <= stripe_count_q + 8'd1;
                queue_q[queue_tail] <= stripe_sum[17:1];
            end
            if (issue_write) begin
                queue_head_q         <= !queue_head_q;
                stripe_write_index_q <= stripe_write_index_q + 7'd1;
            end
            queue_count_q <= queue_count_q + {1'b0, close} - {1'b0, issue_write};
        end
    end

    // ------------------------------------------------------------------------
    // Classification
    // ------------------------------------------------------------------------
    logic        width_valid_q;
    logic [12:0] width_q;
    logic [13:0] low_above;
    logic [12:0] low_below;
    logic [13:0] high_above;
    logic [12:0] high_below;
    logic        distance_valid_q;
    logic [12:0] low_distance_q;
    logic [12:0] high_distance_q;
    logic [1:0]  distance_symbol_q;
    logic        nearest_valid_q;
    logic [12:0] nearest_q;
    logic [1:0]  nearest_symbol_q;
    logic        symbol_valid_q;
    logic [1:0]  symbol_q;
    logic [1:0]  confidence_q;
    logic [11:0] margin_triple;
    logic [10:0] margin_double;
    logic [1:0]  confidence;
    logic [1:0]  symbol;

    assign low_above  = {1'b0, width_q} - {4'b0, width_low_q};
    assign low_below  = {3'b0, width_low_q} - width_q;
    assign high_above = {1'b0, width_q} - {4'b0, width_high_q};
    assign high_below = {3'b0, width_high_q} - width_q;

    always_comb begin
        if (low_above[13]) begin
            symbol = 2'd0;
        end else if (high_above[13]) begin
            symbol = 2'd1;
        end else begin
            symbol = 2'd2;
        end
    end

    assign margin_double = {margin_q, 1'b0};
    assign margin_triple = {2'b0, margin_q} + {1'b0, margin_q, 1'b0};

    always_comb begin
        if (nearest_q >= {1'b0, margin_triple}) begin
            confidence = 2'd3;
        end else if (nearest_q >= {2'b0, margin_double}) begin
            confidence = 2'd2;
        end else if (nearest_q >= {3'b0, margin_q}) begin
            confidence = 2'd1;
        end else begin
            confidence = 2'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            width_valid_q     <= 1'b0;
            width_q           <= '0;
            distance_valid_q  <= 1'b0;
            low_distance_q    <= '0;
            high_distance_q   <= '0;
            distance_symbol_q <= '0;
            nearest_valid_q   <= 1'b0;
            nearest_q         <= '0;
            nearest_symbol_q  <= '0;
            symbol_valid_q    <= 1'b0;
            symbol_q          <= '0;
            confidence_q      <= '0;
        end else begin
            width_valid_q     <= close & !retire;
            width_q           <= stripe_width[16:4];
            distance_valid_q  <= width_valid_q & !retire;
            low_distance_q    <= low_above[13] ? low_below : low_above[12:0];
            high_distance_q   <= high_above[13] ? high_below : high_above[12:0];
            distance_symbol_q <= symbol;
            nearest_valid_q   <= distance_valid_q & !retire;
            nearest_q         <= (low_distance_q < high_distance_q) ? low_distance_q : high_distance_q;
            nearest_symbol_q  <= distance_symbol_q;
            symbol_valid_q    <= nearest_valid_q & !retire;
            symbol_q          <= nearest_symbol_q;
            confidence_q      <= confidence;
        end
    end

    // ------------------------------------------------------------------------
    // Windows
    // ------------------------------------------------------------------------
    // Window k is complete when stripe k + 3 arrives. After the last stripe
    // three empty entries are shifted in to complete the last windows.
    logic        stream_idle;
    logic        flush_shift;
    logic        shift;
    logic [3:0]  shift_entry;
    logic [3:0]  recent_q [3];
    logic [1:0]  fill_q;
    logic [1:0]  flush_count_q;
    logic [6:0]  window_index_q;
    logic        window_write_q;
    logic [6:0]  window_address_q;
    logic [15:0] window_data_q;

    assign stream_idle = current_valid_q & current_ended_q & (read_pointer_q == current_count_q) & (pending_q == 3'b0)
                       & !width_valid_q & !distance_valid_q & !nearest_valid_q & !symbol_valid_q;
    assign flush_shift = stream_idle & (stripe_count_q != 8'd0) & (flush_count_q != 2'd3);
    assign shift       = symbol_valid_q | flush_shift;
    assign shift_entry = symbol_valid_q ? {confidence_q, symbol_q} : 4'b0;
    assign finish      = stream_idle & ((stripe_count_q == 8'd0) | (flush_count_q == 2'd3)) & !queue_waiting & !window_write_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recent_q[0]      <= '0;
            recent_q[1]      <= '0;
            recent_q[2]      <= '0;
            fill_q           <= '0;
            flush_count_q    <= '0;
            window_index_q   <= '0;
            window_write_q   <= 1'b0;
            window_address_q <= '0;
            window_data_q    <= '0;
        end else if (retire) begin
            fill_q         <= '0;
            flush_count_q  <= '0;
            window_index_q <= '0;
            window_write_q <= 1'b0;
        end else begin
            window_write_q <= shift & (fill_q == 2'd3);
            if (shift) begin
                recent_q[0] <= recent_q[1];
                recent_q[1] <= recent_q[2];
                recent_q[2] <= shift_entry;
            end
            if (shift & (fill_q != 2'd3)) begin
                fill_q <= fill_q + 2'd1;
            end
            if (flush_shift) begin
                flush_count_q <= flush_count_q + 2'd1;
            end
            if (shift & (fill_q == 2'd3)) begin
                window_index_q   <= window_index_q + 7'd1;
                window_address_q <= window_index_q;
                window_data_q    <= {shift_entry, recent_q[2], recent_q[1], recent_q[0]};
            end
        end
    end

    assign window_write   = window_write_q;
    assign window_address = window_address_q;
    assign window_data    = window_data_q;
    assign row_finish     = finish;
    assign row_stripes    = stripe_count_q;

endmodule
