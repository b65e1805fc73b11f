// Behavioural model of the kit's buffer for our own simulations.
module BUFx2_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule
