// Simulation model of the kit's low tie cell for the bench's own runs only
module TIELOx1_ASAP7_75t_R (
    output wire L
);

    assign L = 1'b0;

endmodule
