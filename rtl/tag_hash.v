// Seeded hash of a flow tag into its home slice number.
module tag_hash (
    input  wire [31:0] tag,
    input  wire [31:0] seed,
    output wire [2:0]  slice
);

    // seed rotated left by 0, 11 and 22, low bits fixed
    // The fixed low bits keep the three masks linearly independent for any seed.
    wire [31:0] mask_0 = {seed[31:3], 3'b001};
    wire [31:0] mask_1 = {seed[20:0], seed[31:24], 3'b010};
    wire [31:0] mask_2 = {seed[9:0], seed[31:13], 3'b100};

    // parity under each mask
    assign slice[0] = ^(tag & mask_0);
    assign slice[1] = ^(tag & mask_1);
    assign slice[2] = ^(tag & mask_2);

endmodule
