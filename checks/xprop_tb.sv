`timescale 1ns / 1ps

// Four-state run from an unknown start: no valid or ready output may be unknown once the resets have acted
module xprop_tb;

    localparam real CORE_PERIOD = 1.176;
    localparam real RING_PERIOD = 10.0;
    localparam integer CLUSTERS = 8;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg core_rst_n = 1'bx;
    reg ring_rst_n = 1'bx;

    reg  [CLUSTERS-1:0]    req_valid;
    reg  [56*CLUSTERS-1:0] req_data;
    wire [CLUSTERS-1:0]    req_ready;
    wire [CLUSTERS-1:0]    grant_valid;
    wire [24*CLUSTERS-1:0] grant_data;
    reg         ring_in_valid;
    reg  [27:0] ring_in_data;
    wire        ring_out_valid;
    wire [27:0] ring_out_data;
    wire [68:0] scan_out;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    keitele_tsa dut (
        .core_clk             (core_clk),
        .ring_clk             (ring_clk),
        .core_rst_n           (core_rst_n),
        .ring_rst_n           (ring_rst_n),
        .scan_en              (1'b0),
        .test_mode            (1'b0),
        .scan_in              (69'd0),
        .scan_out             (scan_out),
        .cluster0_req_valid   (req_valid[0]),
        .cluster0_req_ready   (req_ready[0]),
        .cluster0_req_data    (req_data[0*56 +: 56]),
        .cluster0_grant_valid (grant_valid[0]),
        .cluster0_grant_data  (grant_data[0*24 +: 24]),
        .cluster1_req_valid   (req_valid[1]),
        .cluster1_req_ready   (req_ready[1]),
        .cluster1_req_data    (req_data[1*56 +: 56]),
        .cluster1_grant_valid (grant_valid[1]),
        .cluster1_grant_data  (grant_data[1*24 +: 24]),
        .cluster2_req_valid   (req_valid[2]),
        .cluster2_req_ready   (req_ready[2]),
        .cluster2_req_data    (req_data[2*56 +: 56]),
        .cluster2_grant_valid (grant_valid[2]),
        .cluster2_grant_data  (grant_data[2*24 +: 24]),
        .cluster3_req_valid   (req_valid[3]),
        .cluster3_req_ready   (req_ready[3]),
        .cluster3_req_data    (req_data[3*56 +: 56]),
        .cluster3_grant_valid (grant_valid[3]),
        .cluster3_grant_data  (grant_data[3*24 +: 24]),
        .cluster4_req_valid   (req_valid[4]),
        .cluster4_req_ready   (req_ready[4]),
        .cluster4_req_data    (req_data[4*56 +: 56]),
        .cluster4_grant_valid (grant_valid[4]),
        .cluster4_grant_data  (grant_data[4*24 +: 24]),
        .cluster5_req_valid   (req_valid[5]),
        .cluster5_req_ready   (req_ready[5]),
        .cluster5_req_data    (req_data[5*56 +: 56]),
        .cluster5_grant_valid (grant_valid[5]),
        .cluster5_grant_data  (grant_data[5*24 +: 24]),
        .cluster6_req_valid   (req_valid[6]),
        .cluster6_req_ready   (req_ready[6]),
        .cluster6_req_data    (req_data[6*56 +: 56]),
        .cluster6_grant_valid (grant_valid[6]),
        .cluster6_grant_data  (grant_data[6*24 +: 24]),
        .cluster7_req_valid   (req_valid[7]),
        .cluster7_req_ready   (req_ready[7]),
        .cluster7_req_data    (req_data[7*56 +: 56]),
        .cluster7_grant_valid (grant_valid[7]),
        .cluster7_grant_data  (grant_data[7*24 +: 24]),
        .ring_in_valid        (ring_in_valid),
        .ring_in_data         (ring_in_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_data        (ring_out_data)
    );

    // Request words: tags from a small pool so that flows meet, every type and operation
    // including the reserved codes, cores within the cluster
    integer seed = 7;
    reg traffic = 1'b0;
    reg ring_traffic = 1'b0;

    function [55:0] request_word(input integer cluster);
        reg [31:0] tag;
        reg [1:0]  kind;
        reg [1:0]  operation;
        reg [5:0]  core;
        reg [13:0] position;
        begin
            tag       = 32'h5A00_0000 + ($random(seed) & 32'h1F);
            kind      = $random(seed);
            operation = $random(seed);
            core      = {cluster[2:0], 3'b000} | ($random(seed) & 6'h07);
            position  = $random(seed) & 14'h000F;
            request_word = {tag, kind, operation, core, position};
        end
    endfunction

    // A request stays offered until it is taken.
    integer cluster;
    always @(posedge core_clk) begin
        for (cluster = 0; cluster < CLUSTERS; cluster = cluster + 1) begin
            if (!traffic) begin
                req_valid[cluster] <= 1'b0;
                req_data[cluster*56 +: 56] <= 56'd0;
            end else if (!req_valid[cluster] || req_ready[cluster]) begin
                req_valid[cluster] <= ($random(seed) & 3) != 0;
                req_data[cluster*56 +: 56] <= request_word(cluster);
            end
        end
    end

    // Ring frames: seed writes, snapshots and reads of the top node and the tiles
    always @(posedge ring_clk) begin
        if (!ring_traffic) begin
            ring_in_valid <= 1'b0;
            ring_in_data <= 28'd0;
        end else begin
            ring_in_valid <= ($random(seed) & 3) == 0;
            ring_in_data <= {1'($random(seed)), 1'b0, 4'($random(seed) % 9), 6'($random(seed) & 7), 16'($random(seed))};
        end
    end

    // Unknown outputs, sampled between clock edges
    reg checking = 1'b0;
    integer unknown_controls = 0;
    integer unknown_words = 0;
    integer samples = 0;

    task report_unknown(input [8*24-1:0] name, input integer index);
        begin
            if (unknown_controls + unknown_words < 20) begin
                $display("XPROP unknown %0s %0d at %0t ps", name, index, $time);
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            samples = samples + 1;
            for (cluster = 0; cluster < CLUSTERS; cluster = cluster + 1) begin
                if ($isunknown(req_ready[cluster])) begin
                    report_unknown("req_ready", cluster);
                    unknown_controls = unknown_controls + 1;
                end
                if ($isunknown(grant_valid[cluster])) begin
                    report_unknown("grant_valid", cluster);
                    unknown_controls = unknown_controls + 1;
                end else if (grant_valid[cluster] && $isunknown(grant_data[cluster*24 +: 24])) begin
                    report_unknown("grant_data", cluster);
                    unknown_words = unknown_words + 1;
                end
            end
            if ($isunknown(ring_out_valid)) begin
                report_unknown("ring_out_valid", 0);
                unknown_controls = unknown_controls + 1;
            end
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            if ($isunknown(ring_out_valid)) begin
                report_unknown("ring_out_valid", 0);
                unknown_controls = unknown_controls + 1;
            end else if (ring_out_valid && $isunknown(ring_out_data)) begin
                report_unknown("ring_out_data", 0);
                unknown_words = unknown_words + 1;
            end
        end
    end

    // Grants seen, so that a run without traffic does not pass unnoticed
    integer grants = 0;
    integer ring_answers = 0;
    always @(posedge core_clk) begin
        for (cluster = 0; cluster < CLUSTERS; cluster = cluster + 1) begin
            if (grant_valid[cluster] === 1'b1) begin
                grants = grants + 1;
            end
        end
    end
    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1 && ring_out_data[26] === 1'b1) begin
            ring_answers = ring_answers + 1;
        end
    end

    // Power-up: the ring reset is released first, and the core reset is held ten ring
    // cycles longer so that the default seed reaches the active seed.
    initial begin
        req_valid = {CLUSTERS{1'bx}};
        req_data = {56*CLUSTERS{1'bx}};
        ring_in_valid = 1'bx;
        ring_in_data = 28'bx;
        #3;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        @(posedge core_clk);
        @(negedge core_clk);
        checking = 1'b1;
        repeat (6) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (12) @(posedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;

        // Traffic on every port and the ring
        traffic = 1'b1;
        ring_traffic = 1'b1;
        repeat (400) @(posedge core_clk);

        // Core reset alone, in mid-traffic
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (300) @(posedge core_clk);

        // Ring reset alone, in mid-traffic
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (6) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (300) @(posedge core_clk);

        traffic = 1'b0;
        ring_traffic = 1'b0;
        repeat (40) @(posedge core_clk);

        $display("XPROP samples %0d, grants %0d, ring answers %0d, unknown controls %0d, unknown words %0d",
                 samples, grants, ring_answers, unknown_controls, unknown_words);
        if (unknown_controls != 0 || unknown_words != 0) begin
            $error("XPROP FAIL");
        end else if (grants == 0 || ring_answers == 0) begin
            $error("XPROP FAIL: no grant or no ring answer was seen");
        end else begin
            $display("XPROP PASS");
        end
        $finish;
    end

endmodule
