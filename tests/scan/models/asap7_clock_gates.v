// Integrated clock gates of the ASAP7 library, which its Liberty describes
// only as a state table
`timescale 1ns/1ps

module scan_model_clock_gate (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable;

    // latch open while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_SL (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
    scan_model_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
