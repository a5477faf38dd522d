// Test input for flow/check_phase_copies.py: the crossing timer's phase registers of a top netlist in which
// synthesis merged divider 1's copy into the timer's own register (seven per bit, eight expected). Written
// by hand from the register names of that netlist; connections are left out.
module glazingbar ();
  sg13g2_dfrbpq_1 \g_link[0].u_stage.phase[0]_reg  (
  );
  sg13g2_dfrbpq_1 \g_link[0].u_stage.phase[1]_reg  (
  );
  sg13g2_dfrbpq_1 \g_link[10].u_stage.phase[0]_reg  (
  );
  sg13g2_dfrbpq_1 \g_link[10].u_stage.phase[1]_reg  (
  );
  sg13g2_dfrbpq_1 \g_link[12].u_stage.phase[0]_reg  (
  );
  sg13g2_dfrbpq_1 \g_link[12].u_stage.phase[1]_reg  (
  );
  sg13g2_dfrbpq_1 \g_link[4].u_stage.phase[0]_reg  (
  );
  sg13g2_dfrbpq_1 \g_link[4].u_stage.phase[1]_reg  (
  );
  sg13g2_dfrbpq_1 \phase[0]_reg  (
  );
  sg13g2_dfrbpq_1 \phase[1]_reg  (
  );
  sg13g2_dfrbpq_1 \u_div0.phase[0]_reg  (
  );
  sg13g2_dfrbpq_1 \u_div0.phase[1]_reg  (
  );
  sg13g2_dfrbpq_1 \u_schedule.phase[0]_reg  (
  );
  sg13g2_dfrbpq_1 \u_schedule.phase[1]_reg  (
  );
  sg13g2_dfrbpq_1 \fall_phase[0]_reg  (
  );
endmodule
