// ----------------------------------------------------------------------------
// sld_back_end.sv  Matcher, traceback and label output of sld
// ----------------------------------------------------------------------------

module sld_back_end #(
    parameter int COLUMNS = 32
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // Label port
    input  logic                 label_ready,
    output logic [39:0]          label_data,
    output logic                 label_valid,
    output logic                 ready_q,

    // Rows
    input  logic                 row_valid,
    input  logic                 row_bank,
    input  logic [10:0]          row_number,
    input  logic [7:0]           row_stripes,
    input  logic                 row_copy,
    output logic                 row_take,
    output logic                 row_done,

    // Truncation
    input  logic                 trunc_valid,
    input  logic [10:0]          trunc_row,
    input  logic                 trunc_copy,
    input  logic                 trunc_current,

    // Memory requests
    output logic                 back_bank,
    output logic                 code_read,
    output logic [7:0]           code_addr,
    input  logic [15:0]          code_rdata,
    output logic                 edge_read,
    output logic [7:0]           edge_addr,
    input  logic [16:0]          edge_rdata,
    output logic                 code_read_valid,
    output logic                 edge_read_valid,
    output logic                 ptr_write,
    output logic                 ptr_read,
    output logic [7:0]           ptr_addr,
    output logic [2*COLUMNS-1:0] ptr_wdata,
    input  logic [2*COLUMNS-1:0] ptr_rdata,

    // Settings
    input  logic [7:0]           penalty_same,
    input  logic [7:0]           penalty_skip1,
    input  logic [7:0]           penalty_skip2,
    input  logic [3:0]           unresolved_limit,
    input  logic [8*COLUMNS-1:0] windows,
    input  logic                 copy_abort,
    output logic                 copy_done
);

    // COLUMNS is a multiple of 8 from 32 to 48

    typedef enum logic [1:0] {
        IDLE,
        FORWARD,
        WAIT,
        TRACE
    } state_t;

    localparam logic [10:0] OVERFLOW_ROW        = 11'd2047;
    localparam logic [3:0]  OVERFLOW_CONFIDENCE = 4'd15;
    localparam logic [23:0] PENALTIES_RESET     = {8'd16, 8'd8, 8'd16};

    // ========================================================================
    // Ready register and abort, outside the stall gate
    // ========================================================================
    logic abort_pending;
    logic abort_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q       <= 1'b0;
            abort_pending <= 1'b0;
        end else begin
            ready_q       <= label_ready;
            abort_pending <= !ready_q && (abort_pending || (trunc_valid && trunc_current));
        end
    end

    assign abort_now = abort_pending || (trunc_valid && trunc_current);

    // ========================================================================
    // Clock gates
    // ========================================================================
    logic control_clk;
    logic port_clk;
    logic pointer_port_clk;
    logic pointer_clk;
    logic output_clk;
    logic settings_clk;
    logic clock_enable;
    logic matcher_enable;
    logic traceback_enable;
    logic pointer_enable;
    logic output_enable;
    logic settings_load;
    logic copy_q;
    logic matcher_busy;
    logic traceback_busy;
    logic output_busy;

    // The gates stay open while rst_n is low, so that every gated register
    // also sees clock edges during a reset that is asserted from power-up.
    assign clock_enable = ready_q || !rst_n;

    // A copy aborted after its decision, by a ring reset in the next cycle or
    // during a stall, is stopped at the gate.
    assign settings_load = (ready_q && copy_q && !copy_abort) || !rst_n;

    sld_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    sld_clock_gate u_gate_port (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    // The pointer requests drive the south macro row and the code and edge
    // requests the upper one. A gate of their own keeps each gate's registers
    // on one side of the upper row, so that no gated tree crosses it twice.
    sld_clock_gate u_gate_pointer_port (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (pointer_port_clk)
    );

    sld_clock_gate u_gate_pointer (
        .clk         (clk),
        .enable      (pointer_enable),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    sld_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    sld_clock_gate u_gate_settings (
        .clk         (clk),
        .enable      (settings_load),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    // ========================================================================
    // Truncated-row list, outside the stall gate
    // ========================================================================
    logic [10:0] list_row [4];
    logic [3:0]  list_copy;
    logic [1:0]  list_head;
    logic [2:0]  list_count;
    logic [10:0] overflow_count;
    logic [11:0] overflow_next;
    logic        overflow_copy;
    logic        list_empty;
    logic        push_list;
    logic        push_overflow;
    logic        push_copy;
    logic        pop_request;
    logic        pop;
    logic        pop_list;
    logic        pop_overflow;
    logic [10:0] head_row;
    logic [3:0]  head_confidence;
    logic        head_copy;
    logic [1:0]  list_tail;
    logic        idle;

    assign list_empty    = (list_count == 3'd0) && (overflow_count == 11'd0);
    assign push_list     = trunc_valid && (overflow_count == 11'd0) && (list_count != 3'd4);
    assign push_overflow = trunc_valid && !push_list;

    // The count saturates, so that a long stall loses labels but never wraps
    // to an empty list that would strand the overflow's copy mark.
    assign overflow_next = {1'b0, overflow_count} + {11'd0, push_overflow} - {11'd0, pop_overflow};

    // The row in the back end took its copy when it was taken
    assign push_copy     = trunc_copy && !trunc_current;

    assign pop_request   = idle && !list_empty;
    assign pop           = ready_q && pop_request;
    assign pop_list      = pop && (list_count != 3'd0);
    assign pop_overflow  = pop && (list_count == 3'd0);
    assign list_tail     = list_head + list_count[1:0];

    always_comb begin
        if (list_count != 3'd0) begin
            head_row        = list_row[list_head];
            head_confidence = 4'd0;
            head_copy       = list_copy[list_head];
        end else begin
            head_row        = OVERFLOW_ROW;
            head_confidence = OVERFLOW_CONFIDENCE;
            head_copy       = overflow_copy;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                list_row[k] <= '0;
            end
            list_copy      <= '0;
            list_head      <= '0;
            list_count     <= '0;
            overflow_count <= '0;
            overflow_copy  <= 1'b0;
        end else begin
            if (push_list) begin
                list_row[list_tail]  <= trunc_row;
                list_copy[list_tail] <= push_copy;
            end
            if (pop_list) begin
                list_head <= list_head + 2'd1;
            end
            list_count     <= list_count + {2'b00, push_list} - {2'b00, pop_list};
            overflow_count <= overflow_next[11] ? 11'd2047 : overflow_next[10:0];
            overflow_copy  <= (push_overflow && push_copy) || (overflow_copy && !pop_overflow);
        end
    end

    // ========================================================================
    // Row control
    // ========================================================================
    state_t      state;
    state_t      state_next;
    logic        abort;
    logic        take_request;
    logic        take_copy;
    logic        pop_copy;
    logic        take_empty;
    logic [10:0] row_number_q;
    logic [7:0]  last_index;
    logic        row_bank_q;

    // Request registers
    logic        code_read_q;
    logic [7:0]  code_addr_q;
    logic        trace_read_q;
    logic        request_forward_q;
    logic        request_first_q;
    logic        request_last_q;
    logic        ptr_write_q;
    logic [7:0]  ptr_addr_q;
    logic [2*COLUMNS-1:0] ptr_wdata_q;

    logic        code_read_next;
    logic [7:0]  code_addr_next;
    logic        trace_read_next;
    logic        request_forward_next;
    logic        request_first_next;
    logic        request_last_next;

    // Step tokens, indexed by enabled cycles after the request
    logic [6:1]  forward_valid_pipe;
    logic [2:1]  forward_first_pipe;
    logic [7:1]  forward_last_pipe;
    logic        trace_first_pipe;
    logic [2:1]  trace_valid_pipe;
    logic [2:1]  trace_last_pipe;
    logic        label_valid_q;
    logic        label_last_q;
    logic        label_empty_q;
    logic        copy_done_q;
    logic        last_pointer_written;

    assign last_pointer_written = forward_last_pipe[7];
    assign idle                 = (state == IDLE);

    // ------------------------------------------------------------------------
    // Busy windows of the gated stages
    // ------------------------------------------------------------------------
    // A forward step is read at the request edge + 1 and reaches the read
    // register at + 2, the broadcast at + 3 and + 4, the mismatch at + 5 and
    // the cost and pointer at + 6, all counted in enabled edges. The argmin
    // takes the last step's costs at + 7 to + 9, while the last pointer word
    // is written and the first traceback read is issued. Outside these
    // windows the matcher's registers hold, and every row starts again from
    // its first step.
    assign matcher_busy   = request_forward_q || (|forward_valid_pipe) || forward_last_pipe[7]
                         || (trace_read_q && request_first_q);
    assign traceback_busy = trace_first_pipe || trace_valid_pipe[2];
    assign output_busy    = pop_request || label_valid_q;

    assign matcher_enable   = (ready_q && matcher_busy) || !rst_n;
    assign traceback_enable = (ready_q && traceback_busy) || !rst_n;
    assign pointer_enable   = (ready_q && forward_valid_pipe[6]) || !rst_n;
    assign output_enable    = (ready_q && output_busy) || !rst_n;

    // Read data is taken two enabled edges after its request
    assign code_read_valid = forward_valid_pipe[1] || trace_valid_pipe[1];
    assign edge_read_valid = trace_valid_pipe[1];

    // The abort reaches an idle back end too. An empty row taken at the edge
    // of its truncation would otherwise send its label beside the list's.
    assign abort                = abort_now;

    // A truncation pulse pushes an older row into the list at this edge, so
    // no row is taken with it. An aborted row never reports row_done.
    assign take_request = idle && list_empty && row_valid && !trunc_valid;
    assign take_copy    = take_request && row_copy;
    assign take_empty   = take_request && (row_stripes == 8'd0);
    assign pop_copy     = pop_request && head_copy;

    assign row_take  = ready_q && take_request;
    assign row_done  = ready_q && label_last_q && !abort_now;
    assign copy_done = ready_q && copy_done_q;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always_comb begin
        state_next           = state;
        code_read_next       = 1'b0;
        code_addr_next       = code_addr_q;
        trace_read_next      = 1'b0;
        request_forward_next = 1'b0;
        request_first_next   = 1'b0;
        request_last_next    = 1'b0;

        if (abort) begin
            state_next = IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (take_request && !take_empty) begin
                        state_next           = FORWARD;
                        code_read_next       = 1'b1;
                        code_addr_next       = 8'd0;
                        request_forward_next = 1'b1;
                        request_first_next   = 1'b1;
                        request_last_next    = (row_stripes == 8'd1);
                    end
                end

                FORWARD: begin
                    if (request_last_q) begin
                        state_next = WAIT;
                    end else begin
                        code_read_next       = 1'b1;
                        code_addr_next       = code_addr_q + 8'd1;
                        request_forward_next = 1'b1;
                        request_last_next    = (code_addr_q + 8'd1 == last_index);
                    end
                end

                // Trace starts when the last pointer word is written, and the
                // row ends when its end-of-row label reaches the output
                WAIT: begin
                    if (last_pointer_written) begin
                        state_next         = TRACE;
                        code_read_next     = 1'b1;
                        code_addr_next     = last_index;
                        trace_read_next    = 1'b1;
                        request_first_next = 1'b1;
                        request_last_next  = (last_index == 8'd0);
                    end else if (label_last_q) begin
                        state_next = IDLE;
                    end
                end

                TRACE: begin
                    if (request_last_q) begin
                        state_next = WAIT;
                    end else begin
                        code_read_next    = 1'b1;
                        code_addr_next    = code_addr_q - 8'd1;
                        trace_read_next   = 1'b1;
                        request_last_next = (code_addr_q == 8'd1);
                    end
                end
            endcase
        end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= IDLE;
            row_number_q       <= '0;
            last_index         <= '0;
            row_bank_q         <= 1'b0;
            request_forward_q  <= 1'b0;
            request_first_q    <= 1'b0;
            request_last_q     <= 1'b0;
            forward_valid_pipe <= '0;
            forward_first_pipe <= '0;
            forward_last_pipe  <= '0;
            trace_first_pipe   <= 1'b0;
            trace_valid_pipe   <= '0;
            trace_last_pipe    <= '0;
            label_valid_q      <= 1'b0;
            label_last_q       <= 1'b0;
            label_empty_q      <= 1'b0;
            copy_q             <= 1'b0;
            copy_done_q        <= 1'b0;
        end else begin
            state             <= state_next;
            request_forward_q <= request_forward_next;
            request_first_q   <= request_first_next;
            request_last_q    <= request_last_next;

            if (take_request) begin
                row_number_q <= row_number;
                last_index   <= row_stripes - 8'd1;
                row_bank_q   <= row_bank;
            end

            if (abort) begin
                forward_valid_pipe <= '0;
                forward_first_pipe <= '0;
                forward_last_pipe  <= '0;
                trace_first_pipe   <= 1'b0;
                trace_valid_pipe   <= '0;
                trace_last_pipe    <= '0;
                label_valid_q      <= 1'b0;
                label_last_q       <= 1'b0;
                label_empty_q      <= 1'b0;
            end else begin
                forward_valid_pipe <= {forward_valid_pipe[5:1], request_forward_q};
                forward_first_pipe <= {forward_first_pipe[1], request_forward_q && request_first_q};
                forward_last_pipe  <= {forward_last_pipe[6:1], request_forward_q && request_last_q};
                trace_first_pipe   <= trace_read_q && request_first_q;
                trace_valid_pipe   <= {trace_valid_pipe[1], trace_read_q};
                trace_last_pipe    <= {trace_last_pipe[1], trace_read_q && request_last_q};
                label_valid_q      <= trace_valid_pipe[2] || take_empty;
                label_last_q       <= trace_last_pipe[2] || take_empty;
                label_empty_q      <= take_empty;
            end

            // Settings are copied one enabled edge after the decision
            copy_q      <= (take_copy || pop_copy) && !copy_abort;
            copy_done_q <= take_copy || pop_copy;
        end
    end

    // ------------------------------------------------------------------------
    // Memory request registers
    // ------------------------------------------------------------------------
    logic [2*COLUMNS-1:0] pointers;

    always_ff @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_read_q  <= 1'b0;
            code_addr_q  <= '0;
            trace_read_q <= 1'b0;
        end else begin
            code_read_q  <= code_read_next;
            code_addr_q  <= code_addr_next;
            trace_read_q <= trace_read_next;
        end
    end

    always_ff @(posedge pointer_port_clk or negedge rst_n) begin
        if (!rst_n) begin
            ptr_write_q <= 1'b0;
            ptr_addr_q  <= '0;
        end else begin
            ptr_write_q <= forward_valid_pipe[6] && !abort;
            if (forward_valid_pipe[6]) begin
                ptr_addr_q <= ptr_write_q ? ptr_addr_q + 8'd1 : 8'd0;
            end else if (trace_read_next) begin
                ptr_addr_q <= code_addr_next;
            end
        end
    end

    // Pointer word, clocked only when a step's pointers arrive
    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            ptr_wdata_q <= '0;
        end else begin
            ptr_wdata_q <= pointers;
        end
    end

    assign back_bank = row_bank_q;
    assign code_read = code_read_q;
    assign code_addr = code_addr_q;
    assign edge_read = trace_read_q;
    assign edge_addr = code_addr_q;
    assign ptr_write = ptr_write_q;
    assign ptr_read  = trace_read_q;
    assign ptr_addr  = ptr_addr_q;
    assign ptr_wdata = ptr_wdata_q;

    // ========================================================================
    // Settings copies
    // ========================================================================
    logic [23:0] penalties;
    logic [3:0]  unresolved_limit_q;

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            penalties          <= PENALTIES_RESET;
            unresolved_limit_q <= '0;
        end else begin
            penalties          <= {penalty_skip2, penalty_skip1, penalty_same};
            unresolved_limit_q <= unresolved_limit;
        end
    end

    // ========================================================================
    // Matcher
    // ========================================================================
    logic [2*COLUMNS-1:0]  group_window;
    logic [COLUMNS/8-1:0]  group_first;
    logic [3*COLUMNS-1:0]  group_penalties;
    logic [10*COLUMNS-1:0] costs;

    sld_broadcast #(
        .COLUMNS (COLUMNS)
    ) u_broadcast (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .clock_enable    (matcher_enable),
        .window          (code_rdata),
        .first           (forward_first_pipe[2]),
        .penalties       (penalties),
        .group_window    (group_window),
        .group_first     (group_first),
        .group_penalties (group_penalties)
    );

    // Columns below 0 read the saturated cost
    logic [10*COLUMNS+19:0] costs_padded;

    assign costs_padded = {costs[10*COLUMNS-11:0], {3{10'd1023}}};

    for (genvar j = 0; j < COLUMNS; j++) begin : gen_column
        localparam int GROUP = j / 8;

        sld_matcher_column u_column (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .clock_enable   (matcher_enable),
            .settings_load  (settings_load),
            .window_setting (windows[8*j +: 8]),
            .observed       (group_window[16*GROUP +: 16]),
            .first          (group_first[GROUP]),
            .penalty_same   (group_penalties[24*GROUP +: 8]),
            .penalty_skip1  (group_penalties[24*GROUP+8 +: 8]),
            .penalty_skip2  (group_penalties[24*GROUP+16 +: 8]),
            .cost_diagonal  (costs_padded[10*(j+2) +: 10]),
            .cost_skip1     (costs_padded[10*(j+1) +: 10]),
            .cost_skip2     (costs_padded[10*j +: 10]),
            .cost           (costs[10*j +: 10]),
            .pointer        (pointers[2*j +: 2])
        );
    end

    logic [9:0] min_cost;
    logic [5:0] min_index;

    sld_argmin #(
        .COUNT (COLUMNS)
    ) u_argmin (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .clock_enable (matcher_enable),
        .costs        (costs),
        .min_cost     (min_cost),
        .min_index    (min_index)
    );

    // ========================================================================
    // Traceback
    // ========================================================================
    logic [39:0] trace_label;

    sld_traceback #(
        .COLUMNS (COLUMNS)
    ) u_traceback (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .clock_enable     (traceback_enable),
        .trace_start      (trace_first_pipe),
        .trace_valid      (trace_valid_pipe[2]),
        .trace_last       (trace_last_pipe[2]),
        .min_cost         (min_cost),
        .min_index        (min_index),
        .ptr_rdata        (ptr_rdata),
        .edge_rdata       (edge_rdata),
        .confidences      ({code_rdata[15:14], code_rdata[11:10], code_rdata[7:6], code_rdata[3:2]}),
        .row_number       (row_number_q),
        .unresolved_limit (unresolved_limit_q),
        .label            (trace_label)
    );

    // ========================================================================
    // Label output
    // ========================================================================
    logic output_load;

    assign output_load = pop || (label_valid_q && !abort);

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            label_data <= '0;
        end else if (pop_request) begin
            label_data <= {2'b11, head_confidence, head_row, 23'd0};
        end else if (label_valid_q && !abort) begin
            if (label_empty_q) begin
                label_data <= {2'b11, 4'd0, row_number_q, 23'd0};
            end else begin
                label_data <= trace_label;
            end
        end
    end

    // label_valid follows the gated output register only after enabled edges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            label_valid <= 1'b0;
        end else begin
            label_valid <= ready_q && output_load;
        end
    end

endmodule
