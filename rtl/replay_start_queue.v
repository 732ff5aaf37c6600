`default_nettype none

// Start times, in chain cycles, of up to three blocks waiting for a reader
module replay_start_queue (
    input  wire        clk,
    input  wire        reset,
    input  wire        push,
    input  wire [10:0] push_time,
    input  wire        pop,
    output wire        head_valid,
    output wire [10:0] head_time
);

    reg [10:0] entry0;
    reg [10:0] entry1;
    reg [10:0] entry2;
    reg [1:0]  count;

    wire [1:0] count_left = pop ? count - 2'd1 : count;

    always @(posedge clk) begin
        if (reset) begin
            count <= 2'd0;
        end else begin
            count <= count_left + {1'b0, push};
        end
    end

    always @(posedge clk) begin
        if (push & (count_left == 2'd0)) begin
            entry0 <= push_time;
        end else if (pop) begin
            entry0 <= entry1;
        end
    end

    always @(posedge clk) begin
        if (push & (count_left == 2'd1)) begin
            entry1 <= push_time;
        end else if (pop) begin
            entry1 <= entry2;
        end
    end

    always @(posedge clk) begin
        if (push & (count_left == 2'd2)) begin
            entry2 <= push_time;
        end
    end

    assign head_valid = count != 2'd0;
    assign head_time = entry0;

endmodule

`default_nettype wire
