`timescale 1ns/1ps

// Unit testbench for grenadier_stage: plays stimulus.hex cycle by cycle and compares with expected.hex
module stage_tb;

    localparam DEPTH = 32768;

    reg         core_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         in_valid = 1'b0;
    reg         in_start = 1'b0;
    reg  [15:0] in_data = 16'd0;
    reg  [11:0] rep_data = 12'd0;
    reg  [7:0]  cfg_band_lo = 8'd0;
    reg  [7:0]  cfg_band_hi = 8'd0;
    reg  [15:0] cfg_scale = 16'd0;
    wire        out_valid;
    wire        out_start;
    wire [15:0] out_data;
    wire [15:0] scan_out;

    grenadier_stage dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .in_valid    (in_valid),
        .in_start    (in_start),
        .in_data     (in_data),
        .rep_data    (rep_data),
        .cfg_band_lo (cfg_band_lo),
        .cfg_band_hi (cfg_band_hi),
        .cfg_scale   (cfg_scale),
        .out_valid   (out_valid),
        .out_start   (out_start),
        .out_data    (out_data),
        .scan_en     (1'b0),
        .scan_in     (16'd0),
        .scan_out    (scan_out)
    );

    always #0.4444 core_clk = ~core_clk;

    reg [63:0]   stimulus [0:DEPTH-1];
    reg [17:0]   expected [0:DEPTH-1];
    reg [1023:0] stimulus_file;
    reg [1023:0] expected_file;
    integer      cycles;
    integer      cycle;
    integer      errors;
    integer      samples;
    integer      blocks;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file) ||
            !$value$plusargs("cycles=%d", cycles)) begin
            $display("STAGE FAIL missing +stimulus, +expected or +cycles");
            $finish;
        end
        if (cycles > DEPTH) begin
            $display("STAGE FAIL %0d cycles exceed the testbench depth", cycles);
            $finish;
        end
        $readmemh(stimulus_file, stimulus);
        $readmemh(expected_file, expected);
        errors = 0;
        samples = 0;
        blocks = 0;

        // reset, inputs idle
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge core_clk);
            {in_valid, in_start, in_data, rep_data, cfg_band_lo, cfg_band_hi, cfg_scale} = stimulus[cycle][61:0];
            if (^stimulus[cycle] === 1'bx || ^expected[cycle] === 1'bx) begin
                $display("STAGE FAIL vector %0d unreadable", cycle);
                $finish;
            end
            if ({out_valid, out_start, out_data} !== expected[cycle] || scan_out !== 16'd0) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("cycle %0d: valid %b start %b data %h, expected valid %b start %b data %h",
                             cycle, out_valid, out_start, out_data, expected[cycle][17], expected[cycle][16],
                             expected[cycle][15:0]);
            end
            if (expected[cycle][17])
                samples = samples + 1;
            if (expected[cycle][16])
                blocks = blocks + 1;
        end

        if (errors == 0 && samples == blocks * 256 && blocks > 0)
            $display("STAGE PASS %0d blocks, %0d samples, %0d cycles", blocks, samples, cycles);
        else
            $display("STAGE FAIL %0d mismatching cycles, %0d blocks, %0d samples", errors, blocks, samples);
        $finish;
    end

endmodule
