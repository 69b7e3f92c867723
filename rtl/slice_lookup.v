// Lookup stage. The request (a replay when inject is set, else the input
// register) is compared with the tag of every valid entry, and the matched
// entry's body is selected here so that update starts from registers. A request
// on the tag that update is working on takes update's result instead of the
// table, which is the entry it allocates, the state it writes back, or a miss
// where it frees the entry. The core's waiter slots are read here as well, with
// update's writes to them forwarded in the same way.
module slice_lookup #(
    parameter ENTRIES = 32
) (
    input  wire                  clk,
    input  wire                  in_reset,

    input  wire                  in_valid,
    input  wire [55:0]           in_data,
    input  wire                  inject,
    input  wire [31:0]           replay_tag,
    input  wire [5:0]            replay_core,
    input  wire [13:0]           replay_position,

    input  wire [ENTRIES-1:0]    entry_valid,
    input  wire [ENTRIES*32-1:0] entry_tag,
    input  wire [ENTRIES*71-1:0] entry_body,

    input  wire                  update_exists,
    input  wire [ENTRIES-1:0]    update_target,
    input  wire [70:0]           update_body,

    output wire [5:0]            request_core,
    input  wire                  table_switch_waiting,
    input  wire                  table_release_parked,
    input  wire                  switch_set,
    input  wire                  switch_clear,
    input  wire                  release_set,
    input  wire                  release_clear,

    output reg                   look_valid,
    output reg                   look_replay,
    output reg  [31:0]           look_tag,
    output reg  [1:0]            look_type,
    output reg  [1:0]            look_operation,
    output reg  [5:0]            look_core,
    output reg  [13:0]           look_position,
    output reg                   look_hit,
    output reg  [ENTRIES-1:0]    look_match,
    output reg  [70:0]           look_body,
    output reg                   look_switch_waiting,
    output reg                   look_release_parked
);

    localparam TYPE_ORDERED = 2'd1;
    localparam OP_RELEASE   = 2'd1;

    integer i;

    // request source
    wire [31:0] request_tag       = inject ? replay_tag      : in_data[55:24];
    wire [1:0]  request_type      = inject ? TYPE_ORDERED    : in_data[23:22];
    wire [1:0]  request_operation = inject ? OP_RELEASE      : in_data[21:20];
    assign      request_core      = inject ? replay_core     : in_data[19:14];
    wire [13:0] request_position  = inject ? replay_position : in_data[13:0];

    // tag compare and entry select
    reg [ENTRIES-1:0] table_match;
    reg [70:0]        table_body;

    always @* begin
        table_body = 71'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            table_match[i] = entry_valid[i] & (entry_tag[i*32 +: 32] == request_tag);
            table_body     = table_body | ({71{table_match[i]}} & entry_body[i*71 +: 71]);
        end
    end

    // same tag as the request in update
    wire follows_update = look_valid & (look_tag == request_tag);

    // waiter slots of the core after update's writes
    wire same_core_as_update = request_core == look_core;
    wire same_core_as_head   = request_core == look_body[63:58];

    wire switch_waiting = (switch_set & same_core_as_update) ? 1'b1
                        : (switch_clear & same_core_as_head) ? 1'b0
                        : table_switch_waiting;
    wire release_parked = ((release_set | release_clear) & same_core_as_update) ? release_set
                        : table_release_parked;

    always @(posedge clk) begin
        look_valid     <= ~in_reset & (inject | in_valid);
        look_replay    <= inject;
        look_tag       <= request_tag;
        look_type      <= request_type;
        look_operation <= request_operation;
        look_core      <= request_core;
        look_position  <= request_position;

        look_switch_waiting <= switch_waiting;
        look_release_parked <= release_parked;

        if (follows_update) begin
            look_hit   <= update_exists;
            look_match <= update_exists ? update_target : {ENTRIES{1'b0}};
            look_body  <= update_body;
        end else begin
            look_hit   <= |table_match;
            look_match <= table_match;
            look_body  <= table_body;
        end
    end

endmodule
