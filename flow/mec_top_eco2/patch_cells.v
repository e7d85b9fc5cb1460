// The ports follow the patch that the cones step writes: r_N is net N of the
// routed top of 2.1, n_r_N the routed net that holds its complement, q_ a new
// register's QN and d_ a register input that the patch drives.
module mec_eco2_patch_cells (
  input  n_r_00434,
  input  n_r_00442,
  input  n_r_00443,
  input  n_r_00444,
  input  n_r_00445,
  input  n_r_00446,
  input  n_r_00447,
  input  n_r_00448,
  input  n_r_00449,
  input  n_r_07500,
  input  n_r_09947,
  input  n_r_09951,
  input  n_r_12078,
  input  n_r_09373,
  input  n_r_09405,
  input  n_r_09422,
  input  n_r_09439,
  input  n_r_09456,
  input  n_r_09473,
  input  n_r_09490,
  input  n_r_09507,
  input  n_r_09732,
  input  n_r_09905,
  input  q_u_update_saturated_0__QN,
  input  q_u_update_saturated_1__QN,
  input  q_u_update_saturated_2__QN,
  input  q_u_update_saturated_3__QN,
  input  q_u_update_saturated_4__QN,
  input  q_u_update_saturated_5__QN,
  input  q_u_update_saturated_6__QN,
  input  q_u_update_saturated_7__QN,
  input  q_u_update_step_saturated_0__QN,
  input  q_u_update_step_saturated_1__QN,
  input  r_09733,
  input  r_09753,
  input  r_09755,
  input  r_09914,
  input  r_09958,
  input  r_09965,
  input  r_09968,
  input  r_09971,
  input  r_09976,
  input  r_09982,
  input  r_12078,
  input  r_17551,
  output d_u_regs_read_hold_0__D,
  output d_u_regs_read_hold_10__D,
  output d_u_regs_read_hold_11__D,
  output d_u_regs_read_hold_12__D,
  output d_u_regs_read_hold_13__D,
  output d_u_regs_read_hold_14__D,
  output d_u_regs_read_hold_15__D,
  output d_u_regs_read_hold_1__D,
  output d_u_regs_read_hold_8__D,
  output d_u_regs_read_hold_9__D,
  output d_u_update_saturated_0__D,
  output d_u_update_saturated_1__D,
  output d_u_update_saturated_2__D,
  output d_u_update_saturated_3__D,
  output d_u_update_saturated_4__D,
  output d_u_update_saturated_5__D,
  output d_u_update_saturated_6__D,
  output d_u_update_saturated_7__D,
  output d_u_update_u_saturation_gate_gate_ENA
);

  wire clear_0;
  wire clear_1;
  wire clear_2;
  wire clear_3;
  wire clear_4;
  wire clear_5;
  wire clear_6;
  wire clear_7;
  wire clear_data;
  wire clear_fanout;
  wire clear_ready;
  wire clear_taken;
  wire clear_write;
  wire drop_0;
  wire drop_1;
  wire drop_2;
  wire drop_3;
  wire drop_4;
  wire drop_5;
  wire drop_6;
  wire drop_7;
  wire step_0_fanout;
  wire step_1_fanout;
  wire enable_hold;
  wire enable_step;
  wire id_1_low;
  wire status_other;
  wire read_10_flag;
  wire read_10_low;
  wire read_11_flag;
  wire read_11_low;
  wire read_12_flag;
  wire read_12_low;
  wire read_13_flag;
  wire read_13_low;
  wire read_14_flag;
  wire read_14_low;
  wire read_15_flag;
  wire read_15_low;

  // read register: flags at bits 15:8, the status decode buffered for its
  // loads across the control block
  BUFx4_ASAP7_75t_L status_buffer (.A(n_r_09732), .Y(status_other));
  OAI22x1_ASAP7_75t_L read_8 (.A1(q_u_update_saturated_0__QN), .A2(status_other), .B1(n_r_09947), .B2(n_r_09947), .Y(d_u_regs_read_hold_8__D));
  OAI22x1_ASAP7_75t_L read_9 (.A1(q_u_update_saturated_1__QN), .A2(status_other), .B1(n_r_09951), .B2(n_r_09951), .Y(d_u_regs_read_hold_9__D));
  NOR2x1_ASAP7_75t_L read_10_flag (.A(q_u_update_saturated_2__QN), .B(status_other), .Y(read_10_flag));
  NOR2x1_ASAP7_75t_L read_10_low (.A(read_10_flag), .B(r_09958), .Y(read_10_low));
  INVx1_ASAP7_75t_L read_10 (.A(read_10_low), .Y(d_u_regs_read_hold_10__D));
  NOR2x1_ASAP7_75t_L read_11_flag (.A(q_u_update_saturated_3__QN), .B(status_other), .Y(read_11_flag));
  NOR2x1_ASAP7_75t_L read_11_low (.A(read_11_flag), .B(r_09965), .Y(read_11_low));
  INVx1_ASAP7_75t_L read_11 (.A(read_11_low), .Y(d_u_regs_read_hold_11__D));
  NOR2x1_ASAP7_75t_L read_12_flag (.A(q_u_update_saturated_4__QN), .B(status_other), .Y(read_12_flag));
  NOR2x1_ASAP7_75t_L read_12_low (.A(read_12_flag), .B(r_09968), .Y(read_12_low));
  INVx1_ASAP7_75t_L read_12 (.A(read_12_low), .Y(d_u_regs_read_hold_12__D));
  NOR2x1_ASAP7_75t_L read_13_flag (.A(q_u_update_saturated_5__QN), .B(status_other), .Y(read_13_flag));
  NOR2x1_ASAP7_75t_L read_13_low (.A(read_13_flag), .B(r_09971), .Y(read_13_low));
  INVx1_ASAP7_75t_L read_13 (.A(read_13_low), .Y(d_u_regs_read_hold_13__D));
  NOR2x1_ASAP7_75t_L read_14_flag (.A(q_u_update_saturated_6__QN), .B(status_other), .Y(read_14_flag));
  NOR2x1_ASAP7_75t_L read_14_low (.A(read_14_flag), .B(r_09976), .Y(read_14_low));
  INVx1_ASAP7_75t_L read_14 (.A(read_14_low), .Y(d_u_regs_read_hold_14__D));
  NOR2x1_ASAP7_75t_L read_15_flag (.A(q_u_update_saturated_7__QN), .B(status_other), .Y(read_15_flag));
  NOR2x1_ASAP7_75t_L read_15_low (.A(read_15_flag), .B(r_09982), .Y(read_15_low));
  INVx1_ASAP7_75t_L read_15 (.A(read_15_low), .Y(d_u_regs_read_hold_15__D));

  // read register: revision 2
  NOR2x1_ASAP7_75t_L id_0 (.A(n_r_09905), .B(r_09733), .Y(d_u_regs_read_hold_0__D));
  NOR2x1_ASAP7_75t_L id_1_low (.A(r_09914), .B(r_09733), .Y(id_1_low));
  INVx1_ASAP7_75t_L id_1 (.A(id_1_low), .Y(d_u_regs_read_hold_1__D));

  // taken CMD write
  NAND2x1_ASAP7_75t_L clear_data (.A(n_r_07500), .B(n_r_00434), .Y(clear_data));
  NAND2x1_ASAP7_75t_L clear_taken (.A(r_09753), .B(r_17551), .Y(clear_taken));
  NAND2x1_ASAP7_75t_L clear_ready (.A(r_09755), .B(clear_data), .Y(clear_ready));
  NOR2x1_ASAP7_75t_L clear_write (.A(clear_taken), .B(clear_ready), .Y(clear_write));
  BUFx4_ASAP7_75t_L clear_buffer (.A(clear_write), .Y(clear_fanout));

  // flags: set, hold, clear and reset
  // the registered saturations reach the flags across the block through a
  // buffer each, since the spare flops that hold them are small cells
  BUFx4_ASAP7_75t_L step_0_buffer (.A(q_u_update_step_saturated_0__QN), .Y(step_0_fanout));
  BUFx4_ASAP7_75t_L step_1_buffer (.A(q_u_update_step_saturated_1__QN), .Y(step_1_fanout));
  NAND2x1_ASAP7_75t_L clear_0 (.A(clear_fanout), .B(n_r_00442), .Y(clear_0));
  NAND2x1_ASAP7_75t_L drop_0 (.A(clear_0), .B(r_12078), .Y(drop_0));
  OAI22x1_ASAP7_75t_L flag_0 (.A1(q_u_update_saturated_0__QN), .A2(drop_0), .B1(step_0_fanout), .B2(n_r_09373), .Y(d_u_update_saturated_0__D));
  NAND2x1_ASAP7_75t_L clear_1 (.A(clear_fanout), .B(n_r_00443), .Y(clear_1));
  NAND2x1_ASAP7_75t_L drop_1 (.A(clear_1), .B(r_12078), .Y(drop_1));
  OAI22x1_ASAP7_75t_L flag_1 (.A1(q_u_update_saturated_1__QN), .A2(drop_1), .B1(step_0_fanout), .B2(n_r_09405), .Y(d_u_update_saturated_1__D));
  NAND2x1_ASAP7_75t_L clear_2 (.A(clear_fanout), .B(n_r_00444), .Y(clear_2));
  NAND2x1_ASAP7_75t_L drop_2 (.A(clear_2), .B(r_12078), .Y(drop_2));
  OAI22x1_ASAP7_75t_L flag_2 (.A1(q_u_update_saturated_2__QN), .A2(drop_2), .B1(step_0_fanout), .B2(n_r_09422), .Y(d_u_update_saturated_2__D));
  NAND2x1_ASAP7_75t_L clear_3 (.A(clear_fanout), .B(n_r_00445), .Y(clear_3));
  NAND2x1_ASAP7_75t_L drop_3 (.A(clear_3), .B(r_12078), .Y(drop_3));
  OAI22x1_ASAP7_75t_L flag_3 (.A1(q_u_update_saturated_3__QN), .A2(drop_3), .B1(step_0_fanout), .B2(n_r_09439), .Y(d_u_update_saturated_3__D));
  NAND2x1_ASAP7_75t_L clear_4 (.A(clear_fanout), .B(n_r_00446), .Y(clear_4));
  NAND2x1_ASAP7_75t_L drop_4 (.A(clear_4), .B(r_12078), .Y(drop_4));
  OAI22x1_ASAP7_75t_L flag_4 (.A1(q_u_update_saturated_4__QN), .A2(drop_4), .B1(step_1_fanout), .B2(n_r_09456), .Y(d_u_update_saturated_4__D));
  NAND2x1_ASAP7_75t_L clear_5 (.A(clear_fanout), .B(n_r_00447), .Y(clear_5));
  NAND2x1_ASAP7_75t_L drop_5 (.A(clear_5), .B(r_12078), .Y(drop_5));
  OAI22x1_ASAP7_75t_L flag_5 (.A1(q_u_update_saturated_5__QN), .A2(drop_5), .B1(step_1_fanout), .B2(n_r_09473), .Y(d_u_update_saturated_5__D));
  NAND2x1_ASAP7_75t_L clear_6 (.A(clear_fanout), .B(n_r_00448), .Y(clear_6));
  NAND2x1_ASAP7_75t_L drop_6 (.A(clear_6), .B(r_12078), .Y(drop_6));
  OAI22x1_ASAP7_75t_L flag_6 (.A1(q_u_update_saturated_6__QN), .A2(drop_6), .B1(step_1_fanout), .B2(n_r_09490), .Y(d_u_update_saturated_6__D));
  NAND2x1_ASAP7_75t_L clear_7 (.A(clear_fanout), .B(n_r_00449), .Y(clear_7));
  NAND2x1_ASAP7_75t_L drop_7 (.A(clear_7), .B(r_12078), .Y(drop_7));
  OAI22x1_ASAP7_75t_L flag_7 (.A1(q_u_update_saturated_7__QN), .A2(drop_7), .B1(step_1_fanout), .B2(n_r_09507), .Y(d_u_update_saturated_7__D));

  // clock gate enable
  NAND2x1_ASAP7_75t_L enable_step (.A(q_u_update_step_saturated_0__QN), .B(q_u_update_step_saturated_1__QN), .Y(enable_step));
  NOR2x1_ASAP7_75t_L enable_hold (.A(enable_step), .B(n_r_12078), .Y(enable_hold));
  OAI22x1_ASAP7_75t_L enable (.A1(clear_taken), .A2(clear_ready), .B1(enable_hold), .B2(enable_hold), .Y(d_u_update_u_saturation_gate_gate_ENA));

endmodule
