// Bad clamp netlist

module pqs_top (clk,
    test_mode,
    bypass,
    clamped);
 input clk;
 input test_mode;
 output bypass;
 output [7:0] clamped;

 wire \u_notch_0/clamp_enable ;
 wire enable_buffered;
 wire enable_inverted;
 wire [1:0] good;
 wire shared;
 wire port_enable;
 wire inverted;
 wire other_bank;
 wire flop_out;
 wire shared_enable;
 wire hierarchy;
 wire hierarchy_flop_out;

 pqs_tile u_tile_0 (.clk(clk),
    .good_out({good[1],
    good[0]}),
    .bypass_out(bypass),
    .shared_out(shared),
    .port_enable_out(port_enable),
    .inverted_out(inverted),
    .other_bank_out(other_bank),
    .hierarchy_out(hierarchy),
    .open_out());
 OR2x2_ASAP7_75t_R \u_notch_0/_006_  (.A(test_mode),
    .B(flop_out),
    .Y(\u_notch_0/clamp_enable ));
 BUFx4_ASAP7_75t_R clamp_enable_buffer_0 (.A(\u_notch_0/clamp_enable ),
    .Y(enable_buffered));
 INVx1_ASAP7_75t_R enable_inverter (.A(enable_buffered),
    .Y(enable_inverted));
 AND2x2_ASAP7_75t_R \u_clamp_0/g_bit[0].u_clamp  (.A(good[0]),
    .B(enable_buffered),
    .Y(clamped[0]));
 AND2x2_ASAP7_75t_R \u_clamp_0/g_bit[1].u_clamp  (.A(enable_buffered),
    .B(good[1]),
    .Y(clamped[1]));
 AND2x2_ASAP7_75t_R \u_clamp_0/g_bit[2].u_clamp  (.A(shared),
    .B(enable_buffered),
    .Y(clamped[2]));
 DFFHQNx1_ASAP7_75t_R \u_notch_0/clamp_open  (.CLK(clk),
    .D(shared),
    .QN(flop_out));
 AND2x2_ASAP7_75t_R \u_clamp_0/g_bit[3].u_clamp  (.A(port_enable),
    .B(test_mode),
    .Y(clamped[3]));
 AND2x2_ASAP7_75t_R \u_clamp_0/g_bit[4].u_clamp  (.A(inverted),
    .B(enable_inverted),
    .Y(clamped[4]));
 AND2x2_ASAP7_75t_R \u_clamp_1/g_bit[5].u_clamp  (.A(other_bank),
    .B(enable_buffered),
    .Y(clamped[5]));
 AND2x2_ASAP7_75t_R \u_notch_0/_007_  (.A(test_mode),
    .B(flop_out),
    .Y(shared_enable));
 AND2x2_ASAP7_75t_R \u_clamp_0/g_bit[6].u_clamp  (.A(hierarchy),
    .B(shared_enable),
    .Y(clamped[6]));
 DFFHQNx1_ASAP7_75t_R \u_notch_0/other_flop  (.CLK(clk),
    .D(shared_enable),
    .QN(hierarchy_flop_out));
 TIELOx1_ASAP7_75t_R u_tile_0_84 (.L(clamped[7]));
endmodule
