module copies (clk, rst_n, scan_en, scan_in, d, y);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input [3:0] d;
 output [7:0] y;

 wire clk_buffered;
 wire clk_inverted;
 wire clk_restored;
 wire scan_en_buffered;
 wire tie_a;
 wire tie_b;
 wire \g[0].a ;
 wire \g[0].a$_DFF_P__copy1_q ;
 wire b;
 wire b$_DFF_P__copy1_q ;
 wire c;
 wire c$_DFF_P__copy1_q ;
 wire e;
 wire e$_DFF_P__copy1_q ;
 wire e$_DFF_P__copy2_q ;

 sg13g2_buf_4 clock_buffer (.X(clk_buffered),
    .A(clk));
 sg13g2_inv_4 clock_inverter_1 (.Y(clk_inverted),
    .A(clk_buffered));
 sg13g2_inv_4 clock_inverter_2 (.Y(clk_restored),
    .A(clk_inverted));
 sg13g2_buf_2 scan_buffer (.X(scan_en_buffered),
    .A(scan_en));
 sg13g2_tiehi tie_high_a (.L_HI(tie_a));
 sg13g2_tiehi tie_high_b (.L_HI(tie_b));

 sg13g2_sdfrbpq_1 \g[0].a$_DFF_P_  (.Q(\g[0].a ),
    .CLK(clk),
    .RESET_B(tie_a),
    .SCD(scan_in),
    .D(d[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_2 \g[0].a$_DFF_P__copy1  (.Q(\g[0].a$_DFF_P__copy1_q ),
    .CLK(clk_restored),
    .RESET_B(tie_b),
    .SCD(\g[0].a ),
    .D(d[0]),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 b$_DFF_P_ (.Q(b),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\g[0].a$_DFF_P__copy1_q ),
    .D(d[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 b$_DFF_P__copy1 (.Q(b$_DFF_P__copy1_q ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(b),
    .D(d[2]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 c$_DFF_P_ (.Q(c),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(b$_DFF_P__copy1_q ),
    .D(d[3]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 c$_DFF_P__copy1 (.Q(c$_DFF_P__copy1_q ),
    .CLK(clk_inverted),
    .RESET_B(rst_n),
    .SCD(c),
    .D(d[3]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 e$_DFF_P_ (.Q(e),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(c$_DFF_P__copy1_q ),
    .D(d[3]),
    .SCE(scan_en));
 sg13g2_dfrbpq_1 e$_DFF_P__copy1 (.Q(e$_DFF_P__copy1_q ),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(d[3]));
 sg13g2_sdfrbpq_1 e$_DFF_P__copy2 (.Q(e$_DFF_P__copy2_q ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(e),
    .D(d[3]),
    .SCE(scan_en));

 assign y = {\g[0].a , \g[0].a$_DFF_P__copy1_q , b, b$_DFF_P__copy1_q , c, c$_DFF_P__copy1_q , e$_DFF_P__copy1_q , e$_DFF_P__copy2_q };
endmodule
