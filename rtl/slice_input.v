// Input register and request credits. Every request past ready and every
// injected replay reserves two grant-queue entries until update has written its
// responses. Ready and the next injection need two free entries beyond the
// queue's occupancy and the reservations after this edge. The late inputs
// (grant_pop, req_valid) and the response count only select among conditions
// prepared from registers.
module slice_input (
    input  wire        clk,
    input  wire        in_reset,
    input  wire        scan_en,

    input  wire        req_valid,
    input  wire [55:0] req_data,
    output reg         req_ready,

    output reg         in_valid,
    output reg  [55:0] in_data,
    output reg         inject,

    input  wire [3:0]  queue_occupancy,
    input  wire        queue_head_valid,
    input  wire        grant_pop,
    input  wire [1:0]  response_count,
    input  wire        replay_valid_next,
    input  wire        replay_pending_next
);

    wire accept    = req_valid & req_ready;
    wire hold      = in_valid & inject;
    wire look_next = inject | in_valid;

    // entries in use or reserved after this edge, before responses, pops and accepts
    wire [3:0] committed = queue_occupancy + {2'd0, look_next, 1'b0} + {2'd0, hold, 1'b0};

    wire [7:2] at_most;

    genvar k;

    generate
        for (k = 2; k < 8; k = k + 1) begin : bound
            assign at_most[k] = committed <= k;
        end
    endgenerate

    // room for two more when committed + responses + 2 x accept - pop <= 6
    reg room_idle;
    reg room_pop;
    reg room_accept;
    reg room_accept_pop;

    always @* begin
        case (response_count)
            2'd0: begin
                room_idle       = at_most[6];
                room_pop        = at_most[7];
                room_accept     = at_most[4];
                room_accept_pop = at_most[5];
            end
            2'd1: begin
                room_idle       = at_most[5];
                room_pop        = at_most[6];
                room_accept     = at_most[3];
                room_accept_pop = at_most[4];
            end
            default: begin
                room_idle       = at_most[4];
                room_pop        = at_most[5];
                room_accept     = at_most[2];
                room_accept_pop = at_most[3];
            end
        endcase
    end

    wire room_if_pop    = queue_head_valid ? room_pop : room_idle;
    wire room_if_accept = queue_head_valid ? room_accept_pop : room_accept;
    wire room_popped    = accept ? room_if_accept : room_if_pop;
    wire room_kept      = accept ? room_accept : room_idle;

    // reset and replay terms ahead of the late selects
    wire ready_allowed  = ~in_reset & ~replay_pending_next;
    wire inject_allowed = ~in_reset & replay_valid_next;

    always @(posedge clk) begin
        req_ready <= grant_pop ? (ready_allowed & room_popped) : (ready_allowed & room_kept);
        inject    <= grant_pop ? (inject_allowed & room_popped) : (inject_allowed & room_kept);
        in_valid  <= ~in_reset & (accept | hold);
    end

    wire data_clk;

    clock_gate u_data_gate (
        .clock       (clk),
        .enable      (~hold),
        .test_enable (scan_en),
        .gated_clock (data_clk)
    );

    always @(posedge data_clk) begin
        in_data <= req_data;
    end

endmodule
