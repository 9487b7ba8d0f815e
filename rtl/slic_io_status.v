// Status queue

module slic_io_status (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        port_rst_n,
  input  wire        scan_en,

  input  wire        reserve_request,
  output wire        reserve_grant,
  input  wire        bad_request,
  output wire        bad_grant,
  input  wire [55:0] bad_header,
  input  wire        done_valid,
  input  wire [2:0]  done_stream,
  input  wire        done_write_error,
  input  wire        done_read_error,
  input  wire [15:0] done_tag,

  output wire        m_sts_tvalid,
  input  wire        m_sts_tready,
  output wire [63:0] m_sts_tdata,
  output wire        m_sts_tlast
);

  // Hold the checks off until a reset has been applied. The count is wide
  // so that a random start value seldom passes for a finished reset.
  reg  [15:0] since_reset;
  wire        checks_on = rst_n && since_reset == 16'd1;

  always @(posedge clk) begin
    if (!rst_n)
      since_reset <= 16'd0;
    else if (since_reset != 16'd1)
      since_reset <= since_reset + 16'd1;
  end

  reg  [2:0]  stored;
  reg  [2:0]  reserved;
  reg         sent_valid;
  reg         sent_ready;
  wire [2:0]  free;
  wire        push;
  wire [57:0] record;
  wire [57:0] queue_head;
  wire [1:0]  queue_count;
  wire        queue_valid;
  wire        slice_ready;
  wire [57:0] slice_data;

  // Count places, seeing each sent record one cycle late
  assign free          = 3'd4 - stored - reserved;
  assign reserve_grant = reserve_request & (free != 3'd0);
  assign bad_grant     = bad_request & ~done_valid & (free > {2'b00, reserve_grant});
  assign push          = done_valid | bad_grant;

  always @(posedge clk) begin
    if (!rst_n) begin
      stored     <= 3'd0;
      reserved   <= 3'd0;
      sent_valid <= 1'b0;
      sent_ready <= 1'b0;
    end else begin
      sent_valid <= m_sts_tvalid;
      sent_ready <= m_sts_tready;
      stored     <= stored + {2'd0, push} - {2'd0, sent_valid & sent_ready};
      reserved   <= reserved + {2'd0, reserve_grant} - {2'd0, done_valid};
      if (checks_on)
        assert (!(done_valid && reserved == 3'd0));
    end
  end

  // Format the record
  assign record = done_valid
                ? {2'b01, 1'b0, done_stream, 1'b0, done_write_error, done_read_error, 1'b0, 32'd0, done_tag}
                : {2'b10, bad_header};

  slic_io_queue #(
    .WIDTH (58),
    .DEPTH (2),
    .INDEX (1)
  ) u_queue (
    .clk       (clk),
    .run_clk   (clk),
    .run       (1'b1),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (record),
    .pop       (queue_valid & slice_ready),
    .head      (queue_head),
    .count     (queue_count)
  );

  assign queue_valid = queue_count != 2'd0;

  slic_io_slice #(
    .WIDTH (58)
  ) u_slice (
    .clk       (clk),
    .run_clk   (clk),
    .run       (1'b1),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (queue_valid),
    .in_ready  (slice_ready),
    .in_data   (queue_head),
    .out_valid (m_sts_tvalid),
    .out_ready (m_sts_tready),
    .out_data  (slice_data)
  );

  assign m_sts_tdata = {6'd0, slice_data};
  assign m_sts_tlast = 1'b1;

endmodule
