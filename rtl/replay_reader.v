`default_nettype none

// Plays the ring in order, 256 samples from each start, one sample per chain
// cycle. It fetches ahead into a two-word buffer in its own slot, only words
// that hold committed samples, and refetches a word that was fetched partial
// (the last word of a block) until the next block has completed it.
module replay_reader (
    input  wire        clk,
    input  wire        reset,
    input  wire        run,
    input  wire        slot,
    input  wire [9:0]  commit_word,
    input  wire [2:0]  commit_slot,
    input  wire [59:0] read_data,
    input  wire        start,
    output wire        request,
    output wire [8:0]  request_address,
    output reg         out_valid,
    output reg         out_start,
    output reg  [11:0] out_data,
    output wire        active,
    output reg         done
);

    // buffer
    reg [59:0] word0;
    reg [59:0] word1;
    reg [1:0]  count;
    reg [2:0]  index;
    reg        partial;

    // fetch position: count of the next word (modulo 1024) and of the newest
    // word held
    reg [9:0]  fetch_word;
    reg [9:0]  newest_word;

    // commit state at the fetch position, one cycle old
    reg        ahead_any;
    reg        ahead_word;
    reg        ahead_none_missing;
    reg        skipped;

    // fetch in flight
    reg        arrive;
    reg        flight_append;
    reg        flight_complete;

    // playing
    reg        playing;
    reg [7:0]  played;

    // play step
    wire emit = run & (start | playing);
    wire pop = emit & (index == 3'd4);

    wire       underrun = pop & (count == 2'd0);
    wire [1:0] count_left = (pop & (count != 2'd0)) ? count - 2'd1 : count;

    // A reader fetches no word beyond the commit position, so the commit
    // word is either ahead of the fetch word, equal to it, or one behind
    // (after a partial fetch), and equality tells them apart. Only an
    // underrun, in a block that misses its due cycle, takes the fetch word
    // further ahead; that block's data is lost anyway. The flags are
    // registered, so a fetch decision sees the commit position of the cycle
    // before its slot. That cycle is the write slot for reader A, so A sees a
    // word written just before its access.
    wire commit_at_fetch = commit_word == fetch_word;
    wire commit_at_newest = commit_word == newest_word;

    always @(posedge clk) begin
        ahead_word <= ~commit_at_fetch & ~commit_at_newest;
        ahead_any <= (~commit_at_fetch & ~commit_at_newest) | (commit_at_fetch & (commit_slot != 3'd0));
        ahead_none_missing <= ~commit_at_newest;
    end

    // fetch choice
    wire decide = slot & ~skipped;
    wire refetch = decide & partial;
    wire append = decide & ~partial & ahead_any & ~count_left[1] & ~underrun;

    assign request = refetch | append;
    assign request_address = refetch ? newest_word[8:0] : fetch_word[8:0];

    always @(posedge clk) begin
        if (reset) begin
            arrive <= 1'b0;
        end else begin
            arrive <= request;
        end
    end

    always @(posedge clk) begin
        if (request) begin
            flight_append <= append;
            flight_complete <= refetch ? ahead_none_missing : ahead_word;
        end
    end

    // An underrun consumes the word arriving in that cycle, or else the word
    // at the fetch position, so the fetch never falls behind the play
    // position and a starved block does not shift the blocks after it.
    wire skip_word = underrun & ~(arrive & flight_append);

    always @(posedge clk) begin
        if (reset) begin
            skipped <= 1'b0;
        end else begin
            skipped <= skip_word;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            fetch_word <= 10'd0;
            newest_word <= 10'd1023;
        end else if (append | skip_word) begin
            fetch_word <= fetch_word + 10'd1;
            newest_word <= fetch_word;
        end
    end

    // arrival
    wire append_kept = arrive & flight_append & ~underrun;
    wire refetch_kept = arrive & ~flight_append & (count_left != 2'd0);
    wire place_first = (append_kept & (count_left == 2'd0)) | (refetch_kept & (count_left == 2'd1));
    wire place_second = (append_kept & (count_left == 2'd1)) | (refetch_kept & (count_left == 2'd2));

    // buffer words
    always @(posedge clk) begin
        if (place_first) begin
            word0 <= read_data;
        end else if (pop) begin
            word0 <= word1;
        end
    end

    always @(posedge clk) begin
        if (place_second) begin
            word1 <= read_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            count <= 2'd0;
            partial <= 1'b0;
        end else begin
            count <= count_left + {1'b0, append_kept};
            if (append_kept | refetch_kept) begin
                partial <= ~flight_complete;
            end else if (pop & (count == 2'd1)) begin
                partial <= 1'b0;
            end
        end
    end

    // sample out
    reg [11:0] sample;

    always @(*) begin
        case (index)
            3'd0: sample = word0[11:0];
            3'd1: sample = word0[23:12];
            3'd2: sample = word0[35:24];
            3'd3: sample = word0[47:36];
            default: sample = word0[59:48];
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            index <= 3'd0;
        end else if (emit) begin
            index <= (index == 3'd4) ? 3'd0 : index + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (emit) begin
            out_data <= sample;
        end
    end

    // block framing
    always @(posedge clk) begin
        if (reset) begin
            playing <= 1'b0;
            played <= 8'd0;
            out_valid <= 1'b0;
            out_start <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= emit & ~start & (played == 8'd255);
            if (run) begin
                out_valid <= emit;
                out_start <= start;
            end
            if (emit) begin
                playing <= start | (played != 8'd255);
                played <= start ? 8'd1 : played + 8'd1;
            end
        end
    end

    assign active = playing;

endmodule

`default_nettype wire
