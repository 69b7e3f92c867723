// Replay search. Update records the flow, entry and position of a parked release
// whose position became the oldest, and the records wait in a short queue. The
// head record is matched against every parked release slot, and the found core's
// release is held in the replay register until it is injected into lookup.
module replay_search #(
    parameter INDEX_BITS = 5
) (
    input  wire                     clk,
    input  wire                     in_reset,
    input  wire                     scan_en,

    input  wire                     record_valid,
    input  wire [31:0]              record_tag,
    input  wire [INDEX_BITS-1:0]    record_index,
    input  wire [13:0]              record_position,

    input  wire [63:0]              release_valid,
    input  wire [64*INDEX_BITS-1:0] release_index,
    input  wire [64*14-1:0]         release_position,

    input  wire                     inject,
    output reg  [31:0]              replay_tag,
    output reg  [5:0]               replay_core,
    output reg  [13:0]              replay_position,
    output wire                     replay_valid_next,
    output wire                     replay_pending_next
);

    // Three records cover the worst case. Ready falls once a record waits, so
    // only the requests already in the input register, lookup and update (and
    // the replays among them) can add records before the first is injected.
    localparam DEPTH       = 3;
    localparam RECORD_BITS = 32 + INDEX_BITS + 14;

    integer i;

    reg                         replay_valid;
    reg [DEPTH*RECORD_BITS-1:0] records;
    reg [1:0]                   write_pointer;
    reg [1:0]                   read_pointer;
    reg [1:0]                   record_count;

    wire [1:0] write_pointer_step = (write_pointer == DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
    wire [1:0] read_pointer_step  = (read_pointer == DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;

    reg [RECORD_BITS-1:0] head_record;

    always @* begin
        head_record = {RECORD_BITS{1'b0}};
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (read_pointer == i[1:0])
                head_record = records[i*RECORD_BITS +: RECORD_BITS];
        end
    end

    wire [31:0]            head_tag      = head_record[RECORD_BITS-1 -: 32];
    wire [INDEX_BITS-1:0]  head_index    = head_record[13+INDEX_BITS:14];
    wire [13:0]            head_position = head_record[13:0];

    wire records_waiting = record_count != 2'd0;
    wire take            = records_waiting & (~replay_valid | inject);

    // search of the parked releases
    reg [5:0] found_core;

    always @* begin
        found_core = 6'd0;
        for (i = 0; i < 64; i = i + 1) begin
            if (release_valid[i]
                && release_index[i*INDEX_BITS +: INDEX_BITS] == head_index
                && release_position[i*14 +: 14] == head_position)
                found_core = found_core | i[5:0];
        end
    end

    // record queue
    always @(posedge clk) begin
        if (in_reset) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            record_count  <= 2'd0;
        end else begin
            if (record_valid)
                write_pointer <= write_pointer_step;
            if (take)
                read_pointer <= read_pointer_step;
            record_count <= record_count + {1'b0, record_valid} - {1'b0, take};
        end
    end

    genvar r;

    generate
        for (r = 0; r < DEPTH; r = r + 1) begin : record
            wire record_clk;

            clock_gate u_record_gate (
                .clock       (clk),
                .enable      (record_valid & (write_pointer == r)),
                .test_enable (scan_en),
                .gated_clock (record_clk)
            );

            always @(posedge record_clk) begin
                records[r*RECORD_BITS +: RECORD_BITS] <= {record_tag, record_index, record_position};
            end
        end
    endgenerate

    // replay register
    assign replay_valid_next   = take | (replay_valid & ~inject);
    assign replay_pending_next = replay_valid_next
                               | (record_count + {1'b0, record_valid} - {1'b0, take} != 2'd0);

    wire replay_clk;

    clock_gate u_replay_gate (
        .clock       (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clock (replay_clk)
    );

    always @(posedge clk) begin
        replay_valid <= ~in_reset & replay_valid_next;
    end

    always @(posedge replay_clk) begin
        replay_tag      <= head_tag;
        replay_core     <= found_core;
        replay_position <= head_position;
    end

endmodule
