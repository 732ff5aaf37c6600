`default_nettype none

// Chain enable, root clock gate enables and the core reset stretch, all on
// the ungated core clock. chain_run follows the output FIFO level and stops
// the readers, both stages and the output unit's input side together. Each
// unit's gate is open while that unit has work and, for the stages, while the
// chain runs. Every gate is forced open while the core reset is asserted and
// for a few cycles after, so the gated stages see their reset and its release.
module chain_control #(
    parameter STAGES = 2
) (
    input  wire       core_clk,
    input  wire       core_rst_n,
    input  wire [3:0] fifo_level,
    input  wire       output_busy,
    input  wire       lane_pending,
    input  wire       front_busy,
    input  wire       stage1_in_start,
    input  wire       stage2_in_start,
    output reg        core_reset,
    output reg        stage1_rst_n,
    output reg        stage2_rst_n,
    output reg        chain_run,
    output reg        front_enable,
    output reg        stage1_enable,
    output reg        stage2_enable,
    output reg        back_enable,
    output reg        front_tick,
    output wire       stage1_active,
    output wire       stage2_active
);

    // Skid FIFO and run threshold
    // The level is a flop and chain_run is registered from it. When the level
    // is seen at RUN_LEVEL - 1, the chain_run already set and the one being
    // computed from that level each let one more sample in, so with TREADY
    // low the FIFO reaches RUN_LEVEL + 1 = 8 entries and no more. After a
    // stall the first new sample arrives two cycles after the level drops to
    // 6, so a sink that accepts 4 cycles in 5 never finds the FIFO empty
    // inside a block.
    localparam [3:0] RUN_LEVEL = 4'd7;

    // Core reset held 8 cycles past the synchronizer, gates open 12
    localparam [3:0] RESET_HOLD = 4'd8;
    localparam [3:0] FORCE_HOLD = 4'd12;

    // Stage latency 557 plus 256 output samples, and some margin
    localparam [9:0] TAIL_CYCLES = 10'd829;

    // reset stretch
    reg [3:0] release_count;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            release_count <= 4'd0;
        end else if (release_count != 4'd15) begin
            release_count <= release_count + 4'd1;
        end
    end

    wire reset_force = release_count < FORCE_HOLD;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_reset <= 1'b1;
            stage1_rst_n <= 1'b0;
            stage2_rst_n <= 1'b0;
        end else begin
            core_reset <= release_count < RESET_HOLD;
            stage1_rst_n <= ~core_reset;
            stage2_rst_n <= ~core_reset;
        end
    end

    // blocks inside each stage
    reg [9:0] stage1_tail;
    reg [9:0] stage2_tail;

    always @(posedge core_clk) begin
        if (core_reset) begin
            stage1_tail <= TAIL_CYCLES;
        end else if (chain_run) begin
            if (stage1_in_start) begin
                stage1_tail <= 10'd0;
            end else if (stage1_tail != TAIL_CYCLES) begin
                stage1_tail <= stage1_tail + 10'd1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            stage2_tail <= TAIL_CYCLES;
        end else if (chain_run) begin
            if (stage2_in_start) begin
                stage2_tail <= 10'd0;
            end else if (stage2_tail != TAIL_CYCLES) begin
                stage2_tail <= stage2_tail + 10'd1;
            end
        end
    end

    assign stage1_active = stage1_tail != TAIL_CYCLES;
    assign stage2_active = (STAGES == 2) & (stage2_tail != TAIL_CYCLES);

    // work per unit
    // A block held in the ring will reach stage 1, and a block in stage 1
    // will reach stage 2, so each unit also counts the work upstream of it.
    wire front_work = lane_pending | front_busy;
    wire stage1_work = front_busy | stage1_active;
    wire stage2_work = (STAGES == 2) & (stage1_work | stage2_active);
    wire last_work = (STAGES == 2) ? stage2_work : stage1_work;
    wire back_work = last_work | output_busy;

    // chain enable and gate enables
    wire run_next = ~reset_force & (fifo_level < RUN_LEVEL);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            chain_run <= 1'b0;
            front_enable <= 1'b1;
            stage1_enable <= 1'b1;
            stage2_enable <= 1'b1;
            back_enable <= 1'b1;
        end else begin
            chain_run <= run_next;
            front_enable <= reset_force | front_work;
            stage1_enable <= reset_force | (run_next & stage1_work);
            stage2_enable <= reset_force | (run_next & stage2_work);
            back_enable <= reset_force | back_work;
        end
    end

    // front clock edges, for the event pulses of the front unit
    always @(posedge core_clk) begin
        front_tick <= front_enable;
    end

endmodule

`default_nettype wire
