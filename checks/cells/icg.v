// Clock gate models

// These follow the Liberty latch_posedge_precontrol gate, GCLK = CLK & IQ with
// IQ latched from ENA | SE while CLK is low.

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg IQ;

  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;

  assign GCLK = CLK & IQ;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg IQ;

  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;

  assign GCLK = CLK & IQ;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg IQ;

  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;

  assign GCLK = CLK & IQ;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg IQ;

  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;

  assign GCLK = CLK & IQ;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg IQ;

  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;

  assign GCLK = CLK & IQ;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg IQ;

  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;

  assign GCLK = CLK & IQ;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg IQ;

  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;

  assign GCLK = CLK & IQ;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg IQ;

  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;

  assign GCLK = CLK & IQ;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg IQ;

  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;

  assign GCLK = CLK & IQ;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg IQ;

  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;

  assign GCLK = CLK & IQ;
endmodule
