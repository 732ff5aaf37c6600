`timescale 1ps/1ps

// Unit test of output_stream with chain_control, the root gates and a
// stand-in front and stage: back-pressure, bad blocks, idle gates and a core
// reset during a long stall.
module stream_tb;

    localparam STAGE_LATENCY = 50;
    localparam BLOCKS = 12;

    reg core_clk = 1'b0;

    always #444 core_clk = ~core_clk;

    reg core_rst_n = 1'b0;
    reg m_axis_tready = 1'b1;

    // control and gates
    wire       core_rst_n_sync;
    wire       core_reset;
    wire       stage1_rst_n;
    wire       stage2_rst_n;
    wire       chain_run;
    wire       front_enable;
    wire       stage1_enable;
    wire       stage2_enable;
    wire       back_enable;
    wire       front_tick;
    wire       stage1_active;
    wire       stage2_active;
    wire [3:0] fifo_level;
    wire       output_busy;
    wire       front_busy;
    reg        source_start;

    reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_rst_n_sync)
    );

    chain_control #(
        .STAGES (1)
    ) u_chain_control (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n_sync),
        .fifo_level      (fifo_level),
        .output_busy     (output_busy),
        .lane_pending    (1'b0),
        .front_busy      (front_busy),
        .stage1_in_start (source_start),
        .stage2_in_start (1'b0),
        .core_reset      (core_reset),
        .stage1_rst_n    (stage1_rst_n),
        .stage2_rst_n    (stage2_rst_n),
        .chain_run       (chain_run),
        .front_enable    (front_enable),
        .stage1_enable   (stage1_enable),
        .stage2_enable   (stage2_enable),
        .back_enable     (back_enable),
        .front_tick      (front_tick),
        .stage1_active   (stage1_active),
        .stage2_active   (stage2_active)
    );

    wire clk_front;
    wire clk_stage;
    wire clk_back;

    clock_gate u_gate_front (.CLK(core_clk), .ENA(front_enable), .SE(1'b0), .GCLK(clk_front));
    clock_gate u_gate_stage (.CLK(core_clk), .ENA(stage1_enable), .SE(1'b0), .GCLK(clk_stage));
    clock_gate u_gate_back (.CLK(core_clk), .ENA(back_enable), .SE(1'b0), .GCLK(clk_back));

    // stand-in front: blocks of samples {block, n} in chain cycles
    integer    blocks_to_send = BLOCKS;
    integer    spacing [0:BLOCKS-1];
    reg [15:0] chain_cycle;
    reg [15:0] next_start;
    reg [7:0]  block;
    reg [7:0]  position;
    reg        active;
    reg        source_valid;
    reg [15:0] source_data;

    assign front_busy = (block < blocks_to_send);

    always @(posedge clk_front) begin
        if (core_reset) begin
            chain_cycle <= 16'd0;
            next_start <= 16'd20;
            block <= 8'd0;
            position <= 8'd0;
            active <= 1'b0;
            source_valid <= 1'b0;
            source_start <= 1'b0;
        end else if (chain_run) begin
            chain_cycle <= chain_cycle + 16'd1;
            if (!active && block < blocks_to_send && chain_cycle == next_start) begin
                active <= 1'b1;
                position <= 8'd1;
                source_valid <= 1'b1;
                source_start <= 1'b1;
                source_data <= {block, 8'd0};
            end else if (active) begin
                source_valid <= 1'b1;
                source_start <= 1'b0;
                source_data <= {block, position};
                position <= position + 8'd1;
                if (position == 8'd255) begin
                    active <= 1'b0;
                    block <= block + 8'd1;
                    next_start <= next_start + spacing[block];
                end
            end else begin
                source_valid <= 1'b0;
                source_start <= 1'b0;
                source_data <= 16'hxxxx;
            end
        end
    end

    // stand-in stage: registered reset and a fixed delay on its own clock
    reg        stage_reset;
    reg [17:0] pipe [0:STAGE_LATENCY-1];
    integer    p;

    always @(posedge clk_stage) begin
        stage_reset <= ~stage1_rst_n;
        pipe[0] <= {source_valid, source_start, source_data};
        for (p = 1; p < STAGE_LATENCY; p = p + 1) begin
            pipe[p] <= pipe[p-1];
        end
        if (stage_reset) begin
            for (p = 0; p < STAGE_LATENCY; p = p + 1) begin
                pipe[p][17:16] <= 2'b00;
            end
        end
    end

    wire        stage_valid = pipe[STAGE_LATENCY-1][17];
    wire        stage_start = pipe[STAGE_LATENCY-1][16] & stage_valid;
    wire [15:0] stage_data = pipe[STAGE_LATENCY-1][15:0];

    // unit under test
    wire [3:0]  block_index;
    reg  [15:0] bad_blocks = 16'b0000_0010_0000_1000;
    wire [15:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;

    output_stream dut (
        .clk           (clk_back),
        .reset         (core_reset),
        .stream_reset  (~core_rst_n_sync),
        .chain_run     (chain_run),
        .in_valid      (stage_valid),
        .in_start      (stage_start),
        .in_data       (stage_data),
        .block_index   (block_index),
        .block_bad     (bad_blocks[block_index]),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .fifo_level    (fifo_level),
        .busy          (output_busy)
    );

    // checks
    integer errors = 0;
    integer cycle = 0;
    integer expected_block = 0;
    integer expected_sample = 32;
    integer blocks_received = 0;
    integer samples_received = 0;
    integer highest_level = 0;
    integer starved = 0;
    integer stall_stage_edges = 0;
    reg     sink_pattern = 1'b0;
    reg     checking = 1'b0;
    reg     reset_expected = 1'b0;

    task next_expected;
        begin
            expected_block = expected_block + 1;
            while (expected_block < 16 && bad_blocks[expected_block]) begin
                expected_block = expected_block + 1;
            end
            expected_sample = 32;
        end
    endtask

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (checking && m_axis_tvalid && m_axis_tready) begin
            samples_received = samples_received + 1;
            if (m_axis_tdata !== {expected_block[7:0], expected_sample[7:0]}) begin
                $display("ERROR sample %h, want block %0d sample %0d at cycle %0d",
                         m_axis_tdata, expected_block, expected_sample, cycle);
                errors = errors + 1;
            end
            if (m_axis_tlast !== (expected_sample == 223)) begin
                $display("ERROR TLAST %b at block %0d sample %0d", m_axis_tlast, expected_block, expected_sample);
                errors = errors + 1;
            end
            if (expected_sample == 223) begin
                blocks_received = blocks_received + 1;
                next_expected;
            end else begin
                expected_sample = expected_sample + 1;
            end
        end
        if (sink_pattern && m_axis_tready && !m_axis_tvalid && expected_sample != 32) begin
            starved = starved + 1;
        end
        if (fifo_level > highest_level) begin
            highest_level = fifo_level;
        end
        if (dut.push && !dut.pop && fifo_level == 4'd8) begin
            $display("ERROR FIFO overflow at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (fifo_level > 4'd8) begin
            $display("ERROR FIFO level %0d", fifo_level);
            errors = errors + 1;
        end
    end

    always @(posedge clk_stage) begin
        stall_stage_edges = stall_stage_edges + 1;
    end

    task cycles;
        input integer count;
        begin
            repeat (count) @(posedge core_clk);
            #1;
        end
    endtask

    task wait_sample;
        input integer wanted_block;
        input integer wanted_sample;
        begin
            while (!(expected_block == wanted_block && expected_sample == wanted_sample)) begin
                cycles(1);
            end
        end
    endtask

    task stall;
        input integer count;
        begin
            m_axis_tready = 1'b0;
            cycles(count);
            m_axis_tready = 1'b1;
        end
    endtask

    task check_idle;
        begin
            if (front_enable | stage1_enable | back_enable | m_axis_tvalid) begin
                $display("ERROR gates open in idle: front %b stage %b back %b",
                         front_enable, stage1_enable, back_enable);
                errors = errors + 1;
            end
        end
    endtask

    integer n;
    integer count;
    integer edges_before;

    initial begin
        spacing[0] = 256;
        spacing[1] = 260;
        spacing[2] = 300;
        for (n = 3; n < BLOCKS; n = n + 1) begin
            spacing[n] = 256 + (n % 3) * 16;
        end

        // reset stretch and forced gates
        cycles(4);
        core_rst_n = 1'b1;
        count = 0;
        while (!core_rst_n_sync) begin
            cycles(1);
        end
        while (core_reset) begin
            if (!(front_enable & stage1_enable & back_enable)) begin
                $display("ERROR gate closed during core reset");
                errors = errors + 1;
            end
            count = count + 1;
            cycles(1);
        end
        if (count < 8) begin
            $display("ERROR core reset held %0d cycles after release", count);
            errors = errors + 1;
        end
        checking = 1'b1;

        // short and medium stalls inside kept windows
        wait_sample(1, 100);
        stall(10);
        wait_sample(2, 60);
        stall(40);

        // long stall: the stage clock stops while the chain is held
        wait_sample(4, 150);
        m_axis_tready = 1'b0;
        cycles(200);
        edges_before = stall_stage_edges;
        if (chain_run) begin
            $display("ERROR chain still running in a long stall");
            errors = errors + 1;
        end
        cycles(1300);
        if (stall_stage_edges != edges_before) begin
            $display("ERROR stage clocked during a stall");
            errors = errors + 1;
        end
        m_axis_tready = 1'b1;

        // stall between kept windows
        wait_sample(6, 32);
        cycles(2);
        wait_sample(7, 32);
        stall(40);

        // a sink that takes 4 cycles in 5
        wait_sample(8, 32);
        sink_pattern = 1'b1;
        while (blocks_received < BLOCKS - 2) begin
            m_axis_tready = (cycle % 5) != 4;
            cycles(1);
        end
        sink_pattern = 1'b0;
        m_axis_tready = 1'b1;
        if (starved != 0) begin
            $display("ERROR 4-in-5 sink found TVALID low %0d times inside a block", starved);
            errors = errors + 1;
        end
        if (samples_received != (BLOCKS - 2) * 192) begin
            $display("ERROR %0d samples received", samples_received);
            errors = errors + 1;
        end

        // every gate closes in idle
        cycles(1200);
        check_idle;

        // core reset during a long stall, with a full FIFO
        bad_blocks = 16'd0;
        blocks_to_send = 2;
        m_axis_tready = 1'b0;
        core_rst_n = 1'b0;
        cycles(3);
        core_rst_n = 1'b1;
        checking = 1'b0;
        expected_block = 0;
        expected_sample = 32;
        cycles(700);
        if (!m_axis_tvalid || fifo_level != 4'd8) begin
            $display("ERROR no stall before the reset");
            errors = errors + 1;
        end
        core_rst_n = 1'b0;
        m_axis_tready = 1'b1;
        cycles(2);
        for (n = 0; n < 6; n = n + 1) begin
            if (m_axis_tvalid) begin
                $display("ERROR TVALID high during core reset");
                errors = errors + 1;
            end
            if (!(front_enable & stage1_enable & back_enable)) begin
                $display("ERROR gate closed during core reset");
                errors = errors + 1;
            end
            cycles(1);
        end
        core_rst_n = 1'b1;
        checking = 1'b1;
        blocks_received = 0;
        while (blocks_received < 2 && cycle < 400000) begin
            cycles(1);
        end
        if (blocks_received != 2) begin
            $display("ERROR blocks after reset: %0d", blocks_received);
            errors = errors + 1;
        end
        cycles(1200);
        check_idle;

        $display("highest FIFO level %0d", highest_level);
        if (errors == 0) begin
            $display("stream_tb PASS");
        end else begin
            $display("stream_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #500000000;
        $display("stream_tb FAIL (watchdog)");
        $finish;
    end

endmodule
