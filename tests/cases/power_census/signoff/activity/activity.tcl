set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(clk_cfg)" {4e+08 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(clkbuf_1.Y)" {2e+09 0.5}
set "::so::activity(clkbuf_2.Y)" {1e+09 0.25}
set "::so::activity(clkbuf_3.Y)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk_cfg.Y)" {4e+08 0.5}
set "::so::activity(u_tag_side_i.data_q\[0\]\$_DFFE_PP_.CLK)" {1e+09 0.25}
set "::so::activity(u_tag_side_i.data_q\[0\]\$_DFFE_PP_.D)" {2.5e+08 0.5}
set "::so::activity(u_tag_side_i.data_q\[0\]\$_DFFE_PP_.QN)" {2.5e+08 0.5}
set "::so::activity(u_tag_side_i.data_q\[1\]\$_DFFE_PP_.CLK)" {1e+09 0.25}
set "::so::activity(u_tag_side_i.data_q\[1\]\$_DFFE_PP_.D)" {2.5e+08 0.5}
set "::so::activity(u_tag_side_i.data_q\[1\]\$_DFFE_PP_.QN)" {2.5e+08 0.5}
set "::so::activity(u_tag_side_i.age_q\[0\]\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_tag_side_i.age_q\[0\]\[0\]\$_DFF_P_.D)" {0 0}
set "::so::activity(u_tag_side_i.age_q\[0\]\[0\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_tag_side_i.age_q\[0\]\[1\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_tag_side_i.age_q\[0\]\[1\]\$_DFF_P_.D)" {0 0}
set "::so::activity(u_tag_side_i.age_q\[0\]\[1\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_cfg_port.state_q\$_DFF_P_.CLK)" {4e+08 0.5}
set "::so::activity(u_cfg_port.state_q\$_DFF_P_.D)" {0 0}
set "::so::activity(u_cfg_port.state_q\$_DFF_P_.QN)" {0 1}
set "::so::activity(_102_.Y)" {6e+08 0.5}
foreach pin [get_pins -hierarchical *] {
    set key [string map {/ .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} { sta::set_power_pin_activity $pin {*}$::so::activity($key) }
}
