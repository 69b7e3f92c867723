// Keitele-TSA top: eight cluster ports and eight home slices joined by a request
// crossbar and a grant crossbar, with one allocator for each slice and one for
// each cluster. The allocators return their accepts in the same cycle. The top
// also holds the reset structure and its own node of the configuration ring.
module keitele_tsa (
    input  wire        core_clk,
    input  wire        ring_clk,
    input  wire        core_rst_n,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    // The top's own core chains are stitched in layout, so scan_in[67:64] is unread here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [68:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [68:0] scan_out,
    input  wire        cluster0_req_valid,
    output wire        cluster0_req_ready,
    input  wire [55:0] cluster0_req_data,
    output wire        cluster0_grant_valid,
    output wire [23:0] cluster0_grant_data,
    input  wire        cluster1_req_valid,
    output wire        cluster1_req_ready,
    input  wire [55:0] cluster1_req_data,
    output wire        cluster1_grant_valid,
    output wire [23:0] cluster1_grant_data,
    input  wire        cluster2_req_valid,
    output wire        cluster2_req_ready,
    input  wire [55:0] cluster2_req_data,
    output wire        cluster2_grant_valid,
    output wire [23:0] cluster2_grant_data,
    input  wire        cluster3_req_valid,
    output wire        cluster3_req_ready,
    input  wire [55:0] cluster3_req_data,
    output wire        cluster3_grant_valid,
    output wire [23:0] cluster3_grant_data,
    input  wire        cluster4_req_valid,
    output wire        cluster4_req_ready,
    input  wire [55:0] cluster4_req_data,
    output wire        cluster4_grant_valid,
    output wire [23:0] cluster4_grant_data,
    input  wire        cluster5_req_valid,
    output wire        cluster5_req_ready,
    input  wire [55:0] cluster5_req_data,
    output wire        cluster5_grant_valid,
    output wire [23:0] cluster5_grant_data,
    input  wire        cluster6_req_valid,
    output wire        cluster6_req_ready,
    input  wire [55:0] cluster6_req_data,
    output wire        cluster6_grant_valid,
    output wire [23:0] cluster6_grant_data,
    input  wire        cluster7_req_valid,
    output wire        cluster7_req_ready,
    input  wire [55:0] cluster7_req_data,
    output wire        cluster7_grant_valid,
    output wire [23:0] cluster7_grant_data,
    input  wire        ring_in_valid,
    input  wire [27:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [27:0] ring_out_data
);

    // core reset
    // The slices leave reset one cycle before the ports, so no port passes a request
    // to a slice that is still in reset.
    wire core_reset_now_n;
    reg  core_reset_slice_n;
    reg  core_reset_top_n;

    reset_synchronizer u_core_reset_sync (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_now_n)
    );

    always @(posedge core_clk) begin
        core_reset_slice_n <= core_reset_now_n;
        core_reset_top_n   <= core_reset_slice_n;
    end

    // ring reset
    wire ring_reset_now_n;
    reg  ring_reset_slice_n;
    reg  ring_reset_top_n;

    reset_synchronizer u_ring_reset_sync (
        .clock       (ring_clk),
        .reset_in_n  (ring_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ring_reset_now_n)
    );

    always @(posedge ring_clk) begin
        ring_reset_slice_n <= ring_reset_now_n;
        ring_reset_top_n   <= ring_reset_slice_n;
    end

    // crossbar wiring
    // port_target[8p+s] is port p's head aimed at slice s; slice_accept[8s+p] is
    // slice s's allocator taking it. cluster_accept[8c+s] pops slice s's grant head
    // into cluster c.
    wire [31:0]  active_seed;
    wire [447:0] port_data;
    wire [63:0]  port_target;
    reg  [63:0]  port_accept;
    wire [7:0]   port_accepted;
    reg  [63:0]  slice_request;
    wire [63:0]  slice_accept;
    wire [7:0]   slice_req_valid;
    wire [447:0] slice_req_data;
    wire [7:0]   slice_req_ready;
    wire [7:0]   slice_grant_valid;
    wire [191:0] slice_grant_data;
    reg  [7:0]   slice_grant_pop;
    wire [63:0]  cluster_accept;
    wire [7:0]   cluster_grant_valid;
    wire [167:0] cluster_grant_data;

    integer slice;
    integer cluster;

    always @(*) begin
        for (slice = 0; slice < 8; slice = slice + 1) begin
            for (cluster = 0; cluster < 8; cluster = cluster + 1) begin
                slice_request[8 * slice + cluster] = port_target[8 * cluster + slice];
                port_accept[8 * cluster + slice]   = slice_accept[8 * slice + cluster];
            end
        end
    end

    always @(*) begin
        slice_grant_pop = 8'd0;
        for (cluster = 0; cluster < 8; cluster = cluster + 1) begin
            slice_grant_pop = slice_grant_pop | cluster_accept[8 * cluster +: 8];
        end
    end

    // cluster ports
    cluster_port #(
        .CLUSTER (3'd0)
    ) u_port_0 (
        .clk            (core_clk),
        .rst_n          (core_reset_top_n),
        .reset_now_n    (core_reset_now_n),
        .scan_en        (scan_en),
        .seed           (active_seed),
        .req_valid      (cluster0_req_valid),
        .req_ready      (cluster0_req_ready),
        .req_data       (cluster0_req_data),
        .request_data   (port_data[55:0]),
        .request_target (port_target[7:0]),
        .request_accept (port_accept[7:0]),
        .grant_in_valid (cluster_grant_valid[0]),
        .grant_in_data  (cluster_grant_data[20:0]),
        .grant_valid    (cluster0_grant_valid),
        .grant_data     (cluster0_grant_data),
        .accepted       (port_accepted[0])
    );

    cluster_port #(
        .CLUSTER (3'd1)
    ) u_port_1 (
        .clk            (core_clk),
        .rst_n          (core_reset_top_n),
        .reset_now_n    (core_reset_now_n),
        .scan_en        (scan_en),
        .seed           (active_seed),
        .req_valid      (cluster1_req_valid),
        .req_ready      (cluster1_req_ready),
        .req_data       (cluster1_req_data),
        .request_data   (port_data[111:56]),
        .request_target (port_target[15:8]),
        .request_accept (port_accept[15:8]),
        .grant_in_valid (cluster_grant_valid[1]),
        .grant_in_data  (cluster_grant_data[41:21]),
        .grant_valid    (cluster1_grant_valid),
        .grant_data     (cluster1_grant_data),
        .accepted       (port_accepted[1])
    );

    cluster_port #(
        .CLUSTER (3'd2)
    ) u_port_2 (
        .clk            (core_clk),
        .rst_n          (core_reset_top_n),
        .reset_now_n    (core_reset_now_n),
        .scan_en        (scan_en),
        .seed           (active_seed),
        .req_valid      (cluster2_req_valid),
        .req_ready      (cluster2_req_ready),
        .req_data       (cluster2_req_data),
        .request_data   (port_data[167:112]),
        .request_target (port_target[23:16]),
        .request_accept (port_accept[23:16]),
        .grant_in_valid (cluster_grant_valid[2]),
        .grant_in_data  (cluster_grant_data[62:42]),
        .grant_valid    (cluster2_grant_valid),
        .grant_data     (cluster2_grant_data),
        .accepted       (port_accepted[2])
    );

    cluster_port #(
        .CLUSTER (3'd3)
    ) u_port_3 (
        .clk            (core_clk),
        .rst_n          (core_reset_top_n),
        .reset_now_n    (core_reset_now_n),
        .scan_en        (scan_en),
        .seed           (active_seed),
        .req_valid      (cluster3_req_valid),
        .req_ready      (cluster3_req_ready),
        .req_data       (cluster3_req_data),
        .request_data   (port_data[223:168]),
        .request_target (port_target[31:24]),
        .request_accept (port_accept[31:24]),
        .grant_in_valid (cluster_grant_valid[3]),
        .grant_in_data  (cluster_grant_data[83:63]),
        .grant_valid    (cluster3_grant_valid),
        .grant_data     (cluster3_grant_data),
        .accepted       (port_accepted[3])
    );

    cluster_port #(
        .CLUSTER (3'd4)
    ) u_port_4 (
        .clk            (core_clk),
        .rst_n          (core_reset_top_n),
        .reset_now_n    (core_reset_now_n),
        .scan_en        (scan_en),
        .seed           (active_seed),
        .req_valid      (cluster4_req_valid),
        .req_ready      (cluster4_req_ready),
        .req_data       (cluster4_req_data),
        .request_data   (port_data[279:224]),
        .request_target (port_target[39:32]),
        .request_accept (port_accept[39:32]),
        .grant_in_valid (cluster_grant_valid[4]),
        .grant_in_data  (cluster_grant_data[104:84]),
        .grant_valid    (cluster4_grant_valid),
        .grant_data     (cluster4_grant_data),
        .accepted       (port_accepted[4])
    );

    cluster_port #(
        .CLUSTER (3'd5)
    ) u_port_5 (
        .clk            (core_clk),
        .rst_n          (core_reset_top_n),
        .reset_now_n    (core_reset_now_n),
        .scan_en        (scan_en),
        .seed           (active_seed),
        .req_valid      (cluster5_req_valid),
        .req_ready      (cluster5_req_ready),
        .req_data       (cluster5_req_data),
        .request_data   (port_data[335:280]),
        .request_target (port_target[47:40]),
        .request_accept (port_accept[47:40]),
        .grant_in_valid (cluster_grant_valid[5]),
        .grant_in_data  (cluster_grant_data[125:105]),
        .grant_valid    (cluster5_grant_valid),
        .grant_data     (cluster5_grant_data),
        .accepted       (port_accepted[5])
    );

    cluster_port #(
        .CLUSTER (3'd6)
    ) u_port_6 (
        .clk            (core_clk),
        .rst_n          (core_reset_top_n),
        .reset_now_n    (core_reset_now_n),
        .scan_en        (scan_en),
        .seed           (active_seed),
        .req_valid      (cluster6_req_valid),
        .req_ready      (cluster6_req_ready),
        .req_data       (cluster6_req_data),
        .request_data   (port_data[391:336]),
        .request_target (port_target[55:48]),
        .request_accept (port_accept[55:48]),
        .grant_in_valid (cluster_grant_valid[6]),
        .grant_in_data  (cluster_grant_data[146:126]),
        .grant_valid    (cluster6_grant_valid),
        .grant_data     (cluster6_grant_data),
        .accepted       (port_accepted[6])
    );

    cluster_port #(
        .CLUSTER (3'd7)
    ) u_port_7 (
        .clk            (core_clk),
        .rst_n          (core_reset_top_n),
        .reset_now_n    (core_reset_now_n),
        .scan_en        (scan_en),
        .seed           (active_seed),
        .req_valid      (cluster7_req_valid),
        .req_ready      (cluster7_req_ready),
        .req_data       (cluster7_req_data),
        .request_data   (port_data[447:392]),
        .request_target (port_target[63:56]),
        .request_accept (port_accept[63:56]),
        .grant_in_valid (cluster_grant_valid[7]),
        .grant_in_data  (cluster_grant_data[167:147]),
        .grant_valid    (cluster7_grant_valid),
        .grant_data     (cluster7_grant_data),
        .accepted       (port_accepted[7])
    );

    // request allocators
    request_allocator u_request_allocator_0 (
        .clk          (core_clk),
        .rst_n        (core_reset_top_n),
        .slice_ready  (slice_req_ready[0]),
        .request      (slice_request[7:0]),
        .request_data (port_data),
        .accept       (slice_accept[7:0]),
        .slice_valid  (slice_req_valid[0]),
        .slice_data   (slice_req_data[55:0])
    );

    request_allocator u_request_allocator_1 (
        .clk          (core_clk),
        .rst_n        (core_reset_top_n),
        .slice_ready  (slice_req_ready[1]),
        .request      (slice_request[15:8]),
        .request_data (port_data),
        .accept       (slice_accept[15:8]),
        .slice_valid  (slice_req_valid[1]),
        .slice_data   (slice_req_data[111:56])
    );

    request_allocator u_request_allocator_2 (
        .clk          (core_clk),
        .rst_n        (core_reset_top_n),
        .slice_ready  (slice_req_ready[2]),
        .request      (slice_request[23:16]),
        .request_data (port_data),
        .accept       (slice_accept[23:16]),
        .slice_valid  (slice_req_valid[2]),
        .slice_data   (slice_req_data[167:112])
    );

    request_allocator u_request_allocator_3 (
        .clk          (core_clk),
        .rst_n        (core_reset_top_n),
        .slice_ready  (slice_req_ready[3]),
        .request      (slice_request[31:24]),
        .request_data (port_data),
        .accept       (slice_accept[31:24]),
        .slice_valid  (slice_req_valid[3]),
        .slice_data   (slice_req_data[223:168])
    );

    request_allocator u_request_allocator_4 (
        .clk          (core_clk),
        .rst_n        (core_reset_top_n),
        .slice_ready  (slice_req_ready[4]),
        .request      (slice_request[39:32]),
        .request_data (port_data),
        .accept       (slice_accept[39:32]),
        .slice_valid  (slice_req_valid[4]),
        .slice_data   (slice_req_data[279:224])
    );

    request_allocator u_request_allocator_5 (
        .clk          (core_clk),
        .rst_n        (core_reset_top_n),
        .slice_ready  (slice_req_ready[5]),
        .request      (slice_request[47:40]),
        .request_data (port_data),
        .accept       (slice_accept[47:40]),
        .slice_valid  (slice_req_valid[5]),
        .slice_data   (slice_req_data[335:280])
    );

    request_allocator u_request_allocator_6 (
        .clk          (core_clk),
        .rst_n        (core_reset_top_n),
        .slice_ready  (slice_req_ready[6]),
        .request      (slice_request[55:48]),
        .request_data (port_data),
        .accept       (slice_accept[55:48]),
        .slice_valid  (slice_req_valid[6]),
        .slice_data   (slice_req_data[391:336])
    );

    request_allocator u_request_allocator_7 (
        .clk          (core_clk),
        .rst_n        (core_reset_top_n),
        .slice_ready  (slice_req_ready[7]),
        .request      (slice_request[63:56]),
        .request_data (port_data),
        .accept       (slice_accept[63:56]),
        .slice_valid  (slice_req_valid[7]),
        .slice_data   (slice_req_data[447:392])
    );

    // grant allocators
    grant_allocator #(
        .CLUSTER (3'd0)
    ) u_grant_allocator_0 (
        .clk         (core_clk),
        .rst_n       (core_reset_top_n),
        .slice_valid (slice_grant_valid),
        .slice_data  (slice_grant_data),
        .accept      (cluster_accept[7:0]),
        .grant_valid (cluster_grant_valid[0]),
        .grant_data  (cluster_grant_data[20:0])
    );

    grant_allocator #(
        .CLUSTER (3'd1)
    ) u_grant_allocator_1 (
        .clk         (core_clk),
        .rst_n       (core_reset_top_n),
        .slice_valid (slice_grant_valid),
        .slice_data  (slice_grant_data),
        .accept      (cluster_accept[15:8]),
        .grant_valid (cluster_grant_valid[1]),
        .grant_data  (cluster_grant_data[41:21])
    );

    grant_allocator #(
        .CLUSTER (3'd2)
    ) u_grant_allocator_2 (
        .clk         (core_clk),
        .rst_n       (core_reset_top_n),
        .slice_valid (slice_grant_valid),
        .slice_data  (slice_grant_data),
        .accept      (cluster_accept[23:16]),
        .grant_valid (cluster_grant_valid[2]),
        .grant_data  (cluster_grant_data[62:42])
    );

    grant_allocator #(
        .CLUSTER (3'd3)
    ) u_grant_allocator_3 (
        .clk         (core_clk),
        .rst_n       (core_reset_top_n),
        .slice_valid (slice_grant_valid),
        .slice_data  (slice_grant_data),
        .accept      (cluster_accept[31:24]),
        .grant_valid (cluster_grant_valid[3]),
        .grant_data  (cluster_grant_data[83:63])
    );

    grant_allocator #(
        .CLUSTER (3'd4)
    ) u_grant_allocator_4 (
        .clk         (core_clk),
        .rst_n       (core_reset_top_n),
        .slice_valid (slice_grant_valid),
        .slice_data  (slice_grant_data),
        .accept      (cluster_accept[39:32]),
        .grant_valid (cluster_grant_valid[4]),
        .grant_data  (cluster_grant_data[104:84])
    );

    grant_allocator #(
        .CLUSTER (3'd5)
    ) u_grant_allocator_5 (
        .clk         (core_clk),
        .rst_n       (core_reset_top_n),
        .slice_valid (slice_grant_valid),
        .slice_data  (slice_grant_data),
        .accept      (cluster_accept[47:40]),
        .grant_valid (cluster_grant_valid[5]),
        .grant_data  (cluster_grant_data[125:105])
    );

    grant_allocator #(
        .CLUSTER (3'd6)
    ) u_grant_allocator_6 (
        .clk         (core_clk),
        .rst_n       (core_reset_top_n),
        .slice_valid (slice_grant_valid),
        .slice_data  (slice_grant_data),
        .accept      (cluster_accept[55:48]),
        .grant_valid (cluster_grant_valid[6]),
        .grant_data  (cluster_grant_data[146:126])
    );

    grant_allocator #(
        .CLUSTER (3'd7)
    ) u_grant_allocator_7 (
        .clk         (core_clk),
        .rst_n       (core_reset_top_n),
        .slice_valid (slice_grant_valid),
        .slice_data  (slice_grant_data),
        .accept      (cluster_accept[63:56]),
        .grant_valid (cluster_grant_valid[7]),
        .grant_data  (cluster_grant_data[167:147])
    );

    // ring node and registers of the top
    wire        node_reg_write;
    wire [5:0]  node_reg_address;
    wire [15:0] node_reg_write_data;
    wire [15:0] node_reg_read_data;
    wire [8:0]  link_valid;
    wire [251:0] link_data;

    // Reads of the top's registers have no side effect, so the read pulse is unused.
    /* verilator lint_off PINCONNECTEMPTY */
    ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_reset_top_n),
        .in_valid       (ring_in_valid),
        .in_data        (ring_in_data),
        .out_valid      (link_valid[0]),
        .out_data       (link_data[27:0]),
        .reg_write      (node_reg_write),
        .reg_read       (),
        .reg_address    (node_reg_address),
        .reg_write_data (node_reg_write_data),
        .reg_read_data  (node_reg_read_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    top_ring_registers u_ring_registers (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_top_n),
        .reg_write      (node_reg_write),
        .reg_address    (node_reg_address),
        .reg_write_data (node_reg_write_data),
        .reg_read_data  (node_reg_read_data),
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_top_n),
        .scan_en        (scan_en),
        .accepted       (port_accepted),
        .active_seed    (active_seed)
    );

    // home slices
    wire [71:0] slice_scan_out;

    home_slice u_slice_0 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_reset_slice_n),
        .ring_rst_n     (ring_reset_slice_n),
        .scan_en        (scan_en),
        .scan_in        ({scan_in[68], scan_in[7:0]}),
        .scan_out       (slice_scan_out[8:0]),
        .req_valid      (slice_req_valid[0]),
        .req_data       (slice_req_data[55:0]),
        .req_ready      (slice_req_ready[0]),
        .grant_valid    (slice_grant_valid[0]),
        .grant_data     (slice_grant_data[23:0]),
        .grant_pop      (slice_grant_pop[0]),
        .ring_in_valid  (link_valid[0]),
        .ring_in_data   (link_data[27:0]),
        .ring_out_valid (link_valid[1]),
        .ring_out_data  (link_data[55:28])
    );

    home_slice u_slice_1 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_reset_slice_n),
        .ring_rst_n     (ring_reset_slice_n),
        .scan_en        (scan_en),
        .scan_in        ({slice_scan_out[8], scan_in[15:8]}),
        .scan_out       (slice_scan_out[17:9]),
        .req_valid      (slice_req_valid[1]),
        .req_data       (slice_req_data[111:56]),
        .req_ready      (slice_req_ready[1]),
        .grant_valid    (slice_grant_valid[1]),
        .grant_data     (slice_grant_data[47:24]),
        .grant_pop      (slice_grant_pop[1]),
        .ring_in_valid  (link_valid[1]),
        .ring_in_data   (link_data[55:28]),
        .ring_out_valid (link_valid[2]),
        .ring_out_data  (link_data[83:56])
    );

    home_slice u_slice_2 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_reset_slice_n),
        .ring_rst_n     (ring_reset_slice_n),
        .scan_en        (scan_en),
        .scan_in        ({slice_scan_out[17], scan_in[23:16]}),
        .scan_out       (slice_scan_out[26:18]),
        .req_valid      (slice_req_valid[2]),
        .req_data       (slice_req_data[167:112]),
        .req_ready      (slice_req_ready[2]),
        .grant_valid    (slice_grant_valid[2]),
        .grant_data     (slice_grant_data[71:48]),
        .grant_pop      (slice_grant_pop[2]),
        .ring_in_valid  (link_valid[2]),
        .ring_in_data   (link_data[83:56]),
        .ring_out_valid (link_valid[3]),
        .ring_out_data  (link_data[111:84])
    );

    home_slice u_slice_3 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_reset_slice_n),
        .ring_rst_n     (ring_reset_slice_n),
        .scan_en        (scan_en),
        .scan_in        ({slice_scan_out[26], scan_in[31:24]}),
        .scan_out       (slice_scan_out[35:27]),
        .req_valid      (slice_req_valid[3]),
        .req_data       (slice_req_data[223:168]),
        .req_ready      (slice_req_ready[3]),
        .grant_valid    (slice_grant_valid[3]),
        .grant_data     (slice_grant_data[95:72]),
        .grant_pop      (slice_grant_pop[3]),
        .ring_in_valid  (link_valid[3]),
        .ring_in_data   (link_data[111:84]),
        .ring_out_valid (link_valid[4]),
        .ring_out_data  (link_data[139:112])
    );

    home_slice u_slice_4 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_reset_slice_n),
        .ring_rst_n     (ring_reset_slice_n),
        .scan_en        (scan_en),
        .scan_in        ({slice_scan_out[35], scan_in[39:32]}),
        .scan_out       (slice_scan_out[44:36]),
        .req_valid      (slice_req_valid[4]),
        .req_data       (slice_req_data[279:224]),
        .req_ready      (slice_req_ready[4]),
        .grant_valid    (slice_grant_valid[4]),
        .grant_data     (slice_grant_data[119:96]),
        .grant_pop      (slice_grant_pop[4]),
        .ring_in_valid  (link_valid[4]),
        .ring_in_data   (link_data[139:112]),
        .ring_out_valid (link_valid[5]),
        .ring_out_data  (link_data[167:140])
    );

    home_slice u_slice_5 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_reset_slice_n),
        .ring_rst_n     (ring_reset_slice_n),
        .scan_en        (scan_en),
        .scan_in        ({slice_scan_out[44], scan_in[47:40]}),
        .scan_out       (slice_scan_out[53:45]),
        .req_valid      (slice_req_valid[5]),
        .req_data       (slice_req_data[335:280]),
        .req_ready      (slice_req_ready[5]),
        .grant_valid    (slice_grant_valid[5]),
        .grant_data     (slice_grant_data[143:120]),
        .grant_pop      (slice_grant_pop[5]),
        .ring_in_valid  (link_valid[5]),
        .ring_in_data   (link_data[167:140]),
        .ring_out_valid (link_valid[6]),
        .ring_out_data  (link_data[195:168])
    );

    home_slice u_slice_6 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_reset_slice_n),
        .ring_rst_n     (ring_reset_slice_n),
        .scan_en        (scan_en),
        .scan_in        ({slice_scan_out[53], scan_in[55:48]}),
        .scan_out       (slice_scan_out[62:54]),
        .req_valid      (slice_req_valid[6]),
        .req_data       (slice_req_data[391:336]),
        .req_ready      (slice_req_ready[6]),
        .grant_valid    (slice_grant_valid[6]),
        .grant_data     (slice_grant_data[167:144]),
        .grant_pop      (slice_grant_pop[6]),
        .ring_in_valid  (link_valid[6]),
        .ring_in_data   (link_data[195:168]),
        .ring_out_valid (link_valid[7]),
        .ring_out_data  (link_data[223:196])
    );

    home_slice u_slice_7 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_reset_slice_n),
        .ring_rst_n     (ring_reset_slice_n),
        .scan_en        (scan_en),
        .scan_in        ({slice_scan_out[62], scan_in[63:56]}),
        .scan_out       (slice_scan_out[71:63]),
        .req_valid      (slice_req_valid[7]),
        .req_data       (slice_req_data[447:392]),
        .req_ready      (slice_req_ready[7]),
        .grant_valid    (slice_grant_valid[7]),
        .grant_data     (slice_grant_data[191:168]),
        .grant_pop      (slice_grant_pop[7]),
        .ring_in_valid  (link_valid[7]),
        .ring_in_data   (link_data[223:196]),
        .ring_out_valid (link_valid[8]),
        .ring_out_data  (link_data[251:224])
    );

    // outputs of the ring
    assign ring_out_valid = link_valid[8] & ring_reset_now_n;
    assign ring_out_data  = link_data[251:224] & {28{ring_reset_now_n}};

    // scan chains through the slices
    assign scan_out = {
        slice_scan_out[71],
        4'd0,
        slice_scan_out[70:63],
        slice_scan_out[61:54],
        slice_scan_out[52:45],
        slice_scan_out[43:36],
        slice_scan_out[34:27],
        slice_scan_out[25:18],
        slice_scan_out[16:9],
        slice_scan_out[7:0]
    };

endmodule
