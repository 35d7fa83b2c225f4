// ----------------------------------------------------------------------------
// confidence_patch.sv  Changed logic of release 1.3, for sizing only
// ----------------------------------------------------------------------------
module confidence_patch (
    input  logic [3:0] base_next,
    input  logic       pop_request,
    input  logic [2:0] list_count,
    output logic [3:0] patched_next
);

    assign patched_next = pop_request ? {4{list_count == 3'd0}} : base_next;

endmodule
