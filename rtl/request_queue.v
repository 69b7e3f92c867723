// Four-entry request queue of a cluster port: a head register in front of a
// three-slot buffer. The head and its one-hot slice lines come straight from
// registers, and both possible next heads are prepared from registers and the
// incoming entry, so the late pop from the allocators only steers the last mux.
// An incoming entry is taken only while the queue is not full at the start of
// the cycle, which keeps every buffer write independent of the pop.
module request_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push_valid,
    input  wire [52:0] push_data,
    input  wire [2:0]  push_slice,
    output wire        push_taken,
    input  wire        pop,
    output reg  [52:0] head_data,
    output reg  [7:0]  head_target,
    output wire        full,
    output wire        one_free
);

    reg        head_valid;
    reg [55:0] slot_0;
    reg [55:0] slot_1;
    reg [55:0] slot_2;
    reg [2:0]  slot_valid;
    reg [2:0]  read_pointer;
    reg [2:0]  write_pointer;

    // occupancy
    wire buffer_used = |slot_valid;

    assign full       = &slot_valid;
    assign one_free   = (slot_valid == 3'b011) | (slot_valid == 3'b101) | (slot_valid == 3'b110);
    assign push_taken = push_valid & ~full;

    wire buffer_write  = push_taken & head_valid;
    wire buffer_commit = buffer_write & (buffer_used | ~pop);
    wire buffer_read   = pop & buffer_used;

    // incoming entry
    wire [7:0] push_target = {8{push_taken}} & (8'd1 << push_slice);

    // oldest buffered entry
    wire [55:0] read_entry = ({56{read_pointer[0]}} & slot_0)
                           | ({56{read_pointer[1]}} & slot_1)
                           | ({56{read_pointer[2]}} & slot_2);

    wire [7:0] read_target = 8'd1 << read_entry[55:53];

    // next head if popped, next head if kept
    wire [52:0] pop_data   = buffer_used ? read_entry[52:0] : push_data;
    wire [7:0]  pop_target = buffer_used ? read_target : push_target;
    wire [52:0] keep_data   = head_valid ? head_data : push_data;
    wire [7:0]  keep_target = head_valid ? head_target : push_target;

    // head register
    always @(posedge clk) begin
        head_data <= pop ? pop_data : keep_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            head_target <= 8'd0;
        end else if (pop) begin
            head_valid  <= buffer_used | push_taken;
            head_target <= pop_target;
        end else begin
            head_valid  <= head_valid | push_taken;
            head_target <= keep_target;
        end
    end

    // buffer slots
    wire [2:0] slot_clock;

    clock_gate u_slot_gate_0 (
        .clock       (clk),
        .enable      ((buffer_write & write_pointer[0]) | ~rst_n),
        .test_enable (scan_en),
        .gated_clock (slot_clock[0])
    );

    clock_gate u_slot_gate_1 (
        .clock       (clk),
        .enable      ((buffer_write & write_pointer[1]) | ~rst_n),
        .test_enable (scan_en),
        .gated_clock (slot_clock[1])
    );

    clock_gate u_slot_gate_2 (
        .clock       (clk),
        .enable      ((buffer_write & write_pointer[2]) | ~rst_n),
        .test_enable (scan_en),
        .gated_clock (slot_clock[2])
    );

    always @(posedge slot_clock[0]) begin
        slot_0 <= {push_slice, push_data};
    end

    always @(posedge slot_clock[1]) begin
        slot_1 <= {push_slice, push_data};
    end

    always @(posedge slot_clock[2]) begin
        slot_2 <= {push_slice, push_data};
    end

    // buffer pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid    <= 3'b000;
            read_pointer  <= 3'b001;
            write_pointer <= 3'b001;
        end else begin
            slot_valid <= (slot_valid & ~({3{buffer_read}} & read_pointer)) | ({3{buffer_commit}} & write_pointer);

            if (buffer_read) begin
                read_pointer <= {read_pointer[1:0], read_pointer[2]};
            end

            if (buffer_commit) begin
                write_pointer <= {write_pointer[1:0], write_pointer[2]};
            end
        end
    end

endmodule
