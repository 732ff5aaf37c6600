`default_nettype none

// Status bits and event counters on the ungated core clock. Front unit
// pulses come from the gated front clock, so each is taken only in a cycle
// that follows a front clock edge, and a pulse held while that gate is closed
// is counted once. A counter clear from the register block wins over an
// event that reaches the counter in the same cycle.
module core_status (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire [2:0]  lane_ready,
    input  wire        chain_run,
    input  wire [3:0]  ring_blocks,
    input  wire        stage1_active,
    input  wire        stage2_active,
    input  wire        front_tick,
    input  wire        event_accepted,
    input  wire        event_dropped,
    input  wire        event_bad,
    input  wire        event_framing,
    input  wire        event_misalign,
    input  wire        stream_tvalid,
    input  wire        stream_tready,
    input  wire        stream_tlast,
    input  wire [5:0]  counter_clear,
    output reg  [9:0]  status,
    output reg  [15:0] blocks_accepted,
    output reg  [15:0] blocks_sent,
    output reg  [15:0] blocks_dropped,
    output reg  [15:0] blocks_bad,
    output reg  [15:0] framing_errors,
    output reg  [15:0] misalign_errors
);

    // status bits
    always @(posedge core_clk) begin
        if (core_reset) begin
            status <= 10'd0;
        end else begin
            status <= {stage2_active, stage1_active, ring_blocks, chain_run, lane_ready};
        end
    end

    // registered events, in counter order
    reg [5:0] event_seen;

    always @(posedge core_clk) begin
        if (core_reset) begin
            event_seen <= 6'd0;
        end else begin
            event_seen[0] <= event_accepted & front_tick;
            event_seen[1] <= stream_tvalid & stream_tready & stream_tlast;
            event_seen[2] <= event_dropped & front_tick;
            event_seen[3] <= event_bad & front_tick;
            event_seen[4] <= event_framing & front_tick;
            event_seen[5] <= event_misalign & front_tick;
        end
    end

    // counters
    always @(posedge core_clk) begin
        if (core_reset | counter_clear[0]) begin
            blocks_accepted <= 16'd0;
        end else if (event_seen[0]) begin
            blocks_accepted <= blocks_accepted + 16'd1;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset | counter_clear[1]) begin
            blocks_sent <= 16'd0;
        end else if (event_seen[1]) begin
            blocks_sent <= blocks_sent + 16'd1;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset | counter_clear[2]) begin
            blocks_dropped <= 16'd0;
        end else if (event_seen[2]) begin
            blocks_dropped <= blocks_dropped + 16'd1;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset | counter_clear[3]) begin
            blocks_bad <= 16'd0;
        end else if (event_seen[3]) begin
            blocks_bad <= blocks_bad + 16'd1;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset | counter_clear[4]) begin
            framing_errors <= 16'd0;
        end else if (event_seen[4]) begin
            framing_errors <= framing_errors + 16'd1;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset | counter_clear[5]) begin
            misalign_errors <= 16'd0;
        end else if (event_seen[5]) begin
            misalign_errors <= misalign_errors + 16'd1;
        end
    end

endmodule

`default_nettype wire
