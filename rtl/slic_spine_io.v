// Spine I/O half

module slic_spine_io (
  input  wire          clk,
  input  wire          early_rst_n,
  input  wire          spine_rst_n,
  input  wire          scan_en,

  // AXI4 master
  output wire          m_axi_arvalid,
  input  wire          m_axi_arready,
  output wire [39:0]   m_axi_araddr,
  output wire [7:0]    m_axi_arlen,
  output wire [2:0]    m_axi_arsize,
  output wire [1:0]    m_axi_arburst,
  output wire [3:0]    m_axi_arid,
  input  wire          m_axi_rvalid,
  output wire          m_axi_rready,
  input  wire [255:0]  m_axi_rdata,
  input  wire [1:0]    m_axi_rresp,
  input  wire          m_axi_rlast,
  input  wire [3:0]    m_axi_rid,
  output wire          m_axi_awvalid,
  input  wire          m_axi_awready,
  output wire [39:0]   m_axi_awaddr,
  output wire [7:0]    m_axi_awlen,
  output wire [2:0]    m_axi_awsize,
  output wire [1:0]    m_axi_awburst,
  output wire [3:0]    m_axi_awid,
  output wire          m_axi_wvalid,
  input  wire          m_axi_wready,
  output wire [255:0]  m_axi_wdata,
  output wire [31:0]   m_axi_wstrb,
  output wire          m_axi_wlast,
  input  wire          m_axi_bvalid,
  output wire          m_axi_bready,
  input  wire [1:0]    m_axi_bresp,
  input  wire [3:0]    m_axi_bid,

  // Command and status streams
  input  wire          s_cmd_tvalid,
  output wire          s_cmd_tready,
  input  wire [63:0]   s_cmd_tdata,
  input  wire          s_cmd_tlast,
  output wire          m_sts_tvalid,
  input  wire          m_sts_tready,
  output wire [63:0]   m_sts_tdata,
  output wire          m_sts_tlast,

  // Tiles
  output wire [7:0]    pix_valid,
  output wire [7:0]    pix_first,
  output wire [191:0]  pix_data,
  input  wire [7:0]    pix_credit,
  output wire [7:0]    ctl_weight,
  output wire [6:0]    ctl_rows,
  output wire          ctl_labels,
  input  wire [7:0]    res_valid,
  input  wire [39:0]   res_word,
  input  wire [1535:0] res_data,

  // Spine core
  output wire          pass_announce,
  output wire          pass_parity,
  output wire          pass_first,
  output wire [6:0]    pass_rows,
  output wire [39:0]   pass_read_base,
  output wire [39:0]   pass_write_base,
  input  wire          center_read_valid,
  output wire          center_read_ready,
  input  wire [39:0]   center_read_addr,
  input  wire [1:0]    center_read_place,
  input  wire          center_read_parity,
  output wire          center_data_valid,
  input  wire          center_data_ready,
  output wire [255:0]  center_data,
  output wire [1:0]    center_data_place,
  output wire [4:0]    center_data_beat,
  input  wire          center_write_valid,
  output wire          center_write_ready,
  input  wire [255:0]  center_write_data,
  input  wire [39:0]   center_write_addr,
  input  wire          center_write_last,
  input  wire          center_write_row_end,
  input  wire          center_write_parity,
  output wire          center_row_done,
  output wire          center_row_done_parity,
  input  wire [6:0]    center_rows_loaded_0,
  input  wire [6:0]    center_rows_loaded_1,
  input  wire          sweep_done
);

  wire rst_n = spine_rst_n;

  // Reset the port registers also from the port's own reset register
  // A peer on rst_n may present a transfer from the first edge at which it samples rst_n high, one
  // edge before spine_rst_n lets go, so every port's valid and ready must be low by then.
  wire port_rst_n = spine_rst_n & early_rst_n;

  // Fixed AXI fields
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arid    = 4'd0;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awid    = 4'd0;
  assign m_axi_wstrb   = {32{1'b1}};

  wire [34:0] read_address;
  wire [3:0]  read_length;
  wire [34:0] write_address;
  wire [3:0]  write_length;

  assign m_axi_araddr = {read_address, 5'd0};
  assign m_axi_arlen  = {4'd0, read_length};
  assign m_axi_awaddr = {write_address, 5'd0};
  assign m_axi_awlen  = {4'd0, write_length};

  // Command, status and frame queue
  wire         start_valid;
  wire         start_ready;
  wire [2:0]   start_stream;
  wire [15:0]  start_tag;
  wire [30:0]  start_pixel_base;
  wire [30:0]  start_label_base;
  wire [29:0]  start_prior_base;
  wire [29:0]  start_center_base;
  wire [6:0]   start_rows;
  wire [7:0]   start_weight;
  wire [3:0]   start_passes;
  wire         bad_valid;
  wire         bad_ready;
  wire [55:0]  bad_header;

  wire [123:0] ring_pixel_base;
  wire [123:0] ring_label_base;
  wire [27:0]  ring_rows;
  wire [31:0]  ring_weight;
  wire [15:0]  ring_passes;
  wire         run;
  wire         pass_request;
  wire [1:0]   pass_frame;
  wire [3:0]   pass_index;
  wire         pass_grant;
  wire [3:0]   frame_of_parity;
  wire         reserve_request;
  wire         reserve_grant;
  wire         done_valid;
  wire [2:0]   done_stream;
  wire         done_write_error;
  wire         done_read_error;
  wire [15:0]  done_tag;

  wire         scanned;
  wire [3:0]   drained;
  wire         read_error_valid;
  wire [1:0]   read_error_frame;
  wire         write_error_valid;
  wire [1:0]   write_error_frame;
  wire         labels_done_valid;
  wire [1:0]   labels_done_frame;

  slic_io_command u_command (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .sweep_done        (sweep_done),
    .s_cmd_tvalid      (s_cmd_tvalid),
    .s_cmd_tready      (s_cmd_tready),
    .s_cmd_tdata       (s_cmd_tdata),
    .s_cmd_tlast       (s_cmd_tlast),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_stream      (start_stream),
    .start_tag         (start_tag),
    .start_pixel_base  (start_pixel_base),
    .start_label_base  (start_label_base),
    .start_prior_base  (start_prior_base),
    .start_center_base (start_center_base),
    .start_rows        (start_rows),
    .start_weight      (start_weight),
    .start_passes      (start_passes),
    .bad_valid         (bad_valid),
    .bad_ready         (bad_ready),
    .bad_header        (bad_header)
  );

  slic_io_status u_status (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .reserve_request  (reserve_request),
    .reserve_grant    (reserve_grant),
    .bad_request      (bad_valid),
    .bad_grant        (bad_ready),
    .bad_header       (bad_header),
    .done_valid       (done_valid),
    .done_stream      (done_stream),
    .done_write_error (done_write_error),
    .done_read_error  (done_read_error),
    .done_tag         (done_tag),
    .m_sts_tvalid     (m_sts_tvalid),
    .m_sts_tready     (m_sts_tready),
    .m_sts_tdata      (m_sts_tdata),
    .m_sts_tlast      (m_sts_tlast)
  );

  slic_io_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .early_rst_n            (early_rst_n),
    .scan_en                (scan_en),
    .start_valid            (start_valid),
    .start_ready            (start_ready),
    .start_stream           (start_stream),
    .start_tag              (start_tag),
    .start_pixel_base       (start_pixel_base),
    .start_label_base       (start_label_base),
    .start_prior_base       (start_prior_base),
    .start_center_base      (start_center_base),
    .start_rows             (start_rows),
    .start_weight           (start_weight),
    .start_passes           (start_passes),
    .ring_pixel_base        (ring_pixel_base),
    .ring_label_base        (ring_label_base),
    .ring_rows              (ring_rows),
    .ring_weight            (ring_weight),
    .ring_passes            (ring_passes),
    .run                    (run),
    .pass_request           (pass_request),
    .pass_frame             (pass_frame),
    .pass_index             (pass_index),
    .pass_grant             (pass_grant),
    .pass_announce          (pass_announce),
    .pass_parity            (pass_parity),
    .pass_first             (pass_first),
    .pass_rows              (pass_rows),
    .pass_read_base         (pass_read_base),
    .pass_write_base        (pass_write_base),
    .frame_of_parity        (frame_of_parity),
    .center_row_done        (center_row_done),
    .center_row_done_parity (center_row_done_parity),
    .scanned                (scanned),
    .read_error_valid       (read_error_valid),
    .read_error_frame       (read_error_frame),
    .write_error_valid      (write_error_valid),
    .write_error_frame      (write_error_frame),
    .labels_done_valid      (labels_done_valid),
    .labels_done_frame      (labels_done_frame),
    .reserve_request        (reserve_request),
    .reserve_grant          (reserve_grant),
    .done_valid             (done_valid),
    .done_stream            (done_stream),
    .done_write_error       (done_write_error),
    .done_read_error        (done_read_error),
    .done_tag               (done_tag)
  );

  // Reads
  wire         beat_valid;
  wire         beat_ready;
  wire [255:0] beat_data;

  slic_io_reader u_reader (
    .clk                  (clk),
    .rst_n                (rst_n),
    .port_rst_n           (port_rst_n),
    .run                  (run),
    .scan_en              (scan_en),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .read_address         (read_address),
    .read_length          (read_length),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rresp          (m_axi_rresp),
    .m_axi_rlast          (m_axi_rlast),
    .ring_pixel_base      (ring_pixel_base),
    .ring_rows            (ring_rows),
    .ring_passes          (ring_passes),
    .pass_request         (pass_request),
    .pass_frame           (pass_frame),
    .pass_index           (pass_index),
    .pass_grant           (pass_grant),
    .pass_parity          (pass_parity),
    .center_rows_loaded_0 (center_rows_loaded_0),
    .center_rows_loaded_1 (center_rows_loaded_1),
    .drained              (drained),
    .center_read_valid    (center_read_valid),
    .center_read_ready    (center_read_ready),
    .center_read_addr     (center_read_addr),
    .center_read_place    (center_read_place),
    .center_read_parity   (center_read_parity),
    .frame_of_parity      (frame_of_parity),
    .center_data_valid    (center_data_valid),
    .center_data_ready    (center_data_ready),
    .center_data          (center_data),
    .center_data_place    (center_data_place),
    .center_data_beat     (center_data_beat),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (beat_data),
    .read_error_valid     (read_error_valid),
    .read_error_frame     (read_error_frame)
  );

  // Pixels to the tiles
  wire [1:0] label_free;
  wire       label_claim;
  wire       label_claim_half;

  slic_io_pixel u_pixel (
    .clk              (clk),
    .rst_n            (rst_n),
    .run              (run),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .ring_rows        (ring_rows),
    .ring_weight      (ring_weight),
    .ring_passes      (ring_passes),
    .pix_valid        (pix_valid),
    .pix_first        (pix_first),
    .pix_data         (pix_data),
    .pix_credit       (pix_credit),
    .ctl_weight       (ctl_weight),
    .ctl_rows         (ctl_rows),
    .ctl_labels       (ctl_labels),
    .drained          (drained),
    .scanned          (scanned),
    .label_free       (label_free),
    .label_claim      (label_claim),
    .label_claim_half (label_claim_half)
  );

  // Results to label bursts
  wire         lab_beat_valid;
  wire         lab_beat_ready;
  wire [255:0] lab_beat_data;
  wire [34:0]  lab_burst_addr;
  wire [4:0]   lab_burst_len;
  wire         lab_burst_last;
  wire [1:0]   lab_burst_frame;

  slic_io_label u_label (
    .clk              (clk),
    .rst_n            (rst_n),
    .run              (run),
    .scan_en          (scan_en),
    .res_valid        (res_valid),
    .res_word         (res_word),
    .res_data         (res_data),
    .label_claim      (label_claim),
    .label_claim_half (label_claim_half),
    .label_free       (label_free),
    .ring_label_base  (ring_label_base),
    .ring_rows        (ring_rows),
    .lab_beat_valid   (lab_beat_valid),
    .lab_beat_ready   (lab_beat_ready),
    .lab_beat_data    (lab_beat_data),
    .lab_burst_addr   (lab_burst_addr),
    .lab_burst_len    (lab_burst_len),
    .lab_burst_last   (lab_burst_last),
    .lab_burst_frame  (lab_burst_frame)
  );

  // Writes
  slic_io_writer u_writer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .port_rst_n             (port_rst_n),
    .run                    (run),
    .scan_en                (scan_en),
    .m_axi_awvalid          (m_axi_awvalid),
    .m_axi_awready          (m_axi_awready),
    .write_address          (write_address),
    .write_length           (write_length),
    .m_axi_wvalid           (m_axi_wvalid),
    .m_axi_wready           (m_axi_wready),
    .m_axi_wdata            (m_axi_wdata),
    .m_axi_wlast            (m_axi_wlast),
    .m_axi_bvalid           (m_axi_bvalid),
    .m_axi_bready           (m_axi_bready),
    .m_axi_bresp            (m_axi_bresp),
    .lab_beat_valid         (lab_beat_valid),
    .lab_beat_ready         (lab_beat_ready),
    .lab_beat_data          (lab_beat_data),
    .lab_burst_addr         (lab_burst_addr),
    .lab_burst_len          (lab_burst_len),
    .lab_burst_last         (lab_burst_last),
    .lab_burst_frame        (lab_burst_frame),
    .center_write_valid     (center_write_valid),
    .center_write_ready     (center_write_ready),
    .center_write_data      (center_write_data),
    .center_write_addr      (center_write_addr),
    .center_write_last      (center_write_last),
    .center_write_row_end   (center_write_row_end),
    .center_write_parity    (center_write_parity),
    .frame_of_parity        (frame_of_parity),
    .center_row_done        (center_row_done),
    .center_row_done_parity (center_row_done_parity),
    .write_error_valid      (write_error_valid),
    .write_error_frame      (write_error_frame),
    .labels_done_valid      (labels_done_valid),
    .labels_done_frame      (labels_done_frame)
  );

endmodule
