# GATES OF THE B STEPPING
# One row a gate: change, signal it drives, kind of spare, and its input pins with their signals. A
# signal is a net of this list, @REGISTER for that register's output, INSTANCE/PIN for the net on
# that pin in A, a pattern such as u_regs.*/RESET_B for the nearest such net with a free load, or 0
# for the spare's own tie. A row whose signal starts with '>' drives that pin, which leaves its old net.

# Distance cut. greater_i tells whether d_min[i:0] > cut[i:0]: the highest bit that differs decides.
# A far last hit leaves accumulate_q low, so accumulate_last_q joins the refit's clock gate enable, or
# done would never be clocked.
#
# Saturation flag. One spare flop delays the counter load by a cycle, so that the new vote count is
# already in xdom_satvotes_q, and a second holds the flag. The clear and the read take the decode
# before status_write_q and status_read_q, so they act on the same edge as every other register.
set b_stepping_gates {

    cut  greater_0       mux2   {S @u_refit.cut_q[0] A0 @u_refit.d_min_q[0] A1 0}
    cut  differ_1        xor2   {A @u_refit.d_min_q[1] B @u_refit.cut_q[1]}
    cut  greater_1       mux2   {S differ_1 A0 greater_0 A1 @u_refit.d_min_q[1]}
    cut  differ_2        xor2   {A @u_refit.d_min_q[2] B @u_refit.cut_q[2]}
    cut  greater_2       mux2   {S differ_2 A0 greater_1 A1 @u_refit.d_min_q[2]}
    cut  differ_3        xor2   {A @u_refit.d_min_q[3] B @u_refit.cut_q[3]}
    cut  greater_3       mux2   {S differ_3 A0 greater_2 A1 @u_refit.d_min_q[3]}
    cut  differ_4        xor2   {A @u_refit.d_min_q[4] B @u_refit.cut_q[4]}
    cut  greater_4       mux2   {S differ_4 A0 greater_3 A1 @u_refit.d_min_q[4]}
    cut  differ_5        xor2   {A @u_refit.d_min_q[5] B @u_refit.cut_q[5]}
    cut  greater_5       mux2   {S differ_5 A0 greater_4 A1 @u_refit.d_min_q[5]}
    cut  differ_6        xor2   {A @u_refit.d_min_q[6] B @u_refit.cut_q[6]}
    cut  greater_6       mux2   {S differ_6 A0 greater_5 A1 @u_refit.d_min_q[6]}
    cut  differ_7        xor2   {A @u_refit.d_min_q[7] B @u_refit.cut_q[7]}
    cut  greater_7       mux2   {S differ_7 A0 greater_6 A1 @u_refit.d_min_q[7]}
    cut  cut_low_zero    nor4   {A @u_refit.cut_q[0] B @u_refit.cut_q[1] C @u_refit.cut_q[2] D @u_refit.cut_q[3]}
    cut  cut_high_zero   nor4   {A @u_refit.cut_q[4] B @u_refit.cut_q[5] C @u_refit.cut_q[6] D @u_refit.cut_q[7]}
    cut  cut_nonzero     nand2  {A cut_low_zero B cut_high_zero}
    cut  nearest_invalid inv    {A u_refit.accumulate_q/D}
    cut  >u_refit.accumulate_q/D a21oi {A1 greater_7 A2 cut_nonzero B1 nearest_invalid}
    cut  idle            nor2   {A u_refit.u_clock_gate.u_gate/GATE B @u_refit.accumulate_last_q}
    cut  >u_refit.u_clock_gate.u_gate/GATE inv {A idle}

    flag snapshot_loaded flop   {D @u_cdc.snap_load RESET_B u_regs.*/RESET_B}
    flag votes_zero_0    nor4   {A @u_cdc.xdom_satvotes_q[0] B @u_cdc.xdom_satvotes_q[1] C @u_cdc.xdom_satvotes_q[2] D @u_cdc.xdom_satvotes_q[3]}
    flag votes_zero_1    nor4   {A @u_cdc.xdom_satvotes_q[4] B @u_cdc.xdom_satvotes_q[5] C @u_cdc.xdom_satvotes_q[6] D @u_cdc.xdom_satvotes_q[7]}
    flag votes_zero_2    nor4   {A @u_cdc.xdom_satvotes_q[8] B @u_cdc.xdom_satvotes_q[9] C @u_cdc.xdom_satvotes_q[10] D @u_cdc.xdom_satvotes_q[11]}
    flag votes_zero_3    nor4   {A @u_cdc.xdom_satvotes_q[12] B @u_cdc.xdom_satvotes_q[13] C @u_cdc.xdom_satvotes_q[14] D @u_cdc.xdom_satvotes_q[15]}
    flag votes_nonzero   nand4  {A votes_zero_0 B votes_zero_1 C votes_zero_2 D votes_zero_3}
    flag no_clear        nand2  {A u_regs.status_write_q/D B @u_regs.apb_pwdata_q[0]}
    flag kept            mux2   {S no_clear A0 0 A1 flag}
    flag flag_next_n     a21oi  {A1 snapshot_loaded A2 votes_nonzero B1 kept}
    flag flag_next       inv    {A flag_next_n}
    flag flag            flop   {D flag_next RESET_B u_regs.*/RESET_B}
    flag read_data_0_n   a21oi  {A1 u_regs.status_read_q/D A2 flag B1 u_regs.apb_prdata_q[0]/D}
    flag >u_regs.apb_prdata_q[0]/D inv {A read_data_0_n}
}

# Each change takes the free spares nearest to its register, in the order of the list, and its flops
# from the leaves of its clock.
set b_stepping_changes {
    cut  u_refit.accumulate_q  clk
    flag u_regs.status_write_q pclk
}
set b_stepping_limit 30   ;# spare cells that one change may use
