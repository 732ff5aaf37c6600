// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_tb;

    reg         scan_clk;
    reg         scan_en;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    `include "chains.vh"

    // pattern: alternating bits, a walking one, a walking zero
    localparam integer PATTERN = 96;
    localparam integer PERIOD = 10;

    function pattern_bit;
        input integer chain;
        input integer position;
        begin
            if (position < 32) begin
                pattern_bit = position[0];
            end else if (position < 64) begin
                pattern_bit = (position == 40 + chain);
            end else begin
                pattern_bit = (position != 72 + (CHAINS - 1 - chain));
            end
        end
    endfunction

    integer cycle;
    integer chain;
    integer errors;
    integer checked;
    reg     expected;

    // In each 10 ns cycle the inputs change first, the outputs are sampled
    // 3 ns later, the scan clock rises 1 ns after that and falls 5 ns after
    // the rise. A chain of length L shows input bit k in cycle k + L.
    initial begin
        scan_clk = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'd0;
        errors = 0;
        checked = 0;
        #1;
        scan_en = 1'b1;
        for (cycle = 0; cycle < LONGEST + PATTERN; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = (cycle < PATTERN) ? pattern_bit(chain, cycle) : 1'b0;
            end
            #3;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle == chain_length[chain] - 1 && scan_out[chain] !== 1'bx) begin
                    $display("chain %0d: scan_out known (%b) before %0d shifts", chain, scan_out[chain],
                             chain_length[chain]);
                    errors = errors + 1;
                end
                if (cycle >= chain_length[chain] && cycle < chain_length[chain] + PATTERN) begin
                    expected = pattern_bit(chain, cycle - chain_length[chain]) ^ chain_inverts[chain];
                    checked = checked + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors < 20) begin
                            $display("chain %0d: bit %0d out as %b, expected %b", chain,
                                     cycle - chain_length[chain], scan_out[chain], expected);
                        end
                        errors = errors + 1;
                    end
                end
            end
            #1 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
            #1;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: %0d shifts, %0s", chain, chain_length[chain],
                     chain_inverts[chain] ? "inverted" : "not inverted");
        end
        if (checked != CHAINS * PATTERN) begin
            $display("only %0d of %0d bits checked", checked, CHAINS * PATTERN);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, longest %0d, %0d bits", CHAINS, LONGEST, checked);
        end else begin
            $display("SCAN SHIFT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
