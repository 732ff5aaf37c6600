// Radix-2 single-delay-feedback butterfly of span DELAY with a latency of DELAY + 1 cycles.
// While the position bit of the span is clear, input words enter the delay and the previous group's
// differences leave; while it is set, the sum leaves and the difference goes back into the delay.
// Delays of 128 and 64 words are two-port SRAM rings with free-running addresses, shorter ones are
// shift registers. With ROTATE_BIT >= 0 the delay output also takes the -j (FFT) or +j (IFFT)
// rotation that follows this span, at output positions where that bit is set.
`default_nettype none

module sdf_butterfly #(
    parameter DELAY = 128,
    parameter INVERSE = 0,
    parameter ROTATE_BIT = -1
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        in_start,
    input  wire [13:0] in_re,
    input  wire [13:0] in_im,
    output reg         out_start,
    output reg  [13:0] out_re,
    output reg  [13:0] out_im
);

    function integer log2;
        input integer value;
        integer remaining;
        begin
            log2 = 0;
            for (remaining = value; remaining > 1; remaining = remaining / 2)
                log2 = log2 + 1;
        end
    endfunction

    localparam SPAN_BIT = log2(DELAY);

    // input position, 256 when idle
    reg [8:0] position;

    always @(posedge clk) begin
        if (reset)
            position <= 9'd256;
        else if (in_start)
            position <= 9'd1;
        else if (!position[8])
            position <= position + 9'd1;
    end

    wire compute = position[SPAN_BIT];
    wire last_of_group = position == DELAY;

    // delay output, {im, re}
    wire [27:0] delayed;
    wire [13:0] delayed_re = delayed[13:0];
    wire [13:0] delayed_im = delayed[27:14];

    // loop subtract a - b
    wire [14:0] difference_re;
    wire [14:0] difference_im;

    prefix_adder #(.WIDTH(15)) u_difference_re (
        .a({delayed_re[13], delayed_re}),
        .b(~{in_re[13], in_re}),
        .carry_in(1'b1),
        .sum(difference_re)
    );

    prefix_adder #(.WIDTH(15)) u_difference_im (
        .a({delayed_im[13], delayed_im}),
        .b(~{in_im[13], in_im}),
        .carry_in(1'b1),
        .sum(difference_im)
    );

    // sum a + b
    wire [14:0] total_re;
    wire [14:0] total_im;

    prefix_adder #(.WIDTH(15)) u_total_re (
        .a({delayed_re[13], delayed_re}),
        .b({in_re[13], in_re}),
        .carry_in(1'b0),
        .sum(total_re)
    );

    prefix_adder #(.WIDTH(15)) u_total_im (
        .a({delayed_im[13], delayed_im}),
        .b({in_im[13], in_im}),
        .carry_in(1'b0),
        .sum(total_im)
    );

    // scale or saturate
    wire [13:0] loop_re;
    wire [13:0] loop_im;
    wire [13:0] sum_re;
    wire [13:0] sum_im;

    generate
        if (INVERSE) begin : g_saturate
            assign loop_re = (difference_re[14] != difference_re[13]) ? {difference_re[14], {13{~difference_re[14]}}} : difference_re[13:0];
            assign loop_im = (difference_im[14] != difference_im[13]) ? {difference_im[14], {13{~difference_im[14]}}} : difference_im[13:0];
            assign sum_re = (total_re[14] != total_re[13]) ? {total_re[14], {13{~total_re[14]}}} : total_re[13:0];
            assign sum_im = (total_im[14] != total_im[13]) ? {total_im[14], {13{~total_im[14]}}} : total_im[13:0];
        end else begin : g_halve
            assign loop_re = difference_re[14:1];
            assign loop_im = difference_im[14:1];
            assign sum_re = total_re[14:1];
            assign sum_im = total_im[14:1];
        end
    endgenerate

    // Only the select sits between the loop subtract and the delay input; hold padding for the
    // SRAM write data belongs on the in_re/in_im side.
    wire [27:0] write_word = compute ? {loop_im, loop_re} : {in_im, in_re};

    // delay
    generate
        if (DELAY >= 64) begin : g_memory
            reg [SPAN_BIT-1:0] write_address;
            reg [SPAN_BIT-1:0] read_address;

            always @(posedge clk) begin
                if (reset) begin
                    write_address <= {SPAN_BIT{1'b0}};
                    read_address <= {{(SPAN_BIT - 1){1'b0}}, 1'b1};
                end else begin
                    write_address <= write_address + 1'b1;
                    read_address <= read_address + 1'b1;
                end
            end

            if (DELAY == 128) begin : g_ram128
                ram_tp128x64 u_ram (
                    .clk(clk),
                    .read_enable(1'b1),
                    .read_address(read_address),
                    .read_data(delayed),
                    .write_enable(1'b1),
                    .write_address(write_address),
                    .write_data(write_word)
                );
            end else begin : g_ram64
                ram_tp64x64 u_ram (
                    .clk(clk),
                    .read_enable(1'b1),
                    .read_address(read_address),
                    .read_data(delayed),
                    .write_enable(1'b1),
                    .write_address(write_address),
                    .write_data(write_word)
                );
            end
        end else if (DELAY == 1) begin : g_register
            reg [27:0] line;

            always @(posedge clk) begin
                line <= write_word;
            end

            assign delayed = line;
        end else begin : g_shift
            reg [28*DELAY-1:0] line;

            always @(posedge clk) begin
                line <= {line[28*(DELAY-1)-1:0], write_word};
            end

            assign delayed = line[28*DELAY-1:28*(DELAY-1)];
        end
    endgenerate

    // delay output, rotated where the next rotation asks for it
    wire [27:0] drain_word;

    generate
        if (ROTATE_BIT >= 0) begin : g_rotate
            reg [8:0] out_position;

            always @(posedge clk) begin
                if (reset)
                    out_position <= 9'd256;
                else if (last_of_group)
                    out_position <= 9'd1;
                else if (!out_position[8])
                    out_position <= out_position + 9'd1;
            end

            wire rotate = out_position[SPAN_BIT] & out_position[ROTATE_BIT];

            // sat14(-v) = ~v + 1, except ~v for -8192
            wire [13:0] negate_source = INVERSE ? delayed_im : delayed_re;
            wire [13:0] negated;

            prefix_adder #(.WIDTH(14)) u_negate (
                .a(~negate_source),
                .b(14'd0),
                .carry_in(negate_source != 14'h2000),
                .sum(negated)
            );

            wire [27:0] rotated_word = INVERSE ? {delayed_re, negated} : {negated, delayed_im};

            assign drain_word = rotate ? rotated_word : delayed;
        end else begin : g_plain
            assign drain_word = delayed;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            out_start <= 1'b0;
        else
            out_start <= last_of_group;
    end

    always @(posedge clk) begin
        out_re <= compute ? sum_re : drain_word[13:0];
        out_im <= compute ? sum_im : drain_word[27:14];
    end

endmodule

`default_nettype wire
