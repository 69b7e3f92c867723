// Grant queue of eight responses: the head register, which drives the grant
// port, and seven body entries in a ring that take up to two writes a cycle.
// The next head is read from the body ahead of time, so grant_pop only selects
// between prepared values.
module grant_queue (
    input  wire        clk,
    input  wire        in_reset,

    input  wire        first_valid,
    input  wire [23:0] first_data,
    input  wire        second_valid,
    input  wire [23:0] second_data,

    input  wire        grant_pop,
    output reg         grant_valid,
    output reg  [23:0] grant_data,

    output wire [3:0]  occupancy
);

    localparam BODY = 7;

    integer i;

    reg [BODY*24-1:0] body;
    reg [2:0]         write_pointer;
    reg [2:0]         read_pointer;
    reg [2:0]         body_count;

    // body writes
    wire [2:0] write_pointer_one = (write_pointer == BODY - 1) ? 3'd0 : write_pointer + 3'd1;
    wire [2:0] write_pointer_two = (write_pointer_one == BODY - 1) ? 3'd0 : write_pointer_one + 3'd1;
    wire [2:0] second_slot       = first_valid ? write_pointer_one : write_pointer;
    wire [1:0] write_count       = {1'b0, first_valid} + {1'b0, second_valid};

    always @(posedge clk) begin
        for (i = 0; i < BODY; i = i + 1) begin
            if (first_valid && write_pointer == i[2:0])
                body[i*24 +: 24] <= first_data;
            else if (second_valid && second_slot == i[2:0])
                body[i*24 +: 24] <= second_data;
        end
    end

    // head candidate and pop variants
    reg [23:0] candidate;

    always @* begin
        candidate = 24'd0;
        for (i = 0; i < BODY; i = i + 1) begin
            if (read_pointer == i[2:0])
                candidate = body[i*24 +: 24];
        end
    end

    wire        body_waiting      = body_count != 3'd0;
    wire [2:0]  read_pointer_step = (read_pointer == BODY - 1) ? 3'd0 : read_pointer + 3'd1;

    wire [2:0]  count_written     = body_count + {1'b0, write_count};
    wire [2:0]  count_loaded      = count_written - {2'd0, body_waiting};
    wire        load_without_pop  = body_waiting & ~grant_valid;

    // The reset is folded into both variants, so that grant_pop only selects.
    wire [2:0]  read_pointer_pop  = in_reset ? 3'd0
                                  : body_waiting ? read_pointer_step
                                  : read_pointer;
    wire [2:0]  read_pointer_hold = in_reset ? 3'd0
                                  : load_without_pop ? read_pointer_step
                                  : read_pointer;
    wire [2:0]  count_pop         = in_reset ? 3'd0 : count_loaded;
    wire [2:0]  count_hold        = in_reset ? 3'd0
                                  : load_without_pop ? count_loaded
                                  : count_written;
    wire        valid_pop         = ~in_reset & body_waiting;
    wire        valid_hold        = ~in_reset & (body_waiting | grant_valid);
    wire [23:0] head_hold         = grant_valid ? grant_data : candidate;

    always @(posedge clk) begin
        if (in_reset)
            write_pointer <= 3'd0;
        else if (write_count == 2'd2)
            write_pointer <= write_pointer_two;
        else if (write_count == 2'd1)
            write_pointer <= write_pointer_one;
    end

    always @(posedge clk) begin
        read_pointer <= grant_pop ? read_pointer_pop : read_pointer_hold;
        body_count   <= grant_pop ? count_pop : count_hold;
        grant_valid  <= grant_pop ? valid_pop : valid_hold;
        grant_data   <= grant_pop ? candidate : head_hold;
    end

    assign occupancy = {3'd0, grant_valid} + {1'b0, body_count};

endmodule
