// Four-state reset check
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam integer FRAME_LIMIT = 20000;
  localparam integer IDLE_CYCLES = 200;
  localparam integer SETTLE_CYCLES = 10;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  integer reset_cycles;
  integer cycle;
  integer errors;
  integer checked;
  integer waited;
  integer checked_registers;
  integer missed_registers;

  // Hold the data inputs at zero and the handshakes idle until the activity starts
  wire [255:0] zero256 = 256'd0;
  reg         s_cmd_tvalid = 1'b0;
  reg  [63:0] s_cmd_tdata = 64'd0;
  reg         s_cmd_tlast = 1'b0;
  reg         axi_rvalid = 1'b0;
  reg         axi_rlast = 1'b0;
  reg         axi_bvalid = 1'b0;

  wire         m_axi_arvalid;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire [3:0]   m_axi_arid;
  wire         m_axi_rready;
  wire         m_axi_awvalid;
  wire [39:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire [2:0]   m_axi_awsize;
  wire [1:0]   m_axi_awburst;
  wire [3:0]   m_axi_awid;
  wire         m_axi_wvalid;
  wire [255:0] m_axi_wdata;
  wire [31:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_bready;
  wire         s_cmd_tready;
  wire         m_sts_tvalid;
  wire [63:0]  m_sts_tdata;
  wire         m_sts_tlast;
  wire [7:0]   scan_out;

  slic_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b1),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arid(m_axi_arid),
    .m_axi_rvalid(axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(zero256),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(axi_rlast),
    .m_axi_rid(4'd0),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(1'b1),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awid(m_axi_awid),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'b1),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(2'd0),
    .m_axi_bid(4'd0),
    .s_cmd_tvalid(s_cmd_tvalid),
    .s_cmd_tready(s_cmd_tready),
    .s_cmd_tdata(s_cmd_tdata),
    .s_cmd_tlast(s_cmd_tlast),
    .m_sts_tvalid(m_sts_tvalid),
    .m_sts_tready(1'b1),
    .m_sts_tdata(m_sts_tdata),
    .m_sts_tlast(m_sts_tlast)
  );

  // Run the core clock at a 0.889 ns period
  always #0.4445 clk = ~clk;

  // Gather the control outputs of the engine and of every tile
  wire [10:0] engine_controls = {m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_wlast,
                                 m_axi_bready, s_cmd_tready, m_sts_tvalid, m_sts_tlast, 2'b00};
  wire [3:0] tile_0 = {dut.u_tile_0.pix_credit, dut.u_tile_0.ctr_req_valid, dut.u_tile_0.flush_valid, dut.u_tile_0.res_valid};
  wire [3:0] tile_1 = {dut.u_tile_1.pix_credit, dut.u_tile_1.ctr_req_valid, dut.u_tile_1.flush_valid, dut.u_tile_1.res_valid};
  wire [3:0] tile_2 = {dut.u_tile_2.pix_credit, dut.u_tile_2.ctr_req_valid, dut.u_tile_2.flush_valid, dut.u_tile_2.res_valid};
  wire [3:0] tile_3 = {dut.u_tile_3.pix_credit, dut.u_tile_3.ctr_req_valid, dut.u_tile_3.flush_valid, dut.u_tile_3.res_valid};
  wire [3:0] tile_4 = {dut.u_tile_4.pix_credit, dut.u_tile_4.ctr_req_valid, dut.u_tile_4.flush_valid, dut.u_tile_4.res_valid};
  wire [3:0] tile_5 = {dut.u_tile_5.pix_credit, dut.u_tile_5.ctr_req_valid, dut.u_tile_5.flush_valid, dut.u_tile_5.res_valid};
  wire [3:0] tile_6 = {dut.u_tile_6.pix_credit, dut.u_tile_6.ctr_req_valid, dut.u_tile_6.flush_valid, dut.u_tile_6.res_valid};
  wire [3:0] tile_7 = {dut.u_tile_7.pix_credit, dut.u_tile_7.ctr_req_valid, dut.u_tile_7.flush_valid, dut.u_tile_7.res_valid};
  wire [31:0] all_tiles = {tile_0, tile_1, tile_2, tile_3, tile_4, tile_5, tile_6, tile_7};

  // Enables of the spine's run gate and of the tiles' root gates
  wire [8:0] top_gates = {dut.u_io.run, dut.u_tile_0.root_enable, dut.u_tile_1.root_enable, dut.u_tile_2.root_enable,
                          dut.u_tile_3.root_enable, dut.u_tile_4.root_enable, dut.u_tile_5.root_enable,
                          dut.u_tile_6.root_enable, dut.u_tile_7.root_enable};

  // Reset value checks on every register with a synchronous reset
  `include "reset_registers.vh"

  // Count the registers checked and missed since the last clear, then clear the record
  task automatic take_reset_record;
    integer i;
    begin
      checked_registers = 0;
      missed_registers = 0;
      for (i = 0; i < RESET_REGISTERS; i = i + 1) begin
        checked_registers = checked_registers + reset_checked[i];
        missed_registers = missed_registers + reset_missed[i];
      end
      reset_checked = 0;
      reset_missed = 0;
      reset_listed = 0;
    end
  endtask

  // Answer as the AXI slave, with zero data in issue order and a response for every write burst
  reg [3:0] read_lengths [0:31];
  reg [4:0] read_head;
  reg [4:0] read_tail;
  reg [3:0] read_beat;
  integer   write_bursts;
  integer   write_lasts;
  integer   responses;
  integer   frames_done;
  integer   rejections;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_head <= 5'd0;
      read_tail <= 5'd0;
      read_beat <= 4'd0;
      write_bursts <= 0;
      write_lasts <= 0;
      responses <= 0;
    end else begin
      if (m_axi_arvalid) begin
        read_lengths[read_tail] <= m_axi_arlen[3:0];
        read_tail <= read_tail + 5'd1;
      end
      if (axi_rvalid && m_axi_rready) begin
        read_beat <= axi_rlast ? 4'd0 : read_beat + 4'd1;
        if (axi_rlast)
          read_head <= read_head + 5'd1;
      end
      if (m_axi_awvalid)
        write_bursts <= write_bursts + 1;
      if (m_axi_wvalid && m_axi_wlast)
        write_lasts <= write_lasts + 1;
      if (axi_bvalid && m_axi_bready)
        responses <= responses + 1;
    end
  end

  always @(negedge clk) begin
    axi_rvalid = rst_n && read_head != read_tail;
    axi_rlast = axi_rvalid && read_beat == read_lengths[read_head];
    axi_bvalid = rst_n && write_bursts > responses && write_lasts > responses;
  end

  // Count status records by type
  always @(posedge clk) begin
    if (rst_n && m_sts_tvalid) begin
      if (m_sts_tdata[63:56] == 8'h01)
        frames_done = frames_done + 1;
      if (m_sts_tdata[63:56] == 8'h02)
        rejections = rejections + 1;
    end
  end

  // Send one command word, starting at a falling edge
  task automatic send_word(input [63:0] word, input last);
    begin
      s_cmd_tvalid = 1'b1;
      s_cmd_tdata = word;
      s_cmd_tlast = last;
      waited = 0;
      @(posedge clk);
      while (s_cmd_tready !== 1'b1 && waited < FRAME_LIMIT) begin
        waited = waited + 1;
        @(posedge clk);
      end
      @(negedge clk);
      s_cmd_tvalid = 1'b0;
      if (waited >= FRAME_LIMIT) begin
        errors = errors + 1;
        $display("reset_xcheck: s_cmd_tready stayed low for %0d cycles", waited);
      end
    end
  endtask

  // Wait for a count of status records to reach a value
  task automatic wait_records(input integer wanted_frames, input integer wanted_rejections);
    begin
      waited = 0;
      while ((frames_done < wanted_frames || rejections < wanted_rejections) && waited < FRAME_LIMIT) begin
        waited = waited + 1;
        @(negedge clk);
      end
      if (waited >= FRAME_LIMIT) begin
        errors = errors + 1;
        $display("reset_xcheck: no status record after %0d cycles (%0d FRAME_DONE, %0d BAD_PACKET)",
                 waited, frames_done, rejections);
      end
    end
  endtask

  // Apply reset from an unknown start, then watch every control output
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    errors = 0;
    checked = 0;
    frames_done = 0;
    rejections = 0;

    // Hold the first reset
    $display("reset_xcheck: reset held for %0d cycles", reset_cycles);
    rst_n = 1'b0;
    for (cycle = 0; cycle < reset_cycles; cycle = cycle + 1)
      @(posedge clk);
    #0.1 rst_n = 1'b1;
    $display("reset_xcheck: reset released at %0.3f ns", $realtime);

    // Watch the control outputs for 400 cycles
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      checked = checked + 1;
      if (^engine_controls === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("reset_xcheck: cycle %0d after reset, engine control outputs unknown: %b", cycle, engine_controls);
      end
      if (^all_tiles === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("reset_xcheck: cycle %0d after reset, tile control outputs unknown: %b", cycle, all_tiles);
      end
      if (cycle % 100 == 99)
        $display("reset_xcheck: %0d cycles checked, %0d errors", checked, errors);
    end

    // Judge the first reset's register values
    take_reset_record;
    $display("reset_xcheck: first reset, %0d of %0d registers with a reset checked, %0d missed their reset values",
             checked_registers, RESET_REGISTERS, missed_registers);
    if (missed_registers != 0)
      errors = errors + 1;
    if (errors != 0) begin
      $display("reset_xcheck: FAIL, %0d errors after the first reset, so the one-cycle reset is not tried", errors);
      $finish;
    end

    // Run a frame of one pass and reject a START, so that most registers leave their reset values
    $display("reset_xcheck: frame of one grid row and one pass from %0.3f ns", $realtime);
    send_word({8'h10, 4'd0, 4'd5, 48'd0}, 1'b0);
    send_word(64'h10000, 1'b0);
    send_word(64'h40000, 1'b0);
    send_word(64'h80000, 1'b0);
    send_word(64'h90000, 1'b0);
    send_word({44'd0, 4'd1, 8'd10, 1'b0, 7'd1}, 1'b1);
    send_word({8'h20, 4'd0, 4'd1, 48'd0}, 1'b0);
    send_word(64'h1234, 1'b1);
    wait_records(1, 0);
    send_word({8'h20, 4'd5, 4'd1, 48'd0}, 1'b0);
    send_word(64'h5678, 1'b1);
    wait_records(1, 1);
    $display("reset_xcheck: %0d FRAME_DONE and %0d BAD_PACKET records by %0.3f ns", frames_done, rejections, $realtime);

    // Let the engine go idle and its gates close
    repeat (IDLE_CYCLES) @(negedge clk);
    take_reset_record;
    if (checked_registers != 0) begin
      errors = errors + 1;
      $display("reset_xcheck: %0d registers checked during the activity, with no reset applied", checked_registers);
    end
    if (top_gates !== 9'd0) begin
      errors = errors + 1;
      $display("reset_xcheck: run and root gate enables %b before the one-cycle reset, not all closed", top_gates);
    end

    // Reset for exactly one cycle, then wait for it to pass the tiles' own reset registers
    @(posedge clk);
    #0.1 rst_n = 1'b0;
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    $display("reset_xcheck: one-cycle reset released at %0.3f ns", $realtime);
    repeat (SETTLE_CYCLES) @(negedge clk);
    take_reset_record;
    $display("reset_xcheck: one-cycle reset, %0d of %0d registers with a reset checked, %0d missed their reset values",
             checked_registers, RESET_REGISTERS, missed_registers);
    if (checked_registers != RESET_REGISTERS || missed_registers != 0)
      errors = errors + 1;

    // Print the verdict
    if (errors == 0)
      $display("reset_xcheck: PASS, no control output unknown in %0d cycles after reset, every register with a reset at its reset value after both resets",
               checked);
    else
      $display("reset_xcheck: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
