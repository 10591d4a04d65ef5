module kano_lane (core_clk,
    in_valid,
    scan_en,
    out_valid);
 input core_clk;
 input in_valid;
 input scan_en;
 output out_valid;

 wire spare_0_0_low;
 wire spare_0_1_low;
 wire _00324_;

 SDFHx1_ASAP7_75t_L _50652_ (.CLK(core_clk),
    .QN(_00324_),
    .D(in_valid),
    .SE(scan_en),
    .SI(in_valid));
 INVx2_ASAP7_75t_R _50653_ (.A(_00324_),
    .Y(out_valid));
 TIELOx1_ASAP7_75t_R spare_0_0_tielo_0 (.L(spare_0_0_low));
 SDFHx1_ASAP7_75t_L spare_0_0_sdfh_0 (.CLK(spare_0_0_low),
    .D(spare_0_0_low),
    .SE(spare_0_0_low),
    .SI(spare_0_0_low));
 NAND2x1_ASAP7_75t_R spare_0_0_nand2_0 (.A(spare_0_0_low),
    .B(in_valid));
 INVx2_ASAP7_75t_R spare_0_0_inv_0 (.A(spare_0_0_low));
 TIELOx1_ASAP7_75t_R spare_0_1_tielo_0 (.L(spare_0_1_low));
 NOR2x1_ASAP7_75t_R spare_0_1_nor2_0 (.A(spare_0_1_low),
    .B(spare_0_1_low));
 BUFx4f_ASAP7_75t_R spare_0_1_buf_0 (.A(spare_0_1_low),
    .Y());
endmodule
