// Two-port 128-word delay memory on fakeregfile_128x64, words {im, re} in bits 27..0
`default_nettype none

module ram_tp128x64 (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [27:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [27:0] write_data
);

    wire [63:0] read_word;

    fakeregfile_128x64 u_macro (
        .rdata_out(read_word),
        .raddr_in(read_address),
        .ren_in(read_enable),
        .rclk(clk),
        .waddr_in(write_address),
        .wdata_in({36'd0, write_data}),
        .wmask_in({36'd0, {28{1'b1}}}),
        .wen_in(write_enable),
        .wclk(clk)
    );

    assign read_data = read_word[27:0];

endmodule

`default_nettype wire
