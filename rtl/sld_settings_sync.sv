// ----------------------------------------------------------------------------
// sld_settings_sync.sv  Core side of the settings request and acknowledge
// ----------------------------------------------------------------------------

module sld_settings_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic request,
    input  logic ring_in_reset,
    input  logic copy_take,
    input  logic copy_done,
    output logic pending,
    output logic copy_abort,
    output logic acknowledge
);

    logic request_seen;
    logic acknowledge_q;
    logic in_flight_q;
    logic aborted_q;

    sld_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // One copy travels from the edge unit to the back end at a time, from the
    // edge unit's copy mark register on. A ring reset clears the acknowledge
    // along with the request, and a copy that it aborts in flight returns
    // none, because that would cancel the reload.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_q <= 1'b0;
            in_flight_q   <= 1'b0;
            aborted_q     <= 1'b0;
        end else begin
            if (ring_in_reset) begin
                acknowledge_q <= 1'b0;
            end else if (copy_done & !aborted_q) begin
                acknowledge_q <= !acknowledge_q;
            end
            if (copy_take) begin
                in_flight_q <= 1'b1;
            end else if (copy_done) begin
                in_flight_q <= 1'b0;
            end
            if (copy_done) begin
                aborted_q <= 1'b0;
            end else if (ring_in_reset & in_flight_q) begin
                aborted_q <= 1'b1;
            end
        end
    end

    assign pending     = (request_seen ^ acknowledge_q) & !ring_in_reset & !in_flight_q & !copy_take;
    assign copy_abort  = ring_in_reset | aborted_q;
    assign acknowledge = acknowledge_q;

endmodule
