`default_nettype none

// Per-block records on the front clock: a snapshot of each stage's band and
// scale taken when the block is accepted, and the block's bad mark. Each
// reader looks up the record of the block that it is working on.
module block_records #(
    parameter STAGES = 2
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        accept,
    input  wire [3:0]  accept_index,
    input  wire        mark_bad,
    input  wire [3:0]  mark_bad_index,
    input  wire [7:0]  cfg_s1_band_lo,
    input  wire [7:0]  cfg_s1_band_hi,
    input  wire [15:0] cfg_s1_scale,
    input  wire [7:0]  cfg_s2_band_lo,
    input  wire [7:0]  cfg_s2_band_hi,
    input  wire [15:0] cfg_s2_scale,
    input  wire [3:0]  s1_index,
    output wire [7:0]  s1_band_lo,
    output wire [7:0]  s1_band_hi,
    output wire [15:0] s1_scale,
    input  wire [3:0]  s2_index,
    output wire [7:0]  s2_band_lo,
    output wire [7:0]  s2_band_hi,
    output wire [15:0] s2_scale,
    input  wire [3:0]  out_index,
    output wire        out_bad
);

    // stage 1 settings
    reg [31:0] s1_record [0:15];

    always @(posedge clk) begin
        if (accept) begin
            s1_record[accept_index] <= {cfg_s1_scale, cfg_s1_band_hi, cfg_s1_band_lo};
        end
    end

    wire [31:0] s1_word = s1_record[s1_index];

    assign s1_band_lo = s1_word[7:0];
    assign s1_band_hi = s1_word[15:8];
    assign s1_scale = s1_word[31:16];

    // stage 2 settings
    generate
        if (STAGES == 2) begin : g_stage2_record
            reg [31:0] s2_record [0:15];

            always @(posedge clk) begin
                if (accept) begin
                    s2_record[accept_index] <= {cfg_s2_scale, cfg_s2_band_hi, cfg_s2_band_lo};
                end
            end

            wire [31:0] s2_word = s2_record[s2_index];

            assign s2_band_lo = s2_word[7:0];
            assign s2_band_hi = s2_word[15:8];
            assign s2_scale = s2_word[31:16];
        end else begin : g_no_stage2_record
            assign s2_band_lo = 8'd0;
            assign s2_band_hi = 8'd0;
            assign s2_scale = 16'd0;
        end
    endgenerate

    // bad marks
    // A mark for the block being accepted in the same cycle wins over the
    // clear that comes with acceptance.
    reg [15:0] bad;

    always @(posedge clk) begin
        if (reset) begin
            bad <= 16'd0;
        end else begin
            if (accept) begin
                bad[accept_index] <= 1'b0;
            end
            if (mark_bad) begin
                bad[mark_bad_index] <= 1'b1;
            end
        end
    end

    assign out_bad = bad[out_index];

endmodule

`default_nettype wire
