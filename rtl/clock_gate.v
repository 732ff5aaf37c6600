`default_nettype none

// Root clock gate on the kit's integrated clock gating cell.
module clock_gate (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    ICGx4_ASAP7_75t_R u_icg (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule

`default_nettype wire
