// Engine testbench

`timescale 1ns/1ps

module slic_engine_tb;

  localparam integer DRAM_BEATS = 262144;
  localparam integer COMMAND_LINES = 16384;
  localparam integer STATUS_LINES = 4096;
  localparam integer FRAME_SLOTS = 64;
  localparam integer DRAIN_CYCLES = 128;
  localparam integer REPORT_LIMIT = 8;
  localparam real FULL_RATE_FLOOR = 4.455;

  // Run settings
  string test_name;
  string case_dir;
  real period_ns;
  integer high_ps;
  integer low_ps;
  reg [63:0] seed;
  reg [63:0] max_cycles;
  reg [63:0] stall_limit;
  integer max_errors;
  integer back_pressure;
  integer read_latency;
  integer write_latency;
  reg jitter;
  integer read_error_beat;
  integer read_error_burst;
  integer write_error_response;
  integer arready_level;
  integer awready_level;
  integer wready_level;
  integer rgap_level;
  integer sts_ready_level;
  integer command_gap_level;
  reg [63:0] r_stall_period;
  reg [63:0] r_stall_length;
  reg [63:0] w_stall_period;
  reg [63:0] w_stall_length;
  reg [63:0] b_stall_period;
  reg [63:0] b_stall_length;
  reg [63:0] sts_stall_period;
  reg [63:0] sts_stall_length;

  // Case data
  reg [255:0] dram [0:DRAM_BEATS-1];
  reg [255:0] expected [0:DRAM_BEATS-1];
  reg [7:0] write_count [0:DRAM_BEATS-1];
  reg [79:0] commands [0:COMMAND_LINES-1];
  reg [63:0] status_expected [0:STATUS_LINES-1];
  integer command_count;
  integer status_count;

  // Clock, reset and design inputs
  reg clk;
  reg rst_n;
  reg s_cmd_tvalid;
  reg [63:0] s_cmd_tdata;
  reg s_cmd_tlast;
  reg sts_ready;
  reg axi_arready;
  reg axi_rvalid;
  reg [255:0] axi_rdata;
  reg [1:0] axi_rresp;
  reg axi_rlast;
  reg axi_awready;
  reg axi_wready;
  reg axi_bvalid;
  reg [1:0] axi_bresp;

  // Design outputs
  wire [7:0] scan_out;
  wire m_axi_arvalid;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire [3:0] m_axi_arid;
  wire m_axi_rready;
  wire m_axi_awvalid;
  wire [39:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire [3:0] m_axi_awid;
  wire m_axi_wvalid;
  wire [255:0] m_axi_wdata;
  wire [31:0] m_axi_wstrb;
  wire m_axi_wlast;
  wire m_axi_bready;
  wire s_cmd_tready;
  wire m_sts_tvalid;
  wire [63:0] m_sts_tdata;
  wire m_sts_tlast;

  // Design inputs, copied at the falling edge
  // Changing them half a cycle from the rising edge keeps flops behind clock gates in a netlist from
  // racing the bench, and costs no extra time step as a delay on each input would.
  reg rst_n_delayed;
  reg axi_arready_delayed;
  reg axi_rvalid_delayed;
  reg [255:0] axi_rdata_delayed;
  reg [1:0] axi_rresp_delayed;
  reg axi_rlast_delayed;
  reg axi_awready_delayed;
  reg axi_wready_delayed;
  reg axi_bvalid_delayed;
  reg [1:0] axi_bresp_delayed;
  reg s_cmd_tvalid_delayed;
  reg [63:0] s_cmd_tdata_delayed;
  reg s_cmd_tlast_delayed;
  reg sts_ready_delayed;

  always @(negedge clk) begin
    rst_n_delayed <= rst_n;
    axi_arready_delayed <= axi_arready;
    axi_rvalid_delayed <= axi_rvalid;
    axi_rdata_delayed <= axi_rdata;
    axi_rresp_delayed <= axi_rresp;
    axi_rlast_delayed <= axi_rlast;
    axi_awready_delayed <= axi_awready;
    axi_wready_delayed <= axi_wready;
    axi_bvalid_delayed <= axi_bvalid;
    axi_bresp_delayed <= axi_bresp;
    s_cmd_tvalid_delayed <= s_cmd_tvalid;
    s_cmd_tdata_delayed <= s_cmd_tdata;
    s_cmd_tlast_delayed <= s_cmd_tlast;
    sts_ready_delayed <= sts_ready;
  end

  slic_engine dut (
    .clk(clk),
    .rst_n(rst_n_delayed),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(axi_arready_delayed),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arid(m_axi_arid),
    .m_axi_rvalid(axi_rvalid_delayed),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(axi_rdata_delayed),
    .m_axi_rresp(axi_rresp_delayed),
    .m_axi_rlast(axi_rlast_delayed),
    .m_axi_rid(4'd0),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(axi_awready_delayed),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awid(m_axi_awid),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(axi_wready_delayed),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(axi_bvalid_delayed),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(axi_bresp_delayed),
    .m_axi_bid(4'd0),
    .s_cmd_tvalid(s_cmd_tvalid_delayed),
    .s_cmd_tready(s_cmd_tready),
    .s_cmd_tdata(s_cmd_tdata_delayed),
    .s_cmd_tlast(s_cmd_tlast_delayed),
    .m_sts_tvalid(m_sts_tvalid),
    .m_sts_tready(sts_ready_delayed),
    .m_sts_tdata(m_sts_tdata),
    .m_sts_tlast(m_sts_tlast)
  );

  // Shared state
  reg [63:0] cycle;
  integer frames_begun;
  integer frame_done_count;
  integer status_received;
  reg [63:0] pixel_beat_count;
  reg [39:0] pixel_base [0:FRAME_SLOTS-1];
  reg [39:0] pixel_end [0:FRAME_SLOTS-1];
  reg [39:0] label_base [0:FRAME_SLOTS-1];
  reg [39:0] label_end [0:FRAME_SLOTS-1];
  reg [39:0] center_base [0:FRAME_SLOTS-1];
  reg [39:0] center_end [0:FRAME_SLOTS-1];
  reg [3:0] frame_passes [0:FRAME_SLOTS-1];
  integer frame_records;
  integer driver_errors;
  integer dram_errors;
  integer status_errors;
  integer check_errors;
  reg [63:0] read_bursts_open;
  reg [63:0] write_bursts_open;
  reg [63:0] write_beats_waiting;

  function automatic [63:0] next_random(input [63:0] state);
    reg [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic bit in_stall(input [63:0] now, input [63:0] period, input [63:0] length, input [63:0] phase);
    if (period == 0)
      return 1'b0;
    return ((now + phase) % period) < length;
  endfunction

  function automatic void note_error(input string message);
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  function automatic integer total_errors();
    return driver_errors + dram_errors + status_errors + check_errors;
  endfunction

  function automatic string request_problem(input [39:0] address, input [7:0] length, input [2:0] size,
                                            input [1:0] burst, input [3:0] id);
    integer offset;
    integer bytes;
    offset = address[8:0];
    bytes = (length + 1) * 32;
    if (id != 4'd0)
      return $sformatf("ID %0d is not 0", id);
    if (burst != 2'd1)
      return $sformatf("burst type %0d is not INCR", burst);
    if (size != 3'd5)
      return $sformatf("size %0d is not 5", size);
    if (length > 8'd15)
      return $sformatf("length %0d is over 16 beats", length + 1);
    if (address[4:0] != 5'd0)
      return $sformatf("address %h is not 32-byte aligned", address);
    if (address[39:23] != 17'd0)
      return $sformatf("address %h is not below 8 MiB", address);
    if (offset + bytes > 512)
      return $sformatf("burst at %h of %0d beats crosses a 512-byte boundary", address, length + 1);
    return "";
  endfunction

  function automatic bit is_pixel_address(input [39:0] address);
    for (integer i = 0; i < frame_records; i = i + 1)
      if (address >= pixel_base[i] && address < pixel_end[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Read the settings from plusargs and the run name
  task automatic read_settings();
    reg [63:0] hash;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", test_name};
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;

    hash = 64'hcbf29ce484222325;
    for (integer i = 0; i < test_name.len(); i = i + 1)
      hash = (hash ^ test_name[i]) * 64'h100000001b3;
    seed = hash;
    if ($value$plusargs("seed=%d", seed))
      seed = seed * 64'h9e3779b97f4a7c15 + 64'h632be59bd9b4e019;
    if (seed == 0)
      seed = 64'h1;

    max_cycles = 1000000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    stall_limit = 20000;
    void'($value$plusargs("stall_limit=%d", stall_limit));
    max_errors = 8;
    void'($value$plusargs("max_errors=%d", max_errors));

    // Select the back-pressure level (0 none, 1 light random, 2 long stalls as well)
    back_pressure = 1;
    if (test_name == "workload")
      back_pressure = 0;
    if (test_name == "axi")
      back_pressure = 2;
    void'($value$plusargs("back_pressure=%d", back_pressure));

    read_latency = 32;
    write_latency = 12;
    jitter = 1'b0;
    arready_level = 256;
    awready_level = 256;
    wready_level = 256;
    rgap_level = 0;
    sts_ready_level = 256;
    command_gap_level = 0;
    r_stall_period = 0;
    r_stall_length = 0;
    w_stall_period = 0;
    w_stall_length = 0;
    b_stall_period = 0;
    b_stall_length = 0;
    sts_stall_period = 0;
    sts_stall_length = 0;
    if (back_pressure >= 1) begin
      jitter = 1'b1;
      arready_level = 224;
      awready_level = 224;
      wready_level = 224;
      rgap_level = 16;
      sts_ready_level = 192;
      command_gap_level = 32;
    end
    if (back_pressure >= 2) begin
      r_stall_period = 3001;
      r_stall_length = 400;
      w_stall_period = 3703;
      w_stall_length = 500;
      b_stall_period = 4507;
      b_stall_length = 600;
      sts_stall_period = 2609;
      sts_stall_length = 1200;
    end

    // Starve the tiles of pixels, so that the centers of a new south row reach idle tiles at a band turn
    if (test_name == "bandturn")
      rgap_level = 170;
    void'($value$plusargs("read_latency=%d", read_latency));
    void'($value$plusargs("read_gap=%d", rgap_level));
    void'($value$plusargs("status_ready=%d", sts_ready_level));

    // Answer SLVERR on one R beat, counted over the run, or on the first beat of one read burst since reset
    read_error_beat = 0;
    read_error_burst = 0;
    write_error_response = 0;
    if (test_name == "axi") begin
      read_error_burst = 16;
      write_error_response = 3;
    end
    void'($value$plusargs("read_error_beat=%d", read_error_beat));
    void'($value$plusargs("read_error_burst=%d", read_error_burst));
    void'($value$plusargs("write_error_response=%d", write_error_response));

    $display("bench: test %s, cases from %s, period %0d+%0d ps, seed %h, back-pressure %0d",
             test_name, case_dir, high_ps, low_ps, seed, back_pressure);
  endtask

  // Load the case files into memory
  task automatic load_case();
    string path;

    // Clear the memory and mark every beat unlisted
    for (integer i = 0; i < DRAM_BEATS; i = i + 1) begin
      dram[i] = '0;
      expected[i] = '1;
      write_count[i] = 8'd0;
    end
    path = {case_dir, "/memory.hex"};
    $readmemh(path, dram);

    // Read the expected image
    // Unlisted beats stay all ones. No label or center beat can be all ones, since a label is at most 8999
    // and bits 63:58 of a center are 0.
    path = {case_dir, "/expected.hex"};
    $readmemh(path, expected);

    // Read the command lines up to the first all-ones line
    for (integer i = 0; i < COMMAND_LINES; i = i + 1)
      commands[i] = '1;
    path = {case_dir, "/commands.hex"};
    $readmemh(path, commands);
    command_count = 0;
    while (command_count < COMMAND_LINES && commands[command_count] != '1)
      command_count = command_count + 1;

    // Read the expected status records
    for (integer i = 0; i < STATUS_LINES; i = i + 1)
      status_expected[i] = '1;
    path = {case_dir, "/status.hex"};
    $readmemh(path, status_expected);
    status_count = 0;
    while (status_count < STATUS_LINES && status_expected[status_count] != '1)
      status_count = status_count + 1;

    $display("bench: %0d command lines, %0d status records expected", command_count, status_count);
  endtask

  // Drive the clock with the run's high and low times
  task automatic run_clock();
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #(low_ps / 1000.0) clk = 1'b0;
    end
  endtask

  // Print the verdict and stop
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (driver %0d, dram %0d, status %0d, checks %0d)",
               total_errors(), driver_errors, dram_errors, status_errors, check_errors);
    end
    $finish;
  endtask

  // Command driver
  localparam [3:0] DRIVE_RUN = 4'd0;
  localparam [3:0] DRIVE_GAP = 4'd1;
  localparam [3:0] DRIVE_SEND = 4'd2;
  localparam [3:0] DRIVE_DELAY = 4'd3;
  localparam [3:0] DRIVE_RESET = 4'd4;
  localparam [3:0] DRIVE_FRAMES = 4'd5;
  localparam [3:0] DRIVE_STATUS = 4'd6;
  localparam [3:0] DRIVE_DRAIN = 4'd7;
  localparam [3:0] DRIVE_SETTLE = 4'd8;

  reg [3:0] drive_state;
  integer line;
  reg [63:0] drive_count;
  reg [63:0] drive_value;
  reg drive_last;
  reg [63:0] command_random;
  reg [63:0] packet [0:7];
  integer packet_words;
  reg stream_valid [0:5];
  reg [63:0] stream_config [0:29];
  reg [63:0] throughput_start_cycle;
  reg [63:0] throughput_start_beats;
  reg throughput_open;
  reg [63:0] first_pixel_cycle;
  reg [63:0] last_pixel_cycle;

  wire driver_waiting = drive_state == DRIVE_SEND || drive_state == DRIVE_FRAMES || drive_state == DRIVE_STATUS
                        || drive_state == DRIVE_SETTLE;

  // Record the regions of a started frame
  task automatic add_frame(input integer stream);
    reg [6:0] rows;
    if (frame_records < FRAME_SLOTS) begin
      rows = stream_config[5 * stream + 4][6:0];
      pixel_base[frame_records] = {stream_config[5 * stream][39:9], 9'd0};
      pixel_end[frame_records] = pixel_base[frame_records] + 40'd92160 * rows;
      label_base[frame_records] = {stream_config[5 * stream + 1][39:9], 9'd0};
      label_end[frame_records] = label_base[frame_records] + 40'd92160 * rows;
      center_base[frame_records] = {stream_config[5 * stream + 3][39:10], 10'd0};
      center_end[frame_records] = center_base[frame_records] + 40'd1024 * rows;
      frame_passes[frame_records] = stream_config[5 * stream + 4][19:16];
      frame_records = frame_records + 1;
    end
  endtask

  // Follow the sent packets as the engine's parser does
  task automatic snoop_word(input [63:0] word, input last);
    reg [7:0] opcode;
    integer stream;
    if (packet_words < 8)
      packet[packet_words] = word;
    packet_words = packet_words + 1;
    if (last) begin
      opcode = packet[0][63:56];
      stream = packet[0][55:52];
      if (opcode == 8'h10 && packet_words == 6 && packet[0][51:48] == 4'd5 && stream <= 5
          && packet[5][6:0] >= 7'd1 && packet[5][6:0] <= 7'd75 && packet[5][19:16] != 4'd0) begin
        stream_valid[stream] = 1'b1;
        for (integer i = 0; i < 5; i = i + 1)
          stream_config[5 * stream + i] = packet[i + 1];
      end
      if (opcode == 8'h20 && packet_words == 2 && packet[0][51:48] == 4'd1 && stream <= 5 && stream_valid[stream]) begin
        frames_begun <= frames_begun + 1;
        add_frame(stream);
      end
      packet_words = 0;
    end
  endtask

  // Measure the pixel rate of the power windows from the read beats inside each
  reg [63:0] window_start_cycle;
  reg [63:0] window_start_beats;

  task automatic print_marker(input [63:0] value);
    string name;
    real rate;
    case (value)
      0: name = "full_start";
      1: name = "full_end";
      2: name = "idle_start";
      3: name = "idle_end";
      4: name = "half_start";
      5: name = "half_end";
      default: name = "";
    endcase
    if (name == "") begin
      driver_errors = driver_errors + 1;
      note_error($sformatf("unknown window marker %0d", value));
    end else begin
      $display("FIGURE %s_ns %0.3f", name, $realtime);
      if (value[0] == 1'b0) begin
        window_start_cycle = cycle;
        window_start_beats = pixel_beat_count;
      end else begin
        rate = cycle == window_start_cycle ? 0.0 :
               (pixel_beat_count - window_start_beats) * 32.0 / 3.0 / (cycle - window_start_cycle) * 1.125;
        $display("FIGURE %s_gpix_s %0.4f", name.substr(0, name.len() - 5), rate);
        $display("bench: %s window: %0.3f Gpixel/s over %0d cycles, %0.1f%% of the 4.5 Gpixel/s peak",
                 name.substr(0, name.len() - 5), rate, cycle - window_start_cycle, rate / 4.5 * 100.0);

        // Hold the full-load window to 99% of the peak
        // With no back-pressure a tile stalls only for a center row that is not loaded yet, so this window
        // runs at 99.8% of the peak, and a slower one has a tile waiting at crossings that it should pass.
        if (value == 1 && back_pressure == 0 && rate < FULL_RATE_FLOOR) begin
          check_errors = check_errors + 1;
          note_error($sformatf("full-load window at %0.3f Gpixel/s, under the floor of %0.3f", rate, FULL_RATE_FLOOR));
        end
      end
    end
  endtask

  // Time whole passes from the first to the last pixel beat inside the window
  task automatic mark_throughput(input [63:0] value);
    real pixels;
    real rate;
    reg [63:0] cycles;
    if (value != 0) begin
      throughput_start_cycle = cycle;
      throughput_start_beats = pixel_beat_count;
      throughput_open = 1'b1;
      $display("bench: throughput window opens at cycle %0d", cycle);
    end else begin
      throughput_open = 1'b0;
      cycles = last_pixel_cycle - first_pixel_cycle + 1;
      pixels = (pixel_beat_count - throughput_start_beats) * 32.0 / 3.0;
      rate = last_pixel_cycle <= first_pixel_cycle ? 0.0 : pixels / cycles * 1.125;
      $display("bench: throughput window closes at cycle %0d: %0d pixel beats from cycle %0d to %0d",
               cycle, pixel_beat_count - throughput_start_beats, first_pixel_cycle, last_pixel_cycle);
      $display("FIGURE throughput_gpix_s %0.4f", rate);
    end
  endtask

  // Compare the memory with the expected image
  task automatic compare_memory();
    integer mismatches;
    integer listed;
    integer allowed;
    mismatches = 0;
    listed = 0;
    for (integer i = 0; i < DRAM_BEATS; i = i + 1) begin
      if (expected[i] != '1) begin
        listed = listed + 1;
        if (write_count[i] == 0 || dram[i] != expected[i]) begin
          mismatches = mismatches + 1;
          if (mismatches <= REPORT_LIMIT) begin
            if (write_count[i] == 0)
              $display("MISMATCH beat at %h never written", i * 32);
            $display("MISMATCH beat at %h: got %h expected %h", i * 32, dram[i], expected[i]);
          end
        end
      end else if (write_count[i] != 0) begin
        mismatches = mismatches + 1;
        if (mismatches <= REPORT_LIMIT)
          $display("MISMATCH beat at %h written, and not in the expected image: %h", i * 32, dram[i]);
      end
    end

    // Bound the writes of each beat by the frames that own it
    for (integer i = 0; i < DRAM_BEATS; i = i + 1) begin
      if (write_count[i] > 1) begin
        allowed = 0;
        for (integer frame = 0; frame < frame_records; frame = frame + 1) begin
          if (i * 32 >= label_base[frame] && i * 32 < label_end[frame])
            allowed = allowed + 1;
          if (i * 32 >= center_base[frame] && i * 32 < center_end[frame])
            allowed = allowed + frame_passes[frame];
        end
        if (write_count[i] > allowed) begin
          mismatches = mismatches + 1;
          if (mismatches <= REPORT_LIMIT)
            $display("MISMATCH beat at %h written %0d times, expected at most %0d", i * 32, write_count[i], allowed);
        end
      end
    end
    $display("bench: memory compare of %0d listed beats, %0d mismatches", listed, mismatches);
    if (mismatches != 0) begin
      driver_errors = driver_errors + 1;
      note_error($sformatf("memory compare found %0d mismatching beats", mismatches));
    end
  endtask

  // Check that the engine is idle, then compare the memory
  task automatic end_run();
    if (m_sts_tvalid) begin
      driver_errors = driver_errors + 1;
      note_error($sformatf("unexpected status record %h waiting at the end", m_sts_tdata));
    end
    if (read_bursts_open != 0 || write_bursts_open != 0 || write_beats_waiting != 0) begin
      driver_errors = driver_errors + 1;
      note_error($sformatf("AXI not idle at the end: %0d reads, %0d writes open, %0d W beats without AW",
                           read_bursts_open, write_bursts_open, write_beats_waiting));
    end
    compare_memory();
    finish_run();
  endtask

  // Start the next word, after an idle gap in back-pressure runs
  task automatic present_word(input [63:0] word, input last);
    drive_value = word;
    drive_last = last;
    drive_count = 0;
    if (command_gap_level != 0) begin
      command_random = next_random(command_random);
      if (command_random[7:0] < command_gap_level)
        drive_count = 1 + command_random[9:8];
    end
    if (drive_count == 0) begin
      s_cmd_tvalid <= 1'b1;
      s_cmd_tdata <= word;
      s_cmd_tlast <= last;
      drive_state = DRIVE_SEND;
    end else begin
      drive_state = DRIVE_GAP;
    end
  endtask

  // Run command lines until one of them takes time
  task automatic run_lines();
    reg [15:0] code;
    reg [63:0] value;
    while (drive_state == DRIVE_RUN) begin
      if (line >= command_count) begin
        driver_errors = driver_errors + 1;
        note_error("the command file has no end line");
        finish_run();
        return;
      end
      code = commands[line][79:64];
      value = commands[line][63:0];
      line = line + 1;
      case (code)
        16'h0000: present_word(value, 1'b0);
        16'h0001: present_word(value, 1'b1);
        16'h0100: begin
          if (frame_done_count < value) begin
            drive_value = value;
            drive_state = DRIVE_FRAMES;
          end
        end
        16'h0200: begin
          if (value != 0) begin
            drive_count = value;
            drive_state = DRIVE_DELAY;
          end
        end
        16'h0300: print_marker(value);
        16'h0400: begin
          if (value < 4)
            $display("bench: warning, reset line %0d holds reset for %0d of the 4 cycles that the interface asks",
                     line - 1, value);
          if (value == 0)
            value = 1;
          $display("bench: reset for %0d %s at cycle %0d", value, value == 1 ? "cycle" : "cycles", cycle);
          rst_n <= 1'b0;
          s_cmd_tvalid <= 1'b0;
          frames_begun <= 0;
          packet_words = 0;
          for (integer i = 0; i < 6; i = i + 1)
            stream_valid[i] = 1'b0;
          drive_count = value;
          drive_state = DRIVE_RESET;
        end
        16'h0500: mark_throughput(value);
        16'h0600: drive_state = DRIVE_STATUS;
        default: begin
          driver_errors = driver_errors + 1;
          note_error($sformatf("command line %0d has unknown code %h", line - 1, code));
        end
      endcase
    end
  endtask

  always @(posedge clk) begin
    case (drive_state)
      DRIVE_GAP: begin
        drive_count = drive_count - 1;
        if (drive_count == 0) begin
          s_cmd_tvalid <= 1'b1;
          s_cmd_tdata <= drive_value;
          s_cmd_tlast <= drive_last;
          drive_state = DRIVE_SEND;
        end
      end
      DRIVE_SEND: begin
        if (s_cmd_tready) begin
          s_cmd_tvalid <= 1'b0;
          snoop_word(drive_value, drive_last);
          drive_state = DRIVE_RUN;
        end
      end
      DRIVE_DELAY: begin
        drive_count = drive_count - 1;
        if (drive_count == 0)
          drive_state = DRIVE_RUN;
      end
      DRIVE_RESET: begin
        drive_count = drive_count - 1;
        if (drive_count == 0) begin
          rst_n <= 1'b1;
          drive_state = DRIVE_SETTLE;
        end
      end

      // Present the next word from the first edge at which the design samples rst_n high
      // An AXI4-Stream master on the same ARESETn may assert TVALID from that edge on.
      DRIVE_SETTLE: begin
        drive_state = DRIVE_RUN;
      end
      DRIVE_FRAMES: begin
        if (frame_done_count >= drive_value) begin
          $display("bench: %0d frames done at cycle %0d", drive_value, cycle);
          drive_state = DRIVE_RUN;
        end
      end
      DRIVE_STATUS: begin
        if (status_received >= status_count) begin
          $display("bench: all %0d status records received at cycle %0d", status_count, cycle);
          drive_count = DRAIN_CYCLES;
          drive_state = DRIVE_DRAIN;
        end
      end
      DRIVE_DRAIN: begin
        drive_count = drive_count - 1;
        if (drive_count == 0)
          end_run();
      end
      default: begin
      end
    endcase
    run_lines();
  end

  // AXI slave DRAM model
  reg [63:0] dram_random;
  reg [17:0] read_index_queue [$];
  reg [3:0] read_length_queue [$];
  reg [63:0] read_due_queue [$];
  reg read_pixel_queue [$];
  reg read_error_queue [$];
  reg [17:0] write_index_queue [$];
  reg [3:0] write_length_queue [$];
  reg [255:0] write_data_queue [$];
  reg write_last_queue [$];
  reg [63:0] response_due_queue [$];
  reg [3:0] read_beat;
  reg [3:0] write_beat;
  reg [63:0] read_beats_done;
  reg [63:0] read_bursts_taken;
  reg [63:0] responses_done;
  reg [63:0] pixel_beats;
  reg [63:0] read_due_last;
  reg response_showing;

  always @(posedge clk) begin
    reg [17:0] index;
    reg last;
    string problem;
    reg [63:0] draw;
    reg [63:0] due;

    dram_random = next_random(dram_random);
    draw = dram_random;

    if (!rst_n) begin
      // Drop every transfer in flight, as a peer on the same ARESETn
      read_index_queue.delete();
      read_length_queue.delete();
      read_due_queue.delete();
      read_pixel_queue.delete();
      read_error_queue.delete();
      read_bursts_taken = 0;
      write_index_queue.delete();
      write_length_queue.delete();
      write_data_queue.delete();
      write_last_queue.delete();
      response_due_queue.delete();
      read_beat = 0;
      write_beat = 0;
      read_due_last = 0;
      response_showing = 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rresp <= 2'd0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'd0;
    end else begin
      // Accept read requests
      if (m_axi_arvalid && axi_arready) begin
        problem = request_problem(m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arid);
        if (problem != "") begin
          dram_errors = dram_errors + 1;
          note_error({"AR: ", problem});
        end
        due = cycle + read_latency + (jitter ? draw[42:40] : 3'd0);
        if (due < read_due_last)
          due = read_due_last;
        read_due_last = due;
        read_index_queue.push_back(m_axi_araddr[22:5]);
        read_length_queue.push_back(m_axi_arlen[3:0]);
        read_due_queue.push_back(due);
        read_pixel_queue.push_back(is_pixel_address(m_axi_araddr));
        read_bursts_taken = read_bursts_taken + 1;
        read_error_queue.push_back(read_error_burst != 0 && read_bursts_taken == read_error_burst);
      end

      // Return read data in order
      if (axi_rvalid && m_axi_rready) begin
        read_beats_done = read_beats_done + 1;
        if (read_pixel_queue[0])
          pixel_beats = pixel_beats + 1;
        if (read_beat == read_length_queue[0]) begin
          read_index_queue.pop_front();
          read_length_queue.pop_front();
          read_due_queue.pop_front();
          read_pixel_queue.pop_front();
          read_error_queue.pop_front();
          read_beat = 0;
        end else begin
          read_beat = read_beat + 1;
        end
      end
      if (!axi_rvalid || m_axi_rready) begin
        if (read_index_queue.size() != 0 && cycle >= read_due_queue[0] && draw[31:24] >= rgap_level
            && !in_stall(cycle, r_stall_period, r_stall_length, 0)) begin
          index = read_index_queue[0] + read_beat;
          axi_rvalid <= 1'b1;
          axi_rdata <= dram[index];
          axi_rlast <= read_beat == read_length_queue[0];
          axi_rresp <= ((read_error_beat != 0 && read_beats_done + 1 == read_error_beat)
                        || (read_beat == 0 && read_error_queue[0])) ? 2'd2 : 2'd0;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
          axi_rresp <= 2'd0;
        end
      end

      // Accept write requests and data
      if (m_axi_awvalid && axi_awready) begin
        problem = request_problem(m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid);
        if (problem != "") begin
          dram_errors = dram_errors + 1;
          note_error({"AW: ", problem});
        end
        write_index_queue.push_back(m_axi_awaddr[22:5]);
        write_length_queue.push_back(m_axi_awlen[3:0]);
      end
      if (m_axi_wvalid && axi_wready) begin
        if (m_axi_wstrb != 32'hffffffff) begin
          dram_errors = dram_errors + 1;
          note_error($sformatf("W: strobe %h is not all ones", m_axi_wstrb));
        end
        write_data_queue.push_back(m_axi_wdata);
        write_last_queue.push_back(m_axi_wlast);
      end

      // Commit W beats to their bursts in AW order
      while (write_index_queue.size() != 0 && write_data_queue.size() != 0) begin
        index = write_index_queue[0] + write_beat;
        dram[index] = write_data_queue.pop_front();
        if (write_count[index] != 8'hff)
          write_count[index] = write_count[index] + 1;
        last = write_last_queue.pop_front();
        if (write_beat == write_length_queue[0]) begin
          if (!last) begin
            dram_errors = dram_errors + 1;
            note_error($sformatf("W: WLAST is 0 on the last beat of a burst, at %h", {index, 5'd0}));
          end
          write_index_queue.pop_front();
          write_length_queue.pop_front();
          write_beat = 0;
          response_due_queue.push_back(cycle + write_latency + (jitter ? draw[45:43] : 3'd0));
        end else begin
          if (last) begin
            dram_errors = dram_errors + 1;
            note_error($sformatf("W: WLAST is 1 on beat %0d of a burst of %0d", write_beat, write_length_queue[0] + 1));
          end
          write_beat = write_beat + 1;
        end
      end

      // Return write responses in order
      if (axi_bvalid && m_axi_bready) begin
        responses_done = responses_done + 1;
        response_showing = 1'b0;
      end
      if (!axi_bvalid || m_axi_bready) begin
        if (response_due_queue.size() != 0 && cycle >= response_due_queue[0]
            && !in_stall(cycle, b_stall_period, b_stall_length, 1000)) begin
          response_due_queue.pop_front();
          response_showing = 1'b1;
          axi_bvalid <= 1'b1;
          axi_bresp <= (write_error_response != 0 && responses_done + 1 == write_error_response) ? 2'd2 : 2'd0;
        end else begin
          axi_bvalid <= 1'b0;
          axi_bresp <= 2'd0;
        end
      end

      // Draw the ready signals
      axi_arready <= draw[7:0] < arready_level;
      axi_awready <= draw[15:8] < awready_level;
      axi_wready <= draw[23:16] < wready_level && !in_stall(cycle, w_stall_period, w_stall_length, 2000);
    end

    pixel_beat_count <= pixel_beats;
    if (throughput_open && pixel_beats != pixel_beat_count) begin
      if (pixel_beat_count == throughput_start_beats)
        first_pixel_cycle <= cycle;
      last_pixel_cycle <= cycle;
    end
    read_bursts_open <= read_index_queue.size();
    write_bursts_open <= write_index_queue.size() + response_due_queue.size() + response_showing;
    write_beats_waiting <= write_data_queue.size();
  end

  // Status monitor
  reg [63:0] status_random;

  always @(posedge clk) begin
    status_random = next_random(status_random);
    if (!rst_n) begin
      sts_ready <= 1'b0;
    end else begin
      if (m_sts_tvalid && sts_ready) begin
        $display("bench: status record %0d %h at cycle %0d", status_received, m_sts_tdata, cycle);
        if (!m_sts_tlast) begin
          status_errors = status_errors + 1;
          note_error("status record with TLAST 0");
        end
        if (status_received >= status_count) begin
          status_errors = status_errors + 1;
          note_error($sformatf("unexpected status record %h", m_sts_tdata));
        end else if (m_sts_tdata != status_expected[status_received]) begin
          status_errors = status_errors + 1;
          note_error($sformatf("status record %0d mismatch: got %h expected %h",
                               status_received, m_sts_tdata, status_expected[status_received]));
        end
        if (m_sts_tdata[63:56] == 8'h01)
          frame_done_count <= frame_done_count + 1;
        status_received <= status_received + 1;
      end
      sts_ready <= status_random[7:0] < sts_ready_level && !in_stall(cycle, sts_stall_period, sts_stall_length, 500);
    end
  end

  // Reset, protocol and watchdog checks
  reg [63:0] low_edges;
  reg [63:0] high_edges;
  reg [1:0] reset_edges;
  reg quiet;
  reg [63:0] ready_delay;
  reg ready_known;
  integer frames_finished;
  reg [63:0] idle_cycles;
  reg held_ar;
  reg held_aw;
  reg held_w;
  reg held_sts;
  reg [54:0] last_ar;
  reg [54:0] last_aw;
  reg [256:0] last_w;
  reg [63:0] last_sts;

  wire [6:0] handshake_outputs = {m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready,
                                  s_cmd_tready, m_sts_tvalid};
  wire [54:0] ar_fields = {m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arid};
  wire [54:0] aw_fields = {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid};
  wire [256:0] w_fields = {m_axi_wdata, m_axi_wlast};
  wire activity = (m_axi_arvalid && axi_arready) || (axi_rvalid && m_axi_rready) || (m_axi_awvalid && axi_awready)
                  || (m_axi_wvalid && axi_wready) || (axi_bvalid && m_axi_bready) || (s_cmd_tvalid && s_cmd_tready)
                  || (m_sts_tvalid && sts_ready);

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Judge the outputs from the second edge after reset is first sampled, however short the pulse
    if (!rst_n && low_edges == 0) begin
      reset_edges <= 2'd1;
    end else if (reset_edges == 2'd1) begin
      reset_edges <= 2'd2;
    end else if (reset_edges == 2'd2) begin
      reset_edges <= 2'd0;
      quiet <= 1'b1;
    end

    if (!rst_n) begin
      low_edges <= low_edges + 1;
      high_edges <= 0;
      frames_finished <= 0;
      if (quiet && handshake_outputs != 7'd0) begin
        check_errors = check_errors + 1;
        note_error($sformatf("valid or ready output %b during reset", handshake_outputs));
      end
    end else begin
      low_edges <= 0;
      high_edges <= high_edges + 1;

      // Keep outputs quiet until the engine is ready again
      if (quiet) begin
        if (s_cmd_tready) begin
          quiet <= 1'b0;
          $display("bench: s_cmd_tready rose %0d cycles after reset, at cycle %0d", high_edges, cycle);
          if (high_edges < 256) begin
            check_errors = check_errors + 1;
            note_error($sformatf("s_cmd_tready rose %0d cycles after reset, before the clear sweep ended", high_edges));
          end

          // Compare every later reset with the power-on one
          if (!ready_known) begin
            ready_delay <= high_edges;
            ready_known <= 1'b1;
          end else if (high_edges != ready_delay) begin
            check_errors = check_errors + 1;
            note_error($sformatf("s_cmd_tready rose %0d cycles after reset, %0d after the power-on reset",
                                 high_edges, ready_delay));
          end
        end else begin
          if (high_edges > 301) begin
            check_errors = check_errors + 1;
            note_error("s_cmd_tready did not rise within 300 cycles of reset");
            quiet <= 1'b0;
          end
          if ({handshake_outputs[6:2], handshake_outputs[0]} != 6'd0) begin
            check_errors = check_errors + 1;
            note_error($sformatf("valid or ready output %b before the engine is ready after reset", handshake_outputs));
          end
        end
      end

      if (high_edges >= 3) begin
        // Check the fixed outputs in every cycle
        if (m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1 || m_axi_arid != 4'd0
            || m_axi_awsize != 3'd5 || m_axi_awburst != 2'd1 || m_axi_awid != 4'd0
            || m_axi_wstrb != 32'hffffffff || !m_sts_tlast) begin
          check_errors = check_errors + 1;
          note_error($sformatf("fixed output changed: arsize %0d arburst %0d arid %0d awsize %0d awburst %0d awid %0d wstrb %h tlast %b",
                               m_axi_arsize, m_axi_arburst, m_axi_arid, m_axi_awsize, m_axi_awburst, m_axi_awid,
                               m_axi_wstrb, m_sts_tlast));
        end

        // Check that a pending transfer holds
        if (held_ar && (!m_axi_arvalid || ar_fields != last_ar)) begin
          check_errors = check_errors + 1;
          note_error("AR request changed or withdrawn before ARREADY");
        end
        if (held_aw && (!m_axi_awvalid || aw_fields != last_aw)) begin
          check_errors = check_errors + 1;
          note_error("AW request changed or withdrawn before AWREADY");
        end
        if (held_w && (!m_axi_wvalid || w_fields != last_w)) begin
          check_errors = check_errors + 1;
          note_error("W beat changed or withdrawn before WREADY");
        end
        if (held_sts && (!m_sts_tvalid || m_sts_tdata != last_sts)) begin
          check_errors = check_errors + 1;
          note_error("status record changed or withdrawn before TREADY");
        end

        // Check that AXI requests belong to a started frame
        if (frames_begun == frames_finished && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)) begin
          check_errors = check_errors + 1;
          note_error("AXI request while no frame is started and not done");
        end

        // Check that the only open frame has no write in flight at its FRAME_DONE
        if (m_sts_tvalid && !held_sts && m_sts_tdata[63:56] == 8'h01) begin
          frames_finished <= frames_finished + 1;
          if (frames_begun == frames_finished + 1 && (write_bursts_open != 0 || write_beats_waiting != 0)) begin
            check_errors = check_errors + 1;
            note_error($sformatf("FRAME_DONE %h with %0d write bursts still open", m_sts_tdata, write_bursts_open));
          end
        end
      end
    end

    held_ar <= rst_n && m_axi_arvalid && !axi_arready;
    held_aw <= rst_n && m_axi_awvalid && !axi_awready;
    held_w <= rst_n && m_axi_wvalid && !axi_wready;
    held_sts <= rst_n && m_sts_tvalid && !sts_ready;
    last_ar <= ar_fields;
    last_aw <= aw_fields;
    last_w <= w_fields;
    last_sts <= m_sts_tdata;

    // Stop a stalled or runaway run
    idle_cycles <= (activity || !driver_waiting) ? 0 : idle_cycles + 1;
    if (idle_cycles > stall_limit) begin
      check_errors = check_errors + 1;
      note_error($sformatf("watchdog: no transfer for %0d cycles while waiting on the engine", idle_cycles));
      finish_run();
    end
    if (cycle > max_cycles) begin
      check_errors = check_errors + 1;
      note_error($sformatf("watchdog: time out after %0d cycles", cycle));
      finish_run();
    end
    if (total_errors() >= max_errors) begin
      $display("bench: stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // Start the run
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    s_cmd_tvalid = 1'b0;
    s_cmd_tdata = '0;
    s_cmd_tlast = 1'b0;
    frames_begun = 0;
    frames_finished = 0;
    packet_words = 0;
    frame_records = 0;
    for (integer i = 0; i < 6; i = i + 1)
      stream_valid[i] = 1'b0;
    driver_errors = 0;
    throughput_start_cycle = 0;
    throughput_start_beats = 0;
    throughput_open = 1'b0;
    first_pixel_cycle = 0;
    last_pixel_cycle = 0;
    cycle = 0;
    low_edges = 0;
    high_edges = 0;
    reset_edges = 2'd0;
    quiet = 1'b0;
    ready_delay = 0;
    ready_known = 1'b0;
    idle_cycles = 0;
    held_ar = 1'b0;
    held_aw = 1'b0;
    held_w = 1'b0;
    held_sts = 1'b0;
    check_errors = 0;
    dram_errors = 0;
    status_errors = 0;
    frame_done_count = 0;
    status_received = 0;
    pixel_beat_count = 0;
    pixel_beats = 0;
    read_beats_done = 0;
    read_bursts_taken = 0;
    responses_done = 0;
    read_beat = 0;
    write_beat = 0;
    read_due_last = 0;
    response_showing = 1'b0;
    read_bursts_open = 0;
    write_bursts_open = 0;
    write_beats_waiting = 0;
    sts_ready = 1'b0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = 2'd0;
    axi_rlast = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = 2'd0;
    rst_n_delayed = 1'b0;
    axi_arready_delayed = 1'b0;
    axi_rvalid_delayed = 1'b0;
    axi_rdata_delayed = '0;
    axi_rresp_delayed = 2'd0;
    axi_rlast_delayed = 1'b0;
    axi_awready_delayed = 1'b0;
    axi_wready_delayed = 1'b0;
    axi_bvalid_delayed = 1'b0;
    axi_bresp_delayed = 2'd0;
    s_cmd_tvalid_delayed = 1'b0;
    s_cmd_tdata_delayed = '0;
    s_cmd_tlast_delayed = 1'b0;
    sts_ready_delayed = 1'b0;
    read_settings();

    // Seed one generator for each peer
    command_random = seed ^ 64'h0123456789abcdef;
    dram_random = seed ^ 64'h5deece66d9e3779b;
    status_random = seed ^ 64'h2545f4914f6cdd1d;
    load_case();

    // Hold the power-on reset for 10 cycles before the first line
    line = 0;
    drive_count = 10;
    drive_state = DRIVE_RESET;
    run_clock();
  end

endmodule
