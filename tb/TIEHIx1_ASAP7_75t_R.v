// Simulation model of the kit's high tie cell for the bench's own runs only
module TIEHIx1_ASAP7_75t_R (
    output wire H
);

    assign H = 1'b1;

endmodule
