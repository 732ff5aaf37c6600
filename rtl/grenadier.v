`default_nettype none

// The two-stage derivative is built with GRENADIER_STAGES defined as 2.
`ifndef GRENADIER_STAGES
`define GRENADIER_STAGES 1
`endif

// Grenadier-SSBI top level: link front end and replay, one or two
// cancellation stages, the output stream and the register block. The core
// clock reaches the front, stage and back units through root clock gates;
// chain_control, the status counters and the reset synchronizers stay on the
// ungated clock. The stages sit as hardened blocks, stage 2 fed through two
// channel flops on its own gated clock.
module grenadier #(
    parameter STAGES = `GRENADIER_STAGES
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        ctrl_clk,
    input  wire        ctrl_rst_n,
    input  wire        lane0_strobe,
    input  wire [3:0]  lane0_data,
    input  wire        lane0_start,
    input  wire        lane1_strobe,
    input  wire [3:0]  lane1_data,
    input  wire        lane1_start,
    input  wire        lane2_strobe,
    input  wire [3:0]  lane2_data,
    input  wire        lane2_start,
    output wire [15:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready,
    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // resets
    wire core_rst_n_sync;
    wire ctrl_rst_n_sync;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_rst_n_sync)
    );

    reset_sync u_ctrl_reset_sync (
        .clk       (ctrl_clk),
        .rst_n_in  (ctrl_rst_n),
        .rst_n_out (ctrl_rst_n_sync)
    );

    // chain and gate control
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
    wire       lane_pending;
    wire       front_busy;
    wire       s1_in_start;
    wire       stage2_in_start;

    chain_control #(
        .STAGES (STAGES)
    ) u_chain_control (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n_sync),
        .fifo_level      (fifo_level),
        .output_busy     (output_busy),
        .lane_pending    (lane_pending),
        .front_busy      (front_busy),
        .stage1_in_start (s1_in_start),
        .stage2_in_start (stage2_in_start),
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

    // root clock gates
    wire core_clk_front;
    wire core_clk_stage1;
    wire core_clk_back;

    clock_gate u_gate_front (
        .CLK  (core_clk),
        .ENA  (front_enable),
        .SE   (scan_en),
        .GCLK (core_clk_front)
    );

    clock_gate u_gate_stage1 (
        .CLK  (core_clk),
        .ENA  (stage1_enable),
        .SE   (scan_en),
        .GCLK (core_clk_stage1)
    );

    // The back gate passes the first core edge of a reset even while its own
    // enable is still unknown after power-up, so that TVALID falls there.
    wire back_gate_enable = back_enable | ~core_rst_n_sync;

    clock_gate u_gate_back (
        .CLK  (core_clk),
        .ENA  (back_gate_enable),
        .SE   (scan_en),
        .GCLK (core_clk_back)
    );

    // configuration registers
    wire        cfg_enable;
    wire [7:0]  cfg_s1_band_lo;
    wire [7:0]  cfg_s1_band_hi;
    wire [15:0] cfg_s1_scale;
    wire [7:0]  cfg_s2_band_lo;
    wire [7:0]  cfg_s2_band_hi;
    wire [15:0] cfg_s2_scale;
    wire [5:0]  counter_clear;
    wire [9:0]  status;
    wire [15:0] blocks_accepted;
    wire [15:0] blocks_sent;
    wire [15:0] blocks_dropped;
    wire [15:0] blocks_bad;
    wire [15:0] framing_errors;
    wire [15:0] misalign_errors;

    axil_regs u_regs (
        .ctrl_clk        (ctrl_clk),
        .ctrl_rst_n      (ctrl_rst_n_sync),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .cfg_enable      (cfg_enable),
        .s1_band_lo      (cfg_s1_band_lo),
        .s1_band_hi      (cfg_s1_band_hi),
        .s1_scale        (cfg_s1_scale),
        .s2_band_lo      (cfg_s2_band_lo),
        .s2_band_hi      (cfg_s2_band_hi),
        .s2_scale        (cfg_s2_scale),
        .counter_clear   (counter_clear),
        .status          (status),
        .blocks_accepted (blocks_accepted),
        .blocks_sent     (blocks_sent),
        .blocks_dropped  (blocks_dropped),
        .blocks_bad      (blocks_bad),
        .framing_errors  (framing_errors),
        .misalign_errors (misalign_errors)
    );

    // link front end and replay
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
    wire [11:0] s1_in_data;
    wire [3:0]  s1_block_index;
    wire [11:0] s1_rep_data;
    wire [11:0] s2_rep_data;

    front_end #(
        .STAGES (STAGES)
    ) u_front_end (
        .core_clk_on    (core_clk),
        .core_clk_front (core_clk_front),
        .core_reset     (core_reset),
        .core_rst_n     (core_rst_n),
        .lane_strobe    ({lane2_strobe, lane1_strobe, lane0_strobe}),
        .lane_data      ({lane2_data, lane1_data, lane0_data}),
        .lane_start     ({lane2_start, lane1_start, lane0_start}),
        .cfg_enable     (cfg_enable),
        .chain_run      (chain_run),
        .lane_ready     (lane_ready),
        .lane_pending   (lane_pending),
        .front_busy     (front_busy),
        .ring_blocks    (ring_blocks),
        .accept         (accept),
        .accept_index   (accept_index),
        .mark_bad       (mark_bad),
        .mark_bad_index (mark_bad_index),
        .event_dropped  (event_dropped),
        .event_framing  (event_framing),
        .event_misalign (event_misalign),
        .event_bad      (event_bad),
        .s1_in_valid    (s1_in_valid),
        .s1_in_start    (s1_in_start),
        .s1_in_data     (s1_in_data),
        .s1_block_index (s1_block_index),
        .s1_rep_data    (s1_rep_data),
        .s2_rep_data    (s2_rep_data)
    );

    // block records
    wire [7:0]  s1_band_lo;
    wire [7:0]  s1_band_hi;
    wire [15:0] s1_scale;
    wire [3:0]  s2_block_index;
    wire [7:0]  s2_band_lo;
    wire [7:0]  s2_band_hi;
    wire [15:0] s2_scale;
    wire [3:0]  out_block_index;
    wire        out_block_bad;

    block_records #(
        .STAGES (STAGES)
    ) u_records (
        .clk            (core_clk_front),
        .reset          (core_reset),
        .accept         (accept),
        .accept_index   (accept_index),
        .mark_bad       (mark_bad),
        .mark_bad_index (mark_bad_index),
        .cfg_s1_band_lo (cfg_s1_band_lo),
        .cfg_s1_band_hi (cfg_s1_band_hi),
        .cfg_s1_scale   (cfg_s1_scale),
        .cfg_s2_band_lo (cfg_s2_band_lo),
        .cfg_s2_band_hi (cfg_s2_band_hi),
        .cfg_s2_scale   (cfg_s2_scale),
        .s1_index       (s1_block_index),
        .s1_band_lo     (s1_band_lo),
        .s1_band_hi     (s1_band_hi),
        .s1_scale       (s1_scale),
        .s2_index       (s2_block_index),
        .s2_band_lo     (s2_band_lo),
        .s2_band_hi     (s2_band_hi),
        .s2_scale       (s2_scale),
        .out_index      (out_block_index),
        .out_bad        (out_block_bad)
    );

    // stage 1
    wire        s1_out_valid;
    wire        s1_out_start;
    wire [15:0] s1_out_data;
    wire [15:0] s1_scan_out;

    grenadier_stage u_stage1 (
        .core_clk    (core_clk_stage1),
        .core_rst_n  (stage1_rst_n),
        .in_valid    (s1_in_valid),
        .in_start    (s1_in_start),
        .in_data     ({{4{s1_in_data[11]}}, s1_in_data}),
        .rep_data    (s1_rep_data),
        .cfg_band_lo (s1_band_lo),
        .cfg_band_hi (s1_band_hi),
        .cfg_scale   (s1_scale),
        .out_valid   (s1_out_valid),
        .out_start   (s1_out_start),
        .out_data    (s1_out_data),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (s1_scan_out)
    );

    // stage 2 and its channel
    wire        last_valid;
    wire        last_start;
    wire [15:0] last_data;

    generate
        if (STAGES == 2) begin : g_stage2
            wire core_clk_stage2;

            clock_gate u_gate_stage2 (
                .CLK  (core_clk),
                .ENA  (stage2_enable),
                .SE   (scan_en),
                .GCLK (core_clk_stage2)
            );

            // channel flops, two on every stage 2 input
            reg        channel1_valid;
            reg        channel1_start;
            reg [15:0] channel1_data;
            reg [11:0] channel1_replay;
            reg        channel2_valid;
            reg        channel2_start;
            reg [15:0] channel2_data;
            reg [11:0] channel2_replay;
            reg [3:0]  channel2_index;

            // The first block after reset gets index 0.
            always @(posedge core_clk_stage2) begin
                if (core_reset) begin
                    channel1_valid <= 1'b0;
                    channel1_start <= 1'b0;
                    channel2_valid <= 1'b0;
                    channel2_start <= 1'b0;
                    channel2_index <= 4'd15;
                end else begin
                    channel1_valid <= s1_out_valid;
                    channel1_start <= s1_out_start;
                    channel2_valid <= channel1_valid;
                    channel2_start <= channel1_start;
                    if (channel1_start) begin
                        channel2_index <= channel2_index + 4'd1;
                    end
                end
            end

            always @(posedge core_clk_stage2) begin
                channel1_data <= s1_out_data;
                channel1_replay <= s2_rep_data;
                channel2_data <= channel1_data;
                channel2_replay <= channel1_replay;
            end

            assign stage2_in_start = channel2_start;
            assign s2_block_index = channel2_index;

            wire [15:0] s2_scan_out;

            grenadier_stage u_stage2 (
                .core_clk    (core_clk_stage2),
                .core_rst_n  (stage2_rst_n),
                .in_valid    (channel2_valid),
                .in_start    (channel2_start),
                .in_data     (channel2_data),
                .rep_data    (channel2_replay),
                .cfg_band_lo (s2_band_lo),
                .cfg_band_hi (s2_band_hi),
                .cfg_scale   (s2_scale),
                .out_valid   (last_valid),
                .out_start   (last_start),
                .out_data    (last_data),
                .scan_en     (scan_en),
                .scan_in     (s1_scan_out),
                .scan_out    (s2_scan_out)
            );

            assign scan_out = s2_scan_out;
        end else begin : g_stage1_only
            assign stage2_in_start = 1'b0;
            assign s2_block_index = 4'd0;
            assign last_valid = s1_out_valid;
            assign last_start = s1_out_start;
            assign last_data = s1_out_data;
            assign scan_out = s1_scan_out;
        end
    endgenerate

    // output stream
    output_stream u_output (
        .clk           (core_clk_back),
        .reset         (core_reset),
        .stream_reset  (~core_rst_n_sync),
        .chain_run     (chain_run),
        .in_valid      (last_valid),
        .in_start      (last_start),
        .in_data       (last_data),
        .block_index   (out_block_index),
        .block_bad     (out_block_bad),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .fifo_level    (fifo_level),
        .busy          (output_busy)
    );

    // status and event counters
    core_status u_status (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .lane_ready      (lane_ready),
        .chain_run       (chain_run),
        .ring_blocks     (ring_blocks),
        .stage1_active   (stage1_active),
        .stage2_active   (stage2_active),
        .front_tick      (front_tick),
        .event_accepted  (accept),
        .event_dropped   (event_dropped),
        .event_bad       (event_bad),
        .event_framing   (event_framing),
        .event_misalign  (event_misalign),
        .stream_tvalid   (m_axis_tvalid),
        .stream_tready   (m_axis_tready),
        .stream_tlast    (m_axis_tlast),
        .counter_clear   (counter_clear),
        .status          (status),
        .blocks_accepted (blocks_accepted),
        .blocks_sent     (blocks_sent),
        .blocks_dropped  (blocks_dropped),
        .blocks_bad      (blocks_bad),
        .framing_errors  (framing_errors),
        .misalign_errors (misalign_errors)
    );

endmodule

`default_nettype wire
