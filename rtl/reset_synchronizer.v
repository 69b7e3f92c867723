// Reset synchronizer: asserts asynchronously, releases two edges after the
// reset input rises. In test mode the raw reset input is passed through so that
// scan patterns control the reset.
module reset_synchronizer (
    input  wire clock,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
