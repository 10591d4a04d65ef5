module mostly_slvt (a, b, y);
  input a;
  input b;
  output y;
  wire nand_out;
  wire inverted;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(nand_out));
  INVx1_ASAP7_75t_SL u_invert (.A(nand_out), .Y(inverted));
  BUFx2_ASAP7_75t_R u_buffer (.A(inverted), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
