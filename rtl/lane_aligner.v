`default_nettype none

// Block framing across the three lanes. In idle, nibbles without a marker
// are drained (a whole pair at once when neither half is a marker), and a
// block begins when all three heads show the marker. The marker wait is timed
// from the cycle each marker is seen anywhere in its lane FIFO, so nibbles
// still queued ahead of it do not count, and a marker that waited too long is
// dropped when it reaches the head. Inside a block a sample is taken in every
// cycle where all three lanes have a nibble, until 256 samples are taken or
// the due cycle passes.
module lane_aligner (
    input  wire        clk,
    input  wire        reset,
    input  wire [2:0]  head_valid,
    input  wire [2:0]  head_start,
    input  wire [11:0] head_data,
    input  wire [2:0]  head_pair_idle,
    input  wire [2:0]  marker_seen,
    input  wire        enable,
    input  wire        room,
    output wire [2:0]  pop_one,
    output wire [2:0]  pop_pair,
    output wire        in_block,
    output reg         take_valid,
    output reg         take_first,
    output reg         take_last,
    output reg  [11:0] take_data,
    output reg         skip,
    output reg         accept,
    output reg  [3:0]  accept_index,
    output reg         mark_bad,
    output reg  [3:0]  mark_bad_index,
    output reg         event_dropped,
    output reg         event_framing,
    output reg         event_misalign
);

    // Sample 255 is due by cycle accept + 255 + 8.
    localparam [8:0] DUE_CYCLE = 9'd263;
    localparam [2:0] WAIT_LIMIT = 3'd4;

    reg       block_active;
    reg       block_write;
    reg       block_bad;
    reg [7:0] sample_count;
    reg [8:0] elapsed;
    reg [2:0] wait_count;
    reg [2:0] discard;
    reg [3:0] next_index;
    reg [3:0] block_index;

    // head classes
    wire [2:0] marker = head_valid & head_start;
    wire [2:0] plain = head_valid & ~head_start;
    wire       all_valid = &head_valid;
    wire       all_marker = &marker;
    wire       any_start = |head_start;

    // idle decisions
    wire       idle = ~block_active;
    wire [2:0] counted = marker_seen & ~discard;
    wire       partial = idle & (|counted) & ~(&counted);
    wire       block_begin = idle & all_marker & ~(|discard);
    wire       misalign = partial & (wait_count == WAIT_LIMIT) & ~block_begin;
    wire [2:0] drain = idle ? plain : 3'b000;
    wire       accept_now = block_begin & enable & room;
    wire       drop_now = block_begin & enable & ~room;

    // block decisions
    wire take = block_active & all_valid;
    wire final_sample = take & (sample_count == 8'd255);
    wire early_marker = take & any_start;
    wire overdue = block_active & (elapsed == DUE_CYCLE) & ~final_sample;
    wire first_bad = block_write & ~block_bad & (early_marker | overdue);

    // pops
    wire [2:0] pop_all = (block_begin | take) ? 3'b111 : 3'b000;
    wire [2:0] pop_markers = marker & discard;

    assign pop_pair = drain & head_pair_idle;
    assign pop_one = (drain & ~head_pair_idle) | pop_markers | pop_all;
    assign in_block = block_active;

    // block state
    always @(posedge clk) begin
        if (reset) begin
            block_active <= 1'b0;
            block_write <= 1'b0;
            block_bad <= 1'b0;
            sample_count <= 8'd0;
            elapsed <= 9'd0;
        end else if (block_begin) begin
            block_active <= 1'b1;
            block_write <= accept_now;
            block_bad <= 1'b0;
            sample_count <= 8'd1;
            elapsed <= 9'd1;
        end else if (block_active) begin
            block_active <= ~final_sample & ~overdue;
            block_bad <= block_bad | first_bad;
            elapsed <= elapsed + 9'd1;
            if (take) begin
                sample_count <= sample_count + 8'd1;
            end
        end
    end

    // marker wait
    always @(posedge clk) begin
        if (reset | ~partial | misalign) begin
            wait_count <= 3'd0;
        end else begin
            wait_count <= wait_count + 3'd1;
        end
    end

    // lanes whose marker timed out
    // A mark also goes once its lane shows no marker, so that a marker lost
    // to a FIFO overrun cannot hold off every later block.
    wire [2:0] timed_out = misalign ? counted : 3'b000;

    always @(posedge clk) begin
        if (reset) begin
            discard <= 3'b000;
        end else begin
            discard <= (discard & marker_seen & ~pop_markers) | timed_out;
        end
    end

    // block numbers
    always @(posedge clk) begin
        if (reset) begin
            next_index <= 4'd0;
            block_index <= 4'd0;
        end else if (accept_now) begin
            next_index <= next_index + 4'd1;
            block_index <= next_index;
        end
    end

    // samples to the replay writer
    always @(posedge clk) begin
        if (reset) begin
            take_valid <= 1'b0;
            take_first <= 1'b0;
            take_last <= 1'b0;
            skip <= 1'b0;
        end else begin
            take_valid <= accept_now | (take & block_write);
            take_first <= accept_now;
            take_last <= final_sample & block_write;
            skip <= overdue & block_write;
        end
    end

    always @(posedge clk) begin
        take_data <= head_data;
    end

    // records and events
    always @(posedge clk) begin
        if (reset) begin
            accept <= 1'b0;
            accept_index <= 4'd0;
            mark_bad <= 1'b0;
            mark_bad_index <= 4'd0;
            event_dropped <= 1'b0;
            event_framing <= 1'b0;
            event_misalign <= 1'b0;
        end else begin
            accept <= accept_now;
            accept_index <= next_index;
            mark_bad <= first_bad;
            mark_bad_index <= block_index;
            event_dropped <= drop_now;
            event_framing <= early_marker;
            event_misalign <= misalign;
        end
    end

endmodule

`default_nettype wire
