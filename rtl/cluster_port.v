// Cluster port: request input register, hash into the home slice number, the
// four-entry request queue that drives this port's request bus, and the grant
// output register. The cluster bits of the core number are stored in neither
// direction; the port puts its own cluster number in their place.
module cluster_port #(
    parameter [2:0] CLUSTER = 3'd0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reset_now_n,
    input  wire        scan_en,
    input  wire [31:0] seed,
    input  wire        req_valid,
    output wire        req_ready,
    // The cluster bits of req_data are replaced by CLUSTER and left unread.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [55:0] req_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [55:0] request_data,
    output wire [7:0]  request_target,
    input  wire [7:0]  request_accept,
    input  wire        grant_in_valid,
    input  wire [20:0] grant_in_data,
    output wire        grant_valid,
    output wire [23:0] grant_data,
    output reg         accepted
);

    reg        ready;
    reg        input_valid;
    reg [52:0] input_data;
    reg        grant_valid_register;
    reg [20:0] grant_data_register;

    // transfer at the channel
    assign req_ready = ready & reset_now_n;

    wire transfer = req_valid & req_ready;

    // input register
    wire input_clock;

    clock_gate u_input_gate (
        .clock       (clk),
        .enable      (transfer | ~rst_n),
        .test_enable (scan_en),
        .gated_clock (input_clock)
    );

    always @(posedge input_clock) begin
        input_data <= {req_data[55:20], req_data[16:0]};
    end

    always @(posedge clk) begin
        accepted <= transfer;
    end

    // home slice of the tag
    wire [2:0] slice;

    tag_hash u_tag_hash (
        .tag   (input_data[52:21]),
        .seed  (seed),
        .slice (slice)
    );

    // request queue
    wire        push_taken;
    wire        pop = |request_accept;
    wire [52:0] head_data;
    wire        full;
    wire        one_free;

    request_queue u_request_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push_valid  (input_valid),
        .push_data   (input_data),
        .push_slice  (slice),
        .push_taken  (push_taken),
        .pop         (pop),
        .head_data   (head_data),
        .head_target (request_target),
        .full        (full),
        .one_free    (one_free)
    );

    assign request_data = {head_data[52:17], CLUSTER, head_data[16:0]};

    // input valid and ready
    // Ready promises room for the next transfer: either the input register will be
    // empty, or the queue can take its entry. A pop always leaves that room.
    wire input_kept      = input_valid & full;
    wire queue_busy_next = full | (one_free & push_taken);
    wire input_free_next = ~transfer & ~input_kept;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            ready       <= 1'b0;
        end else begin
            input_valid <= transfer | input_kept;
            ready       <= pop | ~queue_busy_next | input_free_next;
        end
    end

    // grant output register
    always @(posedge clk) begin
        if (!rst_n) begin
            grant_valid_register <= 1'b0;
        end else begin
            grant_valid_register <= grant_in_valid;
        end
    end

    always @(posedge clk) begin
        grant_data_register <= grant_in_data;
    end

    // Both outputs fall with the reset itself, so the data word also reads zero then.
    assign grant_valid = grant_valid_register & reset_now_n;
    assign grant_data  = {CLUSTER & {3{grant_valid}}, grant_data_register & {21{reset_now_n}}};

endmodule
