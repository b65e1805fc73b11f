// Behavioural model of the kit's two-input AND gate for our own simulations.
module AND2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule
