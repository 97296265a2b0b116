// Five synthesized cells of a small case, written by hand
module case(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire _01_;
  wire _02_;
  wire _03_;
  wire low;
  TIELOx1_ASAP7_75t_R _04_ (.L(low));
  NAND2x1_ASAP7_75t_R _05_ (.A(a), .B(b), .Y(_01_));
  INVx1_ASAP7_75t_R _06_ (.A(_01_), .Y(_02_));
  BUFx2_ASAP7_75t_R _07_ (.A(_02_), .Y(_03_));
  DFFHQNx1_ASAP7_75t_R \u_core.state$_DFF_P_  (.CLK(clk), .D(_03_), .QN(y));
endmodule
