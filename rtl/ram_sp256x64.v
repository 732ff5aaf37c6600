// Single-port 256-word replay memory on fakeram_256x64, five samples in bits 59..0
`default_nettype none

module ram_sp256x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [59:0] write_data,
    output wire [59:0] read_data
);

    wire [63:0] read_word;

    fakeram_256x64 u_macro (
        .rd_out(read_word),
        .addr_in(address),
        .we_in(write_enable),
        .wd_in({4'd0, write_data}),
        .clk(clk),
        .ce_in(enable)
    );

    assign read_data = read_word[59:0];

endmodule

`default_nettype wire
