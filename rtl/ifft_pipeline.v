// 256-point radix-2^4 SDF IFFT, bit-reversed order in, natural order out, unscaled, 272 cycles
`default_nettype none

module ifft_pipeline (
    input  wire        clk,
    input  wire        reset,
    input  wire        in_start,
    input  wire [13:0] in_re,
    input  wire [13:0] in_im,
    output wire        out_start,
    output wire [13:0] out_re,
    output wire [13:0] out_im
);

    wire        start [0:11];
    wire [13:0] re [0:11];
    wire [13:0] im [0:11];

    assign start[0] = in_start;
    assign re[0] = in_re;
    assign im[0] = in_im;

    // span 1 and +j rotation R7*
    sdf_butterfly #(.DELAY(1), .INVERSE(1), .ROTATE_BIT(1)) u_span1 (
        .clk(clk),
        .reset(reset),
        .in_start(start[0]),
        .in_re(re[0]),
        .in_im(im[0]),
        .out_start(start[1]),
        .out_re(re[1]),
        .out_im(im[1])
    );

    // span 2
    sdf_butterfly #(.DELAY(2), .INVERSE(1)) u_span2 (
        .clk(clk),
        .reset(reset),
        .in_start(start[1]),
        .in_re(re[1]),
        .in_im(im[1]),
        .out_start(start[2]),
        .out_re(re[2]),
        .out_im(im[2])
    );

    // W16 rotation R6*
    twiddle_rotator #(.ROTATION(6), .INVERSE(1)) u_rotate6 (
        .clk(clk),
        .reset(reset),
        .in_start(start[2]),
        .in_re(re[2]),
        .in_im(im[2]),
        .out_start(start[3]),
        .out_re(re[3]),
        .out_im(im[3])
    );

    // span 4 and +j rotation R5*
    sdf_butterfly #(.DELAY(4), .INVERSE(1), .ROTATE_BIT(3)) u_span4 (
        .clk(clk),
        .reset(reset),
        .in_start(start[3]),
        .in_re(re[3]),
        .in_im(im[3]),
        .out_start(start[4]),
        .out_re(re[4]),
        .out_im(im[4])
    );

    // span 8
    sdf_butterfly #(.DELAY(8), .INVERSE(1)) u_span8 (
        .clk(clk),
        .reset(reset),
        .in_start(start[4]),
        .in_re(re[4]),
        .in_im(im[4]),
        .out_start(start[5]),
        .out_re(re[5]),
        .out_im(im[5])
    );

    // W256 rotation R4*
    twiddle_rotator #(.ROTATION(4), .INVERSE(1)) u_rotate4 (
        .clk(clk),
        .reset(reset),
        .in_start(start[5]),
        .in_re(re[5]),
        .in_im(im[5]),
        .out_start(start[6]),
        .out_re(re[6]),
        .out_im(im[6])
    );

    // span 16 and +j rotation R3*
    sdf_butterfly #(.DELAY(16), .INVERSE(1), .ROTATE_BIT(5)) u_span16 (
        .clk(clk),
        .reset(reset),
        .in_start(start[6]),
        .in_re(re[6]),
        .in_im(im[6]),
        .out_start(start[7]),
        .out_re(re[7]),
        .out_im(im[7])
    );

    // span 32
    sdf_butterfly #(.DELAY(32), .INVERSE(1)) u_span32 (
        .clk(clk),
        .reset(reset),
        .in_start(start[7]),
        .in_re(re[7]),
        .in_im(im[7]),
        .out_start(start[8]),
        .out_re(re[8]),
        .out_im(im[8])
    );

    // W16 rotation R2*
    twiddle_rotator #(.ROTATION(2), .INVERSE(1)) u_rotate2 (
        .clk(clk),
        .reset(reset),
        .in_start(start[8]),
        .in_re(re[8]),
        .in_im(im[8]),
        .out_start(start[9]),
        .out_re(re[9]),
        .out_im(im[9])
    );

    // span 64 and +j rotation R1*
    sdf_butterfly #(.DELAY(64), .INVERSE(1), .ROTATE_BIT(7)) u_span64 (
        .clk(clk),
        .reset(reset),
        .in_start(start[9]),
        .in_re(re[9]),
        .in_im(im[9]),
        .out_start(start[10]),
        .out_re(re[10]),
        .out_im(im[10])
    );

    // span 128
    sdf_butterfly #(.DELAY(128), .INVERSE(1)) u_span128 (
        .clk(clk),
        .reset(reset),
        .in_start(start[10]),
        .in_re(re[10]),
        .in_im(im[10]),
        .out_start(start[11]),
        .out_re(re[11]),
        .out_im(im[11])
    );

    assign out_start = start[11];
    assign out_re = re[11];
    assign out_im = im[11];

endmodule

`default_nettype wire
