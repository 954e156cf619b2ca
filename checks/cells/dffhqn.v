// Plain flop models

// The mask hold flops are the only plain flops. They follow the Liberty
// function IQN <= !D and print no probe line, since they are on no chain.

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= ~D;
endmodule

module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
  output QN;
  input D, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= ~D;
endmodule

module DFFHQNx1_ASAP7_75t_SL (QN, D, CLK);
  output QN;
  input D, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_L (QN, D, CLK);
  output QN;
  input D, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_SL (QN, D, CLK);
  output QN;
  input D, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_L (QN, D, CLK);
  output QN;
  input D, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_SL (QN, D, CLK);
  output QN;
  input D, CLK;
  reg IQN;

  assign QN = IQN;

  always @(posedge CLK) IQN <= ~D;
endmodule
