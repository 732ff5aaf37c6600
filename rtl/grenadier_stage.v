`default_nettype none

// One cancellation stage: window, FFT, band mask, IFFT, then the squared
// estimate scaled and subtracted from the replayed block.
// Only start tokens travel with the data, and each unit counts positions from
// the token at its own input. The band and scale sampled with in_start follow
// the token through registers reloaded at fixed block positions, so a block
// that starts 256 cycles later cannot overwrite them before they are used.
module grenadier_stage (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        in_valid,
    input  wire        in_start,
    input  wire [15:0] in_data,
    input  wire [11:0] rep_data,
    input  wire [7:0]  cfg_band_lo,
    input  wire [7:0]  cfg_band_hi,
    input  wire [15:0] cfg_scale,
    output reg         out_valid,
    output reg         out_start,
    output reg  [15:0] out_data,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // The flow stitches the scan chains, so the RTL leaves these open.
    assign scan_out = 16'd0;

    // reset and pin registers
    reg        reset;
    reg        pin_valid;
    reg        pin_start;
    reg [15:0] pin_data;
    reg [11:0] pin_replay;
    reg [7:0]  pin_band_lo;
    reg [7:0]  pin_band_hi;
    reg [15:0] pin_scale;

    always @(posedge core_clk) begin
        reset <= ~core_rst_n;
    end

    always @(posedge core_clk) begin
        if (reset) begin
            pin_valid <= 1'b0;
            pin_start <= 1'b0;
        end else begin
            pin_valid <= in_valid;
            pin_start <= in_start;
        end
    end

    always @(posedge core_clk) begin
        pin_data <= in_data;
        pin_replay <= rep_data;
        pin_band_lo <= cfg_band_lo;
        pin_band_hi <= cfg_band_hi;
        pin_scale <= cfg_scale;
    end

    // block positions
    wire [7:0]  window_position;
    wire        window_active;
    wire [7:0]  spectrum_position;
    wire        spectrum_active;

    // block configuration
    // Copied at window position 128 and spectrum position 64, so that every
    // register is read at most 212 cycles after it is loaded.
    reg [7:0]  block_band_lo;
    reg [7:0]  block_band_hi;
    reg [15:0] block_scale;
    reg [7:0]  middle_band_lo;
    reg [7:0]  middle_band_hi;
    reg [15:0] middle_scale;
    reg [15:0] late_scale;

    always @(posedge core_clk) begin
        if (pin_start) begin
            block_band_lo <= pin_band_lo;
            block_band_hi <= pin_band_hi;
            block_scale <= pin_scale;
        end
    end

    always @(posedge core_clk) begin
        if (window_active & (window_position == 8'd128)) begin
            middle_band_lo <= block_band_lo;
            middle_band_hi <= block_band_hi;
            middle_scale <= block_scale;
        end
    end

    always @(posedge core_clk) begin
        if (spectrum_active & (spectrum_position == 8'd64)) begin
            late_scale <= middle_scale;
        end
    end

    // window
    wire        window_start;
    wire [13:0] window_data;

    position_counter u_window_counter (
        .clk      (core_clk),
        .reset    (reset),
        .start    (pin_start),
        .position (window_position),
        .active   (window_active)
    );

    stage_window u_window (
        .clk         (core_clk),
        .reset       (reset),
        .in_start    (pin_start),
        .in_valid    (pin_valid),
        .in_position (window_position),
        .in_data     (pin_data),
        .out_start   (window_start),
        .out_data    (window_data)
    );

    // FFT
    wire        spectrum_start;
    wire [13:0] spectrum_re;
    wire [13:0] spectrum_im;

    fft_pipeline u_fft (
        .clk       (core_clk),
        .reset     (reset),
        .in_start  (window_start),
        .in_re     (window_data),
        .in_im     (14'd0),
        .out_start (spectrum_start),
        .out_re    (spectrum_re),
        .out_im    (spectrum_im)
    );

    // bin mask
    wire        masked_start;
    wire [13:0] masked_re;
    wire [13:0] masked_im;

    position_counter u_spectrum_counter (
        .clk      (core_clk),
        .reset    (reset),
        .start    (spectrum_start),
        .position (spectrum_position),
        .active   (spectrum_active)
    );

    bin_mask u_mask (
        .clk         (core_clk),
        .reset       (reset),
        .in_start    (spectrum_start),
        .in_active   (spectrum_active),
        .in_position (spectrum_position),
        .in_re       (spectrum_re),
        .in_im       (spectrum_im),
        .band_lo     (middle_band_lo),
        .band_hi     (middle_band_hi),
        .out_start   (masked_start),
        .out_re      (masked_re),
        .out_im      (masked_im)
    );

    // IFFT
    wire        estimate_start;
    wire [13:0] estimate_re;
    wire [13:0] estimate_im;

    ifft_pipeline u_ifft (
        .clk       (core_clk),
        .reset     (reset),
        .in_start  (masked_start),
        .in_re     (masked_re),
        .in_im     (masked_im),
        .out_start (estimate_start),
        .out_re    (estimate_re),
        .out_im    (estimate_im)
    );

    // Replayed sample n is at the pins 551 cycles after in_start and meets
    // its estimate in the subtractor 555 cycles after it.
    reg [3*12-1:0] replay_delay;

    always @(posedge core_clk) begin
        replay_delay <= {replay_delay[2*12-1:0], pin_replay};
    end

    // square, scale, subtract
    wire        result_start;
    wire [15:0] result_data;

    square_scale_subtract u_subtract (
        .clk       (core_clk),
        .reset     (reset),
        .in_start  (estimate_start),
        .in_re     (estimate_re),
        .in_im     (estimate_im),
        .scale     (late_scale),
        .replay    (replay_delay[3*12-1 -: 12]),
        .out_start (result_start),
        .out_data  (result_data)
    );

    // output registers
    wire output_active;

    position_counter u_output_counter (
        .clk      (core_clk),
        .reset    (reset),
        .start    (result_start),
        .position (),
        .active   (output_active)
    );

    always @(posedge core_clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_start <= 1'b0;
        end else begin
            out_valid <= output_active;
            out_start <= result_start;
        end
    end

    always @(posedge core_clk) begin
        out_data <= output_active ? result_data : 16'd0;
    end

endmodule

`default_nettype wire
