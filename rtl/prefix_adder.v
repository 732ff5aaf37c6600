// Kogge-Stone adder with carry in
`default_nettype none

module prefix_adder #(
    parameter WIDTH = 15
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    function integer levels_for;
        input integer width;
        integer span;
        begin
            levels_for = 0;
            for (span = 1; span < width; span = span * 2)
                levels_for = levels_for + 1;
        end
    endfunction

    localparam LEVELS = levels_for(WIDTH);

    // Synthesis keeps every prefix level. Without that, ABC sees no macro access time and folds the
    // network back into a ripple carry that misses the SRAM feedback loop at the slow corner.
    (* keep *) wire [WIDTH-1:0] half_sum = a ^ b;
    (* keep *) wire [WIDTH-1:0] generate_bits [0:LEVELS];
    (* keep *) wire [WIDTH-1:0] propagate_bits [0:LEVELS];

    // bit 0 absorbs the carry in
    assign generate_bits[0] = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};
    assign propagate_bits[0] = half_sum;

    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
                if (bit_index >= (1 << level)) begin : g_merge
                    assign generate_bits[level + 1][bit_index] = generate_bits[level][bit_index]
                        | (propagate_bits[level][bit_index] & generate_bits[level][bit_index - (1 << level)]);
                    assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index]
                        & propagate_bits[level][bit_index - (1 << level)];
                end else begin : g_pass
                    assign generate_bits[level + 1][bit_index] = generate_bits[level][bit_index];
                    assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index];
                end
            end
        end
    endgenerate

    // carry into bit i is the group generate of bits i-1..0
    assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};

endmodule

`default_nettype wire
