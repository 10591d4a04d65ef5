module kano_lane (core_clk, bits_after, refill_select, queue_pop_next);
  input core_clk;
  input [6:0] bits_after;
  input queue_pop_next;
  output [10:0] refill_select;

  DFFHQNx1_ASAP7_75t_L \u_count_decoder.refill_enable[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(queue_pop_next),
    .QN(refill_select[7])
  );
  DFFHQNx1_ASAP7_75t_L \u_count_decoder.refill_enable[1]$_DFF_P_  (
    .CLK(core_clk),
    .D(queue_pop_next),
    .QN(refill_select[8])
  );
  DFFHQNx1_ASAP7_75t_L \u_count_decoder.refill_enable[2]$_DFF_P_  (
    .CLK(core_clk),
    .D(queue_pop_next),
    .QN(refill_select[9])
  );
  DFFHQNx1_ASAP7_75t_L \u_count_decoder.refill_enable[3]$_DFF_P_  (
    .CLK(core_clk),
    .D(queue_pop_next),
    .QN(refill_select[10])
  );
  DFFHQNx1_ASAP7_75t_L \u_count_decoder.refill_offset[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(bits_after[0]),
    .QN(refill_select[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_count_decoder.refill_offset[1]$_DFF_P_  (
    .CLK(core_clk),
    .D(bits_after[1]),
    .QN(refill_select[1])
  );
  DFFHQNx1_ASAP7_75t_L \u_count_decoder.refill_offset[2]$_DFF_P_  (
    .CLK(core_clk),
    .D(bits_after[2]),
    .QN(refill_select[2])
  );
  DFFHQNx1_ASAP7_75t_L \u_count_decoder.refill_offset[3]$_DFF_P_  (
    .CLK(core_clk),
    .D(bits_after[3]),
    .QN(refill_select[3])
  );
  DFFHQNx1_ASAP7_75t_L \u_count_decoder.refill_offset[4]$_DFF_P_  (
    .CLK(core_clk),
    .D(bits_after[4]),
    .QN(refill_select[4])
  );
  DFFHQNx1_ASAP7_75t_L \u_count_decoder.refill_offset[5]$_DFF_P_  (
    .CLK(core_clk),
    .D(bits_after[5]),
    .QN(refill_select[5])
  );
  DFFHQNx1_ASAP7_75t_L \u_count_decoder.refill_offset[6]$_DFF_P_  (
    .CLK(core_clk),
    .D(bits_after[6]),
    .QN(refill_select[6])
  );
endmodule
