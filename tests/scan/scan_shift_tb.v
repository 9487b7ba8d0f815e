// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.vh"

  localparam integer SHIFTS = 2 * LONGEST;

  reg                scan_reference = 1'b1;
  reg                clk = 1'b0;
  reg                rst_n = 1'b1;
  reg                scan_en = 1'b1;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;

  scan_dut u_dut (
    .scan_reference (scan_reference),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // 10 ns scan clock
  always #5 clk = ~clk;

  reg  [CHAINS-1:0] pattern [0:SHIFTS-1];
  reg  [CHAINS-1:0] reference [0:ROUNDS*LONGEST-1];
  reg  [31:0]       state;
  integer           checked [0:CHAINS-1];
  integer           errors [0:CHAINS-1];
  integer           captured [0:CHAINS-1];
  integer           differ [0:CHAINS-1];
  integer           reported_shift;
  integer           reported_capture;
  integer           chain;
  integer           round;
  integer           pass;

  function [31:0] next_state(input [31:0] value);
    reg [31:0] x;
    begin
      x = value ^ (value << 13);
      x = x ^ (x >> 17);
      next_state = x ^ (x << 5);
    end
  endfunction

  function [CHAINS-1:0] random_bits(input integer unused);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < CHAINS; bit_index = bit_index + 1) begin
        state = next_state(state);
        random_bits[bit_index] = state[16];
      end
    end
  endfunction

  // Shift one load and compare every bit that emerges
  // scan_out is sampled on the falling edge after j shifts of this load, so the bit shifted in
  // at shift j - length arrives now. The first length samples hold the previous capture, which
  // is unknown. The reference pass records them, and the netlist pass must repeat them.
  task shift_load(input integer load);
    integer j;
    reg expected;
    begin
      for (j = 0; j < SHIFTS; j = j + 1) begin
        @(negedge clk);
        if (load > 0 && j < LONGEST && pass == 0)
          reference[(load - 1) * LONGEST + j] = scan_out;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (load > 0 && j < length[chain] && pass == 1) begin
            captured[chain] = captured[chain] + 1;
            if (scan_out[chain] !== reference[(load - 1) * LONGEST + j][chain]) begin
              differ[chain] = differ[chain] + 1;
              if (reported_capture < 8) begin
                $display("scan_shift_tb: capture differs, chain %0d load %0d shift %0d: scan_out %b, reference %b",
                         chain, load, j, scan_out[chain], reference[(load - 1) * LONGEST + j][chain]);
                reported_capture = reported_capture + 1;
              end
            end
          end
          if (j >= length[chain] && pass == 1) begin
            expected = pattern[j - length[chain]][chain] ^ inverting[chain];
            checked[chain] = checked[chain] + 1;
            if (scan_out[chain] !== expected) begin
              errors[chain] = errors[chain] + 1;
              if (reported_shift < 8) begin
                $display("scan_shift_tb: mismatch, chain %0d load %0d shift %0d: scan_out %b, expected %b",
                         chain, load, j, scan_out[chain], expected);
                reported_shift = reported_shift + 1;
              end
            end
          end
        end
        pattern[j] = random_bits(0);
        scan_in = pattern[j];
        scan_en = 1'b1;
      end
    end
  endtask

  // Clear the counts, then run both passes
  initial begin
    reported_shift = 0;
    reported_capture = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      errors[chain] = 0;
      captured[chain] = 0;
      differ[chain] = 0;
    end

    // Run the same loads with scan_en tied to every scan pin, then as built
    for (pass = 0; pass < 2; pass = pass + 1) begin
      @(negedge clk);
      scan_reference = pass == 0;
      state = SEED;
      shift_load(0);
      $display("scan_shift_tb: %0s pass, load 0 shifted, %0d shifts", pass ? "netlist" : "reference", SHIFTS);

      // Capture once with scan_en low, then shift the next load
      for (round = 1; round <= ROUNDS; round = round + 1) begin
        @(negedge clk);
        scan_en = 1'b0;
        scan_in = random_bits(0);
        shift_load(round);
        $display("scan_shift_tb: %0s pass, capture %0d and load %0d shifted", pass ? "netlist" : "reference",
                 round, round);
      end
    end

    // Report each chain's counts
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("scan_shift_tb: chain %0d checked %0d bits, %0d mismatches, %0d of %0d captured bits differ from the reference",
               chain, checked[chain], errors[chain], differ[chain], captured[chain]);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
