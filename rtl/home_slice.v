// Home slice of the tag-switch arbiter: a flow table, a waiter table and a grant
// queue behind a pipeline of input register, lookup and update that takes one
// request a cycle. Parked ordered releases come back as replays through lookup,
// and the ring node gives the slice's status counts on ring_clk.
module home_slice #(
    parameter FLOW_ENTRIES = 43
) (
    input  wire        core_clk,
    input  wire        ring_clk,
    input  wire        core_rst_n,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [8:0]  scan_out,
    input  wire        req_valid,
    input  wire [55:0] req_data,
    output wire        req_ready,
    output wire        grant_valid,
    output wire [23:0] grant_data,
    input  wire        grant_pop,
    input  wire        ring_in_valid,
    input  wire [27:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [27:0] ring_out_data
);

    localparam INDEX_BITS = $clog2(FLOW_ENTRIES);

    // chains are stitched in layout
    assign scan_out = 9'd0;

    wire in_reset = ~core_rst_n;

    // input register
    wire        in_valid;
    wire [55:0] in_data;
    wire        inject;
    wire        look_valid;
    wire [3:0]  queue_occupancy;
    wire        first_valid;
    wire        second_valid;
    wire        replay_valid_next;
    wire        replay_pending_next;

    slice_input u_input (
        .clk                 (core_clk),
        .in_reset            (in_reset),
        .scan_en             (scan_en),
        .req_valid           (req_valid),
        .req_data            (req_data),
        .req_ready           (req_ready),
        .in_valid            (in_valid),
        .in_data             (in_data),
        .inject              (inject),
        .queue_occupancy     (queue_occupancy),
        .queue_head_valid    (grant_valid),
        .grant_pop           (grant_pop),
        .response_count      ({1'b0, first_valid} + {1'b0, second_valid}),
        .replay_valid_next   (replay_valid_next),
        .replay_pending_next (replay_pending_next)
    );

    // flow table
    wire [FLOW_ENTRIES-1:0]    table_write_enable;
    wire                       table_write_valid;
    wire [70:0]                table_write_body;
    wire [FLOW_ENTRIES-1:0]    entry_valid;
    wire [FLOW_ENTRIES*32-1:0] entry_tag;
    wire [FLOW_ENTRIES*71-1:0] entry_body;
    wire                       look_replay;
    wire [31:0]                look_tag;
    wire [1:0]                 look_type;
    wire [1:0]                 look_operation;
    wire [5:0]                 look_core;
    wire [13:0]                look_position;
    wire                       look_hit;
    wire [FLOW_ENTRIES-1:0]    look_match;
    wire [70:0]                look_body;

    flow_table #(
        .ENTRIES (FLOW_ENTRIES)
    ) u_flow_table (
        .clk          (core_clk),
        .in_reset     (in_reset),
        .scan_en      (scan_en),
        .write_enable (table_write_enable),
        .write_valid  (table_write_valid),
        .write_tag    (look_tag),
        .write_body   (table_write_body),
        .entry_valid  (entry_valid),
        .entry_tag    (entry_tag),
        .entry_body   (entry_body)
    );

    // lookup
    wire [31:0]             replay_tag;
    wire [5:0]              replay_core;
    wire [13:0]             replay_position;
    wire                    update_exists;
    wire [FLOW_ENTRIES-1:0] update_target;
    wire [70:0]             update_body;
    wire [5:0]              lookup_core;
    wire                    lookup_switch_waiting;
    wire                    lookup_release_parked;
    wire                    switch_set;
    wire                    switch_clear;
    wire                    release_set;
    wire                    release_clear;
    wire                    look_switch_waiting;
    wire                    look_release_parked;

    slice_lookup #(
        .ENTRIES (FLOW_ENTRIES)
    ) u_lookup (
        .clk                  (core_clk),
        .in_reset             (in_reset),
        .in_valid             (in_valid),
        .in_data              (in_data),
        .inject               (inject),
        .replay_tag           (replay_tag),
        .replay_core          (replay_core),
        .replay_position      (replay_position),
        .entry_valid          (entry_valid),
        .entry_tag            (entry_tag),
        .entry_body           (entry_body),
        .update_exists        (update_exists),
        .update_target        (update_target),
        .update_body          (update_body),
        .request_core         (lookup_core),
        .table_switch_waiting (lookup_switch_waiting),
        .table_release_parked (lookup_release_parked),
        .switch_set           (switch_set),
        .switch_clear         (switch_clear),
        .release_set          (release_set),
        .release_clear        (release_clear),
        .look_valid           (look_valid),
        .look_replay          (look_replay),
        .look_tag             (look_tag),
        .look_type            (look_type),
        .look_operation       (look_operation),
        .look_core            (look_core),
        .look_position        (look_position),
        .look_hit             (look_hit),
        .look_match           (look_match),
        .look_body            (look_body),
        .look_switch_waiting  (look_switch_waiting),
        .look_release_parked  (look_release_parked)
    );

    // update
    wire [5:0]              head_link;
    wire [13:0]             head_position;
    wire [INDEX_BITS-1:0]   entry_index;
    wire                    link_write;
    wire [23:0]             first_data;
    wire [23:0]             second_data;
    wire                    replay_record;
    wire [13:0]             replay_record_position;
    wire [1:0]              grant_count;
    wire                    retry_count;
    wire                    error_count;
    wire                    entry_allocated;
    wire                    entry_freed;

    slice_update #(
        .ENTRIES    (FLOW_ENTRIES),
        .INDEX_BITS (INDEX_BITS)
    ) u_update (
        .look_valid          (look_valid),
        .look_replay         (look_replay),
        .look_type           (look_type),
        .look_operation      (look_operation),
        .look_core           (look_core),
        .look_position       (look_position),
        .look_hit            (look_hit),
        .look_match          (look_match),
        .look_body           (look_body),
        .entry_valid         (entry_valid),
        .look_switch_waiting (look_switch_waiting),
        .look_release_parked (look_release_parked),
        .head_link           (head_link),
        .head_position       (head_position),
        .table_write_enable  (table_write_enable),
        .table_write_valid   (table_write_valid),
        .table_write_body    (table_write_body),
        .update_exists       (update_exists),
        .update_target       (update_target),
        .update_body         (update_body),
        .entry_index         (entry_index),
        .switch_set          (switch_set),
        .switch_clear        (switch_clear),
        .link_write          (link_write),
        .release_set         (release_set),
        .release_clear       (release_clear),
        .first_valid         (first_valid),
        .first_data          (first_data),
        .second_valid        (second_valid),
        .second_data         (second_data),
        .replay_record       (replay_record),
        .replay_position     (replay_record_position),
        .grant_count         (grant_count),
        .retry_count         (retry_count),
        .error_count         (error_count),
        .entry_allocated     (entry_allocated),
        .entry_freed         (entry_freed)
    );

    // waiter table
    wire [63:0]              release_valid;
    wire [64*INDEX_BITS-1:0] release_index;
    wire [64*14-1:0]         release_position;

    waiter_table #(
        .INDEX_BITS (INDEX_BITS)
    ) u_waiter_table (
        .clk                   (core_clk),
        .in_reset              (in_reset),
        .scan_en               (scan_en),
        .lookup_core           (lookup_core),
        .request_core          (look_core),
        .head_core             (look_body[63:58]),
        .tail_core             (look_body[57:52]),
        .switch_set            (switch_set),
        .switch_clear          (switch_clear),
        .link_write            (link_write),
        .release_set           (release_set),
        .release_clear         (release_clear),
        .write_index           (entry_index),
        .write_position        (look_position),
        .lookup_switch_waiting (lookup_switch_waiting),
        .lookup_release_parked (lookup_release_parked),
        .head_link             (head_link),
        .head_position         (head_position),
        .release_valid         (release_valid),
        .release_index         (release_index),
        .release_position      (release_position)
    );

    // replay
    replay_search #(
        .INDEX_BITS (INDEX_BITS)
    ) u_replay_search (
        .clk                 (core_clk),
        .in_reset            (in_reset),
        .scan_en             (scan_en),
        .record_valid        (replay_record),
        .record_tag          (look_tag),
        .record_index        (entry_index),
        .record_position     (replay_record_position),
        .release_valid       (release_valid),
        .release_index       (release_index),
        .release_position    (release_position),
        .inject              (inject),
        .replay_tag          (replay_tag),
        .replay_core         (replay_core),
        .replay_position     (replay_position),
        .replay_valid_next   (replay_valid_next),
        .replay_pending_next (replay_pending_next)
    );

    // grant queue
    grant_queue u_grant_queue (
        .clk          (core_clk),
        .in_reset     (in_reset),
        .first_valid  (first_valid),
        .first_data   (first_data),
        .second_valid (second_valid),
        .second_data  (second_data),
        .grant_pop    (grant_pop),
        .grant_valid  (grant_valid),
        .grant_data   (grant_data),
        .occupancy    (queue_occupancy)
    );

    // status and ring registers
    wire        snapshot_request;
    wire        snapshot_answer;
    wire [INDEX_BITS:0] held_entries;
    wire [INDEX_BITS:0] held_peak;
    wire [15:0] held_grants;
    wire [15:0] held_retries;
    wire [15:0] held_errors;

    slice_status #(
        .INDEX_BITS (INDEX_BITS)
    ) u_status (
        .clk              (core_clk),
        .in_reset         (in_reset),
        .grant_count      (grant_count),
        .retry_count      (retry_count),
        .error_count      (error_count),
        .entry_allocated  (entry_allocated),
        .entry_freed      (entry_freed),
        .snapshot_request (snapshot_request),
        .snapshot_answer  (snapshot_answer),
        .held_entries     (held_entries),
        .held_peak        (held_peak),
        .held_grants      (held_grants),
        .held_retries     (held_retries),
        .held_errors      (held_errors)
    );

    slice_ring #(
        .INDEX_BITS (INDEX_BITS)
    ) u_ring (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .snapshot_request (snapshot_request),
        .snapshot_answer  (snapshot_answer),
        .held_entries     (held_entries),
        .held_peak        (held_peak),
        .held_grants      (held_grants),
        .held_retries     (held_retries),
        .held_errors      (held_errors)
    );

endmodule
