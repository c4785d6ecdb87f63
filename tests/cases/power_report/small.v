module gully_stag (clk,
    l2_vic_valid,
    l2_vic_done_valid);
 input clk;
 input l2_vic_valid;
 output l2_vic_done_valid;

 wire _001_;
 wire _002_;
 wire net1;

 INVx1_ASAP7_75t_L _101_ (.A(l2_vic_valid),
    .Y(_001_));
 BUFx2_ASAP7_75t_L rebuffer7 (.A(_001_),
    .Y(net1));
 INVx1_ASAP7_75t_L _102_ (.A(net1),
    .Y(_002_));
 DFFHQNx1_ASAP7_75t_L \u_binv_engine.queue_count[0]$_SDFF_PP0_  (.CLK(clk),
    .D(_002_),
    .QN(l2_vic_done_valid));
endmodule
