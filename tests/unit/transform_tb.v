// Unit testbench for fft_pipeline (INVERSE = 0) and ifft_pipeline (INVERSE = 1)
`timescale 1ns / 1ps
`default_nettype none

module transform_tb;

    parameter INVERSE = 0;
    parameter MAX_CYCLES = 65536;

    reg         clk;
    reg         reset = 1'b1;
    reg         in_start = 1'b0;
    reg  [13:0] in_re = 14'd0;
    reg  [13:0] in_im = 14'd0;
    wire        out_start;
    wire [13:0] out_re;
    wire [13:0] out_im;

    // each stimulus word is {reset, start, im, re}
    reg  [29:0] stimulus [0:MAX_CYCLES-1];
    reg  [1023:0] stimulus_file;
    reg  [1023:0] response_file;
    integer cycles;
    integer cycle;
    integer response;

    generate
        if (INVERSE) begin : g_inverse
            ifft_pipeline u_dut (
                .clk(clk), .reset(reset), .in_start(in_start), .in_re(in_re), .in_im(in_im),
                .out_start(out_start), .out_re(out_re), .out_im(out_im)
            );
        end else begin : g_forward
            fft_pipeline u_dut (
                .clk(clk), .reset(reset), .in_start(in_start), .in_re(in_re), .in_im(in_im),
                .out_start(out_start), .out_re(out_re), .out_im(out_im)
            );
        end
    endgenerate

    initial clk = 1'b0;

    always #0.5 clk = ~clk;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
            || !$value$plusargs("cycles=%d", cycles)) begin
            $display("FAIL: need +stimulus=FILE +response=FILE +cycles=N");
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("FAIL: %0d cycles exceed MAX_CYCLES", cycles);
            $finish;
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        response = $fopen(response_file, "w");
        if (response == 0) begin
            $display("FAIL: cannot write %0s", response_file);
            $finish;
        end
        // Inputs change and outputs are recorded between clock edges, so line n of the response
        // holds what the pipeline shows in the cycle in which stimulus word n is applied.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            $fwrite(response, "%0d %h %h\n", out_start, out_re, out_im);
            {reset, in_start, in_im, in_re} = stimulus[cycle];
        end
        $fclose(response);
        $display("DONE %0d cycles", cycles);
        $finish;
    end

endmodule

`default_nettype wire
