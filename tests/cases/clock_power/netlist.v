module brx (core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, scan_clk, test_mode, rst_n, d, q);
 input core_clk;
 input rx_clk0;
 input rx_clk1;
 input rx_clk2;
 input rx_clk3;
 input scan_clk;
 input test_mode;
 input rst_n;
 input d;
 output q;

 sg13g2_buf_1 input1 (.A(scan_clk), .X(scan_feed));
 sg13g2_mux2_2 \u_core_clk_mux.u_cell  (.A0(core_clk), .A1(scan_feed), .S(test_mode), .X(core_clk_root));
 sg13g2_mux2_2 \u_lane0/u_clk_mux.u_cell  (.A0(rx_clk0), .A1(scan_feed), .S(test_mode), .X(\u_lane0/clk ));
 sg13g2_mux2_2 \u_lane1/u_clk_mux.u_cell  (.A0(rx_clk1), .A1(scan_feed), .S(test_mode), .X(\u_lane1/clk ));
 sg13g2_mux2_2 \u_lane2/u_clk_mux.u_cell  (.A0(rx_clk2), .A1(scan_feed), .S(test_mode), .X(\u_lane2/clk ));
 sg13g2_mux2_2 \u_lane3/u_clk_mux.u_cell  (.A0(rx_clk3), .A1(scan_feed), .S(test_mode), .X(\u_lane3/clk ));
 sg13g2_buf_16 core_trunk_root (.A(core_clk_root), .X(trunk));
 sg13g2_buf_16 core_tap_0 (.A(trunk), .X(core_tap_0_net));
 sg13g2_buf_16 clkbuf_leaf_0_core_tap_0_net (.A(core_tap_0_net), .X(leaf));
 sg13g2_buf_16 clkload0 (.A(core_tap_0_net));
 sg13g2_dfrbpq_1 \q$_DFF_PN0_  (.CLK(leaf), .D(d), .RESET_B(rst_n), .Q(q));
endmodule
