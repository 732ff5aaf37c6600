`default_nettype none

// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg first;
    reg second;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= 1'b1;
            second <= first;
        end
    end

    assign rst_n_out = second;

endmodule

`default_nettype wire
