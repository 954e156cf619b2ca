// Scan flop models

// These follow the Liberty function of the SEQ library, IQN <= !(SE ? SI : D).
// Every flop prints its QN with its instance name when shift_sim_tb raises
// probe, so these models only compile under that testbench.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= SE ? ~SI : ~D;

  always @(posedge shift_sim_tb.probe) $display("probe %m %b", QN);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= SE ? ~SI : ~D;

  always @(posedge shift_sim_tb.probe) $display("probe %m %b", QN);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= SE ? ~SI : ~D;

  always @(posedge shift_sim_tb.probe) $display("probe %m %b", QN);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= SE ? ~SI : ~D;

  always @(posedge shift_sim_tb.probe) $display("probe %m %b", QN);
endmodule
