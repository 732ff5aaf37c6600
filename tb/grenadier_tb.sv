// Self-checking top-level testbench for grenadier
`timescale 1ns/1ps
`default_nettype none

module grenadier_tb;

  localparam int NB = 64;
  localparam int NV = 66;
  localparam int NC = 7;
  localparam int LOW_PASS = 4;
  localparam int SATURATION_CONFIG = 5;
  localparam int SPIKE_VECTOR = 23;
  localparam int SLOTS = 65536;
  localparam int LEAD = 24;
  localparam int JITTER_PS = 40;
  localparam int WATCHDOG_CYCLES = 40000;

  // Block fates
  localparam int GOOD = 0;
  localparam int BAD = 1;
  localparam int FULL = 2;
  localparam int LOST = 3;

  // Counter numbers
  localparam int ACCEPTED = 0;
  localparam int SENT = 1;
  localparam int DROPPED = 2;
  localparam int BLOCKS_BAD = 3;
  localparam int FRAMING = 4;
  localparam int MISALIGN = 5;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_CLEAR = 8'h0C;
  localparam logic [7:0] REG_COUNTER = 8'h10;
  localparam logic [7:0] REG_S1_BAND = 8'h40;
  localparam logic [7:0] REG_S1_SCALE = 8'h44;
  localparam logic [7:0] REG_S2_BAND = 8'h48;
  localparam logic [7:0] REG_S2_SCALE = 8'h4C;

  // Sink patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_FOUR_IN_FIVE = 1;
  localparam int READY_SEVEN_IN_EIGHT = 2;

  // Pins
  // Inputs written only from class methods are public to Verilator. Its DFG pass otherwise evaluates gates fed only by
  // such inputs once at start-up, and in a netlist the read decode of s_axil_araddr is such a gate (Verilator 5.046).
  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        core_rst_n /*verilator public_flat_rw*/ = 1'b1;
  logic        ctrl_rst_n /*verilator public_flat_rw*/ = 1'b1;
  logic [2:0]  lane_strobe = 3'b000;
  logic [2:0]  lane_start /*verilator public_flat_rw*/ = 3'b000;
  logic [3:0]  lane_data [3] /*verilator public_flat_rw*/;
  wire  [15:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready /*verilator public_flat_rw*/ = 1'b1;
  logic [7:0]  s_axil_awaddr /*verilator public_flat_rw*/ = 8'h00;
  logic        s_axil_awvalid /*verilator public_flat_rw*/ = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata /*verilator public_flat_rw*/ = 32'h0;
  logic [3:0]  s_axil_wstrb /*verilator public_flat_rw*/ = 4'h0;
  logic        s_axil_wvalid /*verilator public_flat_rw*/ = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready /*verilator public_flat_rw*/ = 1'b0;
  logic [7:0]  s_axil_araddr /*verilator public_flat_rw*/ = 8'h00;
  logic        s_axil_arvalid /*verilator public_flat_rw*/ = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready /*verilator public_flat_rw*/ = 1'b0;
  logic        scan_en /*verilator public_flat_rw*/ = 1'b0;
  logic [15:0] scan_in /*verilator public_flat_rw*/ = 16'h0;
  wire  [15:0] scan_out;

  grenadier dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_rst_n),
    .lane0_strobe   (lane_strobe[0]),
    .lane0_data     (lane_data[0]),
    .lane0_start    (lane_start[0]),
    .lane1_strobe   (lane_strobe[1]),
    .lane1_data     (lane_data[1]),
    .lane1_start    (lane_start[1]),
    .lane2_strobe   (lane_strobe[2]),
    .lane2_data     (lane_data[2]),
    .lane2_start    (lane_start[2]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Vectors
  // The runs take the first NB vectors in turn, and the saturation vectors after them are sent by number
  logic [15:0] block_samples [NV * 256];
  logic [31:0] configs [NC * 8];
  logic [31:0] expected0 [NV * 192];
  logic [31:0] expected1 [NV * 192];
  logic [31:0] expected2 [NV * 192];
  logic [31:0] expected3 [NV * 192];
  logic [31:0] expected4 [NV * 192];
  logic [31:0] expected5 [NV * 192];
  logic [31:0] expected6 [NV * 192];

  // Run settings
  string       test_name;
  int unsigned seed = 1;
  int unsigned rng = 1;
  int unsigned jitter_rng = 1;
  bit          failed = 1'b0;
  int          block_base = 0;

  // Time base, in picoseconds
  int          period_ps = 889;
  int          half_high_ps = 444;
  int          half_low_ps = 445;
  longint      first_edge_ps = 889;
  int          cycle = -1;
  int          lane_offset_ps [3];
  bit          jitter_on = 1'b0;

  // Link schedule, one entry per bit time and lane
  logic [4:0]  slot_word [3][SLOTS];
  bit          slot_run [3][SLOTS];
  int          cursor = 0;
  int          last_block_end = -1000;
  int          last_marker_slot = -1000;
  int          release_slot = 0;

  // Scoreboard
  int          expect_block [$];
  int          expect_vector [$];
  int          expect_config [$];
  int          expect_marker_slot [$];
  longint      expect_marker_ps [$];
  longint      kept_start_ps [$];
  int          out_index = 0;
  int          blocks_out = 0;
  int          sent_base = 0;
  int          latency_max = 0;
  int          expect_count [6];
  int          current_config = 0;
  bit          current_enable = 1'b0;

  // Sink and protocol state
  int          ready_mode = READY_ALWAYS;
  bit          ready_hold_low = 1'b0;
  int          ready_step = 0;
  bit          live = 1'b0;
  int          core_reset_rises = 0;
  int          ctrl_reset_points = 0;
  bit          stream_stalled = 1'b0;
  logic [15:0] stalled_data = 16'h0;
  logic        stalled_last = 1'b0;
  bit          axi_busy = 1'b0;
  int          axi_last_cycle = 0;
  bit          read_waiting = 1'b0;
  logic [31:0] read_held_data = 32'h0;

  // Every step sits in one class so that Verilator compiles it once rather than inlining it at each call
  class steps;

    // Utilities

    static function automatic int unsigned next_random();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 17);
      rng = rng ^ (rng << 5);
      return rng;
    endfunction

    static function automatic int random_below(input int limit);
      return int'(next_random() % limit);
    endfunction

    static function automatic int edge_jitter();
      if (!jitter_on)
        return 0;
      jitter_rng = jitter_rng ^ (jitter_rng << 13);
      jitter_rng = jitter_rng ^ (jitter_rng >> 17);
      jitter_rng = jitter_rng ^ (jitter_rng << 5);
      return int'(jitter_rng % (2 * JITTER_PS + 1)) - JITTER_PS;
    endfunction

    static function automatic longint now_ps();
      real now;
      now = $realtime;
      return longint'($rtoi(now * 1000.0 + 0.5));
    endfunction

    static task automatic wait_until(input longint target);
      longint delta;
      delta = target - now_ps();
      if (delta > 0)
        #(delta / 1000.0);
    endtask

    static task automatic fail(input string reason);
      if (!failed)
        $display("BENCH FAIL %s (core cycle %0d, %0d ns)", reason, cycle, now_ps() / 1000);
      failed = 1'b1;
      $finish;
    endtask

    static function automatic int cur_slot();
      longint elapsed;
      elapsed = now_ps() - first_edge_ps;
      if (elapsed < 0)
        return 0;
      return int'(elapsed / period_ps);
    endfunction

    static task automatic wait_cycles(input int count);
      repeat (count) @(negedge core_clk);
    endtask

    static task automatic wait_slot(input int slot);
      while (cur_slot() < slot)
        @(negedge core_clk);
    endtask

    // Core cycle in which a time falls (cycle k runs from core edge k to edge k + 1)
    static function automatic int cycle_of(input longint time_ps);
      return int'((time_ps - first_edge_ps) / period_ps);
    endfunction

    static function automatic logic [15:0] expected_sample(input int config_index, input int vector, input int index);
      int address;
      address = vector * 192 + index;
      case (config_index)
        0: return expected0[address][15:0];
        1: return expected1[address][15:0];
        2: return expected2[address][15:0];
        3: return expected3[address][15:0];
        4: return expected4[address][15:0];
        5: return expected5[address][15:0];
        default: return expected6[address][15:0];
      endcase
    endfunction

    static function automatic int vector_of(input int block);
      return (block_base + block) % NB;
    endfunction

    static function automatic int block_of_vector(input int vector);
      return (vector - block_base + NB) % NB;
    endfunction

    // Vector files

    static task automatic load_vectors();
      string directory;
      directory = "tests/cases";
      void'($value$plusargs("cases=%s", directory));
      for (int i = 0; i < NV * 256; i++)
        block_samples[i] = 16'hFFFF;
      for (int i = 0; i < NC * 8; i++)
        configs[i] = 32'hFFFF_FFFF;
      for (int i = 0; i < NV * 192; i++) begin
        expected0[i] = 32'hFFFF_FFFF;
        expected1[i] = 32'hFFFF_FFFF;
        expected2[i] = 32'hFFFF_FFFF;
        expected3[i] = 32'hFFFF_FFFF;
        expected4[i] = 32'hFFFF_FFFF;
        expected5[i] = 32'hFFFF_FFFF;
        expected6[i] = 32'hFFFF_FFFF;
      end
      $readmemh({directory, "/blocks.hex"}, block_samples);
      $readmemh({directory, "/configs.hex"}, configs);
      $readmemh({directory, "/expected_c0.hex"}, expected0);
      $readmemh({directory, "/expected_c1.hex"}, expected1);
      $readmemh({directory, "/expected_c2.hex"}, expected2);
      $readmemh({directory, "/expected_c3.hex"}, expected3);
      $readmemh({directory, "/expected_c4.hex"}, expected4);
      $readmemh({directory, "/expected_c5.hex"}, expected5);
      $readmemh({directory, "/expected_c6.hex"}, expected6);

      // A missing or short file leaves the fill pattern behind
      for (int i = 0; i < NV * 256; i++)
        if (block_samples[i] > 16'h0FFF)
          fail($sformatf("%s/blocks.hex is missing or short (line %0d)", directory, i + 1));
      for (int i = 0; i < NC * 8; i++)
        if (configs[i] == 32'hFFFF_FFFF)
          fail($sformatf("%s/configs.hex is missing or short (line %0d)", directory, i + 1));
      for (int i = 0; i < NV * 192; i++)
        if (expected0[i] > 32'hFFFF || expected1[i] > 32'hFFFF || expected2[i] > 32'hFFFF || expected3[i] > 32'hFFFF
            || expected4[i] > 32'hFFFF || expected5[i] > 32'hFFFF || expected6[i] > 32'hFFFF)
          fail($sformatf("%s/expected_c*.hex is missing or short (line %0d)", directory, i + 1));
    endtask

    // Clocks

    static task automatic run_clocks();
      forever begin
        wait_until(first_edge_ps + longint'(cycle + 1) * period_ps);
        cycle = cycle + 1;
        core_clk = 1'b1;
        ctrl_clk = (cycle % 2 == 0);
        wait_until(first_edge_ps + longint'(cycle) * period_ps + half_high_ps);
        core_clk = 1'b0;
      end
    endtask

    // Lane driver: data changes half a bit time before each strobe edge
    static task automatic run_lane(input int lane);
      longint edge_ps;
      for (int slot = 0; slot < SLOTS; slot++) begin
        edge_ps = first_edge_ps + lane_offset_ps[lane] + longint'(slot) * period_ps;
        wait_until(edge_ps - period_ps / 2);
        if (slot_run[lane][slot]) begin
          lane_data[lane] = slot_word[lane][slot][3:0];
          lane_start[lane] = slot_word[lane][slot][4];
        end
        wait_until(edge_ps + edge_jitter());
        if (slot_run[lane][slot])
          lane_strobe[lane] = ~lane_strobe[lane];
      end
    endtask

    // Link schedule

    static task automatic reserve();
      if (cursor < cur_slot() + LEAD)
        cursor = cur_slot() + LEAD;
      if (cursor > SLOTS - 4096)
        fail("run too long for the link schedule");
    endtask

    static task automatic write_idle(input int lane, input int slot);
      slot_run[lane][slot] = 1'b1;
      slot_word[lane][slot] = {1'b0, 4'(next_random())};
    endtask

    static task automatic put_idle(input int count);
      reserve();
      for (int i = 0; i < count; i++)
        for (int lane = 0; lane < 3; lane++)
          write_idle(lane, cursor + i);
      cursor = cursor + count;
    endtask

    // Stopped strobes, four strobe cycles after the last sample of a block when legal
    static task automatic put_stop(input int count, input bit [2:0] lanes, input bit legal);
      reserve();
      if (legal && cursor < last_block_end + 10)
        put_idle(last_block_end + 10 - cursor);
      for (int i = 0; i < count; i++)
        for (int lane = 0; lane < 3; lane++)
          if (lanes[lane])
            slot_run[lane][cursor + i] = 1'b0;
          else
            write_idle(lane, cursor + i);
      cursor = cursor + count;
    endtask

    // Strobes start at least four strobe cycles before a marker
    static task automatic lead_in();
      bit stopped;
      reserve();
      stopped = 1'b0;
      for (int slot = cursor - 10; slot < cursor; slot++)
        for (int lane = 0; lane < 3; lane++)
          if (slot < 0 || !slot_run[lane][slot])
            stopped = 1'b1;
      if (stopped)
        put_idle(10);
    endtask

    static function automatic longint marker_ps(input int slot);
      int latest;
      latest = lane_offset_ps[0];
      for (int lane = 1; lane < 3; lane++)
        if (lane_offset_ps[lane] > latest)
          latest = lane_offset_ps[lane];
      return first_edge_ps + latest + longint'(slot) * period_ps;
    endfunction

    static task automatic account(input int block, input int vector, input int fate, input int slot);
      case (fate)
        GOOD: begin
          if (!current_enable)
            fail("bench error: good block sent with ENABLE = 0");
          expect_block.push_back(block);
          expect_vector.push_back(vector);
          expect_config.push_back(current_config);
          expect_marker_slot.push_back(slot);
          expect_marker_ps.push_back(marker_ps(slot));
          expect_count[ACCEPTED]++;
        end
        BAD: begin
          expect_count[ACCEPTED]++;
          expect_count[BLOCKS_BAD]++;
        end
        FULL: expect_count[DROPPED]++;
        default: ;
      endcase
    endtask

    // One block: marker_lanes carry the marker, delay_lane arrives delay bit times late, length samples are sent
    static task automatic put_samples(input int block, input int vector, input int fate, input bit [2:0] marker_lanes,
                                      input int delay_lane, input int delay, input int length);
      int start;
      int offset;
      logic [11:0] sample;
      lead_in();
      start = cursor;
      for (int lane = 0; lane < 3; lane++) begin
        offset = (lane == delay_lane) ? delay : 0;
        for (int i = 0; i < offset; i++)
          write_idle(lane, start + i);
        for (int i = 0; i < length; i++) begin
          sample = block_samples[vector * 256 + i][11:0];
          slot_run[lane][start + offset + i] = 1'b1;
          slot_word[lane][start + offset + i] = {i == 0 && marker_lanes[lane], sample[4 * lane +: 4]};
        end
      end
      account(block, vector, fate, start);
      cursor = start + length + ((delay_lane >= 0) ? delay : 0);
      last_block_end = cursor;
      last_marker_slot = start;
    endtask

    static task automatic put_block_ext(input int block, input int fate, input bit [2:0] marker_lanes,
                                        input int delay_lane, input int delay, input int length);
      put_samples(block, vector_of(block), fate, marker_lanes, delay_lane, delay, length);
    endtask

    static task automatic put_block(input int block, input int fate);
      put_block_ext(block, fate, 3'b111, -1, 0, 256);
    endtask

    static task automatic put_spaced(input int block, input int fate, input int spacing);
      put_block(block, fate);
      if (spacing > 256)
        put_idle(spacing - 256);
    endtask

    // A vector chosen by number, under a configuration written once the block ahead has been accepted
    static task automatic put_configured(input int block, input int vector, input int config_index);
      wait_slot(last_marker_slot + 40);
      program_config(config_index, 1'b0);
      put_samples(block, vector, GOOD, 3'b111, -1, 0, 256);
      put_idle(32);
    endtask

    // AXI4-Lite master, driven half a core cycle before each ctrl_clk edge

    static task automatic ctrl_point();
      @(negedge core_clk);
      while (ctrl_clk != 1'b0)
        @(negedge core_clk);
    endtask

    static task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input bit at_point);
      int order;
      int address_wait;
      int data_wait;
      int response_wait;
      int step;
      bit address_done;
      bit data_done;
      order = random_below(3);
      address_wait = (order == 2) ? 1 + random_below(3) : 0;
      data_wait = (order == 1) ? 1 + random_below(3) : 0;
      response_wait = random_below(3);
      address_done = 1'b0;
      data_done = 1'b0;
      axi_busy = 1'b1;
      step = 0;
      while (!(address_done && data_done)) begin
        if (!(at_point && step == 0))
          ctrl_point();
        axi_last_cycle = cycle;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = strobes;
        s_axil_awvalid = !address_done && step >= address_wait;
        s_axil_wvalid = !data_done && step >= data_wait;
        if (s_axil_bvalid)
          fail($sformatf("BVALID before the write to %h was accepted", address));
        if (s_axil_awvalid && s_axil_awready)
          address_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready)
          data_done = 1'b1;
        step++;
        if (step > 1000)
          fail($sformatf("write to %h not accepted", address));
      end
      step = 0;
      forever begin
        ctrl_point();
        axi_last_cycle = cycle;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = step >= response_wait;
        if (s_axil_bready && s_axil_bvalid) begin
          if (s_axil_bresp != 2'b00)
            fail($sformatf("write to %h answered %b", address, s_axil_bresp));
          break;
        end
        step++;
        if (step > 1000)
          fail($sformatf("no write response from %h", address));
      end
      axi_busy = 1'b0;
    endtask

    static task automatic axi_read(input logic [7:0] address, output logic [31:0] data, input bit at_point);
      int address_wait;
      int response_wait;
      int step;
      bit address_done;
      address_wait = random_below(2);
      response_wait = random_below(5);
      address_done = 1'b0;
      axi_busy = 1'b1;
      step = 0;
      while (!address_done) begin
        if (!(at_point && step == 0))
          ctrl_point();
        axi_last_cycle = cycle;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        s_axil_araddr = address;
        s_axil_arvalid = step >= address_wait;
        if (s_axil_rvalid)
          fail($sformatf("RVALID before the read of %h was accepted", address));
        if (s_axil_arvalid && s_axil_arready)
          address_done = 1'b1;
        step++;
        if (step > 1000)
          fail($sformatf("read of %h not accepted", address));
      end
      step = 0;
      forever begin
        ctrl_point();
        axi_last_cycle = cycle;
        s_axil_arvalid = 1'b0;
        await_read_data(address);
        s_axil_rready = step >= response_wait;
        if (s_axil_rready && s_axil_rvalid) begin
          if (s_axil_rresp != 2'b00)
            fail($sformatf("read of %h answered %b", address, s_axil_rresp));
          data = s_axil_rdata;
          break;
        end
        step++;
        if (step > 1000)
          fail($sformatf("no read data from %h", address));
      end
      read_waiting = 1'b0;
      axi_busy = 1'b0;
    endtask

    // RVALID and RDATA hold from the first ctrl edge that shows them until the handshake
    static task automatic await_read_data(input logic [7:0] address);
      if (read_waiting && !s_axil_rvalid)
        fail($sformatf("RVALID of the read of %h fell before RREADY", address));
      if (read_waiting && s_axil_rdata != read_held_data)
        fail($sformatf("RDATA of the read of %h changed from %h to %h while RREADY was low", address,
                       read_held_data, s_axil_rdata));
      read_waiting = s_axil_rvalid;
      read_held_data = s_axil_rdata;
    endtask

    // A read answered while a write changes the same register keeps the value read
    static task automatic read_across_write(input logic [7:0] address, input logic [31:0] old_value,
                                            input logic [31:0] new_value);
      int step;
      axi_busy = 1'b1;
      step = 0;
      forever begin
        ctrl_point();
        axi_last_cycle = cycle;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        if (s_axil_arready)
          break;
        step++;
        if (step > 1000)
          fail($sformatf("read of %h not accepted", address));
      end
      step = 0;
      while (!read_waiting) begin
        ctrl_point();
        axi_last_cycle = cycle;
        s_axil_arvalid = 1'b0;
        await_read_data(address);
        step++;
        if (step > 1000)
          fail($sformatf("no read data from %h", address));
      end
      if (read_held_data != old_value)
        fail($sformatf("read of %h returns %h, expected %h", address, read_held_data, old_value));

      // The write runs while RVALID waits with RREADY low
      axi_write(address, new_value, 4'hF, 1'b0);
      axi_busy = 1'b1;
      for (int i = 0; i < 5; i++) begin
        ctrl_point();
        axi_last_cycle = cycle;
        await_read_data(address);
      end
      s_axil_rready = 1'b1;
      ctrl_point();
      axi_last_cycle = cycle;
      s_axil_rready = 1'b0;
      read_waiting = 1'b0;
      axi_busy = 1'b0;
      check_reg(address, new_value, 32'hFFFF_FFFF, "register written while its read waited");
    endtask

    static task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
      axi_write(address, data, 4'hF, 1'b0);
    endtask

    static task automatic check_reg(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
      logic [31:0] data;
      axi_read(address, data, 1'b0);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s (%h) reads %h, expected %h (mask %h)", name, address, data, expected, mask));
    endtask

    // Configuration

    static task automatic program_config(input int index, input bit by_bytes);
      logic [7:0] address;
      logic [31:0] value;
      for (int r = 0; r < 4; r++) begin
        address = REG_S1_BAND + 8'(4 * r);
        value = configs[index * 8 + r];
        if (by_bytes) begin
          // Other byte lanes carry junk that the strobes must mask
          axi_write(address, {next_random()} & 32'hFFFF_FF00 | value & 32'h0000_00FF, 4'b0001, 1'b0);
          axi_write(address, {next_random()} & 32'hFFFF_00FF | value & 32'h0000_FF00, 4'b0010, 1'b0);
        end
        else
          write_reg(address, value);
      end
      current_config = index;
    endtask

    static task automatic check_config(input int index);
      check_reg(REG_S1_BAND, configs[index * 8 + 0], 32'hFFFF_FFFF, "S1_BAND");
      check_reg(REG_S1_SCALE, configs[index * 8 + 1], 32'hFFFF_FFFF, "S1_SCALE");
      check_reg(REG_S2_BAND, configs[index * 8 + 2], 32'hFFFF_FFFF, "S2_BAND");
      check_reg(REG_S2_SCALE, configs[index * 8 + 3], 32'hFFFF_FFFF, "S2_SCALE");
    endtask

    static task automatic set_enable(input bit enable);
      write_reg(REG_CTRL, {31'b0, enable});
      current_enable = enable;
    endtask

    // Counters

    static function automatic string counter_name(input int index);
      case (index)
        ACCEPTED: return "BLOCKS_ACCEPTED";
        SENT: return "BLOCKS_SENT";
        DROPPED: return "BLOCKS_DROPPED";
        BLOCKS_BAD: return "BLOCKS_BAD";
        FRAMING: return "FRAMING_ERRORS";
        default: return "MISALIGN_ERRORS";
      endcase
    endfunction

    // BLOCKS_SENT is compared only once every expected block is out
    static task automatic check_counters();
      logic [31:0] data;
      int expected;
      for (int i = 0; i < 6; i++) begin
        if (i == SENT && expect_block.size() != 0)
          continue;
        expected = (i == SENT) ? blocks_out - sent_base : expect_count[i];
        axi_read(REG_COUNTER + 8'(4 * i), data, 1'b0);
        if (data != (expected & 32'hFFFF))
          fail($sformatf("%s reads %0d, expected %0d", counter_name(i), data, expected));
      end
    endtask

    // A read of a counter whose AR handshake completes on the ctrl edge of the AW and W handshakes of a clear of
    // that counter returns the count before the clear
    static task automatic read_against_clear(input int index);
      logic [31:0] data;
      int expected;
      int step;
      bit read_done;
      bit write_done;
      expected = (index == SENT) ? blocks_out - sent_base : expect_count[index];
      axi_busy = 1'b1;
      step = 0;
      do begin
        ctrl_point();
        axi_last_cycle = cycle;
        step++;
        if (step > 1000)
          fail("AXI4-Lite never ready for a read and a write together");
      end while (!(s_axil_arready && s_axil_awready && s_axil_wready));
      s_axil_araddr = REG_COUNTER + 8'(4 * index);
      s_axil_arvalid = 1'b1;
      s_axil_awaddr = REG_CLEAR;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = 32'(1) << index;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
      s_axil_rready = 1'b1;
      s_axil_bready = 1'b1;
      ctrl_point();
      axi_last_cycle = cycle;
      s_axil_arvalid = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      read_done = 1'b0;
      write_done = 1'b0;
      step = 0;
      while (!(read_done && write_done)) begin
        ctrl_point();
        axi_last_cycle = cycle;
        if (read_done)
          s_axil_rready = 1'b0;
        if (write_done)
          s_axil_bready = 1'b0;
        if (s_axil_rvalid && s_axil_rready) begin
          data = s_axil_rdata;
          read_done = 1'b1;
        end
        if (s_axil_bvalid && s_axil_bready)
          write_done = 1'b1;
        step++;
        if (step > 1000)
          fail("no response to a read and a clear together");
      end
      ctrl_point();
      s_axil_rready = 1'b0;
      s_axil_bready = 1'b0;
      axi_busy = 1'b0;
      if (data != (expected & 32'hFFFF))
        fail($sformatf("%s read against its clear returns %0d, expected %0d", counter_name(index), data, expected));
      expect_count[index] = 0;
      if (index == SENT)
        sent_base = blocks_out;
    endtask

    static task automatic clear_counters(input logic [5:0] mask);
      write_reg(REG_CLEAR, {26'b0, mask});
      for (int i = 0; i < 6; i++)
        if (mask[i]) begin
          expect_count[i] = 0;
          if (i == SENT)
            sent_base = blocks_out;
        end
    endtask

    // Blocks accepted and not yet read out, valid while the output is stalled inside a block
    static function automatic int blocks_held();
      int count;
      count = 0;
      for (int i = 0; i < expect_block.size(); i++)
        if (expect_marker_slot[i] + 40 <= cur_slot())
          count++;
      return count;
    endfunction

    static task automatic check_status(input logic [2:0] lanes_ready, input bit chain_run, input int ring_blocks,
                                input bit check_active);
      logic [31:0] expected;
      logic [31:0] mask;
      expected = {22'b0, 2'b00, 4'(ring_blocks), chain_run, lanes_ready};
      mask = check_active ? 32'hFFFF_FFFF : 32'hFFFF_FCFF;
      check_reg(REG_STATUS, expected, mask, "STATUS");
    endtask

    // Waits

    static task automatic wait_quiet();
      int limit;
      limit = cycle + 20000;
      while (cur_slot() < cursor + 8 || cur_slot() < last_marker_slot + 320 || expect_block.size() != 0) begin
        @(negedge core_clk);
        if (cycle > limit)
          fail($sformatf("%0d blocks missing, next is block %0d at output sample %0d", expect_block.size(),
                         expect_block[0], out_index));
      end
      wait_cycles(32);
    endtask

    // Until block number `block_number` of the output (counted from the start) reaches kept sample `index`
    static task automatic wait_output(input int block_number, input int index);
      int limit;
      limit = cycle + 20000;
      while (blocks_out < block_number || (blocks_out == block_number && out_index < index)) begin
        @(negedge core_clk);
        if (cycle > limit)
          fail($sformatf("output stuck at block %0d sample %0d", blocks_out, out_index));
      end
    endtask

    static task automatic hold_ready_low(input int count);
      ready_hold_low = 1'b1;
      wait_cycles(count);
      ready_hold_low = 1'b0;
    endtask

    static task automatic flush_expectations();
      expect_block.delete();
      expect_vector.delete();
      expect_config.delete();
      expect_marker_slot.delete();
      expect_marker_ps.delete();
      out_index = 0;
      for (int i = 0; i < 6; i++)
        expect_count[i] = 0;
      sent_base = blocks_out;
    endtask

    // Common steps

    // Both resets fall after a few cycles, because an asynchronous reset acts on its edge in simulation
    static task automatic startup();
      wait_cycles(3);
      core_rst_n = 1'b0;
      ctrl_rst_n = 1'b0;
      wait_cycles(24);
      ctrl_point();
      ctrl_rst_n = 1'b1;
      core_rst_n = 1'b1;
      wait_cycles(40);
      check_reg(REG_ID, 32'h4753_0001, 32'hFFFF_FFFF, "ID");
    endtask

    static task automatic start_traffic(input int config_index);
      startup();
      program_config(config_index, 1'b0);
      set_enable(1'b1);
    endtask

    static task automatic finish_run(input logic [2:0] lanes_ready);
      wait_quiet();
      wait_cycles(300);
      check_counters();
      check_status(lanes_ready, 1'b1, 0, 1'b1);
      $display("%0d blocks checked", blocks_out);
      $display("FIGURE cycles %0d", cycle);
    endtask

    // Runs

    static task automatic run_workload();
      longint span_ps;
      int blocks;
      blocks = 42;
      start_traffic(1);
      for (int k = 0; k < blocks; k++)
        put_block(k, GOOD);
      put_idle(64);
      finish_run(3'b111);
      span_ps = kept_start_ps[blocks - 1] - kept_start_ps[0];
      if (span_ps % (longint'(blocks - 1) * period_ps) == 0)
        $display("FIGURE cycles_per_block %0d", span_ps / (longint'(blocks - 1) * period_ps));
      else
        $display("FIGURE cycles_per_block %0.3f", real'(span_ps) / real'(blocks - 1) / real'(period_ps));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE steady_start_ns %0d", kept_start_ps[0] / 1000);
      $display("FIGURE steady_end_ns %0d", kept_start_ps[blocks - 1] / 1000);
    endtask

    static task automatic run_idle();
      longint idle_start_ps;
      startup();
      program_config(2, 1'b0);
      set_enable(1'b1);
      idle_start_ps = now_ps();
      wait_cycles(3000);
      $display("FIGURE idle_start_ns %0d", idle_start_ps / 1000);
      $display("FIGURE idle_end_ns %0d", now_ps() / 1000);
      check_counters();
      check_status(3'b000, 1'b1, 0, 1'b1);
      $display("FIGURE cycles %0d", cycle);
    endtask

    static task automatic run_spacing();
      int spacing;
      start_traffic(2);
      for (int k = 0; k < 22; k++) begin
        spacing = (k < 8) ? 288 : (k < 16) ? 300 : (k < 20) ? 256 : 288;
        put_spaced(k, GOOD, spacing);
      end

      // Every edge block under a cancelling configuration, because their full-scale tones and steps reach
      // rotator sums that the field blocks leave out
      for (int vector = 7; vector < NB; vector += 8)
        put_spaced(block_of_vector(vector), GOOD, 288);

      // The saturation vectors under their own configurations, then the spike block under configuration 3, whose
      // estimate saturates stage 1's output
      put_configured(NB, NB, SATURATION_CONFIG);
      put_configured(NB + 1, NB + 1, SATURATION_CONFIG + 1);
      put_configured(NB + 2, SPIKE_VECTOR, 3);
      finish_run(3'b111);
    endtask

    // Chain spacings seen between the first kept samples of blocks `first` and `first` + 1, .., `last`
    static task automatic note_spacings(input int first, input int last, input int step, ref bit seen [257:287]);
      int spacing;
      for (int i = first; i + 1 <= last; i += step) begin
        spacing = int'((kept_start_ps[i + 1] - kept_start_ps[i]) / period_ps);
        if (spacing >= 257 && spacing <= 287)
          seen[spacing] = 1'b1;
      end
    endtask

    // The lane latency of a marker can move by a cycle, so a chain spacing that the first pass misses is sent
    // again as a pair of blocks until the output shows it.
    static task automatic run_sweep();
      bit seen [257:287];
      int next;
      int first;
      start_traffic(3);
      foreach (seen[spacing])
        seen[spacing] = 1'b0;
      for (int k = 0; k < 32; k++)
        put_spaced(k, GOOD, 257 + k);
      wait_quiet();
      note_spacings(0, 31, 1, seen);
      next = 32;
      for (int attempt = 0; attempt < 3; attempt++) begin
        first = next;
        foreach (seen[spacing])
          if (!seen[spacing]) begin
            put_spaced(next, GOOD, spacing);
            put_spaced(next + 1, GOOD, 300);
            next += 2;
          end
        wait_quiet();
        note_spacings(first, next - 1, 2, seen);
      end
      foreach (seen[spacing])
        if (!seen[spacing])
          fail($sformatf("chain spacing %0d never reached", spacing));
      finish_run(3'b111);
    endtask

    // Lanes two bit times apart in three arrangements, changed while the strobes are stopped
    static task automatic change_offsets(input int first, input int second, input int third);
      int stop_start;
      stop_start = cursor;
      put_stop(200, 3'b111, 1'b1);
      wait_slot(stop_start + 60);
      lane_offset_ps[0] = first;
      lane_offset_ps[1] = second;
      lane_offset_ps[2] = third;
    endtask

    static task automatic run_skew();
      int phase;
      int spread [3];
      int order;
      start_traffic(1);
      for (int k = 0; k < 6; k++)
        put_spaced(k, GOOD, 288);

      phase = random_below(period_ps);
      change_offsets(phase + 2 * period_ps, phase, phase + period_ps);
      for (int k = 6; k < 12; k++)
        put_spaced(k, GOOD, 256 + random_below(45));

      phase = random_below(period_ps);
      order = random_below(3);
      spread[order] = phase;
      spread[(order + 1) % 3] = phase + 2 * period_ps;
      spread[(order + 2) % 3] = phase + random_below(2 * period_ps);
      change_offsets(spread[0], spread[1], spread[2]);
      for (int k = 12; k < 18; k++)
        put_spaced(k, GOOD, 288);
      finish_run(3'b111);
    endtask

    static task automatic run_stall();
      start_traffic(2);
      for (int k = 0; k < 9; k++)
        put_spaced(k, GOOD, 288);

      // A pause keeps the ring below its limit through the long stall
      put_idle(800);
      for (int k = 9; k < 15; k++)
        put_spaced(k, GOOD, 288);

      wait_output(0, 100);
      hold_ready_low(10);
      wait_output(1, 50);
      hold_ready_low(40);
      wait_output(3, 0);
      hold_ready_low(40);
      wait_output(4, 20);
      ready_hold_low = 1'b1;
      wait_cycles(700);
      check_status(3'b111, 1'b0, blocks_held(), 1'b0);
      wait_cycles(800);
      ready_hold_low = 1'b0;

      ready_mode = READY_FOUR_IN_FIVE;
      wait_output(10, 0);
      ready_mode = READY_SEVEN_IN_EIGHT;
      wait_output(13, 0);
      ready_mode = READY_ALWAYS;
      finish_run(3'b111);
    endtask

    static task automatic run_strobe_stop();
      int start;
      start_traffic(3);
      put_spaced(0, GOOD, 288);

      // Every strobe stops after sample 99
      put_block_ext(1, BAD, 3'b111, -1, 0, 100);
      put_stop(400, 3'b111, 1'b0);
      put_spaced(2, GOOD, 288);

      // Lane 1 alone stops after sample 149 while the others go on
      put_block(3, BAD);
      start = last_marker_slot;
      for (int slot = start + 150; slot < start + 450; slot++)
        slot_run[1][slot] = 1'b0;
      cursor = start + 450;
      put_spaced(4, GOOD, 288);

      // Legal stop four strobe cycles after the last sample
      put_stop(500, 3'b111, 1'b1);
      put_spaced(5, GOOD, 288);

      // Stop right after sample 255 strands the last pair
      put_block(6, BAD);
      put_stop(400, 3'b111, 1'b0);
      put_spaced(7, GOOD, 288);
      put_spaced(8, GOOD, 288);

      // A block refused with ENABLE off and cut short by a stop still ends at its due cycle, so the next marker
      // starts a block
      wait_quiet();
      set_enable(1'b0);
      put_block_ext(9, LOST, 3'b111, -1, 0, 100);
      put_stop(400, 3'b111, 1'b0);
      wait_slot(last_marker_slot + 300);
      set_enable(1'b1);
      put_spaced(10, GOOD, 288);
      put_lane_pauses();
      finish_run(3'b111);
    endtask

    // Lane `lane` stops its strobe for `pause` bit times from sample `first` while the others run on and send idle
    // samples after the block. The block is then late by the pause at the pins, so it stays good up to 8. A pause of 9
    // misses the due cycle only when the acceptance is not delayed, so every lane runs at one phase here and the ring
    // still holds the block ahead, which keeps the front clock running.
    static task automatic put_paused(input int block, input int lane, input int pause, input int first);
      int start;
      put_block_ext(block, (pause <= 8) ? GOOD : BAD, 3'b111, -1, 0, 256);
      start = last_marker_slot;
      for (int i = 255; i >= first; i--) begin
        slot_run[lane][start + i + pause] = 1'b1;
        slot_word[lane][start + i + pause] = slot_word[lane][start + i];
      end
      for (int i = 0; i < pause; i++) begin
        slot_run[lane][start + first + i] = 1'b0;
        for (int other = 0; other < 3; other++)
          if (other != lane)
            write_idle(other, start + 256 + i);
      end
      cursor = start + 256 + pause;
      last_block_end = cursor;
    endtask

    // Pauses of 5 to 12 bit times on one lane, each followed on that lane at once by the next block, whose markers
    // are aligned at the pins although the other lanes queue the nibbles sent during the pause. Each lane takes every
    // pause over three strobe phases, with the pause starting on either strobe edge.
    static task automatic put_lane_pauses();
      int block;
      int phase;
      block = 11;
      for (int round = 0; round < 3; round++) begin
        phase = (2 * round + 1) * period_ps / 6;
        change_offsets(phase, phase, phase);
        for (int pause = 5; pause <= 12; pause++) begin
          put_paused(block, (pause + round) % 3, pause, 64 + 67 * round + pause % 2);
          put_block(block + 1, GOOD);
          put_idle(24);
          block += 2;
        end
      end
      wait_quiet();
      check_counters();
    endtask

    // Release a reset half a cycle before an even core edge, so that this edge is the first one after it
    static task automatic release_before(input int slot, input bit core);
      while (!(cycle == slot - 1 && ctrl_clk == 1'b0))
        @(negedge core_clk);
      if (core)
        core_rst_n = 1'b1;
      else
        ctrl_rst_n = 1'b1;
    endtask

    // Marker slot two or more slots ahead of the schedule, on an even core edge
    static function automatic int even_slot_ahead();
      int slot;
      slot = cursor + 12;
      if (slot % 2 != 0)
        slot++;
      return slot;
    endfunction

    // Markers on every nibble for twelve strobe cycles, then the strobes of `lanes` stop for `count` slots. The
    // burst starts where the lane write pointers, counted from the last core reset, stand near 8 when the strobes
    // stop.
    static task automatic put_stale_markers(input bit [2:0] lanes, input int count);
      int start;
      lead_in();
      start = cursor;
      while ((start + 20 - release_slot) % 32 != 16)
        start++;
      put_idle(start - cursor);
      for (int lane = 0; lane < 3; lane++)
        for (int i = 0; i < 24; i++) begin
          slot_run[lane][start + i] = 1'b1;
          slot_word[lane][start + i] = {1'b1, 4'(next_random())};
        end
      last_marker_slot = start;
      cursor = start + 24;
      last_block_end = cursor;
      put_stop(count, lanes, 1'b0);
    endtask

    // The core reset falls 100 ps after the core edge that completes transfer `index` of output block
    // `block_number`, with TREADY high
    static task automatic reset_after_transfer(input int block_number, input int index);
      wait_output(block_number, index);
      if (!m_axis_tvalid || !m_axis_tready)
        fail("bench error: no transfer before the core reset");
      @(posedge core_clk);
      #0.1;
      core_rst_n = 1'b0;
    endtask

    static task automatic core_reset_then_block(input int hold, input int lost_block);
      logic [31:0] data;
      int slot;
      core_rst_n = 1'b0;
      wait_cycles(hold / 2);
      check_reg(REG_COUNTER, 32'h0, 32'hFFFF_FFFF, "BLOCKS_ACCEPTED in core reset");
      wait_cycles(hold / 2);

      // The marker arrives in the first cycle after the reset ends, while the core is still held in reset
      put_idle(0);
      slot = even_slot_ahead();
      put_idle(slot - cursor);
      put_block(lost_block, LOST);
      if (last_marker_slot != slot)
        fail("bench error: marker moved");
      put_idle(32);
      release_before(slot, 1'b1);
      release_slot = slot;
      axi_read(REG_COUNTER, data, 1'b1);
      if (data != 0)
        fail($sformatf("BLOCKS_ACCEPTED reads %0d right after core reset", data));
    endtask

    static task automatic run_reset_core();
      logic [31:0] data;
      int stop_start;
      start_traffic(2);

      // In traffic, 100 ps after the core edge of block 3's 50th transfer
      for (int k = 0; k < 6; k++)
        put_spaced(k, GOOD, 288);
      reset_after_transfer(3, 50);
      core_reset_then_block(20, 6);
      check_config(2);
      put_spaced(7, GOOD, 288);
      put_spaced(8, GOOD, 288);
      wait_quiet();
      check_counters();

      // During a long stall with blocks frozen in the chain
      ready_hold_low = 1'b1;
      for (int k = 9; k < 14; k++)
        put_spaced(k, GOOD, 288);
      wait_slot(last_marker_slot + 1500);
      check_status(3'b111, 1'b0, 5, 1'b0);
      core_reset_then_block(30, 14);
      wait_cycles(60);
      ready_hold_low = 1'b0;
      put_spaced(15, GOOD, 288);
      put_spaced(16, GOOD, 288);
      wait_quiet();
      check_counters();

      // With every strobe stopped through the reset
      stop_start = cursor;
      put_stop(600, 3'b111, 1'b1);
      wait_slot(stop_start + 100);
      core_rst_n = 1'b0;
      wait_cycles(20);
      ctrl_point();
      core_rst_n = 1'b1;
      axi_read(REG_COUNTER, data, 1'b1);
      if (data != 0)
        fail($sformatf("BLOCKS_ACCEPTED reads %0d right after core reset", data));
      wait_cycles(40);
      check_status(3'b000, 1'b1, 0, 1'b1);
      put_spaced(17, GOOD, 288);
      put_spaced(18, GOOD, 288);
      wait_quiet();

      // In idle with the strobes running, then a block in the first cycle after and one more
      core_reset_then_block(20, 19);
      put_spaced(20, GOOD, 288);

      // Lane 0 alone stopped through a core reset, with markers in every entry of its FIFO and a write pointer
      // near the middle of its range. Lanes 1 and 2 keep the front running, and nothing may be read from lane 0
      // while its strobe is stopped.
      put_stale_markers(3'b001, 600);
      stop_start = last_marker_slot + 24;
      wait_slot(stop_start + 100);
      core_rst_n = 1'b0;
      wait_cycles(20);
      ctrl_point();
      core_rst_n = 1'b1;
      wait_cycles(200);
      check_status(3'b110, 1'b1, 0, 1'b1);
      check_counters();
      put_spaced(21, GOOD, 288);
      put_spaced(22, GOOD, 288);
      wait_quiet();

      // A reset pulse across one core edge, while block 23 leaves
      put_spaced(23, GOOD, 288);
      reset_after_transfer(blocks_out, 50);
      @(negedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      wait_cycles(40);
      put_spaced(24, GOOD, 288);
      finish_run(3'b111);
    endtask

    static task automatic run_reset_ctrl();
      logic [31:0] data;
      int slot;
      start_traffic(1);
      for (int k = 0; k < 4; k++)
        put_spaced(k, GOOD, 288);

      // Blocks in flight keep their configuration, new ones are refused
      wait_slot(last_marker_slot + 100);
      ctrl_point();
      ctrl_rst_n = 1'b0;
      current_enable = 1'b0;
      current_config = 0;
      put_spaced(4, LOST, 288);
      slot = even_slot_ahead();
      put_idle(slot - cursor);
      put_block(5, LOST);
      if (last_marker_slot != slot)
        fail("bench error: marker moved");
      put_idle(32);
      release_before(slot, 1'b0);
      axi_read(REG_COUNTER, data, 1'b1);
      if (data != 4)
        fail($sformatf("BLOCKS_ACCEPTED reads %0d right after ctrl reset, expected 4", data));
      check_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after ctrl reset");
      check_config(0);
      wait_slot(last_marker_slot + 300);
      check_counters();

      program_config(2, 1'b1);
      set_enable(1'b1);
      put_spaced(6, GOOD, 288);
      put_spaced(7, GOOD, 288);

      // A write in the first cycle after a second reset, with blocks 6 and 7 in flight
      wait_slot(last_marker_slot + 100);
      ctrl_point();
      ctrl_rst_n = 1'b0;
      current_enable = 1'b0;
      current_config = 0;
      wait_cycles(16);
      ctrl_point();
      ctrl_rst_n = 1'b1;
      axi_write(REG_S2_SCALE, 32'h0000_1357, 4'hF, 1'b1);
      check_reg(REG_S2_SCALE, 32'h0000_1357, 32'hFFFF_FFFF, "S2_SCALE written right after ctrl reset");
      check_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after ctrl reset");
      program_config(3, 1'b0);
      set_enable(1'b1);
      put_spaced(8, GOOD, 288);
      // the spike block saturates the output under configuration 3
      put_spaced(23, GOOD, 288);
      finish_run(3'b111);
    endtask

    static task automatic run_regwrite();
      int config_index;
      int previous;
      startup();

      // Reset values and the register map
      check_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
      check_reg(REG_STATUS, 32'h0000_000F, 32'hFFFF_FFFF, "STATUS");
      check_reg(REG_CLEAR, 32'h0, 32'hFFFF_FFFF, "COUNTER_CLEAR");
      check_counters();
      check_config(0);
      check_reg(8'h28, 32'h0, 32'hFFFF_FFFF, "unmapped 28");
      check_reg(8'h3C, 32'h0, 32'hFFFF_FFFF, "unmapped 3C");
      check_reg(8'h50, 32'h0, 32'hFFFF_FFFF, "unmapped 50");
      check_reg(8'hFC, 32'h0, 32'hFFFF_FFFF, "unmapped FC");

      // Read-only, write-only and unmapped writes, strobes, unused bits
      write_reg(REG_ID, 32'hFFFF_FFFF);
      write_reg(REG_COUNTER, 32'h0000_1234);
      write_reg(REG_STATUS, 32'hFFFF_FFFF);
      write_reg(8'h50, 32'hFFFF_FFFF);
      check_reg(REG_ID, 32'h4753_0001, 32'hFFFF_FFFF, "ID after write");
      check_reg(REG_COUNTER, 32'h0, 32'hFFFF_FFFF, "BLOCKS_ACCEPTED after write");
      check_reg(8'h50, 32'h0, 32'hFFFF_FFFF, "unmapped 50 after write");
      axi_write(REG_S1_SCALE, 32'hFFFF_FFFF, 4'b0001, 1'b0);
      check_reg(REG_S1_SCALE, 32'h0000_00FF, 32'hFFFF_FFFF, "S1_SCALE after byte 0 write");
      axi_write(REG_S1_SCALE, 32'h5A5A_AB5A, 4'b0010, 1'b0);
      check_reg(REG_S1_SCALE, 32'h0000_ABFF, 32'hFFFF_FFFF, "S1_SCALE after byte 1 write");
      axi_write(REG_S1_SCALE, 32'h0000_0000, 4'b0000, 1'b0);
      check_reg(REG_S1_SCALE, 32'h0000_ABFF, 32'hFFFF_FFFF, "S1_SCALE after empty write");
      axi_write(REG_S2_BAND, 32'h0000_3400, 4'b0010, 1'b0);
      check_reg(REG_S2_BAND, 32'h0000_3400, 32'hFFFF_FFFF, "S2_BAND after byte 1 write");
      write_reg(REG_S1_BAND, 32'hFFFF_FFFF);
      check_reg(REG_S1_BAND, 32'h0000_FFFF, 32'hFFFF_FFFF, "S1_BAND unused bits");
      write_reg(REG_CTRL, 32'hFFFF_FFFE);
      check_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL unused bits");
      read_across_write(REG_S1_SCALE, 32'h0000_ABFF, 32'h0000_5AA5);

      // A new configuration for each block, written while earlier blocks are in the stages. Blocks 260 cycles
      // apart reach a stage before the block ahead of them leaves its mask.
      // Every third block takes the low-pass configuration, whose stage 1 band starts at bin 0 with a scale above
      // zero, so that the DC bin of a spectrum reaches the output. The others take the first four at random.
      previous = -1;
      set_enable(1'b1);
      for (int k = 0; k < 12; k++) begin
        if (k > 0)
          wait_slot(last_marker_slot + 40);
        if (k % 3 == 2)
          config_index = LOW_PASS;
        else begin
          config_index = random_below(LOW_PASS);
          if (config_index == previous)
            config_index = (config_index + 1) % LOW_PASS;
        end
        previous = config_index;
        program_config(config_index, k % 2 == 1);
        if (k == 6) begin
          clear_counters(6'b000001);
          check_counters();
        end
        put_spaced(k, GOOD, 260);
      end
      wait_quiet();
      check_counters();

      // Empty bands at full scale, LO above HI, leave every block as it came in, with one stage or two. A LO edge
      // that loses bit 5, 6 or 7 keeps bins near 224, so the upper bits of LO reach the output.
      write_reg(REG_S1_BAND, 32'h0000_E0FF);
      write_reg(REG_S1_SCALE, 32'h0000_FFFF);
      write_reg(REG_S2_BAND, 32'h0000_E0FF);
      write_reg(REG_S2_SCALE, 32'h0000_FFFF);
      current_config = 0;
      put_spaced(12, GOOD, 288);
      put_spaced(13, GOOD, 288);
      wait_quiet();
      check_counters();

      read_against_clear(SENT);
      check_counters();

      // Clears act on their own counters only
      clear_counters(6'b001010);
      check_counters();
      clear_counters(6'b111111);
      check_counters();
      finish_run(3'b111);
    endtask

    static task automatic run_errors();
      int start;
      int held;
      start_traffic(1);
      put_spaced(0, GOOD, 288);

      // Early marker at sample 200: the first block is bad and the second never starts
      put_block(1, BAD);
      start = last_marker_slot;
      cursor = start + 200;
      put_block(2, LOST);
      expect_count[FRAMING]++;
      put_idle(32);
      put_spaced(3, GOOD, 288);
      wait_slot(last_marker_slot + 40);
      check_counters();

      // No marker on lane 1, then lane 2 late by 24 bit times
      put_block_ext(4, LOST, 3'b101, -1, 0, 256);
      expect_count[MISALIGN]++;
      put_idle(32);
      put_spaced(5, GOOD, 288);
      put_block_ext(6, LOST, 3'b111, 2, 24, 256);
      expect_count[MISALIGN] += 2;
      put_idle(32);
      put_spaced(7, GOOD, 288);
      wait_slot(last_marker_slot + 40);
      check_counters();

      // ENABLE off
      set_enable(1'b0);
      put_spaced(8, LOST, 288);
      wait_slot(last_marker_slot + 300);
      set_enable(1'b1);
      put_spaced(9, GOOD, 288);
      wait_quiet();
      check_counters();

      // Ring full: the chain freezes on the first block and ten blocks fill the ring
      ready_hold_low = 1'b1;
      for (int k = 10; k < 23; k++)
        put_spaced(k, (k < 20) ? GOOD : FULL, 288);
      wait_slot(last_marker_slot + 40);
      held = blocks_held();
      check_status(3'b111, 1'b0, held, 1'b0);
      if (held != 10)
        fail($sformatf("bench error: %0d blocks held at ring full", held));
      check_counters();
      ready_hold_low = 1'b0;
      wait_quiet();
      put_spaced(23, GOOD, 288);
      wait_quiet();
      check_counters();

      // Counter clears
      clear_counters(6'b000101);
      check_counters();
      clear_counters(6'b111010);
      check_counters();
      check_reg(REG_CLEAR, 32'h0, 32'hFFFF_FFFF, "COUNTER_CLEAR");
      put_spaced(24, GOOD, 288);
      finish_run(3'b111);
    endtask

    // Strobe edges sit on core edges and move a few tens of picoseconds either way
    static task automatic run_jitter();
      start_traffic(2);
      for (int k = 0; k < 22; k++)
        put_spaced(k, GOOD, (k >= 16 && k < 20) ? 256 : 288);
      finish_run(3'b111);
    endtask

    // Lane arrival times, two bit times apart at the start of the skew run
    static task automatic setup_lanes();
      int phase;
      jitter_on = 1'b0;
      phase = random_below(period_ps);
      for (int lane = 0; lane < 3; lane++)
        case (test_name)
          "skew": lane_offset_ps[lane] = phase + lane * period_ps;
          "jitter": lane_offset_ps[lane] = random_below(3) * period_ps;
          default: lane_offset_ps[lane] = random_below(period_ps);
        endcase
      if (test_name == "jitter")
        jitter_on = 1'b1;
    endtask

  endclass

  // Rising core edges inside the current core reset
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_reset_rises = core_reset_rises + 1;
    else
      core_reset_rises = 0;
  end

  // Stream sink, scoreboard and protocol checks, half a cycle before each core edge
  always @(negedge core_clk) begin : monitor
    logic [15:0] expected;
    longint transfer_ps;
    int latency;

    // From the first core edge of a core reset every block in flight is gone
    if (core_reset_rises == 1) begin
      live = 1'b1;
      steps::flush_expectations();
      stream_stalled = 1'b0;
    end
    if (core_reset_rises >= 1 && m_axis_tvalid)
      steps::fail($sformatf("TVALID high after core edge %0d of a core reset", core_reset_rises));

    // Sink pattern
    ready_step = ready_step + 1;
    case (ready_mode)
      READY_FOUR_IN_FIVE: m_axis_tready = !ready_hold_low && (ready_step % 5 != 4);
      READY_SEVEN_IN_EIGHT: m_axis_tready = !ready_hold_low && (steps::random_below(8) != 0);
      default: m_axis_tready = !ready_hold_low;
    endcase

    if (live && core_rst_n) begin
      if (stream_stalled && (!m_axis_tvalid || m_axis_tdata != stalled_data || m_axis_tlast != stalled_last))
        steps::fail($sformatf("stream changed while stalled: held %h last %b, now valid %b data %h last %b", stalled_data,
                       stalled_last, m_axis_tvalid, m_axis_tdata, m_axis_tlast));
      stream_stalled = m_axis_tvalid && !m_axis_tready;
      stalled_data = m_axis_tdata;
      stalled_last = m_axis_tlast;
    end

    if (live && m_axis_tvalid && m_axis_tready) begin
      transfer_ps = steps::now_ps() + half_low_ps;
      if (expect_block.size() == 0)
        steps::fail($sformatf("sample %h (TLAST %b) with no block expected", m_axis_tdata, m_axis_tlast));
      expected = steps::expected_sample(expect_config[0], expect_vector[0], out_index);
      if (m_axis_tdata != expected)
        steps::fail($sformatf("block %0d (vector %0d, configuration %0d) sample %0d: expected %h, seen %h",
                       expect_block[0], expect_vector[0], expect_config[0], out_index + 32, expected,
                       m_axis_tdata));
      if (m_axis_tlast != (out_index == 191))
        steps::fail($sformatf("block %0d sample %0d: TLAST %b", expect_block[0], out_index + 32, m_axis_tlast));
      if (out_index == 0) begin
        latency = steps::cycle_of(transfer_ps) - 1 - steps::cycle_of(expect_marker_ps[0]);
        if (latency > latency_max)
          latency_max = latency;
        kept_start_ps.push_back(transfer_ps);
      end
      out_index = out_index + 1;
      if (out_index == 192) begin
        void'(expect_block.pop_front());
        void'(expect_vector.pop_front());
        void'(expect_config.pop_front());
        void'(expect_marker_slot.pop_front());
        void'(expect_marker_ps.pop_front());
        out_index = 0;
        blocks_out = blocks_out + 1;
      end
    end

    // AXI4-Lite side, checked before each ctrl_clk edge
    if (ctrl_clk == 1'b0) begin
      if (!ctrl_rst_n)
        ctrl_reset_points = ctrl_reset_points + 1;
      else
        ctrl_reset_points = 0;
      if (ctrl_reset_points >= 2 && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid ||
                                     s_axil_rvalid))
        steps::fail($sformatf("AXI4-Lite handshake outputs high in ctrl reset (aw %b w %b ar %b b %b r %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      if (live && ctrl_rst_n && !axi_busy && cycle > axi_last_cycle + 3 && (s_axil_bvalid || s_axil_rvalid))
        steps::fail($sformatf("response with no request (BVALID %b RVALID %b)", s_axil_bvalid, s_axil_rvalid));
    end
  end

  // Watchdog
  initial begin : watchdog
    #1;
    while (cycle < WATCHDOG_CYCLES)
      @(negedge core_clk);
    steps::fail("watchdog: run did not finish");
  end

  initial begin : main
    real period_ns;

    // Settings
    period_ns = 0.88889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    half_high_ps = period_ps / 2;
    half_low_ps = period_ps - half_high_ps;
    first_edge_ps = period_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int i = 0; i < test_name.len(); i++)
      rng = (rng ^ int'(test_name[i])) * 32'h0100_0193;
    if (rng == 0)
      rng = 1;
    void'(steps::next_random());
    jitter_rng = steps::next_random() | 1;
    block_base = steps::random_below(NB);

    // Pins and bench state
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    lane_strobe = 3'b000;
    lane_start = 3'b000;
    for (int lane = 0; lane < 3; lane++)
      lane_data[lane] = 4'h0;
    steps::setup_lanes();
    m_axis_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    cycle = -1;
    failed = 1'b0;
    live = 1'b0;
    core_reset_rises = 0;
    ctrl_reset_points = 0;
    stream_stalled = 1'b0;
    axi_busy = 1'b0;
    axi_last_cycle = 0;
    ready_mode = READY_ALWAYS;
    ready_hold_low = 1'b0;
    ready_step = 0;
    out_index = 0;
    blocks_out = 0;
    sent_base = 0;
    latency_max = 0;
    current_config = 0;
    current_enable = 1'b0;
    cursor = 0;
    last_block_end = -1000;
    last_marker_slot = -1000;
    for (int i = 0; i < 6; i++)
      expect_count[i] = 0;

    // Idle link, strobes running except in the idle run
    for (int lane = 0; lane < 3; lane++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_run[lane][slot] = (test_name != "idle");
        slot_word[lane][slot] = {1'b0, 4'(steps::next_random())};
      end

    steps::load_vectors();

    fork
      steps::run_clocks();
      steps::run_lane(0);
      steps::run_lane(1);
      steps::run_lane(2);
    join_none

    case (test_name)
      "workload": steps::run_workload();
      "idle": steps::run_idle();
      "spacing": steps::run_spacing();
      "sweep": steps::run_sweep();
      "skew": steps::run_skew();
      "stall": steps::run_stall();
      "strobe_stop": steps::run_strobe_stop();
      "reset_core": steps::run_reset_core();
      "reset_ctrl": steps::run_reset_ctrl();
      "regwrite": steps::run_regwrite();
      "errors": steps::run_errors();
      "jitter": steps::run_jitter();
      default: steps::fail($sformatf("unknown run '%s'", test_name));
    endcase

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

`default_nettype wire
