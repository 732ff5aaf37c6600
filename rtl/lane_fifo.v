`default_nettype none

// Eight entries of nibble pairs and the Gray write pointer, on the lane strobe
module lane_fifo (
    input  wire       strobe,
    input  wire       reset_n,
    input  wire [9:0] write_data,
    output wire [3:0] write_pointer_gray,
    input  wire [2:0] read_address,
    output wire [9:0] read_data,
    output wire [7:0] rise_starts,
    output wire [7:0] fall_starts
);

    reg [9:0] entry [0:7];
    reg [3:0] write_pointer;
    reg [3:0] write_gray;

    wire [3:0] write_next = write_pointer + 4'd1;

    // write pointer
    always @(posedge strobe) begin
        if (!reset_n) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end else begin
            write_pointer <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[3:1]};
        end
    end

    // storage
    always @(posedge strobe) begin
        if (reset_n) begin
            entry[write_pointer[2:0]] <= write_data;
        end
    end

    assign write_pointer_gray = write_gray;
    assign read_data = entry[read_address];

    // start bits of every entry
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_starts
            assign rise_starts[index] = entry[index][4];
            assign fall_starts[index] = entry[index][9];
        end
    endgenerate

endmodule

`default_nettype wire
