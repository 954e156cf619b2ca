// Shift-clock delay cell

module pdec_delay_cell (
  input  logic a,
  output logic y
);

  HB4xp67_ASAP7_75t_SL u_cell (
    .A(a),
    .Y(y)
  );

endmodule
