`default_nettype none

// Interference estimate and subtraction after the IFFT.
// The power re^2 + im^2 is scaled by the block's scale, shifted down by 24 and
// subtracted from the replayed sample with 16-bit saturation. Both products
// are carry-save trees cut into register stages, with a plain adder only at
// the end of each product, so that no stage holds more than four 3:2 levels
// or one carry-propagate adder. Replayed sample n must be on `replay` six
// cycles after sample n is on in_re and in_im.
module square_scale_subtract (
    input  wire               clk,
    input  wire               reset,
    input  wire               in_start,
    input  wire signed [13:0] in_re,
    input  wire signed [13:0] in_im,
    input  wire        [15:0] scale,
    input  wire signed [11:0] replay,
    output reg                out_start,
    output reg  signed [15:0] out_data
);

    // start token
    reg [5:0] start_delay;

    always @(posedge clk) begin
        if (reset) begin
            start_delay <= 6'd0;
            out_start <= 1'b0;
        end else begin
            start_delay <= {start_delay[4:0], in_start};
            out_start <= start_delay[5];
        end
    end

    // The scale is loaded as sample 0 enters the power adder, one cycle ahead
    // of its multiply, so it holds for exactly the 256 samples of the block.
    reg [15:0] block_scale;

    always @(posedge clk) begin
        if (start_delay[1]) begin
            block_scale <= scale;
        end
    end

    // Square rows. With m = |x| - s for a negative x (s = 1) and m = x
    // otherwise, x^2 = m^2 + s(2m + 1). Row i of m^2 holds m[i] at bit 2i and
    // the cross terms m[i]m[j], j > i, at bit i + j + 1.
    wire        re_sign = in_re[13];
    wire        im_sign = in_im[13];
    wire [12:0] re_magnitude = in_re[12:0] ^ {13{re_sign}};
    wire [12:0] im_magnitude = in_im[12:0] ^ {13{im_sign}};

    wire [28*28-1:0] square_rows;

    assign square_rows[0 +: 28] = re_sign ? {14'd0, re_magnitude, 1'b1} : 28'd0;
    assign square_rows[28 +: 28] = im_sign ? {14'd0, im_magnitude, 1'b1} : 28'd0;

    genvar i;

    generate
        for (i = 0; i < 13; i = i + 1) begin : g_square_row
            wire [27:0] re_cross = ({15'd0, re_magnitude} >> (i + 1)) << (2 * i + 2);
            wire [27:0] im_cross = ({15'd0, im_magnitude} >> (i + 1)) << (2 * i + 2);

            assign square_rows[(2 * i + 2) * 28 +: 28] = re_magnitude[i] ? (re_cross | (28'd1 << (2 * i))) : 28'd0;
            assign square_rows[(2 * i + 3) * 28 +: 28] = im_magnitude[i] ? (im_cross | (28'd1 << (2 * i))) : 28'd0;
        end
    endgenerate

    // power tree, first four levels
    wire [19*28-1:0] square_level1;
    wire [13*28-1:0] square_level2;
    wire [9*28-1:0]  square_level3;
    wire [6*28-1:0]  square_level4;
    reg  [6*28-1:0]  square_partial;

    carry_save_level #(.ROWS(28), .WIDTH(28)) u_square_level1 (.in_rows(square_rows), .out_rows(square_level1));
    carry_save_level #(.ROWS(19), .WIDTH(28)) u_square_level2 (.in_rows(square_level1), .out_rows(square_level2));
    carry_save_level #(.ROWS(13), .WIDTH(28)) u_square_level3 (.in_rows(square_level2), .out_rows(square_level3));
    carry_save_level #(.ROWS(9), .WIDTH(28)) u_square_level4 (.in_rows(square_level3), .out_rows(square_level4));

    always @(posedge clk) begin
        square_partial <= square_level4;
    end

    // power tree, last three levels
    wire [4*28-1:0] square_level5;
    wire [3*28-1:0] square_level6;
    wire [2*28-1:0] square_level7;
    reg  [27:0]     power_sum;
    reg  [27:0]     power_carry;

    carry_save_level #(.ROWS(6), .WIDTH(28)) u_square_level5 (.in_rows(square_partial), .out_rows(square_level5));
    carry_save_level #(.ROWS(4), .WIDTH(28)) u_square_level6 (.in_rows(square_level5), .out_rows(square_level6));
    carry_save_level #(.ROWS(3), .WIDTH(28)) u_square_level7 (.in_rows(square_level6), .out_rows(square_level7));

    always @(posedge clk) begin
        power_sum <= square_level7[0 +: 28];
        power_carry <= square_level7[28 +: 28];
    end

    // power
    reg [27:0] power;

    always @(posedge clk) begin
        power <= power_sum + power_carry;
    end

    // scale rows and the first four levels
    wire [16*44-1:0] scale_rows;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_scale_row
            assign scale_rows[i * 44 +: 44] = block_scale[i] ? ({16'd0, power} << i) : 44'd0;
        end
    endgenerate

    wire [11*44-1:0] scale_level1;
    wire [8*44-1:0]  scale_level2;
    wire [6*44-1:0]  scale_level3;
    wire [4*44-1:0]  scale_level4;
    reg  [4*44-1:0]  scale_partial;

    carry_save_level #(.ROWS(16), .WIDTH(44)) u_scale_level1 (.in_rows(scale_rows), .out_rows(scale_level1));
    carry_save_level #(.ROWS(11), .WIDTH(44)) u_scale_level2 (.in_rows(scale_level1), .out_rows(scale_level2));
    carry_save_level #(.ROWS(8), .WIDTH(44)) u_scale_level3 (.in_rows(scale_level2), .out_rows(scale_level3));
    carry_save_level #(.ROWS(6), .WIDTH(44)) u_scale_level4 (.in_rows(scale_level3), .out_rows(scale_level4));

    always @(posedge clk) begin
        scale_partial <= scale_level4;
    end

    // scale, last two levels
    wire [3*44-1:0] scale_level5;
    wire [2*44-1:0] scale_level6;
    reg  [43:0]     scaled_sum;
    reg  [43:0]     scaled_carry;

    carry_save_level #(.ROWS(4), .WIDTH(44)) u_scale_level5 (.in_rows(scale_partial), .out_rows(scale_level5));
    carry_save_level #(.ROWS(3), .WIDTH(44)) u_scale_level6 (.in_rows(scale_level5), .out_rows(scale_level6));

    always @(posedge clk) begin
        scaled_sum <= scale_level6[0 +: 44];
        scaled_carry <= scale_level6[44 +: 44];
    end

    // estimate
    wire [43:0] scaled = scaled_sum + scaled_carry;
    reg  [19:0] estimate;

    always @(posedge clk) begin
        estimate <= scaled[43:24];
    end

    // subtract and saturate
    wire signed [21:0] difference = replay - $signed({2'b00, estimate});
    wire               in_range = (difference[21:15] == 7'b0000000) | (difference[21:15] == 7'b1111111);
    wire signed [15:0] limit = difference[21] ? 16'h8000 : 16'h7fff;

    always @(posedge clk) begin
        out_data <= in_range ? difference[15:0] : limit;
    end

endmodule

`default_nettype wire
