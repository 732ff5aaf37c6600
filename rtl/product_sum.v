// Rounded sum of two 14 x 14 products, first * c1 + second * c2, in three pipeline stages.
// The coefficients arrive as radix-4 Booth digits, which gives 14 partial-product rows and one
// row for the constants. Stage 1 forms the rows and reduces them to four in carry-save form,
// stage 2 reduces to two and adds them, and stage 3 saturates (x + 2048) >>> 12 to 14 bits.
`default_nettype none

module product_sum (
    input  wire        clk,
    input  wire [13:0] first,
    input  wire [20:0] first_digits,
    input  wire [13:0] second,
    input  wire [20:0] second_digits,
    output reg  [13:0] result
);

    // Each row is sign-extended by the inverted-sign trick, so the -2^(14+2i) terms of all 14 rows and
    // the rounding term 2048 fold into this constant (mod 2^28).
    localparam [27:0] CONSTANTS = 28'h5558800;

    wire [27:0] rows [0:14];

    // partial products
    genvar digit;
    generate
        for (digit = 0; digit < 7; digit = digit + 1) begin : g_row
            wire first_negative = first_digits[3 * digit + 2];
            wire second_negative = second_digits[3 * digit + 2];
            wire [14:0] first_magnitude = first_digits[3 * digit + 1] ? {first, 1'b0}
                : (first_digits[3 * digit] ? {first[13], first} : 15'd0);
            wire [14:0] second_magnitude = second_digits[3 * digit + 1] ? {second, 1'b0}
                : (second_digits[3 * digit] ? {second[13], second} : 15'd0);
            wire [14:0] first_term = first_magnitude ^ {15{first_negative}};
            wire [14:0] second_term = second_magnitude ^ {15{second_negative}};
            wire [14:0] first_row = {~first_term[14], first_term[13:0]};
            wire [14:0] second_row = {~second_term[14], second_term[13:0]};
            if (digit == 0) begin : g_first
                assign rows[0] = {13'd0, first_row};
                assign rows[7] = {13'd0, second_row};
            end else begin : g_next
                // the +1 of the previous negative digit sits in the two free bits below this row
                assign rows[digit] = {11'd0, first_row, 1'b0, first_digits[3 * digit - 1]} << (2 * digit - 2);
                assign rows[digit + 7] = {11'd0, second_row, 1'b0, second_digits[3 * digit - 1]} << (2 * digit - 2);
            end
        end
    endgenerate

    // last digits' +1 at bit 12
    wire last_first_negative = first_digits[20];
    wire last_second_negative = second_digits[20];
    assign rows[14] = {CONSTANTS[27:14], last_first_negative & last_second_negative,
                       last_first_negative ^ last_second_negative, CONSTANTS[11:0]};

    // stage 1 reduction, 15 rows to 4
    wire [27:0] level1 [0:9];
    wire [27:0] level2 [0:6];
    wire [27:0] level3 [0:4];
    wire [27:0] level4 [0:3];

    carry_save_adder u_level1_0 (.a(rows[0]), .b(rows[1]), .c(rows[2]), .sum(level1[0]), .carry(level1[1]));
    carry_save_adder u_level1_1 (.a(rows[3]), .b(rows[4]), .c(rows[5]), .sum(level1[2]), .carry(level1[3]));
    carry_save_adder u_level1_2 (.a(rows[6]), .b(rows[7]), .c(rows[8]), .sum(level1[4]), .carry(level1[5]));
    carry_save_adder u_level1_3 (.a(rows[9]), .b(rows[10]), .c(rows[11]), .sum(level1[6]), .carry(level1[7]));
    carry_save_adder u_level1_4 (.a(rows[12]), .b(rows[13]), .c(rows[14]), .sum(level1[8]), .carry(level1[9]));

    carry_save_adder u_level2_0 (.a(level1[0]), .b(level1[1]), .c(level1[2]), .sum(level2[0]), .carry(level2[1]));
    carry_save_adder u_level2_1 (.a(level1[3]), .b(level1[4]), .c(level1[5]), .sum(level2[2]), .carry(level2[3]));
    carry_save_adder u_level2_2 (.a(level1[6]), .b(level1[7]), .c(level1[8]), .sum(level2[4]), .carry(level2[5]));
    assign level2[6] = level1[9];

    carry_save_adder u_level3_0 (.a(level2[0]), .b(level2[1]), .c(level2[2]), .sum(level3[0]), .carry(level3[1]));
    carry_save_adder u_level3_1 (.a(level2[3]), .b(level2[4]), .c(level2[5]), .sum(level3[2]), .carry(level3[3]));
    assign level3[4] = level2[6];

    carry_save_adder u_level4_0 (.a(level3[0]), .b(level3[1]), .c(level3[2]), .sum(level4[0]), .carry(level4[1]));
    assign level4[2] = level3[3];
    assign level4[3] = level3[4];

    reg [27:0] partial0;
    reg [27:0] partial1;
    reg [27:0] partial2;
    reg [27:0] partial3;

    always @(posedge clk) begin
        partial0 <= level4[0];
        partial1 <= level4[1];
        partial2 <= level4[2];
        partial3 <= level4[3];
    end

    // stage 2 reduction and carry-propagate add
    wire [27:0] level5_sum;
    wire [27:0] level5_carry;
    wire [27:0] level6_sum;
    wire [27:0] level6_carry;
    wire [27:0] total;

    carry_save_adder u_level5 (.a(partial0), .b(partial1), .c(partial2), .sum(level5_sum), .carry(level5_carry));
    carry_save_adder u_level6 (.a(level5_sum), .b(level5_carry), .c(partial3), .sum(level6_sum), .carry(level6_carry));
    prefix_adder #(.WIDTH(28)) u_total (.a(level6_sum), .b(level6_carry), .carry_in(1'b0), .sum(total));

    reg [15:0] rounded;

    always @(posedge clk) begin
        rounded <= total[27:12];
    end

    // stage 3 saturation
    wire overflow = (rounded[15] != rounded[13]) || (rounded[14] != rounded[13]);

    always @(posedge clk) begin
        result <= overflow ? {rounded[15], {13{~rounded[15]}}} : rounded[13:0];
    end

endmodule

`default_nettype wire
