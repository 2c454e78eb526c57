// Test case of make check-model-period (mk/views.mk): a full adder whose carry-to-sum arcs (CON to SN) set
// the least period of clk. The carry output drives a wire of 30 fF (model_period_case.spef), so that the
// way from the adder's inputs through CON to SN is longer than their own arcs to SN. The sum is registered
// in sum_reg and fed back to B; the carry goes through an inverter to carry_reg, so that the register's
// setup at the slow slew of the carry wire does not set the period. d_in gives the model its input checks,
// q_out its clock-to-output arc; neither runs through the adder.
module model_period_case (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire a_n;
  wire sum_n;
  wire carry_n;
  wire sum;
  wire carry;
  wire carry_n_d;
  DFFHQNx1_ASAP7_75t_L a_reg (.CLK(clk), .D(d_in), .QN(a_n));
  DFFHQNx1_ASAP7_75t_L sum_reg (.CLK(clk), .D(sum), .QN(sum_n));
  DFFHQNx1_ASAP7_75t_L carry_reg (.CLK(clk), .D(carry_n_d), .QN(carry_n));
  INVx1_ASAP7_75t_L carry_inverter (.A(carry), .Y(carry_n_d));
  FAx1_ASAP7_75t_L adder (.A(a_n), .B(sum_n), .CI(carry_n), .CON(carry), .SN(sum));
  BUFx2_ASAP7_75t_L q_out_buffer (.A(carry_n), .Y(q_out));
endmodule
