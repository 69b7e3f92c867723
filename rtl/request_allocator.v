// Request allocator of one home slice: picks one of the eight ports whose head
// request is aimed at this slice, while the slice is ready, and passes its word
// into the tile. The accept goes back to the winning port in the same cycle.
module request_allocator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         slice_ready,
    input  wire [7:0]   request,
    input  wire [447:0] request_data,
    output wire [7:0]   accept,
    output wire         slice_valid,
    output reg  [55:0]  slice_data
);

    // arbitration
    round_robin_arbiter u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request & {8{slice_ready}}),
        .grant   (accept)
    );

    assign slice_valid = |accept;

    // request word of the winner
    integer port;

    always @(*) begin
        slice_data = 56'd0;
        for (port = 0; port < 8; port = port + 1) begin
            slice_data = slice_data | ({56{accept[port]}} & request_data[port * 56 +: 56]);
        end
    end

endmodule
