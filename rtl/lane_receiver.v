`default_nettype none

// One link lane: DDR capture at the pins, the lane FIFO into the core clock
// and its nibble read side. The rise and fall nibbles of one strobe cycle
// enter the FIFO as a pair on the next rising edge and leave it one per core
// cycle, rise nibble first. The read side stays in reset until the lane's own
// reset synchronizer is seen released in the core domain, so both pointers
// leave reset together even when the strobe was stopped during the core reset.
module lane_receiver (
    input  wire       strobe,
    input  wire [3:0] data,
    input  wire       start,
    input  wire       core_rst_n,
    input  wire       clk_on,
    input  wire       clk_front,
    input  wire       core_reset,
    input  wire       pop_one,
    input  wire       pop_pair,
    output wire       ready,
    output wire       pending,
    output wire       head_valid,
    output wire       head_start,
    output wire [3:0] head_data,
    output wire       head_pair_idle,
    output wire       marker_seen
);

    // pin capture, one flop per edge
    reg [4:0] rise_sample;
    reg [4:0] fall_sample;

    always @(posedge strobe) begin
        rise_sample <= {start, data};
    end

    always @(negedge strobe) begin
        fall_sample <= {start, data};
    end

    // lane reset on the strobe
    wire lane_rst_n;

    reset_sync u_reset_sync (
        .clk(strobe),
        .rst_n_in(core_rst_n),
        .rst_n_out(lane_rst_n)
    );

    // storage and write pointer
    wire [3:0] write_gray;
    wire [2:0] read_address;
    wire [9:0] head_entry;
    wire [7:0] rise_starts;
    wire [7:0] fall_starts;

    lane_fifo u_fifo (
        .strobe(strobe),
        .reset_n(lane_rst_n),
        .write_data({fall_sample, rise_sample}),
        .write_pointer_gray(write_gray),
        .read_address(read_address),
        .read_data(head_entry),
        .rise_starts(rise_starts),
        .fall_starts(fall_starts)
    );

    // synchronizers in the always-on group
    wire [3:0] write_gray_sync;
    wire       lane_alive;

    cdc_sync #(
        .WIDTH(4)
    ) u_write_pointer_sync (
        .clk(clk_on),
        .d(write_gray),
        .q(write_gray_sync)
    );

    cdc_sync #(
        .WIDTH(1)
    ) u_lane_reset_sync (
        .clk(clk_on),
        .d(lane_rst_n),
        .q(lane_alive)
    );

    // always-on write pointer, readiness and activity
    reg  [3:0] write_pointer;
    reg        ready_on;
    reg        pending_on;
    reg  [3:0] read_pointer;
    reg        read_phase;
    reg        read_ready;

    wire [3:0] write_binary;

    assign write_binary[3] = write_gray_sync[3];
    assign write_binary[2] = write_binary[3] ^ write_gray_sync[2];
    assign write_binary[1] = write_binary[2] ^ write_gray_sync[1];
    assign write_binary[0] = write_binary[1] ^ write_gray_sync[0];

    wire fifo_filled = write_pointer != read_pointer;

    // A lane that is not alive is never pending, so a stopped strobe leaves
    // no unknown pointer in the front gate enable.
    always @(posedge clk_on) begin
        write_pointer <= write_binary;
        ready_on <= lane_alive & ~core_reset;
        pending_on <= ~core_reset & ((lane_alive & fifo_filled) | (ready_on ^ read_ready));
    end

    // read side
    always @(posedge clk_front) begin
        if (core_reset) begin
            read_ready <= 1'b0;
        end else begin
            read_ready <= ready_on;
        end
    end

    // While the lane is in reset both pointers sit at zero. Once it is alive,
    // a core reset still in progress discards what the lane has written.
    always @(posedge clk_front) begin
        if (~lane_alive) begin
            read_pointer <= 4'd0;
            read_phase <= 1'b0;
        end else if (core_reset) begin
            read_pointer <= write_pointer;
            read_phase <= 1'b0;
        end else if (pop_pair) begin
            read_pointer <= read_pointer + 4'd1;
        end else if (pop_one) begin
            if (read_phase) begin
                read_pointer <= read_pointer + 4'd1;
            end
            read_phase <= ~read_phase;
        end
    end

    assign read_address = read_pointer[2:0];

    // head nibble
    assign head_valid = read_ready & fifo_filled;
    assign head_start = read_phase ? head_entry[9] : head_entry[4];
    assign head_data = read_phase ? head_entry[8:5] : head_entry[3:0];
    assign head_pair_idle = ~read_phase & ~head_entry[9] & ~head_entry[4];

    // markers in the readable entries
    // A marker counts from the cycle its entry becomes readable, however many
    // nibbles wait ahead of it. A marker in the fall nibble counts one cycle
    // later, when it would reach an empty head, so both nibbles keep their bit
    // time. Only entries behind the synchronized write pointer are looked at.
    wire [7:0] from_read = 8'hFF << read_address;
    wire [7:0] below_write = ~(8'hFF << write_pointer[2:0]);
    wire       same_lap = read_pointer[3] == write_pointer[3];
    wire [7:0] readable = same_lap ? (from_read & below_write) : (from_read | below_write);
    wire [7:0] rise_taken = {7'd0, read_phase} << read_address;

    wire rise_marker = |(readable & rise_starts & ~rise_taken);
    wire fall_marker = |(readable & fall_starts);
    reg  fall_marker_before;

    always @(posedge clk_front) begin
        if (core_reset) begin
            fall_marker_before <= 1'b0;
        end else begin
            fall_marker_before <= fall_marker;
        end
    end

    assign marker_seen = read_ready & (rise_marker | (fall_marker & fall_marker_before));

    assign ready = ready_on;
    assign pending = pending_on;

endmodule

`default_nettype wire
