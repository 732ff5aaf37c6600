`default_nettype none

// Link front end: three lane receivers, the aligner and the replay buffer.
module front_end #(
    parameter STAGES = 2
) (
    input  wire        core_clk_on,
    input  wire        core_clk_front,
    input  wire        core_reset,
    input  wire        core_rst_n,
    input  wire [2:0]  lane_strobe,
    input  wire [11:0] lane_data,
    input  wire [2:0]  lane_start,
    input  wire        cfg_enable,
    input  wire        chain_run,
    output wire [2:0]  lane_ready,
    output wire        lane_pending,
    output wire        front_busy,
    output wire [3:0]  ring_blocks,
    output wire        accept,
    output wire [3:0]  accept_index,
    output wire        mark_bad,
    output wire [3:0]  mark_bad_index,
    output wire        event_dropped,
    output wire        event_framing,
    output wire        event_misalign,
    output wire        event_bad,
    output wire        s1_in_valid,
    output wire        s1_in_start,
    output wire [11:0] s1_in_data,
    output wire [3:0]  s1_block_index,
    output wire [11:0] s1_rep_data,
    output wire [11:0] s2_rep_data
);

    // lanes
    wire [2:0]  pop_one;
    wire [2:0]  pop_pair;
    wire [2:0]  pending;
    wire [2:0]  head_valid;
    wire [2:0]  head_start;
    wire [11:0] head_data;
    wire [2:0]  head_pair_idle;
    wire [2:0]  marker_seen;

    lane_receiver u_lane0 (
        .strobe(lane_strobe[0]),
        .data(lane_data[3:0]),
        .start(lane_start[0]),
        .core_rst_n(core_rst_n),
        .clk_on(core_clk_on),
        .clk_front(core_clk_front),
        .core_reset(core_reset),
        .pop_one(pop_one[0]),
        .pop_pair(pop_pair[0]),
        .ready(lane_ready[0]),
        .pending(pending[0]),
        .head_valid(head_valid[0]),
        .head_start(head_start[0]),
        .head_data(head_data[3:0]),
        .head_pair_idle(head_pair_idle[0]),
        .marker_seen(marker_seen[0])
    );

    lane_receiver u_lane1 (
        .strobe(lane_strobe[1]),
        .data(lane_data[7:4]),
        .start(lane_start[1]),
        .core_rst_n(core_rst_n),
        .clk_on(core_clk_on),
        .clk_front(core_clk_front),
        .core_reset(core_reset),
        .pop_one(pop_one[1]),
        .pop_pair(pop_pair[1]),
        .ready(lane_ready[1]),
        .pending(pending[1]),
        .head_valid(head_valid[1]),
        .head_start(head_start[1]),
        .head_data(head_data[7:4]),
        .head_pair_idle(head_pair_idle[1]),
        .marker_seen(marker_seen[1])
    );

    lane_receiver u_lane2 (
        .strobe(lane_strobe[2]),
        .data(lane_data[11:8]),
        .start(lane_start[2]),
        .core_rst_n(core_rst_n),
        .clk_on(core_clk_on),
        .clk_front(core_clk_front),
        .core_reset(core_reset),
        .pop_one(pop_one[2]),
        .pop_pair(pop_pair[2]),
        .ready(lane_ready[2]),
        .pending(pending[2]),
        .head_valid(head_valid[2]),
        .head_start(head_start[2]),
        .head_data(head_data[11:8]),
        .head_pair_idle(head_pair_idle[2]),
        .marker_seen(marker_seen[2])
    );

    assign lane_pending = |pending;

    // framing
    wire        room;
    wire        in_block;
    wire        take_valid;
    wire        take_first;
    wire        take_last;
    wire [11:0] take_data;
    wire        skip;

    lane_aligner u_aligner (
        .clk(core_clk_front),
        .reset(core_reset),
        .head_valid(head_valid),
        .head_start(head_start),
        .head_data(head_data),
        .head_pair_idle(head_pair_idle),
        .marker_seen(marker_seen),
        .enable(cfg_enable),
        .room(room),
        .pop_one(pop_one),
        .pop_pair(pop_pair),
        .in_block(in_block),
        .take_valid(take_valid),
        .take_first(take_first),
        .take_last(take_last),
        .take_data(take_data),
        .skip(skip),
        .accept(accept),
        .accept_index(accept_index),
        .mark_bad(mark_bad),
        .mark_bad_index(mark_bad_index),
        .event_dropped(event_dropped),
        .event_framing(event_framing),
        .event_misalign(event_misalign)
    );

    // The bad mark and the BLOCKS_BAD event are the same pulse.
    assign event_bad = mark_bad;

    // replay
    wire replay_busy;

    replay_buffer #(
        .STAGES(STAGES)
    ) u_replay (
        .clk(core_clk_front),
        .reset(core_reset),
        .chain_run(chain_run),
        .take_valid(take_valid),
        .take_first(take_first),
        .take_last(take_last),
        .take_data(take_data),
        .skip(skip),
        .accept(accept),
        .room(room),
        .ring_blocks(ring_blocks),
        .busy(replay_busy),
        .s1_in_valid(s1_in_valid),
        .s1_in_start(s1_in_start),
        .s1_in_data(s1_in_data),
        .s1_block_index(s1_block_index),
        .s1_rep_data(s1_rep_data),
        .s2_rep_data(s2_rep_data)
    );

    assign front_busy = in_block | replay_busy;

endmodule

`default_nettype wire
