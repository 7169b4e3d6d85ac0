module walk_table (clk,
    rst_n,
    scan_en,
    test_mode,
    request,
    walk_write,
    address,
    write_data,
    read_data);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input request;
 input walk_write;
 input [7:0] address;
 input [31:0] write_data;
 output [31:0] read_data;

 wire core_reset_n;
 wire scan_reset_n;
 wire tie_high;
 wire tie_low;
 wire \u_reset.stage1 ;
 wire \u_reset.stage2 ;
 wire \u_walk_table.bus_access ;
 wire \u_walk_table.memory_enable ;
 wire \u_walk_table.memory_clk ;
 wire \u_walk_table.u_memory.access ;
 wire \u_walk_table.u_memory.write ;
 wire \u_walk_table.u_memory.read ;

 sg13g2_tiehi tie_high_cell (.L_HI(tie_high));
 sg13g2_tielo tie_low_cell (.L_LO(tie_low));
 sg13g2_dfrbp_1 \u_reset.stage1_reg  (.CLK(clk),
    .D(tie_high),
    .RESET_B(rst_n),
    .Q(\u_reset.stage1 ));
 sg13g2_dfrbp_1 \u_reset.stage2_reg  (.CLK(clk),
    .D(\u_reset.stage1 ),
    .RESET_B(rst_n),
    .Q(\u_reset.stage2 ));
 sg13g2_mux2_1 \u_reset.select  (.A0(\u_reset.stage2 ),
    .A1(rst_n),
    .S(test_mode),
    .X(core_reset_n));
 sg13g2_mux2_1 scan_reset_select (.A0(tie_high),
    .A1(rst_n),
    .S(test_mode),
    .X(scan_reset_n));
 sg13g2_dfrbp_1 \u_walk_table.bus_access_reg  (.CLK(clk),
    .D(request),
    .RESET_B(tie_high),
    .Q(\u_walk_table.bus_access ),
    .Q_N());
 sg13g2_dfrbp_1 \u_walk_table.memory_enable_reg  (.CLK(clk),
    .D(request),
    .RESET_B(scan_reset_n),
    .Q(\u_walk_table.memory_enable ));
 sg13g2_slgcp_1 \u_walk_table.u_clock_gate.u_cell  (.CLK(clk),
    .GATE(\u_walk_table.memory_enable ),
    .SCE(scan_en),
    .GCLK(\u_walk_table.memory_clk ));
 sg13g2_nor2b_1 \u_walk_table.u_memory.access_gate  (.A(scan_en),
    .B_N(\u_walk_table.bus_access ),
    .Y(\u_walk_table.u_memory.access ));
 sg13g2_and2_1 \u_walk_table.u_memory.write_gate  (.A(\u_walk_table.u_memory.access ),
    .B(walk_write),
    .X(\u_walk_table.u_memory.write ));
 sg13g2_nor2b_1 \u_walk_table.u_memory.read_gate  (.A(walk_write),
    .B_N(\u_walk_table.u_memory.access ),
    .Y(\u_walk_table.u_memory.read ));
 RM_IHPSG13_1P_256x32_c2_bm_bist \u_walk_table.u_memory.u_macro  (.A_CLK(\u_walk_table.memory_clk ),
    .A_MEN(\u_walk_table.u_memory.access ),
    .A_WEN(\u_walk_table.u_memory.write ),
    .A_REN(\u_walk_table.u_memory.read ),
    .A_ADDR({address[7:4], address[3], address[2], address[1:0]}),
    .A_DIN(write_data),
    .A_DLY(tie_high),
    .A_DOUT(read_data),
    .A_BM({tie_high, tie_high, tie_high, tie_high, tie_high, tie_high, tie_high, tie_high,
     tie_high, tie_high, tie_high, tie_high, tie_high, tie_high, tie_high, tie_high,
     tie_high, tie_high, tie_high, tie_high, tie_high, tie_high, tie_high, tie_high,
     tie_high, tie_high, tie_high, tie_high, tie_high, tie_high, tie_high, tie_high}),
    .A_BIST_CLK(tie_low),
    .A_BIST_EN(tie_low),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'b00000000),
    .A_BIST_DIN({32{1'b0}}),
    .A_BIST_BM(32'h00000000));
endmodule
