// Radix-4 Booth digits {negative, double, single} of a 14-bit signed coefficient
`default_nettype none

module booth_encoder (
    input  wire [13:0] coefficient,
    output wire [20:0] digits
);

    wire [14:0] extended = {coefficient, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < 7; digit = digit + 1) begin : g_digit
            wire high = extended[2 * digit + 2];
            wire middle = extended[2 * digit + 1];
            wire low = extended[2 * digit];
            assign digits[3 * digit + 2] = high;
            assign digits[3 * digit + 1] = (high & ~middle & ~low) | (~high & middle & low);
            assign digits[3 * digit] = middle ^ low;
        end
    endgenerate

endmodule

`default_nettype wire
