`timescale 1ps/1ps

// Unit test of the AXI4-Lite register block.
module axil_regs_tb;

    reg core_clk = 1'b0;
    reg ctrl_clk = 1'b0;
    reg ctrl_rst_n = 1'b0;

    always #444 core_clk = ~core_clk;

    initial begin
        #444;
        forever begin
            ctrl_clk = ~ctrl_clk;
            #888;
        end
    end

    reg  [7:0]  awaddr = 8'd0;
    reg         awvalid = 1'b0;
    wire        awready;
    reg  [31:0] wdata = 32'd0;
    reg  [3:0]  wstrb = 4'd0;
    reg         wvalid = 1'b0;
    wire        wready;
    wire [1:0]  bresp;
    wire        bvalid;
    reg         bready = 1'b0;
    reg  [7:0]  araddr = 8'd0;
    reg         arvalid = 1'b0;
    wire        arready;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        rvalid;
    reg         rready = 1'b0;

    wire        cfg_enable;
    wire [7:0]  s1_band_lo;
    wire [7:0]  s1_band_hi;
    wire [15:0] s1_scale;
    wire [7:0]  s2_band_lo;
    wire [7:0]  s2_band_hi;
    wire [15:0] s2_scale;
    wire [5:0]  counter_clear;

    reg  [9:0]  status = 10'h2a5;
    reg  [15:0] counter [0:5];

    wire ctrl_rst_n_sync;

    reset_sync u_reset_sync (
        .clk       (ctrl_clk),
        .rst_n_in  (ctrl_rst_n),
        .rst_n_out (ctrl_rst_n_sync)
    );

    axil_regs dut (
        .ctrl_clk        (ctrl_clk),
        .ctrl_rst_n      (ctrl_rst_n_sync),
        .s_axil_awaddr   (awaddr),
        .s_axil_awvalid  (awvalid),
        .s_axil_awready  (awready),
        .s_axil_wdata    (wdata),
        .s_axil_wstrb    (wstrb),
        .s_axil_wvalid   (wvalid),
        .s_axil_wready   (wready),
        .s_axil_bresp    (bresp),
        .s_axil_bvalid   (bvalid),
        .s_axil_bready   (bready),
        .s_axil_araddr   (araddr),
        .s_axil_arvalid  (arvalid),
        .s_axil_arready  (arready),
        .s_axil_rdata    (rdata),
        .s_axil_rresp    (rresp),
        .s_axil_rvalid   (rvalid),
        .s_axil_rready   (rready),
        .cfg_enable      (cfg_enable),
        .s1_band_lo      (s1_band_lo),
        .s1_band_hi      (s1_band_hi),
        .s1_scale        (s1_scale),
        .s2_band_lo      (s2_band_lo),
        .s2_band_hi      (s2_band_hi),
        .s2_scale        (s2_scale),
        .counter_clear   (counter_clear),
        .status          (status),
        .blocks_accepted (counter[0]),
        .blocks_sent     (counter[1]),
        .blocks_dropped  (counter[2]),
        .blocks_bad      (counter[3]),
        .framing_errors  (counter[4]),
        .misalign_errors (counter[5])
    );

    integer errors = 0;

    task check;
        input [31:0] got;
        input [31:0] want;
        input [8*40-1:0] what;
        begin
            if (got !== want) begin
                $display("ERROR %0s: got %h, want %h at %0t", what, got, want, $time);
                errors = errors + 1;
            end
        end
    endtask

    // clear pulses seen by the core clock, per bit
    integer clear_cycles [0:5];
    integer k;

    initial begin
        for (k = 0; k < 6; k = k + 1) begin
            clear_cycles[k] = 0;
        end
    end

    always @(posedge core_clk) begin
        for (k = 0; k < 6; k = k + 1) begin
            if (counter_clear[k] === 1'b1) begin
                clear_cycles[k] = clear_cycles[k] + 1;
            end
        end
    end

    // handshake rules
    // The reset is synchronous, so the outputs fall at the first clock edge
    // that sees it.
    reg reset_taken = 1'b0;

    always @(posedge ctrl_clk) begin
        if (reset_taken && ctrl_rst_n_sync === 1'b0) begin
            if (awready | wready | arready | bvalid | rvalid) begin
                $display("ERROR ready or valid high in reset at %0t", $time);
                errors = errors + 1;
            end
        end
        reset_taken <= ctrl_rst_n_sync === 1'b0;
        if (bvalid && bresp !== 2'b00) begin
            $display("ERROR BRESP %b", bresp);
            errors = errors + 1;
        end
        if (rvalid && rresp !== 2'b00) begin
            $display("ERROR RRESP %b", rresp);
            errors = errors + 1;
        end
    end

    // write with a chosen order: 0 together, 1 AW first, 2 W first
    task axi_write;
        input [7:0]  address;
        input [31:0] data;
        input [3:0]  strobe;
        input integer order;
        integer address_delay;
        integer data_delay;
        integer wait_cycles;
        begin
            address_delay = (order == 2) ? 3 : 0;
            data_delay = (order == 1) ? 3 : 0;
            fork
                begin
                    repeat (address_delay) @(posedge ctrl_clk);
                    #1;
                    awaddr = address;
                    awvalid = 1'b1;
                    @(posedge ctrl_clk);
                    while (!awready) @(posedge ctrl_clk);
                    #1;
                    awvalid = 1'b0;
                    awaddr = 8'hxx;
                end
                begin
                    repeat (data_delay) @(posedge ctrl_clk);
                    #1;
                    wdata = data;
                    wstrb = strobe;
                    wvalid = 1'b1;
                    @(posedge ctrl_clk);
                    while (!wready) @(posedge ctrl_clk);
                    #1;
                    wvalid = 1'b0;
                    wdata = 32'hxxxx_xxxx;
                end
            join
            bready = 1'b1;
            wait_cycles = 0;
            @(posedge ctrl_clk);
            while (!bvalid && wait_cycles < 20) begin
                wait_cycles = wait_cycles + 1;
                @(posedge ctrl_clk);
            end
            if (!bvalid) begin
                $display("ERROR no write response");
                errors = errors + 1;
            end
            #1;
            bready = 1'b0;
        end
    endtask

    task axi_read;
        input  [7:0]  address;
        output [31:0] data;
        integer wait_cycles;
        begin
            @(posedge ctrl_clk);
            #1;
            araddr = address;
            arvalid = 1'b1;
            @(posedge ctrl_clk);
            while (!arready) @(posedge ctrl_clk);
            #1;
            arvalid = 1'b0;
            araddr = 8'hxx;
            rready = 1'b1;
            wait_cycles = 0;
            @(posedge ctrl_clk);
            while (!rvalid && wait_cycles < 20) begin
                wait_cycles = wait_cycles + 1;
                @(posedge ctrl_clk);
            end
            if (!rvalid) begin
                $display("ERROR no read data");
                errors = errors + 1;
            end
            data = rdata;
            #1;
            rready = 1'b0;
        end
    endtask

    task read_check;
        input [7:0]  address;
        input [31:0] want;
        reg   [31:0] value;
        begin
            axi_read(address, value);
            check(value, want, "register read");
        end
    endtask

    reg [31:0] value;
    integer order;

    initial begin
        counter[0] = 16'h1111;
        counter[1] = 16'h2222;
        counter[2] = 16'h3333;
        counter[3] = 16'h4444;
        counter[4] = 16'h5555;
        counter[5] = 16'hfedc;

        repeat (4) @(posedge ctrl_clk);
        #1;
        ctrl_rst_n = 1'b1;
        repeat (4) @(posedge ctrl_clk);

        // reset values and read-only registers
        read_check(8'h00, 32'h4753_0001);
        read_check(8'h04, 32'h0000_0000);
        read_check(8'h08, 32'h0000_02a5);
        read_check(8'h0c, 32'h0000_0000);
        read_check(8'h10, 32'h0000_1111);
        read_check(8'h14, 32'h0000_2222);
        read_check(8'h18, 32'h0000_3333);
        read_check(8'h1c, 32'h0000_4444);
        read_check(8'h20, 32'h0000_5555);
        read_check(8'h24, 32'h0000_fedc);
        read_check(8'h40, 32'h0000_ff00);
        read_check(8'h44, 32'h0000_0000);
        read_check(8'h48, 32'h0000_ff00);
        read_check(8'h4c, 32'h0000_0000);
        read_check(8'h28, 32'h0000_0000);
        read_check(8'h3c, 32'h0000_0000);
        read_check(8'hfc, 32'h0000_0000);

        // counter read follows the core value at the read
        counter[3] = 16'h0abc;
        read_check(8'h1c, 32'h0000_0abc);

        // every order of address and data
        for (order = 0; order < 3; order = order + 1) begin
            axi_write(8'h40, 32'hdead_1234 + order, 4'hf, order);
            read_check(8'h40, 32'h0000_1234 + order);
        end
        check(s1_band_lo, 8'h36, "S1 LO pin");
        check(s1_band_hi, 8'h12, "S1 HI pin");

        axi_write(8'h04, 32'hffff_ffff, 4'hf, 1);
        read_check(8'h04, 32'h0000_0001);
        check(cfg_enable, 1'b1, "ENABLE pin");
        axi_write(8'h44, 32'h0001_beef, 4'hf, 2);
        read_check(8'h44, 32'h0000_beef);
        check(s1_scale, 16'hbeef, "S1 scale pin");
        axi_write(8'h48, 32'h0000_4321, 4'hf, 0);
        read_check(8'h48, 32'h0000_4321);
        check({s2_band_hi, s2_band_lo}, 16'h4321, "S2 band pins");
        axi_write(8'h4c, 32'h0000_cafe, 4'hf, 1);
        read_check(8'h4c, 32'h0000_cafe);
        check(s2_scale, 16'hcafe, "S2 scale pin");

        // byte strobes
        axi_write(8'h44, 32'h0000_5566, 4'b0001, 0);
        read_check(8'h44, 32'h0000_be66);
        axi_write(8'h44, 32'h0000_7788, 4'b0010, 2);
        read_check(8'h44, 32'h0000_7766);
        axi_write(8'h44, 32'hffff_ffff, 4'b1100, 1);
        read_check(8'h44, 32'h0000_7766);
        axi_write(8'h48, 32'h0000_aabb, 4'b0001, 0);
        read_check(8'h48, 32'h0000_43bb);
        axi_write(8'h48, 32'h0000_ccdd, 4'b0010, 0);
        read_check(8'h48, 32'h0000_ccbb);
        axi_write(8'h40, 32'h0000_0000, 4'b0000, 0);
        read_check(8'h40, 32'h0000_1236);
        axi_write(8'h4c, 32'h0000_0012, 4'b0001, 0);
        read_check(8'h4c, 32'h0000_ca12);
        axi_write(8'h04, 32'h0000_0000, 4'b1110, 0);
        read_check(8'h04, 32'h0000_0001);
        axi_write(8'h04, 32'h0000_0000, 4'b0001, 2);
        read_check(8'h04, 32'h0000_0000);

        // read-only and unmapped writes are ignored
        axi_write(8'h00, 32'h0000_0000, 4'hf, 0);
        axi_write(8'h08, 32'hffff_ffff, 4'hf, 0);
        axi_write(8'h10, 32'hffff_ffff, 4'hf, 1);
        axi_write(8'h80, 32'hffff_ffff, 4'hf, 2);
        read_check(8'h00, 32'h4753_0001);
        read_check(8'h08, 32'h0000_02a5);
        read_check(8'h40, 32'h0000_1236);

        // counter clear: one control cycle, two core cycles per bit
        axi_write(8'h0c, 32'h0000_0025, 4'hf, 0);
        check(clear_cycles[0], 2, "clear 0 core cycles");
        check(clear_cycles[1], 0, "clear 1 core cycles");
        check(clear_cycles[2], 2, "clear 2 core cycles");
        check(clear_cycles[5], 2, "clear 5 core cycles");
        axi_write(8'h0c, 32'h0000_003f, 4'b1110, 1);
        check(clear_cycles[1], 0, "clear without strobe");
        axi_write(8'h0c, 32'h0000_001a, 4'b0001, 2);
        check(clear_cycles[1], 2, "clear 1 core cycles");
        check(clear_cycles[3], 2, "clear 3 core cycles");
        check(clear_cycles[4], 2, "clear 4 core cycles");
        read_check(8'h0c, 32'h0000_0000);

        // control reset in the middle of a write and a read
        @(posedge ctrl_clk);
        #1;
        awaddr = 8'h4c;
        awvalid = 1'b1;
        araddr = 8'h00;
        arvalid = 1'b1;
        @(posedge ctrl_clk);
        #1;
        awvalid = 1'b0;
        arvalid = 1'b0;
        ctrl_rst_n = 1'b0;
        repeat (2) @(posedge ctrl_clk);
        #1;
        check({awready, wready, arready, bvalid, rvalid}, 5'b0, "handshakes in reset");
        check(cfg_enable, 1'b0, "ENABLE after reset");
        check({s1_band_hi, s1_band_lo}, 16'hff00, "S1 band after reset");
        check(s1_scale, 16'h0000, "S1 scale after reset");
        check({s2_band_hi, s2_band_lo}, 16'hff00, "S2 band after reset");
        check(s2_scale, 16'h0000, "S2 scale after reset");
        repeat (3) @(posedge ctrl_clk);

        // access in the first cycle after reset ends
        #1;
        ctrl_rst_n = 1'b1;
        wdata = 32'h0000_0077;
        wstrb = 4'hf;
        wvalid = 1'b1;
        awaddr = 8'h44;
        awvalid = 1'b1;
        bready = 1'b1;
        @(posedge ctrl_clk);
        while (!awready) @(posedge ctrl_clk);
        if (!wready) begin
            $display("ERROR AWREADY and WREADY differ after reset");
            errors = errors + 1;
        end
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        @(posedge ctrl_clk);
        while (!bvalid) @(posedge ctrl_clk);
        #1;
        bready = 1'b0;
        read_check(8'h44, 32'h0000_0077);
        read_check(8'h4c, 32'h0000_0000);

        // write and read at once
        fork
            axi_write(8'h40, 32'h0000_2010, 4'hf, 0);
            read_check(8'h48, 32'h0000_ff00);
        join
        read_check(8'h40, 32'h0000_2010);

        if (errors == 0) begin
            $display("axil_regs_tb PASS");
        end else begin
            $display("axil_regs_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("axil_regs_tb FAIL (watchdog)");
        $finish;
    end

endmodule
