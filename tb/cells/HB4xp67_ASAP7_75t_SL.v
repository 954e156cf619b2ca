// Simulation model of HB4xp67_ASAP7_75t_SL

module HB4xp67_ASAP7_75t_SL (
  input  A,
  output Y
);

  assign Y = A;

endmodule
