// Configuration ring node: registers each frame for one ring clock and answers
// the frames whose hop count has run out here through a register port.
module ring_node (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [27:0] in_data,
    output reg         out_valid,
    output reg  [27:0] out_data,
    output wire        reg_write,
    output wire        reg_read,
    output wire [5:0]  reg_address,
    output wire [15:0] reg_write_data,
    input  wire [15:0] reg_read_data
);

    // frame fields
    wire       frame_valid = in_valid & rst_n;
    wire       frame_write = in_data[27];
    wire       frame_done  = in_data[26];
    wire [3:0] frame_hops  = in_data[25:22];

    wire frame_here = frame_valid & ~frame_done & (frame_hops == 4'd0);

    // register port
    assign reg_write      = frame_here & frame_write;
    assign reg_read       = frame_here & ~frame_write;
    assign reg_address    = in_data[21:16];
    assign reg_write_data = in_data[15:0];

    // forwarded frame
    // The data field is cleared while no frame is valid, so an idle ring shows zero.
    always @(posedge clk) begin
        out_valid <= frame_valid;

        if (!frame_valid) begin
            out_data <= 28'd0;
        end else if (frame_done) begin
            out_data <= in_data;
        end else if (frame_hops != 4'd0) begin
            out_data <= {frame_write, 1'b0, frame_hops - 4'd1, in_data[21:0]};
        end else if (frame_write) begin
            out_data <= {frame_write, 1'b1, in_data[25:0]};
        end else begin
            out_data <= {frame_write, 1'b1, in_data[25:16], reg_read_data};
        end
    end

endmodule
