// Command parser and stream configuration

module slic_io_command (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        port_rst_n,
  input  wire        scan_en,
  input  wire        sweep_done,

  input  wire        s_cmd_tvalid,
  output wire        s_cmd_tready,
  input  wire [63:0] s_cmd_tdata,
  input  wire        s_cmd_tlast,

  output wire        start_valid,
  input  wire        start_ready,
  output wire [2:0]  start_stream,
  output wire [15:0] start_tag,
  output wire [30:0] start_pixel_base,
  output wire [30:0] start_label_base,
  output wire [29:0] start_prior_base,
  output wire [29:0] start_center_base,
  output wire [6:0]  start_rows,
  output wire [7:0]  start_weight,
  output wire [3:0]  start_passes,

  output wire        bad_valid,
  input  wire        bad_ready,
  output wire [55:0] bad_header
);

  localparam [1:0] HEADER  = 2'd0;
  localparam [1:0] PAYLOAD = 2'd1;
  localparam [1:0] DISCARD = 2'd2;

  wire        word_valid;
  wire        word_pop;
  wire [64:0] word;
  wire [63:0] data;
  wire        last;

  reg  [1:0]  state;
  reg  [2:0]  index;
  reg         is_config;
  reg  [2:0]  stream;
  reg  [55:0] header;
  reg  [5:0]  configured;

  // Input port
  slic_io_inlet #(
    .WIDTH (65),
    .DEPTH (2),
    .INDEX (1),
    .EXACT (0),
    .BYPASS (0)
  ) u_inlet (
    .clk        (clk),
    .run_clk    (clk),
    .run        (1'b1),
    .rst_n      (port_rst_n),
    .scan_en    (scan_en),
    .allow      (sweep_done),
    .port_valid (s_cmd_tvalid),
    .port_ready (s_cmd_tready),
    .port_data  ({s_cmd_tlast, s_cmd_tdata}),
    .out_valid  (word_valid),
    .out_ready  (word_pop),
    .out_data   (word)
  );

  assign data = word[63:0];
  assign last = word[64];

  // Check a header
  wire [7:0] opcode       = data[63:56];
  wire [3:0] field_stream = data[55:52];
  wire [3:0] field_length = data[51:48];
  wire       op_config    = opcode == 8'h10;
  wire       op_start     = opcode == 8'h20;
  wire       stream_ok    = field_stream <= 4'd5;
  wire       length_ok    = (op_config & (field_length == 4'd5)) | (op_start & (field_length == 4'd1));
  wire       unconfigured = op_start & stream_ok & ~configured[field_stream[2:0]];
  wire       header_bad   = ~length_ok | ~stream_ok | last | unconfigured;

  // Check a payload word
  wire       final_word   = is_config ? (index == 3'd4) : 1'b1;
  wire       rows_bad     = (data[6:0] == 7'd0) | (data[6:0] > 7'd75);
  wire       passes_bad   = data[19:16] == 4'd0;
  wire       config_bad   = is_config & final_word & (rows_bad | passes_bad);
  wire       payload_bad  = (final_word ^ last) | config_bad;

  // Judge the head word a cycle before acting on it; the flags hold while
  // the word stays at the head
  reg decoded;
  reg header_bad_q;
  reg payload_bad_q;
  reg final_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      decoded       <= 1'b0;
      header_bad_q  <= 1'b0;
      payload_bad_q <= 1'b0;
      final_q       <= 1'b0;
    end else begin
      decoded       <= word_valid & ~word_pop;
      header_bad_q  <= header_bad;
      payload_bad_q <= payload_bad;
      final_q       <= final_word;
    end
  end

  wire in_header  = word_valid & decoded & (state == HEADER);
  wire in_payload = word_valid & decoded & (state == PAYLOAD);
  wire in_discard = word_valid & (state == DISCARD);

  assign bad_valid  = (in_header & header_bad_q) | (in_payload & payload_bad_q);
  assign bad_header = (state == HEADER) ? data[55:0] : header;

  assign start_valid = in_payload & ~payload_bad_q & ~is_config;

  wire commit  = in_payload & ~payload_bad_q & is_config & final_q;
  wire advance = in_payload & ~payload_bad_q & ~final_q;
  wire accept  = in_header & ~header_bad_q;

  assign word_pop = in_discard | (bad_valid & bad_ready) | accept | commit | advance | (start_valid & start_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      state      <= HEADER;
      index      <= 3'd0;
      is_config  <= 1'b0;
      stream     <= 3'd0;
      configured <= 6'd0;
    end else begin
      if (bad_valid & bad_ready)
        state <= last ? HEADER : DISCARD;
      else if (accept)
        state <= PAYLOAD;
      else if (commit | (start_valid & start_ready))
        state <= HEADER;
      else if (in_discard & last)
        state <= HEADER;

      if (accept) begin
        index     <= 3'd0;
        is_config <= op_config;
        stream    <= field_stream[2:0];
      end else if (advance) begin
        index <= index + 3'd1;
      end

      if (commit)
        configured[stream] <= 1'b1;
    end
  end

  // Keep the header for a later rejection
  wire header_clk;

  slic_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (~rst_n | accept),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk)
    header <= data[55:0];

  // Stage the base addresses until the packet proves good
  wire [3:0] stage_load;
  reg  [30:0] stage_pixel;
  reg  [30:0] stage_label;
  reg  [29:0] stage_prior;
  reg  [29:0] stage_center;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_stage
      slic_clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (advance & is_config & (index == g))),
        .test_enable (scan_en),
        .gated_clk   (stage_load[g])
      );
    end
  endgenerate

  always @(posedge stage_load[0])
    stage_pixel <= data[39:9];

  always @(posedge stage_load[1])
    stage_label <= data[39:9];

  always @(posedge stage_load[2])
    stage_prior <= data[39:10];

  always @(posedge stage_load[3])
    stage_center <= data[39:10];

  // Store one configuration a stream
  wire [6*31-1:0] config_pixel;
  wire [6*31-1:0] config_label;
  wire [6*30-1:0] config_prior;
  wire [6*30-1:0] config_center;
  wire [6*7-1:0]  config_rows;
  wire [6*8-1:0]  config_weight;
  wire [6*4-1:0]  config_passes;

  generate
    for (g = 0; g < 6; g = g + 1) begin : g_stream
      wire        stream_clk;
      reg  [30:0] pixel_base;
      reg  [30:0] label_base;
      reg  [29:0] prior_base;
      reg  [29:0] center_base;
      reg  [6:0]  rows;
      reg  [7:0]  weight;
      reg  [3:0]  passes;

      slic_clock_gate u_gate (
        .clk         (clk),
        .enable      (~rst_n | (commit & (stream == g))),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
      );

      always @(posedge stream_clk) begin
        pixel_base  <= stage_pixel;
        label_base  <= stage_label;
        prior_base  <= stage_prior;
        center_base <= stage_center;
        rows        <= data[6:0];
        weight      <= data[15:8];
        passes      <= data[19:16];
      end

      assign config_pixel[g*31 +: 31]  = pixel_base;
      assign config_label[g*31 +: 31]  = label_base;
      assign config_prior[g*30 +: 30]  = prior_base;
      assign config_center[g*30 +: 30] = center_base;
      assign config_rows[g*7 +: 7]     = rows;
      assign config_weight[g*8 +: 8]   = weight;
      assign config_passes[g*4 +: 4]   = passes;
    end
  endgenerate

  // Hand the captured context of a START to the frame queue
  assign start_stream      = stream;
  assign start_tag         = data[15:0];
  assign start_pixel_base  = config_pixel[stream*31 +: 31];
  assign start_label_base  = config_label[stream*31 +: 31];
  assign start_prior_base  = config_prior[stream*30 +: 30];
  assign start_center_base = config_center[stream*30 +: 30];
  assign start_rows        = config_rows[stream*7 +: 7];
  assign start_weight      = config_weight[stream*8 +: 8];
  assign start_passes      = config_passes[stream*4 +: 4];

endmodule
