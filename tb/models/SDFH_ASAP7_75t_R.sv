// Simulation models of the kit's scan flops for the project's own runs.
// QN is updated by a nonblocking assignment, so in a zero-delay netlist a
// flop that the clock tree reaches a few delta cycles late still takes its
// neighbour's old value.

module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module SDFHx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module SDFHx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module SDFHx4_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule
