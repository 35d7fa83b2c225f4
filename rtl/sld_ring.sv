// ----------------------------------------------------------------------------
// sld_ring.sv  Control ring shift and update stages
// ----------------------------------------------------------------------------

module sld_ring #(
    parameter int COLUMNS = 32
) (
    input  logic                 ring_clk,
    input  logic                 rst_n,
    input  logic                 core_rst_n,

    input  logic                 ring_si,
    input  logic                 ring_shift,
    input  logic                 ring_capture,
    input  logic                 ring_update,
    output logic                 ring_so,

    input  logic                 dropped_flag,
    input  logic                 truncated_flag,
    input  logic                 acknowledge,
    output logic                 request,

    output logic                 clear_status,
    output logic [11:0]          edge_threshold,
    output logic [9:0]           width_low,
    output logic [9:0]           width_high,
    output logic [9:0]           confidence_margin,
    output logic [7:0]           penalty_same,
    output logic [7:0]           penalty_skip1,
    output logic [7:0]           penalty_skip2,
    output logic [3:0]           unresolved_limit,
    output logic [8*COLUMNS-1:0] windows
);

    localparam int LENGTH = 74 + 8 * COLUMNS;

    // ------------------------------------------------------------------------
    // Reset values, listed from the top of the ring down to ring_so
    // ------------------------------------------------------------------------
    localparam logic [LENGTH-1:0] RESET_VALUE = {
        {(8 * COLUMNS){1'b0}},  // projected windows
        4'd0,                   // unresolved threshold U
        8'd16,                  // penalty P2
        8'd8,                   // penalty P1
        8'd16,                  // penalty P0
        10'd4,                  // confidence margin M
        10'd48,                 // width threshold W2
        10'd24,                 // width threshold W1
        12'd256,                // edge threshold T
        1'b0,                   // clear status
        3'b000                  // status flags
    };

    // ------------------------------------------------------------------------
    // Status synchronizers
    // ------------------------------------------------------------------------
    logic dropped_seen;
    logic truncated_seen;
    logic acknowledge_seen;

    sld_sync u_dropped_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (dropped_flag),
        .q     (dropped_seen)
    );

    sld_sync u_truncated_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (truncated_flag),
        .q     (truncated_seen)
    );

    sld_sync u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // ------------------------------------------------------------------------
    // Request toggle
    // ------------------------------------------------------------------------
    // Reset releases of either domain are held in reload_q and served by one
    // toggle once no request is outstanding, so the core always reloads.
    // While the core reset is seen here, the synchronized acknowledge can
    // still show the value from before the reset, so neither an update nor a
    // reload may toggle the request until the core's release arrives.
    logic request_q;
    logic reload_q;
    logic core_seen_q;
    logic lost_q;
    logic outstanding;
    logic accept;
    logic core_release;
    logic reload_wanted;
    logic toggle;

    logic [LENGTH-1:0] shift_q;
    logic [LENGTH-1:3] update_q;

    assign outstanding   = request_q ^ acknowledge_seen;
    assign accept        = ring_update & !outstanding & core_rst_n;
    assign core_release  = core_rst_n & !core_seen_q;
    assign reload_wanted = reload_q | core_release;
    assign toggle        = !outstanding & core_rst_n & (ring_update | reload_wanted);

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q   <= 1'b0;
            reload_q    <= 1'b1;
            core_seen_q <= 1'b0;
            lost_q      <= 1'b0;
        end else begin
            request_q   <= request_q ^ toggle;
            reload_q    <= reload_wanted & !toggle;
            core_seen_q <= core_rst_n;
            if (ring_update & !accept) begin
                lost_q <= 1'b1;
            end else if (accept & shift_q[3]) begin
                lost_q <= 1'b0;
            end
        end
    end

    assign request = request_q;

    // ------------------------------------------------------------------------
    // Shift and update stages
    // ------------------------------------------------------------------------
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_q <= RESET_VALUE;
        end else if (ring_capture) begin
            shift_q <= {update_q, lost_q, truncated_seen, dropped_seen};
        end else if (ring_shift) begin
            shift_q <= {ring_si, shift_q[LENGTH-1:1]};
        end
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_q <= RESET_VALUE[LENGTH-1:3];
        end else if (accept) begin
            update_q <= shift_q[LENGTH-1:3];
        end
    end

    assign ring_so = shift_q[0];

    // ------------------------------------------------------------------------
    // Fields
    // ------------------------------------------------------------------------
    assign clear_status      = update_q[3];
    assign edge_threshold    = update_q[15:4];
    assign width_low         = update_q[25:16];
    assign width_high        = update_q[35:26];
    assign confidence_margin = update_q[45:36];
    assign penalty_same      = update_q[53:46];
    assign penalty_skip1     = update_q[61:54];
    assign penalty_skip2     = update_q[69:62];
    assign unresolved_limit  = update_q[73:70];
    assign windows           = update_q[LENGTH-1:74];

endmodule
