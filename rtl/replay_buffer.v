`default_nettype none

// Replay ring of 2,560 samples in two single-port memories, shared by one
// writer and three readers on a fixed four-cycle schedule (slot 0 writer,
// slots 1 to 3 readers A, B and C). Reader A plays each accepted block to
// stage 1's input, and readers B and C play it again exactly 551 and 1,108
// chain cycles after A started it. A block leaves the ring when the last
// reader (C with two stages, B with one) has played its last sample.
module replay_buffer #(
    parameter STAGES = 2
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        chain_run,
    input  wire        take_valid,
    input  wire        take_first,
    input  wire        take_last,
    input  wire [11:0] take_data,
    input  wire        skip,
    input  wire        accept,
    output wire        room,
    output wire [3:0]  ring_blocks,
    output wire        busy,
    output wire        s1_in_valid,
    output wire        s1_in_start,
    output wire [11:0] s1_in_data,
    output reg  [3:0]  s1_block_index,
    output wire [11:0] s1_rep_data,
    output wire [11:0] s2_rep_data
);

    // Reader A starts a block this many cycles after its acceptance. Sample n
    // of a block that is still within its due cycle is taken by accept + n + 8,
    // and the word holding it can reach A's buffer 12 cycles after that (four
    // more samples, the write slot, A's slot and the read). Starting at 20
    // would just do; 22 leaves two cycles of margin.
    localparam [4:0] START_DELAY = 5'd22;

    // Reader offsets in chain cycles. B and C are armed one chain cycle
    // ahead, so the queues hold the start time less one.
    localparam [10:0] REPLAY_OFFSET = 11'd551;
    localparam [10:0] STAGE_OFFSET = 11'd557;

    // memory schedule
    reg [1:0] slot;

    always @(posedge clk) begin
        if (reset) begin
            slot <= 2'd0;
        end else begin
            slot <= slot + 2'd1;
        end
    end

    // writer
    wire        write_now;
    wire [8:0]  write_address;
    wire [59:0] write_data;
    wire [9:0]  commit_word;
    wire [2:0]  commit_slot;

    replay_writer u_writer (
        .clk(clk),
        .reset(reset),
        .take_valid(take_valid),
        .take_first(take_first),
        .take_last(take_last),
        .take_data(take_data),
        .skip(skip),
        .write_slot(slot == 2'd0),
        .write_now(write_now),
        .write_address(write_address),
        .write_data(write_data),
        .commit_word(commit_word),
        .commit_slot(commit_slot)
    );

    // readers
    wire [59:0] read_data;
    wire        start_a;
    wire        start_b;
    wire        start_c;
    wire        request_a;
    wire        request_b;
    wire        request_c;
    wire [8:0]  address_a;
    wire [8:0]  address_b;
    wire [8:0]  address_c;
    wire        active_a;
    wire        done_b;
    wire        done_c;
    wire        done_last;

    replay_reader u_reader_a (
        .clk(clk),
        .reset(reset),
        .run(chain_run),
        .slot(slot == 2'd1),
        .commit_word(commit_word),
        .commit_slot(commit_slot),
        .read_data(read_data),
        .start(start_a),
        .request(request_a),
        .request_address(address_a),
        .out_valid(s1_in_valid),
        .out_start(s1_in_start),
        .out_data(s1_in_data),
        .active(active_a),
        .done()
    );

    replay_reader u_reader_b (
        .clk(clk),
        .reset(reset),
        .run(chain_run),
        .slot(slot == 2'd2),
        .commit_word(commit_word),
        .commit_slot(commit_slot),
        .read_data(read_data),
        .start(start_b),
        .request(request_b),
        .request_address(address_b),
        .out_valid(),
        .out_start(),
        .out_data(s1_rep_data),
        .active(),
        .done(done_b)
    );

    // reader C only with a second stage; its slot stays idle otherwise
    generate
        if (STAGES == 2) begin : g_reader_c
            replay_reader u_reader_c (
                .clk(clk),
                .reset(reset),
                .run(chain_run),
                .slot(slot == 2'd3),
                .commit_word(commit_word),
                .commit_slot(commit_slot),
                .read_data(read_data),
                .start(start_c),
                .request(request_c),
                .request_address(address_c),
                .out_valid(),
                .out_start(),
                .out_data(s2_rep_data),
                .active(),
                .done(done_c)
            );

            assign done_last = done_c;
        end else begin : g_one_stage
            assign request_c = 1'b0;
            assign address_c = 9'd0;
            assign s2_rep_data = 12'd0;
            assign done_c = 1'b0;
            assign done_last = done_b;
        end
    endgenerate

    // memory access of this cycle
    reg        access;
    reg [8:0]  access_address;

    always @(*) begin
        case (slot)
            2'd0: begin
                access = write_now;
                access_address = write_address;
            end
            2'd1: begin
                access = request_a;
                access_address = address_a;
            end
            2'd2: begin
                access = request_b;
                access_address = address_b;
            end
            default: begin
                access = request_c;
                access_address = address_c;
            end
        endcase
    end

    // two banks, word address bit 8 selects
    wire [59:0] read_data_low;
    wire [59:0] read_data_high;
    reg         read_bank;

    ram_sp256x64 u_bank0 (
        .clk(clk),
        .enable(access & ~access_address[8]),
        .write_enable(write_now),
        .address(access_address[7:0]),
        .write_data(write_data),
        .read_data(read_data_low)
    );

    ram_sp256x64 u_bank1 (
        .clk(clk),
        .enable(access & access_address[8]),
        .write_enable(write_now),
        .address(access_address[7:0]),
        .write_data(write_data),
        .read_data(read_data_high)
    );

    always @(posedge clk) begin
        read_bank <= access_address[8];
    end

    assign read_data = read_bank ? read_data_high : read_data_low;

    // blocks in the ring
    reg [3:0] accepted_count;
    reg [3:0] started_count;
    reg [3:0] finished_count;
    reg [4:0] accept_age;

    always @(posedge clk) begin
        if (reset) begin
            accepted_count <= 4'd0;
            started_count <= 4'd0;
            finished_count <= 4'd0;
        end else begin
            accepted_count <= accepted_count + {3'd0, accept};
            started_count <= started_count + {3'd0, start_a};
            finished_count <= finished_count + {3'd0, done_last};
        end
    end

    // The accept pulse comes one cycle after the acceptance, so the age
    // restarts at 2 to count cycles from the acceptance itself.
    always @(posedge clk) begin
        if (reset) begin
            accept_age <= 5'd31;
        end else if (accept) begin
            accept_age <= 5'd2;
        end else if (accept_age != 5'd31) begin
            accept_age <= accept_age + 5'd1;
        end
    end

    assign ring_blocks = accepted_count - finished_count;
    assign room = ring_blocks != 4'd10;
    assign busy = ring_blocks != 4'd0;

    // reader A start, decided a cycle ahead
    wire [3:0] waiting_a = accepted_count - started_count;
    wire       oldest_ready = (waiting_a != 4'd1) | (accept_age >= START_DELAY - 5'd1);
    reg        ready_a;

    always @(posedge clk) begin
        if (reset) begin
            ready_a <= 1'b0;
        end else begin
            ready_a <= (waiting_a != 4'd0) & oldest_ready & ~start_a;
        end
    end

    assign start_a = chain_run & ~active_a & ready_a;

    always @(posedge clk) begin
        if (reset) begin
            s1_block_index <= 4'd0;
        end else if (start_a) begin
            s1_block_index <= started_count;
        end
    end

    // readers B and C follow A by fixed chain-cycle offsets
    reg [10:0] chain_time;

    always @(posedge clk) begin
        if (reset) begin
            chain_time <= 11'd0;
        end else if (chain_run) begin
            chain_time <= chain_time + 11'd1;
        end
    end

    wire        queued_b;
    wire        queued_c;
    wire [10:0] time_b;
    wire [10:0] time_c;
    reg         armed_b;
    wire        armed_c;

    wire due_b = chain_run & queued_b & (time_b == chain_time);
    wire due_c = chain_run & queued_c & (time_c == chain_time);

    replay_start_queue u_queue_b (
        .clk(clk),
        .reset(reset),
        .push(start_a),
        .push_time(chain_time + REPLAY_OFFSET - 11'd1),
        .pop(due_b),
        .head_valid(queued_b),
        .head_time(time_b)
    );

    always @(posedge clk) begin
        if (reset) begin
            armed_b <= 1'b0;
        end else begin
            armed_b <= due_b | (armed_b & ~chain_run);
        end
    end

    generate
        if (STAGES == 2) begin : g_queue_c
            replay_start_queue u_queue_c (
                .clk(clk),
                .reset(reset),
                .push(start_b),
                .push_time(chain_time + STAGE_OFFSET - 11'd1),
                .pop(due_c),
                .head_valid(queued_c),
                .head_time(time_c)
            );

            reg armed;

            always @(posedge clk) begin
                if (reset) begin
                    armed <= 1'b0;
                end else begin
                    armed <= due_c | (armed & ~chain_run);
                end
            end

            assign armed_c = armed;
        end else begin : g_no_queue_c
            assign queued_c = 1'b0;
            assign time_c = 11'd0;
            assign armed_c = 1'b0;
        end
    endgenerate

    assign start_b = chain_run & armed_b;
    assign start_c = chain_run & armed_c;

endmodule

`default_nettype wire
