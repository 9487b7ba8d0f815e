// AXI write drain for label and center bursts

module slic_io_writer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,
  input  wire         run,
  input  wire         scan_en,

  output wire         m_axi_awvalid,
  input  wire         m_axi_awready,
  output wire [34:0]  write_address,
  output wire [3:0]   write_length,
  output wire         m_axi_wvalid,
  input  wire         m_axi_wready,
  output wire [255:0] m_axi_wdata,
  output wire         m_axi_wlast,
  input  wire         m_axi_bvalid,
  output reg          m_axi_bready,
  input  wire [1:0]   m_axi_bresp,

  input  wire         lab_beat_valid,
  output wire         lab_beat_ready,
  input  wire [255:0] lab_beat_data,
  input  wire [34:0]  lab_burst_addr,
  input  wire [4:0]   lab_burst_len,
  input  wire         lab_burst_last,
  input  wire [1:0]   lab_burst_frame,

  input  wire         center_write_valid,
  output wire         center_write_ready,
  input  wire [255:0] center_write_data,
  input  wire [39:0]  center_write_addr,
  input  wire         center_write_last,
  input  wire         center_write_row_end,
  input  wire         center_write_parity,
  input  wire [3:0]   frame_of_parity,

  output reg          center_row_done,
  output reg          center_row_done_parity,
  output reg          write_error_valid,
  output reg  [1:0]   write_error_frame,
  output reg          labels_done_valid,
  output reg  [1:0]   labels_done_frame
);

  // Gate the remaining registers on run
  wire run_clk;

  slic_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // Hold the checks off until a reset has been applied. The count is wide
  // so that a random start value seldom passes for a finished reset.
  reg  [15:0] since_reset;
  wire        checks_on = rst_n && since_reset == 16'd1;

  always @(posedge run_clk) begin
    if (!rst_n)
      since_reset <= 16'd0;
    else if (since_reset != 16'd1)
      since_reset <= since_reset + 16'd1;
  end

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] LABEL  = 2'd1;
  localparam [1:0] CENTER = 2'd2;

  reg  [1:0]  mode;
  reg  [4:0]  beats_left;
  reg  [1:0]  burst_frame;
  reg         burst_last;
  reg         burst_parity;

  wire        aw_ready;
  wire        w_ready;
  wire [4:0]  list_count;
  wire [4:0]  list_head;
  wire        b_hit;

  // Open a burst, centers first, and send its first beat in the same cycle
  wire can_open    = (mode == IDLE) & aw_ready & (list_count != 5'd16);
  wire open_center = can_open & center_write_valid;
  wire open_label  = can_open & ~center_write_valid & lab_beat_valid;
  wire aw_push     = open_center | open_label;

  wire [1:0]  center_frame = frame_of_parity[center_write_parity*2 +: 2];

  wire [34:0] aw_address = open_center ? center_write_addr[39:5] : lab_burst_addr;
  wire [3:0]  aw_length  = open_center ? (center_write_addr[9] ? 4'd13 : 4'd15) : lab_burst_len[3:0] - 4'd1;

  slic_io_slice #(
    .WIDTH (39)
  ) u_aw (
    .clk       (clk),
    .run_clk   (run_clk),
    .run       (run),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (aw_push),
    .in_ready  (aw_ready),
    .in_data   ({aw_address, aw_length}),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  ({write_address, write_length})
  );

  // Move the burst's beats
  wire       in_label    = (mode == LABEL) | open_label;
  wire       in_center   = (mode == CENTER) | open_center;
  wire [4:0] label_left  = open_label ? lab_burst_len : beats_left;
  wire       label_beat  = in_label & lab_beat_valid & w_ready;
  wire       center_beat = in_center & center_write_valid & w_ready;
  wire       w_push      = label_beat | center_beat;
  wire       w_last      = in_label ? (label_left == 5'd1) : center_write_last;
  wire       burst_done  = w_push & w_last;

  // Select the data by state alone; a beat moves only when its burst is open
  wire take_center = (mode == CENTER) | ((mode == IDLE) & center_write_valid);

  assign lab_beat_ready     = w_ready & ((mode == LABEL) | (can_open & ~center_write_valid));
  assign center_write_ready = in_center & w_ready;

  slic_io_slice #(
    .WIDTH (257)
  ) u_w (
    .clk       (clk),
    .run_clk   (run_clk),
    .run       (run),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (w_push),
    .in_ready  (w_ready),
    .in_data   ({w_last, take_center ? center_write_data : lab_beat_data}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  ({m_axi_wlast, m_axi_wdata})
  );

  always @(posedge run_clk) begin
    if (!rst_n) begin
      mode         <= IDLE;
      beats_left   <= 5'd0;
      burst_frame  <= 2'd0;
      burst_last   <= 1'b0;
      burst_parity <= 1'b0;
    end else begin
      if (burst_done)
        mode <= IDLE;
      else if (open_center)
        mode <= CENTER;
      else if (open_label)
        mode <= LABEL;

      if (open_center) begin
        burst_frame  <= center_frame;
        burst_parity <= center_write_parity;
      end else if (open_label) begin
        burst_frame <= lab_burst_frame;
        burst_last  <= lab_burst_last;
      end

      if (in_label)
        beats_left <= label_left - {4'd0, label_beat};
    end
  end

  // Outstanding bursts in order, entered with their last beat
  wire [1:0] frame_now    = open_center ? center_frame : (open_label ? lab_burst_frame : burst_frame);
  wire       last_now     = open_label ? lab_burst_last : burst_last;
  wire       parity_now   = open_center ? center_write_parity : burst_parity;
  wire       entry_flag   = in_center ? center_write_row_end : last_now;
  wire [4:0] list_entry   = {in_center, frame_now, entry_flag, parity_now};

  slic_io_queue #(
    .WIDTH (5),
    .DEPTH (16),
    .INDEX (4)
  ) u_list (
    .clk       (clk),
    .run_clk   (run_clk),
    .run       (run),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (burst_done),
    .push_data (list_entry),
    .pop       (b_hit),
    .head      (list_head),
    .count     (list_count)
  );

  // Write responses
  wire       response_clk;
  reg        response_valid;
  reg  [1:0] response_code;
  reg        ready_delayed;

  slic_clock_gate u_response_gate (
    .clk         (clk),
    .enable      ((~port_rst_n | m_axi_bready) & run),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    response_valid <= m_axi_bvalid;
    response_code  <= m_axi_bresp;
  end

  assign b_hit = response_valid & ready_delayed;

  always @(posedge run_clk) begin
    if (!port_rst_n) begin
      m_axi_bready  <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      m_axi_bready  <= list_count != 5'd0;
      ready_delayed <= m_axi_bready;
    end
  end

  always @(posedge run_clk) begin
    if (!rst_n) begin
      center_row_done        <= 1'b0;
      center_row_done_parity <= 1'b0;
      write_error_valid      <= 1'b0;
      write_error_frame      <= 2'd0;
      labels_done_valid      <= 1'b0;
      labels_done_frame      <= 2'd0;
    end else begin
      center_row_done        <= b_hit & list_head[4] & list_head[1];
      center_row_done_parity <= list_head[0];
      write_error_valid      <= b_hit & (response_code != 2'd0);
      write_error_frame      <= list_head[3:2];
      labels_done_valid      <= b_hit & ~list_head[4] & list_head[1];
      labels_done_frame      <= list_head[3:2];
      if (checks_on)
        assert (!(b_hit && list_count == 5'd0));
    end
  end

endmodule
