`timescale 1ps/1ps

// Unit test of the status bits and event counters.
module core_status_tb;

    reg core_clk = 1'b0;

    always #444 core_clk = ~core_clk;

    reg        core_reset = 1'b1;
    reg [2:0]  lane_ready = 3'd0;
    reg        chain_run = 1'b0;
    reg [3:0]  ring_blocks = 4'd0;
    reg        stage1_active = 1'b0;
    reg        stage2_active = 1'b0;
    reg        front_tick = 1'b0;
    reg        event_accepted = 1'b0;
    reg        event_dropped = 1'b0;
    reg        event_bad = 1'b0;
    reg        event_framing = 1'b0;
    reg        event_misalign = 1'b0;
    reg        stream_tvalid = 1'b0;
    reg        stream_tready = 1'b0;
    reg        stream_tlast = 1'b0;
    reg [5:0]  counter_clear = 6'd0;

    wire [9:0]  status;
    wire [15:0] blocks_accepted;
    wire [15:0] blocks_sent;
    wire [15:0] blocks_dropped;
    wire [15:0] blocks_bad;
    wire [15:0] framing_errors;
    wire [15:0] misalign_errors;

    core_status dut (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .lane_ready      (lane_ready),
        .chain_run       (chain_run),
        .ring_blocks     (ring_blocks),
        .stage1_active   (stage1_active),
        .stage2_active   (stage2_active),
        .front_tick      (front_tick),
        .event_accepted  (event_accepted),
        .event_dropped   (event_dropped),
        .event_bad       (event_bad),
        .event_framing   (event_framing),
        .event_misalign  (event_misalign),
        .stream_tvalid   (stream_tvalid),
        .stream_tready   (stream_tready),
        .stream_tlast    (stream_tlast),
        .counter_clear   (counter_clear),
        .status          (status),
        .blocks_accepted (blocks_accepted),
        .blocks_sent     (blocks_sent),
        .blocks_dropped  (blocks_dropped),
        .blocks_bad      (blocks_bad),
        .framing_errors  (framing_errors),
        .misalign_errors (misalign_errors)
    );

    integer errors = 0;

    task check;
        input [31:0] got;
        input [31:0] want;
        input [8*40-1:0] what;
        begin
            if (got !== want) begin
                $display("ERROR %0s: got %h, want %h at %0t", what, got, want, $time);
                errors = errors + 1;
            end
        end
    endtask

    task step;
        begin
            @(posedge core_clk);
            #1;
        end
    endtask

    // all six events for one cycle, with a front clock edge behind them
    task pulse_all;
        begin
            front_tick = 1'b1;
            event_accepted = 1'b1;
            event_dropped = 1'b1;
            event_bad = 1'b1;
            event_framing = 1'b1;
            event_misalign = 1'b1;
            stream_tvalid = 1'b1;
            stream_tready = 1'b1;
            stream_tlast = 1'b1;
            step;
            front_tick = 1'b0;
            event_accepted = 1'b0;
            event_dropped = 1'b0;
            event_bad = 1'b0;
            event_framing = 1'b0;
            event_misalign = 1'b0;
            stream_tvalid = 1'b0;
            stream_tready = 1'b0;
            stream_tlast = 1'b0;
        end
    endtask

    task check_counts;
        input [15:0] a;
        input [15:0] s;
        input [15:0] d;
        input [15:0] b;
        input [15:0] f;
        input [15:0] m;
        begin
            check(blocks_accepted, a, "BLOCKS_ACCEPTED");
            check(blocks_sent, s, "BLOCKS_SENT");
            check(blocks_dropped, d, "BLOCKS_DROPPED");
            check(blocks_bad, b, "BLOCKS_BAD");
            check(framing_errors, f, "FRAMING_ERRORS");
            check(misalign_errors, m, "MISALIGN_ERRORS");
        end
    endtask

    integer n;
    reg [15:0] expected;

    initial begin
        repeat (3) step;
        check(status, 10'd0, "status in reset");
        check_counts(0, 0, 0, 0, 0, 0);
        core_reset = 1'b0;
        step;

        // status bits
        lane_ready = 3'b101;
        chain_run = 1'b1;
        ring_blocks = 4'd9;
        stage1_active = 1'b1;
        stage2_active = 1'b0;
        step;
        step;
        check(status, {1'b0, 1'b1, 4'd9, 1'b1, 3'b101}, "status bits");
        stage2_active = 1'b1;
        lane_ready = 3'b010;
        step;
        step;
        check(status, {1'b1, 1'b1, 4'd9, 1'b1, 3'b010}, "status bits again");

        // one of each event
        pulse_all;
        step;
        check_counts(1, 1, 1, 1, 1, 1);

        // a front pulse held while the front clock is stopped counts once
        event_framing = 1'b1;
        front_tick = 1'b1;
        step;
        front_tick = 1'b0;
        repeat (5) step;
        event_framing = 1'b0;
        step;
        check(framing_errors, 16'd2, "held pulse counted once");

        // a stream beat without TLAST or without TREADY is no block
        stream_tvalid = 1'b1;
        stream_tready = 1'b1;
        step;
        stream_tlast = 1'b1;
        stream_tready = 1'b0;
        step;
        stream_tvalid = 1'b0;
        stream_tlast = 1'b0;
        repeat (2) step;
        check(blocks_sent, 16'd1, "no TLAST handshake");

        // clear and event in the same counter cycle: the event is lost
        pulse_all;
        counter_clear = 6'b010101;
        step;
        counter_clear = 6'd0;
        step;
        check_counts(0, 2, 0, 2, 0, 2);

        // event in the cycle after the clear is kept
        counter_clear = 6'b111111;
        step;
        counter_clear = 6'd0;
        pulse_all;
        step;
        check_counts(1, 1, 1, 1, 1, 1);

        // An event reaches its counter one cycle after its pulse, so a pulse
        // in the first cycle of a two-cycle clear is lost and one in the
        // second is kept.
        counter_clear = 6'b000001;
        pulse_all;
        check(blocks_accepted, 16'd0, "first cycle of the held clear");
        pulse_all;
        counter_clear = 6'd0;
        step;
        check(blocks_accepted, 16'd1, "event under a held clear");

        // wrap at 16 bits
        expected = blocks_bad + 16'd1;
        for (n = 0; n < 65537; n = n + 1) begin
            front_tick = 1'b1;
            event_bad = 1'b1;
            step;
        end
        front_tick = 1'b0;
        event_bad = 1'b0;
        step;
        check(blocks_bad, expected, "wrap");

        // core reset clears counters and status
        core_reset = 1'b1;
        step;
        step;
        check(status, 10'd0, "status after core reset");
        check_counts(0, 0, 0, 0, 0, 0);

        if (errors == 0) begin
            $display("core_status_tb PASS");
        end else begin
            $display("core_status_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
