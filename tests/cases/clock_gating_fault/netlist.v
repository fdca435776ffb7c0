module verdite_csc (core_clk, fabric_clk, core_rst_n, test_mode, scan_en, line_enable, data, result);
  input core_clk;
  input fabric_clk;
  input core_rst_n;
  input test_mode;
  input scan_en;
  input line_enable;
  input [3:0] data;
  output [3:0] result;
  wire clknet_0_core_clk;
  wire _000953_;
  wire clknet_leaf_0__000953_;
  wire _000885_;
  wire _000990_;
  wire _000991_;
  wire _001200_;
  wire floating_clock;
  wire \u_link.u_inbound.store[0][0] ;
  wire \u_link.u_inbound.store[0][1] ;
  wire \u_history.access_tag[0] ;
  wire \u_matcher.score[0] ;
  wire \u_control.mask[0] ;
  wire \u_finalizer.wait_count[0] ;
  wire \u_core_reset.first ;

  // gated lane registers, one of them a copy
  sg13g2_buf_8 clkbuf_0_core_clk (.A(core_clk), .X(clknet_0_core_clk));
  sg13g2_slgcp_1 \g_lane[0].u_lane.u_gate_1.u_cell  (.GCLK(_000953_), .CLK(clknet_0_core_clk), .GATE(line_enable), .SCE(scan_en));
  sg13g2_buf_4 clkbuf_leaf_0__000953_ (.A(_000953_), .X(clknet_leaf_0__000953_));
  sg13g2_sdfrbpq_1 \g_lane[0].u_lane.line_count[0]$_DFFE_PP0P_  (.Q(result[0]), .CLK(clknet_leaf_0__000953_), .RESET_B(core_rst_n), .SCD(data[3]), .D(data[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \g_lane[0].u_lane.line_count[1]$_DFFE_PP0P_  (.Q(result[1]), .CLK(clknet_leaf_0__000953_), .RESET_B(core_rst_n), .SCD(result[0]), .D(data[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \g_lane[0].u_lane.line_count[2]$_DFFE_PP0P_  (.Q(result[2]), .CLK(clknet_leaf_0__000953_), .RESET_B(core_rst_n), .SCD(result[1]), .D(data[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 \g_lane[0].u_lane.line_count[2]$_DFFE_PP0P__copy1  (.Q(_001200_), .CLK(clknet_leaf_0__000953_), .RESET_B(core_rst_n), .SCD(result[1]), .D(data[2]), .SCE(scan_en));

  // ungated, through the link's clock mux and an inverter pair
  sg13g2_mux2_2 \u_link.u_fabric_clock.u_cell  (.X(_000885_), .A0(fabric_clk), .A1(core_clk), .S(test_mode));
  sg13g2_dfrbpq_1 \u_link.u_inbound.store[0][0]$_DFFE_PP_  (.Q(\u_link.u_inbound.store[0][0] ), .CLK(_000885_), .D(data[0]), .RESET_B(core_rst_n));
  sg13g2_dfrbpq_1 \u_link.u_inbound.store[0][1]$_DFFE_PP_  (.Q(\u_link.u_inbound.store[0][1] ), .CLK(_000885_), .D(data[1]), .RESET_B(core_rst_n));
  sg13g2_inv_1 _070001_ (.A(core_clk), .Y(_000990_));
  sg13g2_inv_2 _070002_ (.A(_000990_), .Y(_000991_));
  sg13g2_dfrbpq_1 \u_history.access_tag[0]$_DFF_PP0_  (.Q(\u_history.access_tag[0] ), .CLK(_000991_), .D(data[2]), .RESET_B(core_rst_n));

  // faults
  sg13g2_dfrbpq_1 \u_matcher.score[0]$_DFF_P_  (.Q(\u_matcher.score[0] ), .CLK(), .D(data[3]), .RESET_B(core_rst_n));
  sg13g2_dlhq_1 \u_control.mask[0]$_DLATCH_P_  (.Q(\u_control.mask[0] ), .GATE(core_clk), .D(data[0]));
  sg13g2_dfrbpq_1 \u_finalizer.wait_count[0]$_DFF_P_  (.Q(\u_finalizer.wait_count[0] ), .CLK(\u_history.access_tag[0] ), .D(data[1]), .RESET_B(core_rst_n));
  sg13g2_buf_1 _070003_ (data[3], result[3]);
  sg13g2_dfrbpq_1 \u_core_reset.first$_DFF_PN0_  (.Q(\u_core_reset.first ), .CLK(floating_clock), .D(data[0]), .RESET_B(core_rst_n));
endmodule
