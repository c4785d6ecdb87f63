# clocks
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: no scan shift, so the scan flops capture and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizers drive the logic, not the reset ports
set_case_analysis 0 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set config [at_mean_arrival clk_cfg]

# l1 interface, west
set l1_in [get_ports -filter "direction == input" l1_*]
set l1_out [get_ports -filter "direction == output" l1_*]
set_input_delay {*}$main -max 400 $l1_in
set_input_delay {*}$main -min 0 $l1_in
set_output_delay {*}$main -max 400 $l1_out
set_output_delay {*}$main -min 0 $l1_out

# l2 interface, east
set l2_in [get_ports -filter "direction == input" l2_*]
set l2_out [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$main -max 450 $l2_in
set_input_delay {*}$main -min 0 $l2_in
set_output_delay {*}$main -max 450 $l2_out
set_output_delay {*}$main -min 0 $l2_out

# snoop channel, north
set snoop_in [get_ports -filter "direction == input" snp_*]
set snoop_out [get_ports -filter "direction == output" snp_*]
set_input_delay {*}$main -max 550 $snoop_in
set_input_delay {*}$main -min 0 $snoop_in
set_output_delay {*}$main -max 550 $snoop_out
set_output_delay {*}$main -min 0 $snoop_out

# register port, south
set config_in [get_ports -filter "direction == input" cfg_*]
set config_out [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$config -max 2000 $config_in
set_input_delay {*}$config -min 0 $config_in
set_output_delay {*}$config -max 2000 $config_out
set_output_delay {*}$config -min 0 $config_out

# test ports, south; chain 15 shifts on clk_cfg
set test_in [get_ports {scan_en test_mode}]
set test_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend test_in {*}[get_ports "scan_in\[$chain\]"]
  lappend test_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main -max 500 $test_in
set_input_delay {*}$main -min 0 $test_in
set_output_delay {*}$main -max 500 $test_out
set_output_delay {*}$main -min 0 $test_out
set_input_delay {*}$config -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]

# resets, south: bounded by set_max_delay alone, so their delays count from
# the clock's source and not from the tree's mean arrival
set_input_delay -clock clk -max 500 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock clk_cfg -max 500 [get_ports rst_cfg_n]
set_input_delay -clock clk_cfg -min 0 [get_ports rst_cfg_n]
# rst_n asserts asynchronously: its paths are bounded to one clk period
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is released through a synchronizer, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# rst_cfg_n asserts asynchronously: its paths are bounded to one clk_cfg period
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# rst_cfg_n is released through a synchronizer, so it has no hold check
set_false_path -hold -from [get_ports rst_cfg_n]

# register port crossing: clk and clk_cfg are asynchronous, and every signal
# that crosses is a two-flop synchronizer input or a field held while the
# synchronized request or acknowledge qualifies it
# clk to clk_cfg: bounded to one clk period
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_cfg]
# clk to clk_cfg: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_cfg]
# clk_cfg to clk: bounded to one clk period
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk]
# clk_cfg to clk: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk]
