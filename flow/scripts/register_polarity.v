// Inverting register

// INVERT is a string of 0 and 1, its last character for bit 0. A bit marked 1 stores the inverse
// of its value, so that the QN-only flop gives the value itself.
module register_polarity_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter INVERT = "";

  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire [WIDTH-1:0] mask;
  genvar index;
  generate
    for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
      assign mask[index] = INVERT[8 * index +: 8] == "1";
    end
  endgenerate

  wire [WIDTH-1:0] _TECHMAP_REPLACE_.inverted;
  \$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY)) _TECHMAP_REPLACE_ (
    .CLK(CLK), .D(D ^ mask), .Q(_TECHMAP_REPLACE_.inverted)
  );
  assign Q = _TECHMAP_REPLACE_.inverted ^ mask;
endmodule
