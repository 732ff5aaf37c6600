`default_nettype none

// Position within a block, counted from a start token
module position_counter (
    input  wire       clk,
    input  wire       reset,
    input  wire       start,
    output reg  [7:0] position,
    output wire       active
);

    // The count rests at 0 between blocks, so the token cycle reads position 0
    // straight from the register. Blocks are at least 256 cycles apart, so a
    // token never arrives while the count is running.
    reg running;

    always @(posedge clk) begin
        if (reset) begin
            position <= 8'd0;
            running <= 1'b0;
        end else if (start | running) begin
            position <= position + 8'd1;
            running <= (position != 8'd255);
        end
    end

    assign active = start | running;

endmodule

`default_nettype wire
