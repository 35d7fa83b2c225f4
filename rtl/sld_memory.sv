// ----------------------------------------------------------------------------
// sld_memory.sv  Bank control, truncation and macro ports
// ----------------------------------------------------------------------------

module sld_memory #(
    parameter int COLUMNS = 32
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Edge unit
    input  logic                   edge_row_start,
    input  logic                   edge_row_bank,
    input  logic [10:0]            edge_row_number,
    input  logic                   edge_row_copy,
    input  logic                   edge_write,
    input  logic [7:0]             edge_write_address,
    input  logic [17:0]            edge_write_data,
    input  logic                   status_clear,
    output logic                   truncated_flag,

    // Code unit
    input  logic                   code_bank,
    input  logic                   front_request,
    input  logic                   front_write,
    input  logic [7:0]             front_address,
    input  logic [16:0]            front_write_data,
    output logic                   front_grant,
    output logic [17:0]            front_read_data,
    input  logic                   window_write,
    input  logic [6:0]             window_address,
    input  logic [15:0]            window_data,
    input  logic                   code_finish,
    input  logic [7:0]             code_finish_stripes,

    // Back end
    input  logic                   ready_q,
    output logic                   row_valid,
    output logic                   row_bank,
    output logic [10:0]            row_number,
    output logic [7:0]             row_stripes,
    output logic                   row_copy,
    input  logic                   row_take,
    input  logic                   row_done,
    output logic                   trunc_valid,
    output logic [10:0]            trunc_row,
    output logic                   trunc_copy,
    output logic                   trunc_current,
    input  logic                   back_bank,
    input  logic                   code_read,
    input  logic [7:0]             code_addr,
    output logic [15:0]            code_rdata,
    input  logic                   edge_read,
    input  logic [7:0]             edge_addr,
    output logic [16:0]            edge_rdata,
    input  logic                   code_read_valid,
    input  logic                   edge_read_valid,
    input  logic                   ptr_write,
    input  logic                   ptr_read,
    input  logic [7:0]             ptr_addr,
    input  logic [2*COLUMNS-1:0]   ptr_wdata,
    output logic [2*COLUMNS-1:0]   ptr_rdata,

    // Test port
    input  logic                   test_block,
    input  logic                   bist_enable,
    input  logic [5:0]             bist_memory_enable,
    input  logic                   bist_write_enable,
    input  logic                   bist_read_enable,
    input  logic [7:0]             bist_address,
    input  logic [47:0]            bist_write_data,
    output logic [31:0]            edge_bank_0_data,
    output logic [31:0]            edge_bank_1_data,
    output logic [15:0]            code_bank_0_data,
    output logic [15:0]            code_bank_1_data,
    output logic [47:0]            pointer_west_data,
    output logic [47:0]            pointer_east_data
);

    localparam int WEST_COLUMNS = COLUMNS / 2;
    localparam int EAST_COLUMNS = COLUMNS - WEST_COLUMNS;

    // ------------------------------------------------------------------------
    // Bank ownership
    // ------------------------------------------------------------------------
    typedef enum logic [1:0] {
        BANK_FREE  = 2'd0,
        BANK_FRONT = 2'd1,
        BANK_WAIT  = 2'd2,
        BANK_BACK  = 2'd3
    } bank_state_t;

    bank_state_t bank_state_q   [2];
    logic [10:0] bank_row_q     [2];
    logic        bank_copy_q    [2];
    logic [7:0]  bank_stripes_q [2];
    logic        older_bank_q;
    logic [1:0]  bank_waiting;
    logic [1:0]  bank_back;
    logic [1:0]  take_here;
    logic [1:0]  truncate_here;

    assign row_valid   = |bank_waiting;
    assign row_bank    = (bank_waiting[0] & bank_waiting[1]) ? older_bank_q : bank_waiting[1];
    assign row_number  = bank_row_q[row_bank];
    assign row_stripes = bank_stripes_q[row_bank];
    assign row_copy    = bank_copy_q[row_bank];

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank_state
        logic start_here;
        logic finish_here;
        logic done_here;

        assign bank_waiting[bank]  = bank_state_q[bank] == BANK_WAIT;
        assign bank_back[bank]     = bank_state_q[bank] == BANK_BACK;
        assign start_here          = edge_row_start & (edge_row_bank == bank[0]);
        assign finish_here         = code_finish & (code_bank == bank[0]);
        assign take_here[bank]     = row_take & bank_waiting[bank] & (row_bank == bank[0]);
        assign done_here           = row_done & bank_back[bank];
        assign truncate_here[bank] = start_here & (bank_state_q[bank] != BANK_FREE) & !done_here;

        // A row still holding its bank when the line start after next
        // claims it is truncated, whichever stage holds it.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_state_q[bank]   <= BANK_FREE;
                bank_row_q[bank]     <= '0;
                bank_copy_q[bank]    <= 1'b0;
                bank_stripes_q[bank] <= '0;
            end else if (start_here) begin
                bank_state_q[bank] <= BANK_FRONT;
                bank_row_q[bank]   <= edge_row_number;
                bank_copy_q[bank]  <= edge_row_copy;
            end else if (finish_here) begin
                bank_state_q[bank]   <= BANK_WAIT;
                bank_stripes_q[bank] <= code_finish_stripes;
            end else if (take_here[bank]) begin
                bank_state_q[bank] <= BANK_BACK;
            end else if (done_here) begin
                bank_state_q[bank] <= BANK_FREE;
            end
        end
    end

    // Banks are claimed in turn, so the bank that did not take the latest
    // row start holds the older row. Following the row starts keeps the
    // choice right after a waiting row is truncated or a row is aborted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_bank_q <= 1'b0;
        end else if (edge_row_start) begin
            older_bank_q <= !edge_row_bank;
        end
    end

    // ------------------------------------------------------------------------
    // Truncation
    // ------------------------------------------------------------------------
    logic        truncate;
    logic        truncate_bank;
    logic        trunc_valid_q;
    logic [10:0] trunc_row_q;
    logic        trunc_copy_q;
    logic        trunc_current_q;
    logic        truncated_q;

    assign truncate      = |truncate_here;
    assign truncate_bank = truncate_here[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trunc_valid_q   <= 1'b0;
            trunc_row_q     <= '0;
            trunc_copy_q    <= 1'b0;
            trunc_current_q <= 1'b0;
            truncated_q     <= 1'b0;
        end else begin
            trunc_valid_q <= truncate;
            if (truncate) begin
                trunc_row_q     <= bank_row_q[truncate_bank];
                trunc_copy_q    <= bank_copy_q[truncate_bank];
                trunc_current_q <= bank_back[truncate_bank] | take_here[truncate_bank];
            end
            if (truncate) begin
                truncated_q <= 1'b1;
            end else if (status_clear) begin
                truncated_q <= 1'b0;
            end
        end
    end

    assign trunc_valid    = trunc_valid_q;
    assign trunc_row      = trunc_row_q;
    assign trunc_copy     = trunc_copy_q;
    assign trunc_current  = trunc_current_q;
    assign truncated_flag = truncated_q;

    // ------------------------------------------------------------------------
    // Edge and code bank ports
    // ------------------------------------------------------------------------
    // The front end drives a bank through the port registers here. A bank
    // owned by the back end is driven by the back end's own request
    // registers, which load only at edges where ready_q is 1. Its macro is
    // enabled only at such edges, and its read data registers take a word
    // only at an enabled edge two enabled edges after its request, so a
    // stall never overwrites a word that the back end has not used. The code
    // bank's read register serves the back end and the test port alone.
    logic [1:0]  edge_enable_q;
    logic [1:0]  edge_write_q;
    logic [1:0]  edge_read_q;
    logic [7:0]  edge_address_q    [2];
    logic [31:0] edge_data_q       [2];
    logic [31:0] edge_macro_data   [2];
    logic [31:0] edge_rdata_q      [2];
    logic [1:0]  edge_macro_enable;
    logic [1:0]  edge_macro_write;
    logic [1:0]  edge_macro_read;
    logic [7:0]  edge_macro_address [2];
    logic [1:0]  code_enable_q;
    logic [7:0]  code_address_q    [2];
    logic [15:0] code_data_q       [2];
    logic [15:0] code_macro_data   [2];
    logic [15:0] code_rdata_q      [2];
    logic [1:0]  code_macro_enable;
    logic [1:0]  code_macro_write;
    logic [1:0]  code_macro_read;
    logic [7:0]  code_macro_address [2];
    logic        edge_blocks_front;

    assign edge_blocks_front = edge_write & (edge_row_bank == code_bank);
    assign front_grant       = front_request & !edge_blocks_front;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port
        logic edge_read_clock;
        logic code_read_clock;
        logic edge_here;
        logic front_here;
        logic window_here;
        logic back_here;
        logic edge_read_enable;
        logic code_read_enable;

        assign edge_here        = edge_write & (edge_row_bank == bank[0]);
        assign front_here       = front_request & (code_bank == bank[0]);
        assign window_here      = window_write & (code_bank == bank[0]);
        assign back_here        = bank_back[bank] & ready_q & (back_bank == bank[0]);
        assign edge_read_enable = !bank_back[bank] | (back_here & edge_read_valid) | test_block;
        assign code_read_enable = (back_here & code_read_valid) | test_block;

        // Edge bank: edge write, then stripe write, then code unit read
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                edge_enable_q[bank]  <= 1'b0;
                edge_write_q[bank]   <= 1'b0;
                edge_read_q[bank]    <= 1'b0;
                edge_address_q[bank] <= '0;
                edge_data_q[bank]    <= '0;
            end else if (edge_here) begin
                edge_enable_q[bank]  <= 1'b1;
                edge_write_q[bank]   <= 1'b1;
                edge_read_q[bank]    <= 1'b0;
                edge_address_q[bank] <= edge_write_address;
                edge_data_q[bank]    <= {14'b0, edge_write_data};
            end else if (front_here) begin
                edge_enable_q[bank]  <= 1'b1;
                edge_write_q[bank]   <= front_write;
                edge_read_q[bank]    <= !front_write;
                edge_address_q[bank] <= front_address;
                edge_data_q[bank]    <= {15'b0, front_write_data};
            end else begin
                edge_enable_q[bank] <= 1'b0;
                edge_write_q[bank]  <= 1'b0;
                edge_read_q[bank]   <= 1'b0;
            end
        end

        // Code bank: window writes only
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                code_enable_q[bank]  <= 1'b0;
                code_address_q[bank] <= '0;
                code_data_q[bank]    <= '0;
            end else begin
                code_enable_q[bank] <= window_here;
                if (window_here) begin
                    code_address_q[bank] <= {1'b0, window_address};
                    code_data_q[bank]    <= window_data;
                end
            end
        end

        always_comb begin
            if (bank_back[bank]) begin
                edge_macro_enable[bank]  = edge_read & back_here & !test_block;
                edge_macro_write[bank]   = 1'b0;
                edge_macro_read[bank]    = edge_read;
                edge_macro_address[bank] = edge_addr;
                code_macro_enable[bank]  = code_read & back_here & !test_block;
                code_macro_write[bank]   = 1'b0;
                code_macro_read[bank]    = code_read;
                code_macro_address[bank] = code_addr;
            end else begin
                edge_macro_enable[bank]  = edge_enable_q[bank] & !test_block;
                edge_macro_write[bank]   = edge_write_q[bank];
                edge_macro_read[bank]    = edge_read_q[bank];
                edge_macro_address[bank] = edge_address_q[bank];
                code_macro_enable[bank]  = code_enable_q[bank] & !test_block;
                code_macro_write[bank]   = 1'b1;
                code_macro_read[bank]    = 1'b0;
                code_macro_address[bank] = code_address_q[bank];
            end
        end

        // Read data registers sit right at the macro outputs
        sld_clock_gate u_edge_read_gate (
            .clk         (clk),
            .enable      (edge_read_enable),
            .test_enable (scan_en),
            .gated_clk   (edge_read_clock)
        );

        sld_clock_gate u_code_read_gate (
            .clk         (clk),
            .enable      (code_read_enable),
            .test_enable (scan_en),
            .gated_clk   (code_read_clock)
        );

        logic [31:0] edge_read_data_q;
        logic [15:0] code_read_data_q;

        always_ff @(posedge edge_read_clock or negedge rst_n) begin
            if (!rst_n) begin
                edge_read_data_q <= '0;
            end else begin
                edge_read_data_q <= edge_macro_data[bank];
            end
        end

        always_ff @(posedge code_read_clock or negedge rst_n) begin
            if (!rst_n) begin
                code_read_data_q <= '0;
            end else begin
                code_read_data_q <= code_macro_data[bank];
            end
        end

        assign edge_rdata_q[bank] = edge_read_data_q;
        assign code_rdata_q[bank] = code_read_data_q;
    end

    assign front_read_data = edge_rdata_q[code_bank][17:0];
    assign edge_rdata      = edge_rdata_q[back_bank][16:0];
    assign code_rdata      = code_rdata_q[back_bank];

    // ------------------------------------------------------------------------
    // Pointer ports
    // ------------------------------------------------------------------------
    // The pointer macros take the back end's request registers directly.
    // Pointer words are read together with the edge bank's stripe records.
    logic        pointer_read_clock;
    logic [47:0] pointer_west_macro_data;
    logic [47:0] pointer_east_macro_data;
    logic [47:0] pointer_west_rdata_q;
    logic [47:0] pointer_east_rdata_q;
    logic        pointer_macro_enable;
    logic [47:0] pointer_west_word;
    logic [47:0] pointer_east_word;

    assign pointer_west_word    = 48'(ptr_wdata[2*WEST_COLUMNS-1:0]);
    assign pointer_east_word    = 48'(ptr_wdata[2*COLUMNS-1:2*WEST_COLUMNS]);
    assign pointer_macro_enable = (ptr_write | ptr_read) & ready_q & !test_block;

    sld_clock_gate u_pointer_read_gate (
        .clk         (clk),
        .enable      ((ready_q & edge_read_valid) | test_block),
        .test_enable (scan_en),
        .gated_clk   (pointer_read_clock)
    );

    always_ff @(posedge pointer_read_clock or negedge rst_n) begin
        if (!rst_n) begin
            pointer_west_rdata_q <= '0;
            pointer_east_rdata_q <= '0;
        end else begin
            pointer_west_rdata_q <= pointer_west_macro_data;
            pointer_east_rdata_q <= pointer_east_macro_data;
        end
    end

    assign ptr_rdata = {pointer_east_rdata_q[2*EAST_COLUMNS-1:0], pointer_west_rdata_q[2*WEST_COLUMNS-1:0]};

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------
    sld_sram_256x32 u_edge_bank_0 (
        .clk                (clk),
        .enable             (edge_macro_enable[0]),
        .write_enable       (edge_macro_write[0]),
        .read_enable        (edge_macro_read[0]),
        .address            (edge_macro_address[0]),
        .write_data         (edge_data_q[0]),
        .read_data          (edge_macro_data[0]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable[0]),
        .bist_write_enable  (bist_write_enable),
        .bist_read_enable   (bist_read_enable),
        .bist_address       (bist_address),
        .bist_write_data    (bist_write_data[31:0])
    );

    sld_sram_256x32 u_edge_bank_1 (
        .clk                (clk),
        .enable             (edge_macro_enable[1]),
        .write_enable       (edge_macro_write[1]),
        .read_enable        (edge_macro_read[1]),
        .address            (edge_macro_address[1]),
        .write_data         (edge_data_q[1]),
        .read_data          (edge_macro_data[1]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable[1]),
        .bist_write_enable  (bist_write_enable),
        .bist_read_enable   (bist_read_enable),
        .bist_address       (bist_address),
        .bist_write_data    (bist_write_data[31:0])
    );

    sld_sram_256x16 u_code_bank_0 (
        .clk                (clk),
        .enable             (code_macro_enable[0]),
        .write_enable       (code_macro_write[0]),
        .read_enable        (code_macro_read[0]),
        .address            (code_macro_address[0]),
        .write_data         (code_data_q[0]),
        .read_data          (code_macro_data[0]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable[2]),
        .bist_write_enable  (bist_write_enable),
        .bist_read_enable   (bist_read_enable),
        .bist_address       (bist_address),
        .bist_write_data    (bist_write_data[15:0])
    );

    sld_sram_256x16 u_code_bank_1 (
        .clk                (clk),
        .enable             (code_macro_enable[1]),
        .write_enable       (code_macro_write[1]),
        .read_enable        (code_macro_read[1]),
        .address            (code_macro_address[1]),
        .write_data         (code_data_q[1]),
        .read_data          (code_macro_data[1]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable[3]),
        .bist_write_enable  (bist_write_enable),
        .bist_read_enable   (bist_read_enable),
        .bist_address       (bist_address),
        .bist_write_data    (bist_write_data[15:0])
    );

    sld_sram_256x48 u_pointer_west (
        .clk                (clk),
        .enable             (pointer_macro_enable),
        .write_enable       (ptr_write),
        .read_enable        (ptr_read),
        .address            (ptr_addr),
        .write_data         (pointer_west_word),
        .read_data          (pointer_west_macro_data),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable[4]),
        .bist_write_enable  (bist_write_enable),
        .bist_read_enable   (bist_read_enable),
        .bist_address       (bist_address),
        .bist_write_data    (bist_write_data)
    );

    sld_sram_256x48 u_pointer_east (
        .clk                (clk),
        .enable             (pointer_macro_enable),
        .write_enable       (ptr_write),
        .read_enable        (ptr_read),
        .address            (ptr_addr),
        .write_data         (pointer_east_word),
        .read_data          (pointer_east_macro_data),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable[5]),
        .bist_write_enable  (bist_write_enable),
        .bist_read_enable   (bist_read_enable),
        .bist_address       (bist_address),
        .bist_write_data    (bist_write_data)
    );

    assign edge_bank_0_data  = edge_rdata_q[0];
    assign edge_bank_1_data  = edge_rdata_q[1];
    assign code_bank_0_data  = code_rdata_q[0];
    assign code_bank_1_data  = code_rdata_q[1];
    assign pointer_west_data = pointer_west_rdata_q;
    assign pointer_east_data = pointer_east_rdata_q;

endmodule
