module verdite_csc (alarm, core_clk);
  output alarm;
  input core_clk;
  wire held;
  sg13g2_dfrbp_1 u_alarm_q (.D(held), .CLK(core_clk), .RESET_B(held), .Q(alarm));
  sg13g2_tiehi u_tie (.L_HI(held));
endmodule
