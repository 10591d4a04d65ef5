module kano_lane (core_clk, in_credit, in_last, in_valid, out_credit, out_header, out_last, out_valid,
    rst_n, scan_en, test_mode, in_data, in_kind, out_data, scan_in, scan_out);
  input core_clk;
  output in_credit;
  input in_last;
  input in_valid;
  input out_credit;
  output out_header;
  output out_last;
  output out_valid;
  input rst_n;
  input scan_en;
  input test_mode;
  input [127:0] in_data;
  input [1:0] in_kind;
  output [63:0] out_data;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire gated_clock;
  wire q00, q01, q10, q11, q20, q21, q30, q31, q31_inverted;

  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(in_valid), .SE(scan_en), .GCLK(gated_clock));

  SDFHx1_ASAP7_75t_L f00 (.CLK(core_clk), .D(in_last), .SE(scan_en), .SI(scan_in[0]), .QN(q00));
  SDFHx1_ASAP7_75t_L f01 (.CLK(gated_clock), .D(q00), .SE(scan_en), .SI(q00), .QN(q01));
  BUFx2_ASAP7_75t_R b0 (.A(q01), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L f10 (.CLK(core_clk), .D(in_last), .SE(scan_en), .SI(scan_in[1]), .QN(q10));
  SDFHx1_ASAP7_75t_L f11 (.CLK(core_clk), .D(q10), .SE(scan_en), .SI(q10), .QN(q11));
  BUFx2_ASAP7_75t_R b1 (.A(q11), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L f20 (.CLK(core_clk), .D(in_last), .SE(scan_en), .SI(scan_in[2]), .QN(q20));
  SDFHx1_ASAP7_75t_L f21 (.CLK(gated_clock), .D(q20), .SE(scan_en), .SI(q20), .QN(q21));
  BUFx2_ASAP7_75t_R b2 (.A(q21), .Y(scan_out[2]));

  // An inverter where the chain wants a buffer
  SDFHx1_ASAP7_75t_L f30 (.CLK(core_clk), .D(in_last), .SE(scan_en), .SI(scan_in[3]), .QN(q30));
  SDFHx1_ASAP7_75t_L f31 (.CLK(core_clk), .D(q30), .SE(scan_en), .SI(q30), .QN(q31));
  INVx1_ASAP7_75t_R b3 (.A(q31), .Y(scan_out[3]));

  TIELOx1_ASAP7_75t_R u_tie (.L(in_credit));
  assign out_header = in_credit;
  assign out_last = in_credit;
  assign out_valid = in_credit;
  assign out_data = 64'd0;
endmodule
