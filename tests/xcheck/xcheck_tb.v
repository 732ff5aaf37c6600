// Four-state check of the control outputs after both resets, strobes stopped
`timescale 1ps/1ps

module xcheck_tb;

    localparam integer CORE_HALF = 444;
    localparam integer RESET_CYCLES = 32;
    localparam integer SETTLE_CYCLES = 16;
    localparam integer RUN_CYCLES = 600;

    reg         core_clk;
    reg         ctrl_clk;
    reg         core_rst_n;
    reg         ctrl_rst_n;
    reg         scan_en;
    reg  [15:0] scan_in;

    wire [15:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire        s_axil_awready;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    wire [15:0] scan_out;

    // Strobes stay low and the lane pins idle for the whole run, the stream
    // sink is always ready and the register port sees no request.
`ifdef XCHECK_NETLIST
    grenadier dut (
`else
    grenadier #(
        .STAGES (`XCHECK_STAGES)
    ) dut (
`endif
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ctrl_clk       (ctrl_clk),
        .ctrl_rst_n     (ctrl_rst_n),
        .lane0_strobe   (1'b0),
        .lane0_data     (4'd0),
        .lane0_start    (1'b0),
        .lane1_strobe   (1'b0),
        .lane1_data     (4'd0),
        .lane1_start    (1'b0),
        .lane2_strobe   (1'b0),
        .lane2_data     (4'd0),
        .lane2_start    (1'b0),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (1'b1),
        .s_axil_awaddr  (8'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (8'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // clocks, rising edges aligned
    initial begin
        core_clk = 1'b0;
        forever #CORE_HALF core_clk = ~core_clk;
    end

    initial begin
        ctrl_clk = 1'b0;
        #CORE_HALF;
        forever begin
            ctrl_clk = ~ctrl_clk;
            #(2 * CORE_HALF);
        end
    end

    // Every control output, sampled on the falling core edge
    // The include, written by run.sh, gives out_valid and out_start of every stage copy.
    `include "xcheck_stages.vh"

    localparam integer CONTROLS = 11 + STAGE_CONTROLS;

    wire [CONTROLS-1:0] control = {
        m_axis_tvalid, m_axis_tlast,
        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
        s_axil_arready, s_axil_rvalid, s_axil_rresp,
        stage_control
    };
    reg [8*24-1:0] control_name [0:CONTROLS-1];
    integer name_index;

    initial begin
        control_name[CONTROLS-1] = "m_axis_tvalid";
        control_name[CONTROLS-2] = "m_axis_tlast";
        control_name[CONTROLS-3] = "s_axil_awready";
        control_name[CONTROLS-4] = "s_axil_wready";
        control_name[CONTROLS-5] = "s_axil_bvalid";
        control_name[CONTROLS-6] = "s_axil_bresp[1]";
        control_name[CONTROLS-7] = "s_axil_bresp[0]";
        control_name[CONTROLS-8] = "s_axil_arready";
        control_name[CONTROLS-9] = "s_axil_rvalid";
        control_name[CONTROLS-10] = "s_axil_rresp[1]";
        control_name[CONTROLS-11] = "s_axil_rresp[0]";
        for (name_index = 0; name_index < STAGE_CONTROLS; name_index = name_index + 1) begin
            control_name[name_index] = stage_control_name[name_index];
        end
    end

    integer cycle;
    integer bit_index;
    integer errors;
    integer samples;
    reg     checking;

    always @(negedge core_clk) begin
        if (checking) begin
            samples = samples + 1;
            for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) begin
                if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
                    if (errors < 20) begin
                        $display("core cycle %0d: %0s is %b", cycle, control_name[bit_index], control[bit_index]);
                    end
                    errors = errors + 1;
                end
            end
        end
    end

    // Both resets asserted with the clocks running, the control reset
    // released first, then the core reset
    initial begin
        core_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'd0;
        errors = 0;
        samples = 0;
        checking = 1'b0;
        for (cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle = cycle + 1) begin
            @(posedge core_clk);
            #(CORE_HALF / 2);
            if (cycle == SETTLE_CYCLES) begin
                checking = 1'b1;
            end
            if (cycle == RESET_CYCLES) begin
                ctrl_rst_n = 1'b1;
            end
            if (cycle == RESET_CYCLES + 5) begin
                core_rst_n = 1'b1;
            end
        end
        // Data outputs and scan_out carry unreset registers and are not judged.
        $display("m_axis_tdata %h, s_axil_rdata %h, scan_out %h at the end", m_axis_tdata, s_axil_rdata,
                 scan_out);
        if (samples == 0) begin
            $display("no cycle checked");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("XCHECK PASS: %0d control outputs known in %0d core cycles from cycle %0d", CONTROLS, samples,
                     SETTLE_CYCLES);
        end else begin
            $display("XCHECK FAIL: %0d unknown samples", errors);
        end
        $finish;
    end

endmodule
