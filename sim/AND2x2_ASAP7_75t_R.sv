// Behavioural model of the library's AND2x2 cell for our own simulations.
module AND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
