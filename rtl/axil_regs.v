`default_nettype none

// AXI4-Lite slave and configuration registers on the control clock. Address
// and data of a write are held until both have arrived, the write is then
// performed in one cycle, and BVALID follows it. A read captures its address
// as a one-hot select, and the next cycle loads RDATA. Counters and status
// are core clock flops read straight over the timed 2:1 path, and a counter
// clear acts in both core cycles of the control cycle after the write.
module axil_regs (
    input  wire        ctrl_clk,
    input  wire        ctrl_rst_n,
    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output reg         s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output reg         s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,
    output reg         cfg_enable,
    output reg  [7:0]  s1_band_lo,
    output reg  [7:0]  s1_band_hi,
    output reg  [15:0] s1_scale,
    output reg  [7:0]  s2_band_lo,
    output reg  [7:0]  s2_band_hi,
    output reg  [15:0] s2_scale,
    output wire [5:0]  counter_clear,
    input  wire [9:0]  status,
    input  wire [15:0] blocks_accepted,
    input  wire [15:0] blocks_sent,
    input  wire [15:0] blocks_dropped,
    input  wire [15:0] blocks_bad,
    input  wire [15:0] framing_errors,
    input  wire [15:0] misalign_errors
);

    // register word addresses
    localparam [5:0] ADDR_ID = 6'h00;
    localparam [5:0] ADDR_CTRL = 6'h01;
    localparam [5:0] ADDR_STATUS = 6'h02;
    localparam [5:0] ADDR_CLEAR = 6'h03;
    localparam [5:0] ADDR_ACCEPTED = 6'h04;
    localparam [5:0] ADDR_SENT = 6'h05;
    localparam [5:0] ADDR_DROPPED = 6'h06;
    localparam [5:0] ADDR_BAD = 6'h07;
    localparam [5:0] ADDR_FRAMING = 6'h08;
    localparam [5:0] ADDR_MISALIGN = 6'h09;
    localparam [5:0] ADDR_S1_BAND = 6'h10;
    localparam [5:0] ADDR_S1_SCALE = 6'h11;
    localparam [5:0] ADDR_S2_BAND = 6'h12;
    localparam [5:0] ADDR_S2_SCALE = 6'h13;

    localparam [31:0] ID_VALUE = 32'h4753_0001;

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    wire reset = ~ctrl_rst_n;

    // write address and data
    reg        write_address_held;
    reg        write_data_held;
    reg [5:0]  write_address;
    reg [15:0] write_data;
    reg [1:0]  write_strobe;

    wire write_address_take = s_axil_awvalid & s_axil_awready;
    wire write_data_take = s_axil_wvalid & s_axil_wready;
    wire write_fire = write_address_held & write_data_held;
    wire write_done = s_axil_bvalid & s_axil_bready;

    wire write_address_next = (write_address_held | write_address_take) & ~write_fire;
    wire write_data_next = (write_data_held | write_data_take) & ~write_fire;
    wire bvalid_next = write_fire | (s_axil_bvalid & ~write_done);

    always @(posedge ctrl_clk) begin
        if (reset) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
        end else begin
            write_address_held <= write_address_next;
            write_data_held <= write_data_next;
            s_axil_bvalid <= bvalid_next;
            s_axil_awready <= ~write_address_next & ~bvalid_next;
            s_axil_wready <= ~write_data_next & ~bvalid_next;
        end
    end

    always @(posedge ctrl_clk) begin
        if (write_address_take) begin
            write_address <= s_axil_awaddr[7:2];
        end
        if (write_data_take) begin
            write_data <= s_axil_wdata[15:0];
            write_strobe <= s_axil_wstrb[1:0];
        end
    end

    // configuration registers
    wire write_ctrl = write_fire & (write_address == ADDR_CTRL);
    wire write_s1_band = write_fire & (write_address == ADDR_S1_BAND);
    wire write_s1_scale = write_fire & (write_address == ADDR_S1_SCALE);
    wire write_s2_band = write_fire & (write_address == ADDR_S2_BAND);
    wire write_s2_scale = write_fire & (write_address == ADDR_S2_SCALE);

    always @(posedge ctrl_clk) begin
        if (reset) begin
            cfg_enable <= 1'b0;
            s1_band_lo <= 8'h00;
            s1_band_hi <= 8'hff;
            s1_scale <= 16'd0;
            s2_band_lo <= 8'h00;
            s2_band_hi <= 8'hff;
            s2_scale <= 16'd0;
        end else begin
            if (write_ctrl & write_strobe[0]) begin
                cfg_enable <= write_data[0];
            end
            if (write_s1_band & write_strobe[0]) begin
                s1_band_lo <= write_data[7:0];
            end
            if (write_s1_band & write_strobe[1]) begin
                s1_band_hi <= write_data[15:8];
            end
            if (write_s1_scale & write_strobe[0]) begin
                s1_scale[7:0] <= write_data[7:0];
            end
            if (write_s1_scale & write_strobe[1]) begin
                s1_scale[15:8] <= write_data[15:8];
            end
            if (write_s2_band & write_strobe[0]) begin
                s2_band_lo <= write_data[7:0];
            end
            if (write_s2_band & write_strobe[1]) begin
                s2_band_hi <= write_data[15:8];
            end
            if (write_s2_scale & write_strobe[0]) begin
                s2_scale[7:0] <= write_data[7:0];
            end
            if (write_s2_scale & write_strobe[1]) begin
                s2_scale[15:8] <= write_data[15:8];
            end
        end
    end

    // counter clear
    // The clear acts in the control cycle after the write, so that a read
    // loaded at the end of the write's cycle still returns the old count.
    wire write_clear = write_fire & (write_address == ADDR_CLEAR) & write_strobe[0];
    reg [5:0] clear_pending;

    always @(posedge ctrl_clk) begin
        if (reset) begin
            clear_pending <= 6'd0;
        end else begin
            clear_pending <= {6{write_clear}} & write_data[5:0];
        end
    end

    assign counter_clear = clear_pending;

    // read address
    reg        read_held;
    reg [12:0] read_select;

    wire read_take = s_axil_arvalid & s_axil_arready;
    wire read_done = s_axil_rvalid & s_axil_rready;
    wire rvalid_next = read_held | (s_axil_rvalid & ~read_done);

    always @(posedge ctrl_clk) begin
        if (reset) begin
            read_held <= 1'b0;
            s_axil_rvalid <= 1'b0;
            s_axil_arready <= 1'b0;
        end else begin
            read_held <= read_take;
            s_axil_rvalid <= rvalid_next;
            s_axil_arready <= ~read_take & ~rvalid_next;
        end
    end

    wire [5:0] read_address = s_axil_araddr[7:2];

    always @(posedge ctrl_clk) begin
        if (read_take) begin
            read_select[0] <= read_address == ADDR_ID;
            read_select[1] <= read_address == ADDR_CTRL;
            read_select[2] <= read_address == ADDR_STATUS;
            read_select[3] <= read_address == ADDR_ACCEPTED;
            read_select[4] <= read_address == ADDR_SENT;
            read_select[5] <= read_address == ADDR_DROPPED;
            read_select[6] <= read_address == ADDR_BAD;
            read_select[7] <= read_address == ADDR_FRAMING;
            read_select[8] <= read_address == ADDR_MISALIGN;
            read_select[9] <= read_address == ADDR_S1_BAND;
            read_select[10] <= read_address == ADDR_S1_SCALE;
            read_select[11] <= read_address == ADDR_S2_BAND;
            read_select[12] <= read_address == ADDR_S2_SCALE;
        end
    end

    // read data
    // The counter and status terms cross from core clock flops in one core
    // period, so the select is decoded a cycle ahead and only an AND-OR tree
    // sits on that path.
    wire [31:0] read_value = ({32{read_select[0]}} & ID_VALUE)
                           | ({32{read_select[1]}} & {31'd0, cfg_enable})
                           | ({32{read_select[2]}} & {22'd0, status})
                           | ({32{read_select[3]}} & {16'd0, blocks_accepted})
                           | ({32{read_select[4]}} & {16'd0, blocks_sent})
                           | ({32{read_select[5]}} & {16'd0, blocks_dropped})
                           | ({32{read_select[6]}} & {16'd0, blocks_bad})
                           | ({32{read_select[7]}} & {16'd0, framing_errors})
                           | ({32{read_select[8]}} & {16'd0, misalign_errors})
                           | ({32{read_select[9]}} & {16'd0, s1_band_hi, s1_band_lo})
                           | ({32{read_select[10]}} & {16'd0, s1_scale})
                           | ({32{read_select[11]}} & {16'd0, s2_band_hi, s2_band_lo})
                           | ({32{read_select[12]}} & {16'd0, s2_scale});

    always @(posedge ctrl_clk) begin
        if (reset) begin
            s_axil_rdata <= 32'd0;
        end else if (read_held) begin
            s_axil_rdata <= read_value;
        end
    end

endmodule

`default_nettype wire
