`default_nettype none

// Output unit on the back clock. The input side takes the last stage's
// samples in chain cycles, counts them from out_start, and pushes samples
// 32 to 223 of every block without a bad mark into an 8-entry skid FIFO.
// The FIFO drains into the AXI4-Stream output register, which marks sample
// 223 with TLAST. The FIFO level goes back to chain_control, which stops the
// chain before the FIFO can overflow.
module output_stream (
    input  wire        clk,
    input  wire        reset,
    input  wire        stream_reset,
    input  wire        chain_run,
    input  wire        in_valid,
    input  wire        in_start,
    input  wire [15:0] in_data,
    output reg  [3:0]  block_index,
    input  wire        block_bad,
    output reg  [15:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    output reg         m_axis_tlast,
    input  wire        m_axis_tready,
    output reg  [3:0]  fifo_level,
    output wire        busy
);

    // input register, a stage of the chain
    reg        sample_valid;
    reg        sample_start;
    reg [15:0] sample_data;
    reg [7:0]  position;
    reg        keep_block;

    // The first block after reset gets index 0.
    always @(posedge clk) begin
        if (reset) begin
            sample_valid <= 1'b0;
            sample_start <= 1'b0;
            position <= 8'd0;
            block_index <= 4'd15;
            keep_block <= 1'b0;
        end else if (chain_run) begin
            sample_valid <= in_valid;
            sample_start <= in_valid & in_start;
            if (in_valid & in_start) begin
                position <= 8'd0;
                block_index <= block_index + 4'd1;
            end else if (in_valid) begin
                position <= position + 8'd1;
            end
            if (sample_start) begin
                keep_block <= ~block_bad;
            end
        end
    end

    always @(posedge clk) begin
        if (chain_run) begin
            sample_data <= in_data;
        end
    end

    // kept samples 32 to 223
    wire in_window = (position[7:5] != 3'd0) & (position[7:5] != 3'd7);
    wire last_sample = position == 8'd223;
    wire push = chain_run & sample_valid & keep_block & in_window;

    // skid FIFO
    reg [16:0] fifo_word [0:7];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;

    wire fifo_filled = fifo_level != 4'd0;
    wire pop = fifo_filled & (~m_axis_tvalid | m_axis_tready);

    always @(posedge clk) begin
        if (push) begin
            fifo_word[write_pointer] <= {last_sample, sample_data};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fifo_level <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            if (push & ~pop) begin
                fifo_level <= fifo_level + 4'd1;
            end else if (pop & ~push) begin
                fifo_level <= fifo_level - 4'd1;
            end
        end
    end

    // stream output register
    // It also takes the reset straight from the synchronizer, since the
    // registered core reset arrives one edge late and TVALID must fall at the
    // first core edge of a reset.
    wire [16:0] head = fifo_word[read_pointer];

    always @(posedge clk) begin
        if (reset | stream_reset) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
            m_axis_tdata <= 16'd0;
        end else if (pop) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tlast <= head[16];
            m_axis_tdata <= head[15:0];
        end else if (m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
        end
    end

    assign busy = sample_valid | fifo_filled | m_axis_tvalid;

endmodule

`default_nettype wire
