// AXI read feeder and read data router

module slic_io_reader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,
  input  wire         run,
  input  wire         scan_en,

  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  output wire [34:0]  read_address,
  output wire [3:0]   read_length,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,
  input  wire [255:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,

  input  wire [123:0] ring_pixel_base,
  input  wire [27:0]  ring_rows,
  input  wire [15:0]  ring_passes,
  output wire         pass_request,
  output wire [1:0]   pass_frame,
  output wire [3:0]   pass_index,
  input  wire         pass_grant,
  input  wire         pass_parity,
  input  wire [6:0]   center_rows_loaded_0,
  input  wire [6:0]   center_rows_loaded_1,
  input  wire [3:0]   drained,

  input  wire         center_read_valid,
  output wire         center_read_ready,
  input  wire [39:0]  center_read_addr,
  input  wire [1:0]   center_read_place,
  input  wire         center_read_parity,
  input  wire [3:0]   frame_of_parity,

  output wire         center_data_valid,
  input  wire         center_data_ready,
  output wire [255:0] center_data,
  output wire [1:0]   center_data_place,
  output wire [4:0]   center_data_beat,

  output wire         beat_valid,
  input  wire         beat_ready,
  output wire [255:0] beat_data,

  output reg          read_error_valid,
  output reg  [1:0]   read_error_frame
);

  // Gate the remaining registers on run
  wire run_clk;

  slic_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // Feeder position
  reg  [1:0]  frame;
  reg  [3:0]  pass;
  reg         active;
  reg  [10:0] row;
  reg  [7:0]  column;
  reg  [30:0] address;
  reg  [3:0]  serial;
  reg  [6:0]  rows_now;
  reg  [6:0]  rows_before;

  // Center row request
  reg         center_busy;
  reg         center_phase;
  reg  [29:0] center_address;
  reg  [1:0]  center_place;
  reg  [1:0]  center_frame;

  wire        ar_ready;
  wire        ar_push;
  wire [4:0]  list_count;
  wire        list_room;
  wire [5:0]  list_head;
  wire        list_pop;

  wire [6:0]  frame_rows   = ring_rows[frame*7 +: 7];
  wire [3:0]  frame_passes = ring_passes[frame*4 +: 4];
  wire [30:0] frame_base   = ring_pixel_base[frame*31 +: 31];

  assign pass_request = ~active;
  assign pass_frame   = frame;
  assign pass_index   = pass;

  // Rows touched by the next burst
  wire        straddle      = column >= 8'd165;
  wire [10:0] row_end       = row + {10'd0, straddle};
  wire [3:0]  serial_end    = serial + {3'd0, straddle};
  wire [10:0] last_row      = {rows_now - 7'd1, 4'b1111};
  wire        pass_end      = (row == last_row) & (column == 8'd164);
  wire [6:0]  loaded_now    = pass_parity ? center_rows_loaded_1 : center_rows_loaded_0;
  wire [6:0]  loaded_before = pass_parity ? center_rows_loaded_0 : center_rows_loaded_1;

  // A row may be read once row y-2 has left its buffer half, or once the
  // centers that the tiles need to finish row y-2 are loaded
  wire [3:0]  lead_start = serial - drained;
  wire [3:0]  lead_end   = serial_end - drained;
  wire [10:0] back_start = row - 11'd2;
  wire [10:0] back_end   = row_end - 11'd2;
  wire [6:0]  band_start = back_start[10:4] + 7'd2;
  wire [6:0]  band_end   = back_end[10:4] + 7'd2;
  wire [6:0]  need_start = (band_start > rows_now) ? rows_now : band_start;
  wire [6:0]  need_end   = (band_end > rows_now) ? rows_now : band_end;
  wire        load_start = (row < 11'd2) ? (loaded_before >= rows_before) : (loaded_now >= need_start);
  wire        load_end   = (row_end < 11'd2) ? (loaded_before >= rows_before) : (loaded_now >= need_end);
  wire        ok_start   = (lead_start <= 4'd1) | load_start;
  wire        ok_end     = (lead_end <= 4'd1) | load_end;

  // Register the permission; it holds for the position it was computed at,
  // so the cycle after a burst waits for a fresh one
  reg  may_read;
  reg  position_held;

  // Center bursts go first
  assign list_room = list_count != 5'd16;

  wire push_center = center_busy & ar_ready & list_room;
  wire push_pixel  = active & ~center_busy & may_read & position_held & ar_ready & list_room;

  assign ar_push = push_center | push_pixel;

  wire [34:0] ar_address = center_busy ? {center_address, center_phase, 4'd0} : {address, 4'd0};
  wire [3:0]  ar_length  = (center_busy & center_phase) ? 4'd13 : 4'd15;
  wire [5:0]  list_entry = center_busy ? {1'b0, center_frame, center_place, center_phase} : {1'b1, frame, 3'd0};

  slic_io_slice #(
    .WIDTH (39)
  ) u_ar (
    .clk       (clk),
    .run_clk   (run_clk),
    .run       (run),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (ar_push),
    .in_ready  (ar_ready),
    .in_data   ({ar_address, ar_length}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  ({read_address, read_length})
  );

  assign center_read_ready = ~center_busy;

  always @(posedge run_clk) begin
    if (!rst_n) begin
      frame         <= 2'd0;
      pass          <= 4'd0;
      active        <= 1'b0;
      row           <= 11'd0;
      column        <= 8'd0;
      serial        <= 4'd0;
      rows_now      <= 7'd0;
      rows_before   <= 7'd0;
      center_busy   <= 1'b0;
      center_phase  <= 1'b0;
      may_read      <= 1'b0;
      position_held <= 1'b0;
    end else begin
      may_read      <= ok_start & ok_end;
      position_held <= active & ~push_pixel & ~pass_grant;

      // Start a pass once the sequencer announces it
      if (pass_grant) begin
        active      <= 1'b1;
        row         <= 11'd0;
        column      <= 8'd0;
        rows_now    <= frame_rows;
        rows_before <= rows_now;
      end

      // Step over a pixel burst
      if (push_pixel) begin
        if (column >= 8'd164) begin
          column <= column - 8'd164;
          row    <= row + 11'd1;
          serial <= serial + 4'd1;
        end else begin
          column <= column + 8'd16;
        end
        if (pass_end) begin
          active <= 1'b0;
          if (pass == frame_passes - 4'd1) begin
            pass  <= 4'd0;
            frame <= frame + 2'd1;
          end else begin
            pass <= pass + 4'd1;
          end
        end
      end

      // Take a center row request, then issue its two bursts
      if (center_read_valid & ~center_busy) begin
        center_busy  <= 1'b1;
        center_phase <= 1'b0;
      end else if (push_center) begin
        center_phase <= 1'b1;
        if (center_phase)
          center_busy <= 1'b0;
      end
    end
  end

  // Pixel burst address
  wire address_clk;

  slic_clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((~rst_n | pass_grant | push_pixel) & run),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always @(posedge address_clk)
    address <= pass_grant ? frame_base : address + 31'd1;

  // Center request fields
  wire request_clk;

  slic_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((~rst_n | (center_read_valid & ~center_busy)) & run),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    center_address <= center_read_addr[39:10];
    center_place   <= center_read_place;
    center_frame   <= frame_of_parity[center_read_parity*2 +: 2];
  end

  // Outstanding bursts in issue order
  slic_io_queue #(
    .WIDTH (6),
    .DEPTH (16),
    .INDEX (4)
  ) u_list (
    .clk       (clk),
    .run_clk   (run_clk),
    .run       (run),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (ar_push),
    .push_data (list_entry),
    .pop       (list_pop),
    .head      (list_head),
    .count     (list_count)
  );

  // Read data port
  wire         r_valid;
  wire         r_pop;
  wire [258:0] r_word;

  slic_io_inlet #(
    .WIDTH (259),
    .DEPTH (2),
    .INDEX (1)
  ) u_inlet (
    .clk        (clk),
    .run_clk    (run_clk),
    .run        (run),
    .rst_n      (port_rst_n),
    .scan_en    (scan_en),
    .allow      (list_count != 5'd0),
    .port_valid (m_axi_rvalid),
    .port_ready (m_axi_rready),
    .port_data  ({m_axi_rlast, m_axi_rresp, m_axi_rdata}),
    .out_valid  (r_valid),
    .out_ready  (r_pop),
    .out_data   (r_word)
  );

  // Route each beat by the burst at the head of the list
  reg  [3:0] beat_count;
  wire       head_pixel = list_head[5];
  wire       head_live  = r_valid & (list_count != 5'd0);

  assign beat_valid        = head_live & head_pixel;
  assign beat_data         = r_word[255:0];
  assign center_data_valid = head_live & ~head_pixel;
  assign center_data       = r_word[255:0];
  assign center_data_place = list_head[2:1];
  assign center_data_beat  = {list_head[0], beat_count};
  assign r_pop             = (beat_valid & beat_ready) | (center_data_valid & center_data_ready);
  assign list_pop          = r_pop & r_word[258];

  always @(posedge run_clk) begin
    if (!rst_n) begin
      beat_count       <= 4'd0;
      read_error_valid <= 1'b0;
      read_error_frame <= 2'd0;
    end else begin
      if (r_pop)
        beat_count <= r_word[258] ? 4'd0 : beat_count + 4'd1;
      read_error_valid <= r_pop & (r_word[257:256] != 2'd0);
      read_error_frame <= list_head[4:3];
    end
  end

endmodule
