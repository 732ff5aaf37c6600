`default_nettype none

// Band mask between the FFT and the IFFT.
// The FFT leaves bins in bit-reversed order, so position p holds bin
// bitrev8(p). Bins from band_lo to band_hi pass, and every other bin, like
// every position outside a block, becomes zero.
module bin_mask (
    input  wire        clk,
    input  wire        reset,
    input  wire        in_start,
    input  wire        in_active,
    input  wire [7:0]  in_position,
    input  wire [13:0] in_re,
    input  wire [13:0] in_im,
    input  wire [7:0]  band_lo,
    input  wire [7:0]  band_hi,
    output reg         out_start,
    output reg  [13:0] out_re,
    output reg  [13:0] out_im
);

    // The band is held from the start token on, and the token cycle itself
    // compares against the incoming band.
    reg  [7:0] held_lo;
    reg  [7:0] held_hi;

    always @(posedge clk) begin
        if (in_start) begin
            held_lo <= band_lo;
            held_hi <= band_hi;
        end
    end

    wire [7:0] lo = in_start ? band_lo : held_lo;
    wire [7:0] hi = in_start ? band_hi : held_hi;
    wire [7:0] bin = {in_position[0], in_position[1], in_position[2], in_position[3], in_position[4], in_position[5], in_position[6], in_position[7]};
    wire       keep = in_active & (bin >= lo) & (bin <= hi);

    always @(posedge clk) begin
        out_re <= keep ? in_re : 14'd0;
        out_im <= keep ? in_im : 14'd0;
    end

    // start token
    always @(posedge clk) begin
        if (reset) begin
            out_start <= 1'b0;
        end else begin
            out_start <= in_start;
        end
    end

endmodule

`default_nettype wire
