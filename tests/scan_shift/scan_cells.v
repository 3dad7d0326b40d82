// the kit's scan flops are UDP tables, which Verilator updates at once, so in a
// zero-delay netlist a flop a few clock buffers further on takes its neighbour's
// new value. these update QN nonblocking, as the kit's own dff.v does.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module SDFHx2_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module SDFHx3_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module SDFHx4_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule
