# bittern_eap constraints, shift mode (times in ps, loads in fF)

# Mode pins
# static high while shifting
set_case_analysis 1 [get_ports test_mode]
# static high while shifting
set_case_analysis 1 [get_ports scan_en]
# static low while shifting
set_case_analysis 0 [get_ports mbist_mode]
# The core and register clocks are stopped while shifting.
set_case_analysis 0 [get_ports {clk reg_clk}]

# Shift clocks
# Four 100 MHz clocks a quarter period apart, each on its own port. With
# test_mode and scan_en high, group g's clock mux passes scan_clk<g> to
# partitions 2g and 2g+1, and the muxes of the top's flops and of the
# register bridge pass scan_clk0.
set shift_period 10000
for {set group 0} {$group < 4} {incr group} {
  set rise [expr {$group * $shift_period / 4}]
  create_clock -name scan_clk$group -period $shift_period \
    -waveform [list $rise [expr {$rise + $shift_period / 2}]] [get_ports scan_clk$group]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The clock ports' stronger driver replaces the general one.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the block's registers; a flat
# session names it from the top's own registers (bittern_eap.func.sdc).
source /opt/signoff/sdc.tcl
set group_clocks {}
for {set group 0} {$group < 4} {incr group} {
  set reference [at_mean_arrival scan_clk$group]
  if {[llength [info procs ::flat_port_reference]]} {
    set reference [flat_port_reference scan_clk$group]
  }
  lappend group_clocks $reference
}

# Mode pins
# They are static and held by case analysis; the delay only marks them as
# driven from outside.
set_input_delay {*}[lindex $group_clocks 0] -max 0 [get_ports {test_mode scan_en mbist_mode}]
set_input_delay {*}[lindex $group_clocks 0] -min 0 [get_ports {test_mode scan_en mbist_mode}]

# Scan ports
# Chains 0 to 19 run through partition 0 (group 0), chains 20g+20 to 20g+39
# from partition 2g+1 (group g) through a lockup latch into partition 2g+2
# (group g+1), chains 80 to 99 through partition 7 (group 3), and chains 100
# to 143 through the top's flops (group 0). Each end counts from the clock
# of the group that it meets.
proc chain_ports {name first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "$name\[$chain\]"
  }
  get_ports $names
}
set scan_budget 4000
foreach {first last in_group out_group} {
  0 19 0 0
  20 39 0 1
  40 59 1 2
  60 79 2 3
  80 99 3 3
  100 143 0 0
} {
  set inputs [chain_ports scan_in $first $last]
  set outputs [chain_ports scan_out $first $last]
  set_input_delay {*}[lindex $group_clocks $in_group] -max $scan_budget $inputs
  set_input_delay {*}[lindex $group_clocks $in_group] -min 0 $inputs
  set_output_delay {*}[lindex $group_clocks $out_group] -max $scan_budget $outputs
  set_output_delay {*}[lindex $group_clocks $out_group] -min 0 $outputs
}

# Functional ports keep their functional budgets, all against scan_clk0 at
# the top's mean arrival: the tester drives and strobes every functional pin
# on one timing set, that of the first shift clock, and the other groups'
# clocks rise a quarter, a half and three quarters of the period later.
# Against its own group's clock, a context port of groups 1 to 3 would count
# from a lockup latch, or on scan_clk3, which reaches no register of the top,
# from the clock port's edge, while the partitions behind it are clocked 0.7
# to 1 ns later; hold then missed by up to 856 ps at the slow corner.
set top_clock [lindex $group_clocks 0]
set context_inputs [get_ports {ctx*_in_valid ctx*_in_data[*] ctx*_delayed_valid ctx*_delayed_data[*]}]
set context_outputs [get_ports {ctx*_out_valid ctx*_out_data[*] ctx*_out_status[*]}]
set_input_delay {*}$top_clock -max 450 $context_inputs
set_input_delay {*}$top_clock -min 0 $context_inputs
set_output_delay {*}$top_clock -max 450 $context_outputs
set_output_delay {*}$top_clock -min 0 $context_outputs
set engine_inputs [get_ports {lookup*_req_credit lookup*_rsp_valid lookup*_rsp_tag[*] lookup*_rsp_data[*]
                              counter*_req_credit counter*_rsp_valid counter*_rsp_tag[*] counter*_rsp_data[*]}]
set engine_outputs [get_ports {lookup*_req_valid lookup*_req_tag[*] lookup*_req_key[*] lookup*_rsp_credit
                               counter*_req_valid counter*_req_tag[*] counter*_req_index[*] counter*_rsp_credit}]
set_input_delay {*}$top_clock -max 650 $engine_inputs
set_input_delay {*}$top_clock -min 0 $engine_inputs
set_output_delay {*}$top_clock -max 650 $engine_outputs
set_output_delay {*}$top_clock -min 0 $engine_outputs
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$top_clock -max 5000 $register_inputs
set_input_delay {*}$top_clock -min 0 $register_inputs
set_output_delay {*}$top_clock -max 5000 $register_outputs
set_output_delay {*}$top_clock -min 0 $register_outputs
set_output_delay {*}$top_clock -max 200 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$top_clock -min 0 [get_ports {mbist_done mbist_fail}]

# Resets and BIST start
# rst_n acts directly in test mode, reg_rst_n and mbist_start pass their
# synchronizers; all three are asynchronous to the shift clocks. Each is
# bounded to one core cycle of wire and buffers, as in the other modes, from
# the clock's source edge rather than the registers' mean arrival.
set_input_delay -clock scan_clk0 -max 0 [get_ports {rst_n reg_rst_n mbist_start}]
set_input_delay -clock scan_clk0 -min 0 [get_ports {rst_n reg_rst_n mbist_start}]
# asynchronous inputs, bounded to one core cycle
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n mbist_start}]
# asynchronous inputs, so no hold check
set_false_path -hold -from [get_ports {rst_n reg_rst_n mbist_start}]
