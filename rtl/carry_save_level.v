`default_nettype none

// One level of 3:2 carry-save compression, rows packed as r*WIDTH +: WIDTH, sums modulo 2^WIDTH
module carry_save_level #(
    parameter ROWS = 3,
    parameter WIDTH = 8
) (
    input  wire [ROWS*WIDTH-1:0]                  in_rows,
    output wire [(2*(ROWS/3)+ROWS%3)*WIDTH-1:0]   out_rows
);

    genvar group;
    genvar rest;

    generate
        for (group = 0; group < ROWS / 3; group = group + 1) begin : g_group
            wire [WIDTH-1:0] a = in_rows[(3*group)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] b = in_rows[(3*group+1)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] c = in_rows[(3*group+2)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

            assign out_rows[(2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
            assign out_rows[(2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
        end

        for (rest = 0; rest < ROWS % 3; rest = rest + 1) begin : g_rest
            assign out_rows[(2*(ROWS/3)+rest)*WIDTH +: WIDTH] = in_rows[(3*(ROWS/3)+rest)*WIDTH +: WIDTH];
        end
    endgenerate

endmodule

`default_nettype wire
