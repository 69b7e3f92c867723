// Waiter table, one entry per core. The switch slot holds an atomic switch that
// waits for its flow, with the link to the next waiter, and the release slot
// holds a parked ordered release. Each group of fields has its own clock gate.
module waiter_table #(
    parameter INDEX_BITS = 5
) (
    input  wire                     clk,
    input  wire                     in_reset,
    input  wire                     scan_en,

    input  wire [5:0]               lookup_core,
    input  wire [5:0]               request_core,
    input  wire [5:0]               head_core,
    input  wire [5:0]               tail_core,
    input  wire                     switch_set,
    input  wire                     switch_clear,
    input  wire                     link_write,
    input  wire                     release_set,
    input  wire                     release_clear,
    input  wire [INDEX_BITS-1:0]    write_index,
    input  wire [13:0]              write_position,

    output wire                     lookup_switch_waiting,
    output wire                     lookup_release_parked,
    output wire [5:0]               head_link,
    output wire [13:0]              head_position,

    output wire [63:0]              release_valid,
    output wire [64*INDEX_BITS-1:0] release_index,
    output wire [64*14-1:0]         release_position
);

    wire [63:0]    switch_valid;
    wire [64*14-1:0] switch_position;
    wire [64*6-1:0]  link;

    genvar c;

    generate
        for (c = 0; c < 64; c = c + 1) begin : core
            wire switch_clk;
            wire link_clk;
            wire release_clk;

            reg                  switch_waiting;
            reg [13:0]           switch_slot_position;
            reg [5:0]            next_waiter;
            reg                  release_parked;
            reg [INDEX_BITS-1:0] release_slot_index;
            reg [13:0]           release_slot_position;

            localparam [5:0] CORE = c;

            wire is_request = request_core == CORE;
            wire is_head    = head_core == CORE;
            wire is_tail    = tail_core == CORE;

            // switch slot
            clock_gate u_switch_gate (
                .clock       (clk),
                .enable      ((switch_set & is_request) | (switch_clear & is_head) | in_reset),
                .test_enable (scan_en),
                .gated_clock (switch_clk)
            );

            always @(posedge switch_clk) begin
                switch_waiting       <= switch_set & ~in_reset;
                switch_slot_position <= write_position;
            end

            // next-waiter link
            clock_gate u_link_gate (
                .clock       (clk),
                .enable      ((link_write & is_tail) | in_reset),
                .test_enable (scan_en),
                .gated_clock (link_clk)
            );

            always @(posedge link_clk) begin
                next_waiter <= request_core;
            end

            // release slot
            clock_gate u_release_gate (
                .clock       (clk),
                .enable      (((release_set | release_clear) & is_request) | in_reset),
                .test_enable (scan_en),
                .gated_clock (release_clk)
            );

            always @(posedge release_clk) begin
                release_parked        <= release_set & ~in_reset;
                release_slot_index    <= write_index;
                release_slot_position <= write_position;
            end

            assign switch_valid[c]                              = switch_waiting;
            assign switch_position[c*14 +: 14]                  = switch_slot_position;
            assign link[c*6 +: 6]                               = next_waiter;
            assign release_valid[c]                             = release_parked;
            assign release_index[c*INDEX_BITS +: INDEX_BITS]    = release_slot_index;
            assign release_position[c*14 +: 14]                 = release_slot_position;
        end
    endgenerate

    // reads by the core in lookup and by the head waiter in update
    assign lookup_switch_waiting = switch_valid[lookup_core];
    assign lookup_release_parked = release_valid[lookup_core];
    assign head_link             = link[head_core*6 +: 6];
    assign head_position         = switch_position[head_core*14 +: 14];

endmodule
