// Row of full adders, three operands to sum and carry
`default_nettype none

module carry_save_adder #(
    parameter WIDTH = 28
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    // kept so that ABC maps each row as full adders and leaves the tree depth alone
    (* keep *) wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);
    (* keep *) wire [WIDTH-1:0] parity = a ^ b ^ c;

    assign sum = parity;
    assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule

`default_nettype wire
