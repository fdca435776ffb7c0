module verdite_csc (core_clk,
    core_rst_n,
    scan_en,
    line_enable,
    data,
    result);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input line_enable;
 input [1:0] data;
 output [1:0] result;

 wire clknet_0_core_clk;
 wire _000953_;
 wire clknet_leaf_0__000953_;
 wire net1;
 wire net2;
 wire _000101_;
 wire net3;

 sg13g2_buf_8 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0_core_clk));
 sg13g2_slgcp_1 \g_lane[0].u_lane.u_gate_1.u_cell  (.GCLK(_000953_),
    .CLK(clknet_0_core_clk),
    .GATE(line_enable),
    .SCE(scan_en));
 sg13g2_buf_4 clkbuf_leaf_0__000953_ (.A(_000953_),
    .X(clknet_leaf_0__000953_));
 sg13g2_sdfrbpq_1 \g_lane[0].u_lane.line_count[0]$_DFFE_PP0P_  (.Q(result[0]),
    .CLK(clknet_leaf_0__000953_),
    .RESET_B(core_rst_n),
    .SCD(result[1]),
    .D(net1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_control.watchdog_cycles[0]$_DFF_PP0_  (.Q(result[1]),
    .CLK(clknet_0_core_clk),
    .RESET_B(core_rst_n),
    .SCD(data[1]),
    .D(_000101_),
    .SCE(scan_en));
 sg13g2_dlygate4sd3_1 hold1 (.A(data[0]),
    .X(net1));
 sg13g2_xor2_1 _070001_ (.A(result[1]),
    .B(data[1]),
    .X(_000101_));
 sg13g2_inv_1 \u_scaler._070003_  (.A(data[0]),
    .Y(net3));
 sg13g2_tiehi _070002__1 (.L_HI(net2));
 sg13g2_fill_2 FILLER_0_0 ();
endmodule
