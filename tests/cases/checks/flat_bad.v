// Flat checks, bad case: a late clock into one block copy, a long path and a hold race

module flat_bad_block (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(d), .QN(q));

endmodule

module flat_bad_top (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output [1:0] out_data;

  wire launch_q;
  wire [16:0] slow;
  wire [8:0] late_clk;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(in_data), .QN(launch_q));

  // long path into copy 0
  assign slow[0] = launch_q;
  HB4xp67_ASAP7_75t_R slow_0 (.A(slow[0]), .Y(slow[1]));
  HB4xp67_ASAP7_75t_R slow_1 (.A(slow[1]), .Y(slow[2]));
  HB4xp67_ASAP7_75t_R slow_2 (.A(slow[2]), .Y(slow[3]));
  HB4xp67_ASAP7_75t_R slow_3 (.A(slow[3]), .Y(slow[4]));
  HB4xp67_ASAP7_75t_R slow_4 (.A(slow[4]), .Y(slow[5]));
  HB4xp67_ASAP7_75t_R slow_5 (.A(slow[5]), .Y(slow[6]));
  HB4xp67_ASAP7_75t_R slow_6 (.A(slow[6]), .Y(slow[7]));
  HB4xp67_ASAP7_75t_R slow_7 (.A(slow[7]), .Y(slow[8]));
  HB4xp67_ASAP7_75t_R slow_8 (.A(slow[8]), .Y(slow[9]));
  HB4xp67_ASAP7_75t_R slow_9 (.A(slow[9]), .Y(slow[10]));
  HB4xp67_ASAP7_75t_R slow_10 (.A(slow[10]), .Y(slow[11]));
  HB4xp67_ASAP7_75t_R slow_11 (.A(slow[11]), .Y(slow[12]));
  HB4xp67_ASAP7_75t_R slow_12 (.A(slow[12]), .Y(slow[13]));
  HB4xp67_ASAP7_75t_R slow_13 (.A(slow[13]), .Y(slow[14]));
  HB4xp67_ASAP7_75t_R slow_14 (.A(slow[14]), .Y(slow[15]));
  HB4xp67_ASAP7_75t_R slow_15 (.A(slow[15]), .Y(slow[16]));
  flat_bad_block u_copy0 (.core_clk(core_clk), .d(slow[16]), .q(out_data[0]));

  // late clock into copy 1
  assign late_clk[0] = core_clk;
  BUFx2_ASAP7_75t_R late_0 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R late_1 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R late_2 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_R late_3 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_R late_4 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_R late_5 (.A(late_clk[5]), .Y(late_clk[6]));
  BUFx2_ASAP7_75t_R late_6 (.A(late_clk[6]), .Y(late_clk[7]));
  BUFx2_ASAP7_75t_R late_7 (.A(late_clk[7]), .Y(late_clk[8]));
  flat_bad_block u_copy1 (.core_clk(late_clk[8]), .d(launch_q), .q(out_data[1]));

endmodule
