// Update stage. It applies the request to the entry state that lookup selected,
// writes the entry and the waiter table back, and writes up to two responses
// (the request's own and, on an atomic hand-over, the new holder's switch
// grant). The new state is built from operation classes that need no checks,
// so the error checks only gate the writes.
module slice_update #(
    parameter ENTRIES    = 32,
    parameter INDEX_BITS = 5
) (
    input  wire                  look_valid,
    input  wire                  look_replay,
    input  wire [1:0]            look_type,
    input  wire [1:0]            look_operation,
    input  wire [5:0]            look_core,
    input  wire [13:0]           look_position,
    input  wire                  look_hit,
    input  wire [ENTRIES-1:0]    look_match,
    input  wire [70:0]           look_body,

    input  wire [ENTRIES-1:0]    entry_valid,

    input  wire                  look_switch_waiting,
    input  wire                  look_release_parked,
    input  wire [5:0]            head_link,
    input  wire [13:0]           head_position,

    output wire [ENTRIES-1:0]    table_write_enable,
    output wire                  table_write_valid,
    output wire [70:0]           table_write_body,

    output wire                  update_exists,
    output wire [ENTRIES-1:0]    update_target,
    output wire [70:0]           update_body,

    output wire [INDEX_BITS-1:0] entry_index,
    output wire                  switch_set,
    output wire                  switch_clear,
    output wire                  link_write,
    output wire                  release_set,
    output wire                  release_clear,

    output wire                  first_valid,
    output wire [23:0]           first_data,
    output wire                  second_valid,
    output wire [23:0]           second_data,

    output wire                  replay_record,
    output wire [13:0]           replay_position,

    output wire [1:0]            grant_count,
    output wire                  retry_count,
    output wire                  error_count,
    output wire                  entry_allocated,
    output wire                  entry_freed
);

    localparam STATUS_GRANTED = 2'd0;
    localparam STATUS_RETRY   = 2'd1;
    localparam STATUS_ERROR   = 2'd2;

    integer i;

    // selected entry
    // Bit k of early and parked stands for position oldest + k.
    wire        state_atomic  = look_body[70];
    wire [5:0]  state_holder  = look_body[69:64];
    wire [5:0]  state_head    = look_body[63:58];
    wire [5:0]  state_tail    = look_body[57:52];
    wire        state_waiting = look_body[51];
    wire [13:0] state_oldest  = look_body[50:37];
    wire [4:0]  state_count   = look_body[36:32];
    wire [15:0] state_early   = look_body[31:16];
    wire [15:0] state_parked  = look_body[15:0];

    // request decode
    wire type_untagged = look_type == 2'd0;
    wire type_ordered  = look_type == 2'd1;
    wire type_atomic   = look_type == 2'd2;
    wire op_switch     = look_operation == 2'd0;
    wire op_release    = look_operation == 2'd1;
    wire op_early      = look_operation == 2'd2;
    wire reserved_code = (look_type == 2'd3) | (look_operation == 2'd3);

    wire type_mismatch  = look_hit & (state_atomic != type_atomic);
    wire holder_is_core = state_holder == look_core;
    wire table_full     = &entry_valid;

    // free entry for an allocation
    wire [ENTRIES-1:0] free_vector = ~entry_valid;
    wire [ENTRIES-1:0] free_onehot = free_vector & (~free_vector + {{(ENTRIES-1){1'b0}}, 1'b1});

    assign update_target = look_hit ? look_match : free_onehot;

    reg [INDEX_BITS-1:0] target_index;

    always @* begin
        target_index = {INDEX_BITS{1'b0}};
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (update_target[i])
                target_index = target_index | i[INDEX_BITS-1:0];
        end
    end

    assign entry_index = target_index;

    // order window
    wire [13:0] distance    = look_position - state_oldest;
    wire        in_window   = distance < {9'd0, state_count};
    wire        at_oldest   = look_position == state_oldest;
    wire [15:0] slot_bit    = 16'd1 << distance[3:0];
    wire        slot_early  = |(state_early & slot_bit);
    wire        slot_parked = |(state_parked & slot_bit);
    wire        window_full = state_count[4];

    // retirement from the oldest position
    // The oldest position leaves with every early-released position right
    // behind it, so retired is a thermometer of the positions that leave.
    wire [15:0] retired;
    wire [15:0] retired_last;
    reg  [4:0]  retired_count;

    assign retired[0] = 1'b1;

    genvar k;

    generate
        for (k = 1; k < 16; k = k + 1) begin : run
            assign retired[k] = &state_early[k:1];
        end
    endgenerate

    assign retired_last = retired & ~{1'b0, retired[15:1]};

    always @* begin
        retired_count = 5'd0;
        for (i = 0; i < 16; i = i + 1) begin
            if (retired_last[i])
                retired_count = retired_count | (i[4:0] + 5'd1);
        end
    end

    wire [13:0] retire_oldest = state_oldest + {9'd0, retired_count};
    wire [4:0]  retire_left   = state_count - retired_count;
    wire [15:0] retire_early  = state_early >> retired_count;
    wire [15:0] retire_parked = state_parked >> retired_count;
    wire        retire_frees  = state_count == retired_count;

    // operation classes, before the error checks
    wire class_allocate      = ~look_hit;
    wire class_atomic_queue  = type_atomic & op_switch & look_hit;
    wire class_handover      = type_atomic & op_release & state_waiting;
    wire class_atomic_free   = type_atomic & op_release & ~state_waiting;
    wire class_switch_count  = type_ordered & op_switch & look_hit;
    wire class_retire        = type_ordered & ~op_switch & at_oldest;
    wire class_early         = type_ordered & op_early & ~at_oldest;
    wire class_park          = type_ordered & op_release & ~at_oldest;

    // atomic flows
    wire atomic_switch       = look_valid & type_atomic & op_switch;
    wire atomic_switch_error = look_switch_waiting | (look_hit & (type_mismatch | holder_is_core));
    wire atomic_allocate     = atomic_switch & ~atomic_switch_error & ~look_hit & ~table_full;
    wire atomic_table_retry  = atomic_switch & ~atomic_switch_error & ~look_hit & table_full;
    wire atomic_queue        = atomic_switch & ~atomic_switch_error & look_hit;

    wire atomic_release       = look_valid & type_atomic & op_release;
    wire atomic_release_error = ~look_hit | type_mismatch | ~holder_is_core;
    wire atomic_handover      = atomic_release & ~atomic_release_error & state_waiting;
    wire atomic_free          = atomic_release & ~atomic_release_error & ~state_waiting;

    // ordered flows
    wire ordered_switch       = look_valid & type_ordered & op_switch;
    wire ordered_allocate     = ordered_switch & ~type_mismatch & ~look_hit & ~table_full;
    wire ordered_retry        = ordered_switch & ~type_mismatch & (look_hit ? window_full : table_full);
    wire ordered_advance      = ordered_switch & ~type_mismatch & look_hit & ~window_full;

    // A replay is the parked release itself, so its slot and parked bit are
    // expected to be set.
    wire ordered_release       = look_valid & type_ordered & (op_release | op_early);
    wire ordered_release_error = ~look_hit | type_mismatch | ~in_window | slot_early
                               | (look_replay ? ~at_oldest : (slot_parked | (op_release & look_release_parked)));
    wire ordered_retire        = ordered_release & ~ordered_release_error & at_oldest;
    wire ordered_early         = ordered_release & ~ordered_release_error & ~at_oldest & op_early;
    wire ordered_park          = ordered_release & ~ordered_release_error & ~at_oldest & op_release;

    // untagged flows and reserved codes
    wire untagged_grant = look_valid & type_untagged & (op_switch | op_release);

    wire any_error = look_valid & (reserved_code
                   | (type_untagged & op_early)
                   | (type_atomic & op_early)
                   | (atomic_switch & atomic_switch_error)
                   | (atomic_release & atomic_release_error)
                   | (ordered_switch & type_mismatch)
                   | (ordered_release & ordered_release_error));
    wire any_retry = atomic_table_retry | ordered_retry;

    // entry write-back
    wire allocate    = atomic_allocate | ordered_allocate;
    wire entry_write = allocate | atomic_queue | atomic_handover | atomic_free
                     | ordered_advance | ordered_retire | ordered_early | ordered_park;

    wire        next_valid   = ~((class_atomic_free) | (class_retire & retire_frees));
    wire        next_atomic  = type_atomic;
    wire [5:0]  next_holder  = class_allocate ? look_core
                             : class_handover ? state_head
                             : state_holder;
    wire [5:0]  next_head    = (class_atomic_queue & ~state_waiting) ? look_core
                             : class_handover ? head_link
                             : state_head;
    wire [5:0]  next_tail    = class_atomic_queue ? look_core : state_tail;
    wire        next_waiting = class_allocate ? 1'b0
                             : class_atomic_queue ? 1'b1
                             : class_handover ? (state_head != state_tail)
                             : state_waiting;
    wire [13:0] next_oldest  = class_allocate ? 14'd0
                             : class_retire ? retire_oldest
                             : state_oldest;
    wire [4:0]  next_count   = class_allocate ? 5'd1
                             : class_switch_count ? state_count + 5'd1
                             : class_retire ? retire_left
                             : state_count;
    wire [15:0] next_early   = class_allocate ? 16'd0
                             : class_retire ? retire_early
                             : class_early ? (state_early | slot_bit)
                             : state_early;
    wire [15:0] next_parked  = class_allocate ? 16'd0
                             : class_retire ? retire_parked
                             : class_park ? (state_parked | slot_bit)
                             : state_parked;

    assign table_write_enable = {ENTRIES{entry_write}} & update_target;
    assign table_write_valid  = next_valid;
    assign table_write_body   = {next_atomic, next_holder, next_head, next_tail, next_waiting,
                                 next_oldest, next_count, next_early, next_parked};

    assign update_exists = entry_write ? next_valid : look_hit;
    assign update_body   = entry_write ? table_write_body : look_body;

    // waiter table
    assign switch_set    = atomic_queue;
    assign switch_clear  = atomic_handover;
    assign link_write    = atomic_queue & state_waiting;
    assign release_set   = ordered_park;
    assign release_clear = ordered_retire & look_replay;

    // responses
    wire [1:0]  first_status   = any_error ? STATUS_ERROR
                               : any_retry ? STATUS_RETRY
                               : STATUS_GRANTED;
    wire [13:0] assigned_position = look_hit ? state_oldest + {9'd0, state_count} : 14'd0;
    wire [13:0] first_position    = (ordered_switch & ~type_mismatch & ~any_retry) ? assigned_position
                                  : look_position;

    assign first_valid  = look_valid & ~atomic_queue & ~ordered_park;
    assign first_data   = {look_core, look_operation, first_status, first_position};
    assign second_valid = atomic_handover;
    assign second_data  = {state_head, 2'd0, STATUS_GRANTED, head_position};

    // replay of the parked position that became the oldest
    assign replay_record   = ordered_retire & retire_parked[0] & ~retire_frees;
    assign replay_position = retire_oldest;

    // status counts
    wire first_granted = untagged_grant | allocate | atomic_handover | atomic_free
                       | ordered_advance | ordered_retire | ordered_early;

    assign grant_count     = {1'b0, first_granted} + {1'b0, second_valid};
    assign retry_count     = any_retry;
    assign error_count     = any_error;
    assign entry_allocated = allocate;
    assign entry_freed     = entry_write & ~next_valid;

endmodule
