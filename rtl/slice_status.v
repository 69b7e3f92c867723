// Core-side status of the slice: entries in use, their peak since the last
// capture and response counts by status. A snapshot request arrives as a toggle
// from the ring clock. The counts are copied into held registers and the toggle
// is returned as the answer.
module slice_status #(
    parameter INDEX_BITS = 5
) (
    input  wire        clk,
    input  wire        in_reset,

    input  wire [1:0]  grant_count,
    input  wire        retry_count,
    input  wire        error_count,
    input  wire        entry_allocated,
    input  wire        entry_freed,

    input  wire        snapshot_request,
    output reg         snapshot_answer,
    output reg  [INDEX_BITS:0] held_entries,
    output reg  [INDEX_BITS:0] held_peak,
    output reg  [15:0] held_grants,
    output reg  [15:0] held_retries,
    output reg  [15:0] held_errors
);

    reg [INDEX_BITS:0] entries;
    reg [15:0]         grants;
    reg [15:0]         retries;
    reg [15:0]         errors;

    // counts
    always @(posedge clk) begin
        if (in_reset) begin
            entries <= {(INDEX_BITS+1){1'b0}};
            grants  <= 16'd0;
            retries <= 16'd0;
            errors  <= 16'd0;
        end else begin
            entries <= entries + {{INDEX_BITS{1'b0}}, entry_allocated} - {{INDEX_BITS{1'b0}}, entry_freed};
            grants  <= grants + {14'd0, grant_count};
            retries <= retries + {15'd0, retry_count};
            errors  <= errors + {15'd0, error_count};
        end
    end

    // snapshot request from the ring clock
    wire request_synchronized;

    synchronizer u_request_sync (
        .clock    (clk),
        .data_in  (snapshot_request),
        .data_out (request_synchronized)
    );

    // The receiver and the held counts ignore the core reset. The answer
    // follows the synchronized toggle, and the ring may be copying the counts.
    wire capture = request_synchronized != snapshot_answer;

    always @(posedge clk) begin
        snapshot_answer <= request_synchronized;
    end

    // peak of the open window
    // window_peak holds the largest count of the window before this cycle, so
    // the peak that a capture takes is the larger of it and this cycle's count.
    // The capture cycle opens the next window with its own count.
    reg  [INDEX_BITS:0] window_peak;
    wire [INDEX_BITS:0] peak = (entries > window_peak) ? entries : window_peak;

    always @(posedge clk) begin
        if (in_reset) begin
            window_peak <= {(INDEX_BITS+1){1'b0}};
        end else if (capture) begin
            window_peak <= entries;
        end else begin
            window_peak <= peak;
        end
    end

    always @(posedge clk) begin
        if (capture) begin
            held_entries <= entries;
            held_peak    <= peak;
            held_grants  <= grants;
            held_retries <= retries;
            held_errors  <= errors;
        end
    end

endmodule
