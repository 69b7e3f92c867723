// Two-flop synchronizer for a level or toggle that crosses from another clock.
// It has no reset: its output follows the source within two edges.
module synchronizer (
    input  wire clock,
    input  wire data_in,
    output wire data_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clock) begin
        first_stage  <= data_in;
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
