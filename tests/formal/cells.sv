// Kit cell models for the proofs

// The gate is a black box here. The proof scripts clock every flip-flop behind it
// from the core clock and load it only when ENA or SE was high before the edge.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

module AO22x1_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 && A2) || (B1 && B2);

endmodule

module AND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A && B;

endmodule
