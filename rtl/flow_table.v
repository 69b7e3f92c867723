// Flow-table storage. Each entry is one clock-gated word of valid bit, tag and
// body. The body holds the flow type, the atomic holder and waiter list, and the
// order window of an ordered flow (slice_update unpacks it).
module flow_table #(
    parameter ENTRIES = 32
) (
    input  wire                  clk,
    input  wire                  in_reset,
    input  wire                  scan_en,
    input  wire [ENTRIES-1:0]    write_enable,
    input  wire                  write_valid,
    input  wire [31:0]           write_tag,
    input  wire [70:0]           write_body,
    output wire [ENTRIES-1:0]    entry_valid,
    output wire [ENTRIES*32-1:0] entry_tag,
    output wire [ENTRIES*71-1:0] entry_body
);

    genvar i;

    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : entry
            wire        gated_clk;
            reg         valid;
            reg  [31:0] tag;
            reg  [70:0] body;

            // open while in reset, so that every valid bit clears
            clock_gate u_clock_gate (
                .clock       (clk),
                .enable      (write_enable[i] | in_reset),
                .test_enable (scan_en),
                .gated_clock (gated_clk)
            );

            always @(posedge gated_clk) begin
                valid <= write_valid & ~in_reset;
                tag   <= write_tag;
                body  <= write_body;
            end

            assign entry_valid[i]          = valid;
            assign entry_tag[i*32 +: 32]   = tag;
            assign entry_body[i*71 +: 71]  = body;
        end
    endgenerate

endmodule
