`timescale 1ps/1ps
`default_nettype none

// Unit testbench of the link front end and replay buffer
module front_end_tb;

    localparam integer CORE_HALF = 444;
    localparam integer BIT_TIME = 888;
    localparam integer VALID_HALF = 290;
    localparam integer JITTER = 25;
    localparam integer T_START = 20000;
    localparam integer MAX_EDGES = 65536;
    localparam integer MAX_BLOCKS = 128;
    localparam integer REPLAY_OFFSET = 551;
    localparam integer STAGE2_OFFSET = 1108;

    // clocks and resets
    reg core_clk = 1'b0;

    always #CORE_HALF core_clk = ~core_clk;

    integer seed;
    integer cycle = 0;
    integer errors = 0;

    reg core_rst_n = 1'b0;
    reg core_reset = 1'b1;
    reg [4:0] release_count = 5'd0;

    // Core reset held 8 cycles past a two-flop synchronizer, gates open 12.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            release_count <= 5'd0;
        end else if (release_count != 5'd31) begin
            release_count <= release_count + 5'd1;
        end
    end

    always @(posedge core_clk) begin
        core_reset <= ~core_rst_n | (release_count < 5'd10);
    end

    wire reset_force = ~core_rst_n | (release_count < 5'd14);

    // front clock gate, enabled as the top does
    wire lane_pending;
    wire front_busy;
    reg  front_enable = 1'b1;
    reg  front_tick = 1'b1;
    wire core_clk_front;

    always @(posedge core_clk) begin
        front_enable <= reset_force | lane_pending | front_busy;
        front_tick <= front_enable;
    end

    clock_gate u_gate (
        .CLK(core_clk),
        .ENA(front_enable),
        .SE(1'b0),
        .GCLK(core_clk_front)
    );

    // chain enable: 0 runs, 1 random stalls, 2 stopped
    integer chain_mode = 0;
    integer stall_left = 0;
    reg chain_run = 1'b0;

    always @(posedge core_clk) begin
        if (core_reset) begin
            chain_run <= 1'b0;
            stall_left = 0;
        end else if (chain_mode == 2) begin
            chain_run <= 1'b0;
        end else if (chain_mode == 1) begin
            if (stall_left > 0) begin
                stall_left = stall_left - 1;
                chain_run <= 1'b0;
            end else if (($random(seed) & 31) == 0) begin
                stall_left = ($random(seed) & 15);
                chain_run <= 1'b0;
            end else begin
                chain_run <= 1'b1;
            end
        end else begin
            chain_run <= 1'b1;
        end
    end

    reg cfg_enable = 1'b1;

    // lane stimulus, one entry per strobe edge and lane
    reg [4:0] nibble [0:3*MAX_EDGES-1];
    reg       strobe_on [0:3*MAX_EDGES-1];
    integer   skew [0:2];

    reg [2:0]  lane_strobe = 3'b000;
    reg [3:0]  lane0_data = 4'bx;
    reg [3:0]  lane1_data = 4'bx;
    reg [3:0]  lane2_data = 4'bx;
    reg [2:0]  lane_start = 3'bxxx;
    wire [11:0] lane_data = {lane2_data, lane1_data, lane0_data};

    task automatic set_lane(input integer lane, input [4:0] value);
        begin
            case (lane)
                0: lane0_data = value[3:0];
                1: lane1_data = value[3:0];
                default: lane2_data = value[3:0];
            endcase
            lane_start[lane] = value[4];
        end
    endtask

    // Edge j of lane i is at T_START + j * BIT_TIME + skew[i], and data is
    // valid VALID_HALF either side of it, unknown otherwise.
    task automatic drive_lane(input integer lane);
        integer edge_index;
        integer edge_time;
        integer wait_time;
        begin
            edge_index = 0;
            forever begin
                edge_time = T_START + edge_index * BIT_TIME + skew[lane] + ($random(seed) % JITTER);
                wait_time = edge_time - VALID_HALF - $time;
                if (wait_time > 0) begin
                    #(wait_time);
                end
                set_lane(lane, nibble[lane * MAX_EDGES + edge_index]);
                #(VALID_HALF);
                if (strobe_on[lane * MAX_EDGES + edge_index]) begin
                    lane_strobe[lane] = (edge_index % 2) == 0;
                end
                #(VALID_HALF);
                set_lane(lane, 5'bxxxxx);
                edge_index = edge_index + 1;
            end
        end
    endtask

    initial drive_lane(0);
    initial drive_lane(1);
    initial drive_lane(2);

    // device under test
    wire [2:0]  lane_ready;
    wire [3:0]  ring_blocks;
    wire        accept;
    wire [3:0]  accept_index;
    wire        mark_bad;
    wire [3:0]  mark_bad_index;
    wire        event_dropped;
    wire        event_framing;
    wire        event_misalign;
    wire        event_bad;
    wire        s1_in_valid;
    wire        s1_in_start;
    wire [11:0] s1_in_data;
    wire [3:0]  s1_block_index;
    wire [11:0] s1_rep_data;
    wire [11:0] s2_rep_data;

    front_end dut (
        .core_clk_on(core_clk),
        .core_clk_front(core_clk_front),
        .core_reset(core_reset),
        .core_rst_n(core_rst_n),
        .lane_strobe(lane_strobe),
        .lane_data(lane_data),
        .lane_start(lane_start),
        .cfg_enable(cfg_enable),
        .chain_run(chain_run),
        .lane_ready(lane_ready),
        .lane_pending(lane_pending),
        .front_busy(front_busy),
        .ring_blocks(ring_blocks),
        .accept(accept),
        .accept_index(accept_index),
        .mark_bad(mark_bad),
        .mark_bad_index(mark_bad_index),
        .event_dropped(event_dropped),
        .event_framing(event_framing),
        .event_misalign(event_misalign),
        .event_bad(event_bad),
        .s1_in_valid(s1_in_valid),
        .s1_in_start(s1_in_start),
        .s1_in_data(s1_in_data),
        .s1_block_index(s1_block_index),
        .s1_rep_data(s1_rep_data),
        .s2_rep_data(s2_rep_data)
    );

    // expected blocks
    reg [11:0] block_data [0:MAX_BLOCKS*256-1];
    integer block_marker_edge [0:MAX_BLOCKS-1];
    integer expect_bad [0:MAX_BLOCKS-1];    // 0 good, 1 bad, 2 either
    integer seen_bad [0:MAX_BLOCKS-1];
    integer lost [0:MAX_BLOCKS-1];
    integer mismatches [0:MAX_BLOCKS-1];
    integer played_a [0:MAX_BLOCKS-1];
    integer played_b [0:MAX_BLOCKS-1];
    integer played_c [0:MAX_BLOCKS-1];
    integer accepted_at [0:MAX_BLOCKS-1];
    integer block_count = 0;

    integer accept_queue [0:MAX_BLOCKS-1];
    integer accept_write = 0;
    integer accept_read = 0;
    integer play_queue [0:MAX_BLOCKS-1];
    integer play_write = 0;
    integer play_read = 0;
    integer index_owner [0:15];
    integer accepted_total = 0;

    integer expect_framing = 0;
    integer expect_misalign = 0;
    integer expect_dropped = 0;
    integer count_accept = 0;
    integer count_framing = 0;
    integer count_misalign = 0;
    integer count_dropped = 0;
    integer count_bad = 0;
    integer max_ring = 0;
    integer latency_min = 1000000;
    integer latency_max = 0;

    // checker state
    integer current_id;
    integer chain_count = 0;
    integer last_start = -1000;
    integer a_id = 0;
    integer a_left = 0;
    integer a_position = 0;
    integer replay_id [0:MAX_BLOCKS-1];
    integer replay_due [0:MAX_BLOCKS-1];
    integer replay_write = 0;
    integer replay_read = 0;
    integer stage2_id [0:MAX_BLOCKS-1];
    integer stage2_due [0:MAX_BLOCKS-1];
    integer stage2_write = 0;
    integer stage2_read = 0;
    integer played_pending = 0;
    integer verbose = 0;
    integer latency;
    integer b_id;
    integer c_id;
    integer position;

    task fail(input [8*64-1:0] what, input integer value);
        begin
            errors = errors + 1;
            if (errors < 20) begin
                $display("ERROR at cycle %0d: %0s (%0d)", cycle, what, value);
            end
        end
    endtask

    // stimulus building
    integer build_edge = 0;

    function integer edge_now(input integer unused);
        begin
            edge_now = ($time - T_START) / BIT_TIME;
        end
    endfunction

    task reserve;
        integer earliest;
        begin
            earliest = edge_now(0) + 40;
            if (build_edge < earliest) begin
                build_edge = earliest;
            end
        end
    endtask

    task stop_strobes(input [2:0] lanes, input integer first, input integer edges);
        integer j;
        integer lane;
        begin
            for (lane = 0; lane < 3; lane = lane + 1) begin
                if (lanes[lane]) begin
                    for (j = first; j < first + edges; j = j + 1) begin
                        strobe_on[lane * MAX_EDGES + j] = 1'b0;
                    end
                end
            end
        end
    endtask

    // Lays a block out from build_edge. A pause of pause_edges (even) with all
    // strobes stopped is inserted before sample pause_at; lane shift_lane is
    // sent shift_edges later than the others.
    task put_block(input integer accepted, input integer bad, input integer pause_at, input integer pause_edges,
                   input integer shift_lane, input integer shift_edges, output integer id);
        integer n;
        integer lane;
        integer position;
        integer offset;
        reg [11:0] sample;
        begin
            id = block_count;
            block_count = block_count + 1;
            expect_bad[id] = bad;
            seen_bad[id] = 0;
            lost[id] = 0;
            mismatches[id] = 0;
            played_a[id] = 0;
            played_b[id] = 0;
            played_c[id] = 0;
            block_marker_edge[id] = build_edge;
            for (n = 0; n < 256; n = n + 1) begin
                sample = $random(seed);
                block_data[id * 256 + n] = sample;
                position = build_edge + n + ((n >= pause_at) ? pause_edges : 0);
                for (lane = 0; lane < 3; lane = lane + 1) begin
                    offset = (lane == shift_lane) ? shift_edges : 0;
                    nibble[lane * MAX_EDGES + position + offset] = {n == 0, sample[4 * lane +: 4]};
                end
            end
            if (pause_edges > 0) begin
                stop_strobes(3'b111, build_edge + pause_at, pause_edges);
            end
            build_edge = build_edge + 256 + pause_edges + shift_edges;
            if (accepted) begin
                accept_queue[accept_write % MAX_BLOCKS] = id;
                accept_write = accept_write + 1;
            end
        end
    endtask

    task put_marker(input integer lane, input integer edge_index);
        begin
            nibble[lane * MAX_EDGES + edge_index] = nibble[lane * MAX_EDGES + edge_index] | 5'b10000;
        end
    endtask

    task wait_edge(input integer edge_index);
        begin
            while (edge_now(0) < edge_index) begin
                @(posedge core_clk);
            end
        end
    endtask

    task wait_cycles(input integer cycles);
        begin
            repeat (cycles) @(posedge core_clk);
        end
    endtask

    // Waits until every accepted block has been played by reader C.
    task wait_drained;
        integer guard;
        begin
            guard = 0;
            wait_edge(build_edge + 16);
            while ((accept_read != accept_write) || (ring_blocks != 4'd0) || (played_pending != 0)) begin
                @(posedge core_clk);
                guard = guard + 1;
                if (guard > 60000) begin
                    fail("ring does not drain", ring_blocks);
                    guard = 0;
                    accept_read = accept_write;
                end
            end
        end
    endtask

    // normal blocks at given spacings
    task normal_blocks(input integer count, input integer spacing_low, input integer spacing_high);
        integer k;
        integer id;
        integer gap;
        begin
            reserve;
            for (k = 0; k < count; k = k + 1) begin
                gap = spacing_low + (($random(seed) & 32'h7fffffff) % (spacing_high - spacing_low + 1)) - 256;
                put_block(1, 0, 256, 0, 0, 0, id);
                build_edge = build_edge + gap;
            end
        end
    endtask

    // Flushes the scoreboard at a core reset: what was accepted is lost.
    task scoreboard_reset;
        integer k;
        begin
            for (k = 0; k < block_count; k = k + 1) begin
                if (played_c[k] < 256) begin
                    lost[k] = 1;
                end
            end
            accept_read = accept_write;
            play_read = play_write;
            replay_read = replay_write;
            stage2_read = stage2_write;
            accepted_total = 0;
            a_left = 0;
            last_start = -1000;
        end
    endtask

    // event and acceptance checks, on the ungated clock as the counters see them
    always @(negedge core_clk) begin
        cycle = cycle + 1;
    end

    always @(posedge core_clk) begin
        if (ring_blocks > max_ring) begin
            max_ring = ring_blocks;
        end
        if (ring_blocks > 4'd10) begin
            fail("ring holds more than ten blocks", ring_blocks);
        end
        if (core_rst_n && !core_reset && front_tick) begin
            if (event_bad !== mark_bad) begin
                fail("event_bad differs from mark_bad", event_bad);
            end
            if (accept) begin
                count_accept = count_accept + 1;
                if (accept_read == accept_write) begin
                    fail("unexpected accept", accept_index);
                end else begin
                    current_id = accept_queue[accept_read % MAX_BLOCKS];
                    accept_read = accept_read + 1;
                    if (accept_index !== accepted_total[3:0]) begin
                        fail("accept index", accept_index);
                    end
                    index_owner[accept_index] = current_id;
                    accepted_at[current_id] = cycle;
                    accepted_total = accepted_total + 1;
                    play_queue[play_write % MAX_BLOCKS] = current_id;
                    play_write = play_write + 1;
                end
            end
            if (mark_bad) begin
                count_bad = count_bad + 1;
                seen_bad[index_owner[mark_bad_index]] = seen_bad[index_owner[mark_bad_index]] + 1;
            end
            if (event_dropped) begin
                count_dropped = count_dropped + 1;
            end
            if (event_framing) begin
                count_framing = count_framing + 1;
            end
            if (event_misalign) begin
                count_misalign = count_misalign + 1;
            end
        end
    end

    // stream checks at chain cycles

    always @(posedge core_clk) begin
        played_pending = (play_read != play_write) || (replay_read != replay_write) ||
                         (stage2_read != stage2_write) || (a_left != 0);
        if (core_rst_n && !core_reset && chain_run) begin
            chain_count = chain_count + 1;

            // reader A at stage 1's input
            if (s1_in_start) begin
                if (!s1_in_valid) begin
                    fail("in_start without in_valid", 0);
                end
                if (a_left != 0) begin
                    fail("block started early", a_left);
                end
                if (play_read == play_write) begin
                    fail("unexpected in_start", s1_block_index);
                end else begin
                    a_id = play_queue[play_read % MAX_BLOCKS];
                    play_read = play_read + 1;
                    if (chain_count - last_start < 256) begin
                        fail("starts closer than 256 chain cycles", chain_count - last_start);
                    end
                    last_start = chain_count;
                    if (s1_block_index !== accepted_index_of(a_id)) begin
                        fail("stage 1 block index", s1_block_index);
                    end
                    if (cycle - accepted_at[a_id] < 16) begin
                        fail("reader A started less than 16 cycles after acceptance", cycle - accepted_at[a_id]);
                    end
                    latency = cycle - (T_START + block_marker_edge[a_id] * BIT_TIME) / (2 * CORE_HALF);
                    if (chain_mode == 0) begin
                        if (latency < latency_min) latency_min = latency;
                        if (latency > latency_max) latency_max = latency;
                    end
                    a_left = 255;
                    a_position = 0;
                    played_a[a_id] = 1;
                    if (s1_in_data !== block_data[a_id * 256]) begin
                        mismatches[a_id] = mismatches[a_id] + 1;
                    end
                    replay_id[replay_write % MAX_BLOCKS] = a_id;
                    replay_due[replay_write % MAX_BLOCKS] = chain_count + REPLAY_OFFSET;
                    replay_write = replay_write + 1;
                    stage2_id[stage2_write % MAX_BLOCKS] = a_id;
                    stage2_due[stage2_write % MAX_BLOCKS] = chain_count + STAGE2_OFFSET;
                    stage2_write = stage2_write + 1;
                end
            end else if (s1_in_valid) begin
                if (a_left == 0) begin
                    fail("in_valid outside a block", 0);
                end else begin
                    a_left = a_left - 1;
                    a_position = a_position + 1;
                    played_a[a_id] = played_a[a_id] + 1;
                    if (s1_in_data !== block_data[a_id * 256 + a_position]) begin
                        mismatches[a_id] = mismatches[a_id] + 1;
                        if (verbose) $display("A block %0d sample %0d got %h want %h cycle %0d", a_id, a_position, s1_in_data, block_data[a_id * 256 + a_position], cycle);
                    end
                end
            end else if (a_left != 0) begin
                fail("in_valid gap inside a block", a_left);
                a_left = 0;
            end

            // reader B at stage 1's replay input
            if (replay_read != replay_write) begin
                b_id = replay_id[replay_read % MAX_BLOCKS];
                position = chain_count - replay_due[replay_read % MAX_BLOCKS];
                if (position >= 0) begin
                    played_b[b_id] = played_b[b_id] + 1;
                    if (s1_rep_data !== block_data[b_id * 256 + position]) begin
                        mismatches[b_id] = mismatches[b_id] + 1;
                        if (verbose) $display("B block %0d sample %0d got %h want %h cycle %0d", b_id, position, s1_rep_data, block_data[b_id * 256 + position], cycle);
                    end
                    if (position == 255) begin
                        replay_read = replay_read + 1;
                    end
                end
            end

            // reader C towards stage 2
            if (stage2_read != stage2_write) begin
                c_id = stage2_id[stage2_read % MAX_BLOCKS];
                position = chain_count - stage2_due[stage2_read % MAX_BLOCKS];
                if (position >= 0) begin
                    played_c[c_id] = played_c[c_id] + 1;
                    if (s2_rep_data !== block_data[c_id * 256 + position]) begin
                        mismatches[c_id] = mismatches[c_id] + 1;
                        if (verbose) $display("C block %0d sample %0d got %h want %h cycle %0d", c_id, position, s2_rep_data, block_data[c_id * 256 + position], cycle);
                    end
                    if (position == 255) begin
                        stage2_read = stage2_read + 1;
                    end
                end
            end
        end
    end

    function integer accepted_index_of(input integer id);
        integer k;
        begin
            accepted_index_of = -1;
            for (k = 0; k < 16; k = k + 1) begin
                if (index_owner[k] == id) begin
                    accepted_index_of = k;
                end
            end
        end
    endfunction

    // phases
    integer k;
    integer id;
    integer lane;
    integer first_full;
    integer reset_edge;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if ($test$plusargs("verbose")) begin
            verbose = 1;
        end
        $display("seed %0d", seed);
        for (k = 0; k < 3 * MAX_EDGES; k = k + 1) begin
            nibble[k] = {1'b0, 4'd0} | ($random(seed) & 15);
            strobe_on[k] = 1'b1;
        end
        for (k = 0; k < 16; k = k + 1) begin
            index_owner[k] = -1;
        end
        for (lane = 0; lane < 3; lane = lane + 1) begin
            skew[lane] = ($random(seed) & 32'h7fffffff) % (2 * BIT_TIME + 1);
        end
        $display("lane skew %0d %0d %0d ps", skew[0], skew[1], skew[2]);

        // reset with strobes running
        #(T_START + 30 * BIT_TIME);
        core_rst_n = 1'b1;
        wait_cycles(40);
        if (lane_ready !== 3'b111) begin
            fail("lanes not ready after reset", lane_ready);
        end
        if (^{lane_pending, front_busy, ring_blocks, accept, accept_index, mark_bad, mark_bad_index, event_dropped,
              event_framing, event_misalign, event_bad, s1_in_valid, s1_in_start, s1_block_index} === 1'bx) begin
            fail("unknown control output after reset", 0);
        end

        // back to back, then 288 and 300 with stalls, then 257 to 287
        normal_blocks(6, 256, 256);
        wait_drained;
        $display("cycle %0d: spacing 256 done", cycle);
        chain_mode = 1;
        normal_blocks(6, 288, 288);
        normal_blocks(6, 300, 300);
        normal_blocks(8, 257, 287);
        wait_drained;
        chain_mode = 0;
        $display("cycle %0d: spacings 288, 300, 257..287 with stalls done", cycle);

        // strobes stopped between blocks, then inside a block (all lanes, one lane)
        reserve;
        put_block(1, 0, 256, 0, 0, 0, id);
        stop_strobes(3'b111, build_edge + 8, 600);
        build_edge = build_edge + 8 + 600 + 16;
        put_block(1, 0, 256, 0, 0, 0, id);
        build_edge = build_edge + 40;
        put_block(1, 1, 100, 600, 0, 0, id);
        build_edge = build_edge + 40;
        put_block(1, 0, 256, 0, 0, 0, id);
        build_edge = build_edge + 40;
        put_block(1, 1, 256, 0, 0, 0, id);
        stop_strobes(3'b100, build_edge - 156, 400);
        build_edge = build_edge + 300;
        put_block(1, 0, 256, 0, 0, 0, id);
        build_edge = build_edge + 40;
        wait_drained;
        $display("cycle %0d: stopped strobes done", cycle);

        // short pauses of all strobes: slips of 2 to 6 cycles keep the block,
        // 8 cycles may miss the due cycle but must not corrupt it
        reserve;
        for (k = 1; k <= 4; k = k + 1) begin
            put_block(1, (k == 4) ? 2 : 0, 2, 2 * k, 0, 0, id);
            build_edge = build_edge + 40;
            put_block(1, (k == 4) ? 2 : 0, 200, 2 * k, 0, 0, id);
            build_edge = build_edge + 40;
        end
        put_block(1, 1, 200, 12, 0, 0, id);
        build_edge = build_edge + 40;
        wait_drained;
        $display("cycle %0d: strobe pauses done", cycle);

        // early markers: two on all lanes in one block, one on a single lane
        reserve;
        put_block(1, 1, 256, 0, 0, 0, id);
        for (lane = 0; lane < 3; lane = lane + 1) begin
            put_marker(lane, block_marker_edge[id] + 100);
            put_marker(lane, block_marker_edge[id] + 180);
        end
        expect_framing = expect_framing + 2;
        build_edge = build_edge + 32;
        put_block(1, 1, 256, 0, 0, 0, id);
        put_marker(1, block_marker_edge[id] + 150);
        expect_framing = expect_framing + 1;
        build_edge = build_edge + 32;
        put_block(1, 0, 256, 0, 0, 0, id);
        build_edge = build_edge + 32;
        wait_drained;
        $display("cycle %0d: early markers done", cycle);

        // misalignment: a lane eight samples late, then a lone marker
        reserve;
        put_block(0, 0, 256, 0, 1, 8, id);
        expect_misalign = expect_misalign + 2;
        build_edge = build_edge + 40;
        put_block(1, 0, 256, 0, 0, 0, id);
        build_edge = build_edge + 40;
        put_marker(0, build_edge);
        expect_misalign = expect_misalign + 1;
        build_edge = build_edge + 40;
        put_block(1, 0, 256, 0, 0, 0, id);
        build_edge = build_edge + 40;
        wait_drained;
        $display("cycle %0d: misalignment done", cycle);

        // disabled: the block is consumed and not counted
        cfg_enable = 1'b0;
        reserve;
        put_block(0, 0, 256, 0, 0, 0, id);
        build_edge = build_edge + 40;
        wait_edge(build_edge);
        wait_cycles(20);
        cfg_enable = 1'b1;
        reserve;
        put_block(1, 0, 256, 0, 0, 0, id);
        build_edge = build_edge + 40;
        wait_drained;
        $display("cycle %0d: disabled block done", cycle);

        // full ring with the chain stopped: ten accepted, two dropped; the
        // first held block must not start at a word boundary
        if ((accepted_total % 5) == 0) begin
            normal_blocks(1, 256, 256);
            wait_drained;
        end
        first_full = accepted_total;
        chain_mode = 2;
        reserve;
        for (k = 0; k < 12; k = k + 1) begin
            put_block(k < 10, 0, 256, 0, 0, 0, id);
            build_edge = build_edge + 32;
        end
        expect_dropped = expect_dropped + 2;
        wait_edge(build_edge);
        wait_cycles(20);
        if (ring_blocks !== 4'd10) begin
            fail("ring not full", ring_blocks);
        end
        chain_mode = 1;
        while (ring_blocks > 4'd6) begin
            @(posedge core_clk);
        end
        normal_blocks(4, 256, 300);
        wait_drained;
        chain_mode = 0;
        $display("cycle %0d: full ring done (first held block %0d)", cycle, first_full);

        // core reset in traffic
        reserve;
        normal_blocks(3, 256, 256);
        reset_edge = build_edge - 100;
        build_edge = build_edge + 8;
        wait_edge(reset_edge);
        core_rst_n = 1'b0;
        scoreboard_reset;
        wait_cycles(12);
        core_rst_n = 1'b1;
        wait_cycles(40);
        if (lane_ready !== 3'b111) begin
            fail("lanes not ready after reset in traffic", lane_ready);
        end
        normal_blocks(2, 256, 256);
        wait_drained;
        $display("cycle %0d: reset in traffic done", cycle);

        // core reset while the strobes are stopped (lane 0 stops earlier, so
        // the lanes keep different write pointers), then a block soon after
        reserve;
        stop_strobes(3'b001, build_edge - 6, 6);
        stop_strobes(3'b111, build_edge, 400);
        reset_edge = build_edge;
        build_edge = build_edge + 400 + 8;
        wait_edge(reset_edge + 60);
        if (front_enable !== 1'b0) begin
            fail("front gate open while idle", front_enable);
        end
        core_rst_n = 1'b0;
        wait_cycles(12);
        core_rst_n = 1'b1;
        scoreboard_reset;
        wait_cycles(60);
        if (lane_ready !== 3'b000) begin
            fail("lane ready while its strobe is stopped", lane_ready);
        end
        if (front_enable !== 1'b0) begin
            fail("front gate open after reset with strobes stopped", front_enable);
        end
        put_block(1, 0, 256, 0, 0, 0, id);
        build_edge = build_edge + 40;
        normal_blocks(2, 256, 256);
        wait_drained;
        if (lane_ready !== 3'b111) begin
            fail("lanes not ready after the strobes returned", lane_ready);
        end
        $display("cycle %0d: reset with strobes stopped done", cycle);

        // final checks
        for (k = 0; k < block_count; k = k + 1) begin
            if (!lost[k] && played_a[k] > 0) begin
                if (played_a[k] != 256 || played_b[k] != 256 || played_c[k] != 256) begin
                    fail("block not played in full", k);
                end
                if (seen_bad[k] > 1) begin
                    fail("block marked bad twice", k);
                end
                if (seen_bad[k] && expect_bad[k] == 0) begin
                    fail("good block marked bad", k);
                end
                if (!seen_bad[k] && expect_bad[k] == 1) begin
                    fail("bad block not marked", k);
                end
                if (!seen_bad[k] && mismatches[k] != 0) begin
                    fail("sample mismatches in block", k);
                    $display("  block %0d: %0d mismatches", k, mismatches[k]);
                end
            end
        end
        if (count_framing != expect_framing) fail("framing errors", count_framing);
        if (count_misalign != expect_misalign) fail("misalignments", count_misalign);
        if (count_dropped != expect_dropped) fail("dropped blocks", count_dropped);
        if (max_ring != 10) fail("ring peak", max_ring);
        $display("blocks sent %0d, accepted %0d, dropped %0d, bad %0d, framing %0d, misaligned %0d",
                 block_count, count_accept, count_dropped, count_bad, count_framing, count_misalign);
        $display("marker at the pins to stage 1 in_start: %0d to %0d core cycles", latency_min, latency_max);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #(400000000);
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule

`default_nettype wire
