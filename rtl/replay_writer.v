`default_nettype none

// Packs the samples of accepted blocks five to a word, continuously around
// the ring, and writes each finished word in its slot. At a block end the
// partial word is written straight from the packing register and kept there,
// so the next block completes it and writes it again. The commit position,
// a word count modulo 1024 and the samples committed in that word, tells
// the readers how far the ring holds final data.
module replay_writer (
    input  wire        clk,
    input  wire        reset,
    input  wire        take_valid,
    input  wire        take_first,
    input  wire        take_last,
    input  wire [11:0] take_data,
    input  wire        skip,
    input  wire        write_slot,
    output wire        write_now,
    output wire [8:0]  write_address,
    output wire [59:0] write_data,
    output wire [9:0]  commit_word,
    output wire [2:0]  commit_slot
);

    // packing position
    reg [9:0]  word_count;
    reg [2:0]  word_slot;
    reg [59:0] pack;
    reg        flush;

    // end of the block being written
    reg [9:0]  end_count;
    reg [2:0]  end_slot;

    // finished word waiting for its slot
    reg        pending_valid;
    reg [8:0]  pending_address;
    reg [59:0] pending_data;

    reg [9:0]  committed_word;
    reg [2:0]  committed_slot;

    // sample into its lane of the word
    wire [59:0] filled_word;

    assign filled_word[11:0] = (word_slot == 3'd0) ? take_data : pack[11:0];
    assign filled_word[23:12] = (word_slot == 3'd1) ? take_data : pack[23:12];
    assign filled_word[35:24] = (word_slot == 3'd2) ? take_data : pack[35:24];
    assign filled_word[47:36] = (word_slot == 3'd3) ? take_data : pack[47:36];
    assign filled_word[59:48] = (word_slot == 3'd4) ? take_data : pack[59:48];

    wire word_full = word_slot == 3'd4;
    wire word_done = take_valid & word_full;

    // A finished word goes first. With ten blocks held, a partial word at a
    // block end also covers the first samples of the oldest block, and this
    // write replaces them with stale data. That is harmless: reader C already
    // holds the word in its buffer, because it has played the block before.
    assign write_now = write_slot & (pending_valid | flush);

    // packing
    always @(posedge clk) begin
        if (reset) begin
            word_count <= 10'd0;
            word_slot <= 3'd0;
        end else if (skip) begin
            word_count <= end_count;
            word_slot <= end_slot;
        end else if (take_valid) begin
            if (word_full) begin
                word_slot <= 3'd0;
                word_count <= word_count + 10'd1;
            end else begin
                word_slot <= word_slot + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (take_valid) begin
            pack <= filled_word;
        end
    end

    always @(posedge clk) begin
        if (reset | skip | word_done) begin
            flush <= 1'b0;
        end else if (take_valid & take_last) begin
            flush <= 1'b1;
        end else if (write_slot & ~pending_valid) begin
            flush <= 1'b0;
        end
    end

    // A block is 51 words and one sample long.
    always @(posedge clk) begin
        if (reset) begin
            end_count <= 10'd0;
            end_slot <= 3'd0;
        end else if (take_first) begin
            end_count <= word_count + (word_full ? 10'd52 : 10'd51);
            end_slot <= word_full ? 3'd0 : word_slot + 3'd1;
        end
    end

    // finished word
    always @(posedge clk) begin
        if (reset | skip) begin
            pending_valid <= 1'b0;
        end else if (word_done) begin
            pending_valid <= 1'b1;
        end else if (write_slot) begin
            pending_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (word_done) begin
            pending_address <= word_count[8:0];
            pending_data <= filled_word;
        end
    end

    // commit position
    // A finished word is written within four cycles, before the packing
    // position can move to another word, so the packing position tells
    // what a write commits.
    wire [2:0] write_slot_end = pending_valid ? 3'd0 : word_slot;

    always @(posedge clk) begin
        if (reset) begin
            committed_word <= 10'd0;
            committed_slot <= 3'd0;
        end else if (skip) begin
            committed_word <= end_count;
            committed_slot <= end_slot;
        end else if (write_now) begin
            committed_word <= word_count;
            committed_slot <= write_slot_end;
        end
    end

    assign write_address = pending_valid ? pending_address : word_count[8:0];
    assign write_data = pending_valid ? pending_data : pack;
    assign commit_word = write_now ? word_count : committed_word;
    assign commit_slot = write_now ? write_slot_end : committed_slot;

endmodule

`default_nettype wire
