// Twiddle rotation of every stream position, with a latency of three cycles. ROTATION selects the
// index rule of R2 (W16 from bits 7..4), R4 (W256) or R6 (W16 from bits 3..0), and INVERSE the
// conjugate of the IFFT. The position counter restarts with the start token at this unit's own
// input; the angle index is formed two samples ahead and the ROM read one ahead, so the multiplier
// starts from Booth digits in flops.
`default_nettype none

module twiddle_rotator #(
    parameter ROTATION = 4,
    parameter INVERSE = 0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        in_start,
    input  wire [13:0] in_re,
    input  wire [13:0] in_im,
    output wire        out_start,
    output wire [13:0] out_re,
    output wire [13:0] out_im
);

    // position of the current input, 256 when idle
    reg [8:0] position;

    always @(posedge clk) begin
        if (reset)
            position <= 9'd256;
        else if (in_start)
            position <= 9'd1;
        else if (!position[8])
            position <= position + 9'd1;
    end

    // Angle index of the sample two cycles ahead. Positions 0, 1 and 2 have index 0 under every rule,
    // so a start token in between cannot change it, and past the block end (or idle) it is 0 as well.
    wire [8:0] ahead = position + 9'd2;
    wire [7:0] bits = ahead[7:0];
    wire [3:0] reversed_high = {bits[4], bits[5], bits[6], bits[7]};
    wire [3:0] exponent_high = {bits[5], bits[4]} * {bits[6], bits[7]};
    wire [3:0] exponent_low = {bits[1], bits[0]} * {bits[2], bits[3]};
    reg  [7:0] rule_angle;

    always @(*) begin
        case (ROTATION)
            2: rule_angle = {exponent_high, 4'd0};
            6: rule_angle = {exponent_low, 4'd0};
            default: rule_angle = bits[3:0] * reversed_high;
        endcase
    end

    reg [7:0] angle;

    always @(posedge clk) begin
        if (reset)
            angle <= 8'd0;
        else
            angle <= ahead[8] ? 8'd0 : rule_angle;
    end

    wire [13:0] cosine;
    wire [13:0] sine;
    wire [20:0] cosine_code;
    wire [20:0] sine_code;

    twiddle_rom u_rom (.index(angle), .cosine(cosine), .sine(sine));
    booth_encoder u_cosine_code (.coefficient(cosine), .digits(cosine_code));
    booth_encoder u_sine_code (.coefficient(sine), .digits(sine_code));

    reg [20:0] cosine_digits;
    reg [20:0] sine_digits;

    always @(posedge clk) begin
        cosine_digits <= cosine_code;
        sine_digits <= sine_code;
    end

    // Flipping every sign bit of the Booth digits negates the coefficient exactly, zero digits included.
    localparam [20:0] SIGN_BITS = 21'b100100100100100100100;
    wire [20:0] plus_sine = INVERSE ? sine_digits ^ SIGN_BITS : sine_digits;
    wire [20:0] minus_sine = INVERSE ? sine_digits : sine_digits ^ SIGN_BITS;

    // re * C + im * S and im * C - re * S (conjugate for the IFFT)
    product_sum u_real (
        .clk(clk),
        .first(in_re),
        .first_digits(cosine_digits),
        .second(in_im),
        .second_digits(plus_sine),
        .result(out_re)
    );

    product_sum u_imaginary (
        .clk(clk),
        .first(in_im),
        .first_digits(cosine_digits),
        .second(in_re),
        .second_digits(minus_sine),
        .result(out_im)
    );

    // start token
    reg [2:0] token;

    always @(posedge clk) begin
        if (reset)
            token <= 3'd0;
        else
            token <= {token[1:0], in_start};
    end

    assign out_start = token[2];

endmodule

`default_nettype wire
