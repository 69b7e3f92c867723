// Grant allocator of one cluster: picks one of the eight slices whose grant
// queue head is addressed to this cluster and passes its word to the cluster's
// grant output register. The accept pops that slice's head in the same cycle.
// The cluster bits of the word are this cluster's number, so they are not passed.
module grant_allocator #(
    parameter [2:0] CLUSTER = 3'd0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   slice_valid,
    input  wire [191:0] slice_data,
    output wire [7:0]   accept,
    output wire         grant_valid,
    output reg  [20:0]  grant_data
);

    // heads for this cluster
    reg [7:0] request;
    integer slice;

    always @(*) begin
        for (slice = 0; slice < 8; slice = slice + 1) begin
            request[slice] = slice_valid[slice] & (slice_data[slice * 24 + 21 +: 3] == CLUSTER);
        end
    end

    // arbitration
    round_robin_arbiter u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .grant   (accept)
    );

    assign grant_valid = |accept;

    // grant word of the winner
    always @(*) begin
        grant_data = 21'd0;
        for (slice = 0; slice < 8; slice = slice + 1) begin
            grant_data = grant_data | ({21{accept[slice]}} & slice_data[slice * 24 +: 21]);
        end
    end

endmodule
