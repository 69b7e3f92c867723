// Round-robin arbiter over eight requesters. The one-hot pointer names the
// requester with the highest priority, and the pairwise priorities are decoded
// from it in the previous cycle's registers, so a late request passes through one
// AND-OR stage to its grant. After a grant the pointer moves to the next requester.
module round_robin_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] request,
    output reg  [7:0] grant
);

    reg [7:0] pointer;
    reg [63:0] beats;
    reg [7:0] blocked;

    integer i;
    integer j;
    integer step;

    // pairwise priority: beats[8j+i] when j comes before i counting from the pointer
    always @(*) begin
        beats = 64'd0;
        for (j = 0; j < 8; j = j + 1) begin
            for (i = 0; i < 8; i = i + 1) begin
                for (step = 1; step < 8; step = step + 1) begin
                    if (step <= ((j - i + 8) % 8)) begin
                        beats[8 * j + i] = beats[8 * j + i] | pointer[(i + step) % 8];
                    end
                end
            end
        end
    end

    // grant
    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            blocked[i] = 1'b0;
            for (j = 0; j < 8; j = j + 1) begin
                if (j != i) begin
                    blocked[i] = blocked[i] | (request[j] & beats[8 * j + i]);
                end
            end
            grant[i] = request[i] & ~blocked[i];
        end
    end

    // pointer
    always @(posedge clk) begin
        if (!rst_n) begin
            pointer <= 8'b0000_0001;
        end else if (|grant) begin
            pointer <= {grant[6:0], grant[7]};
        end
    end

endmodule
