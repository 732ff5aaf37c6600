`default_nettype none

// Trapezoid window ahead of the FFT.
// The weight is 2n + 1 on the ramps (n <= 31 and, mirrored, n >= 224) and 64
// in between, and the weighted sample is rounded by 1/64 and saturated to the
// 14-bit transform word. The first cycle zeroes samples outside a block and
// decodes the weight, the second forms the product as carry-save rows with
// the rounding constant, and the third adds and saturates.
module stage_window (
    input  wire               clk,
    input  wire               reset,
    input  wire               in_start,
    input  wire               in_valid,
    input  wire        [7:0]  in_position,
    input  wire signed [15:0] in_data,
    output reg                out_start,
    output reg  signed [13:0] out_data
);

    // start token
    reg [1:0] start_delay;

    always @(posedge clk) begin
        if (reset) begin
            start_delay <= 2'd0;
            out_start <= 1'b0;
        end else begin
            start_delay <= {start_delay[0], in_start};
            out_start <= start_delay[1];
        end
    end

    // sample and weight
    reg signed [15:0] sample;
    reg               on_ramp;
    reg        [4:0]  step;

    always @(posedge clk) begin
        sample <= in_valid ? in_data : 16'sd0;
        on_ramp <= (in_position[7:5] == 3'b000) | (in_position[7:5] == 3'b111);
        step <= in_position[4:0] ^ {5{in_position[7]}};
    end

    // On a ramp the weight is 2 * step + 1, so the product is the sample plus
    // one shifted row for each set bit of step. In between it is sample * 64.
    wire [22:0] extended = {{7{sample[15]}}, sample};
    wire [7*23-1:0] rows;

    assign rows[0 +: 23] = on_ramp ? extended : (extended << 6);
    assign rows[23 +: 23] = (on_ramp & step[0]) ? (extended << 1) : 23'd0;
    assign rows[46 +: 23] = (on_ramp & step[1]) ? (extended << 2) : 23'd0;
    assign rows[69 +: 23] = (on_ramp & step[2]) ? (extended << 3) : 23'd0;
    assign rows[92 +: 23] = (on_ramp & step[3]) ? (extended << 4) : 23'd0;
    assign rows[115 +: 23] = (on_ramp & step[4]) ? (extended << 5) : 23'd0;
    assign rows[138 +: 23] = 23'd32;

    wire [5*23-1:0] level1;
    wire [4*23-1:0] level2;
    wire [3*23-1:0] level3;
    wire [2*23-1:0] level4;
    reg  [22:0]     product_sum;
    reg  [22:0]     product_carry;

    carry_save_level #(.ROWS(7), .WIDTH(23)) u_level1 (.in_rows(rows), .out_rows(level1));
    carry_save_level #(.ROWS(5), .WIDTH(23)) u_level2 (.in_rows(level1), .out_rows(level2));
    carry_save_level #(.ROWS(4), .WIDTH(23)) u_level3 (.in_rows(level2), .out_rows(level3));
    carry_save_level #(.ROWS(3), .WIDTH(23)) u_level4 (.in_rows(level3), .out_rows(level4));

    always @(posedge clk) begin
        product_sum <= level4[0 +: 23];
        product_carry <= level4[23 +: 23];
    end

    // round and saturate
    wire [22:0]        product = product_sum + product_carry;
    wire signed [16:0] rounded = product[22:6];
    wire               in_range = (rounded[16:13] == 4'b0000) | (rounded[16:13] == 4'b1111);
    wire signed [13:0] limit = rounded[16] ? 14'h2000 : 14'h1fff;

    always @(posedge clk) begin
        out_data <= in_range ? rounded[13:0] : limit;
    end

endmodule

`default_nettype wire
