# bittern_eap constraints, functional mode (times in ps, loads in fF)
#
# The capture and bist files set sdc_mode and read this file, so the three
# modes on the core clock share one set of budgets. Shift mode has its own file.
# Synthesis and layout read it with sdc_mode "flow", which leaves test_mode,
# scan_en and mbist_mode free, so that the scan enable and test paths are
# timed and buffered as well.

if {![info exists sdc_mode]} {
  set sdc_mode func
}

# Mode pins
if {$sdc_mode eq "func"} {
  # static low in functional mode
  set_case_analysis 0 [get_ports test_mode]
  # static low in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # static low in functional mode
  set_case_analysis 0 [get_ports mbist_mode]
}
if {$sdc_mode eq "capture"} {
  # static high in capture
  set_case_analysis 1 [get_ports test_mode]
  # capture pulses run with the scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # static low in capture
  set_case_analysis 0 [get_ports mbist_mode]
}
if {$sdc_mode eq "bist"} {
  # static low in memory BIST mode
  set_case_analysis 0 [get_ports test_mode]
  # static low in memory BIST mode
  set_case_analysis 0 [get_ports scan_en]
  # static high in memory BIST mode
  set_case_analysis 1 [get_ports mbist_mode]
}
# The shift clocks run only in shift mode and are held low otherwise.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# Clocks
# clk reaches the partitions and the top's flops through the group clock
# muxes, reg_clk the register bridge through its own mux.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port groups
set engine_inputs [get_ports {lookup*_req_credit lookup*_rsp_valid lookup*_rsp_tag[*] lookup*_rsp_data[*]
                              counter*_req_credit counter*_rsp_valid counter*_rsp_tag[*] counter*_rsp_data[*]}]
set engine_outputs [get_ports {lookup*_req_valid lookup*_req_tag[*] lookup*_req_key[*] lookup*_rsp_credit
                               counter*_req_valid counter*_req_tag[*] counter*_req_index[*] counter*_rsp_credit}]
set context_inputs [get_ports {ctx*_in_valid ctx*_in_data[*] ctx*_delayed_valid ctx*_delayed_data[*]}]
set context_outputs [get_ports {ctx*_out_valid ctx*_out_data[*] ctx*_out_status[*]}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set status_outputs [get_ports {mbist_done mbist_fail}]

# Drivers and loads
# The clock ports' stronger driver replaces the general one.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the block's registers. A flat
# session across both levels (scripts/sta/flat_timing.tcl) names the register
# from the top's own registers, as this block's sign-off sees them.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
if {[llength [info procs ::flat_port_reference]]} {
  set core [flat_port_reference clk]
  set register [flat_port_reference reg_clk]
}

# Engine ports (north edge)
set_input_delay {*}$core -max 650 $engine_inputs
set_input_delay {*}$core -min 0 $engine_inputs
set_output_delay {*}$core -max 650 $engine_outputs
set_output_delay {*}$core -min 0 $engine_outputs

# Context ports (south edge), buffered in the strip and registered in the partitions
set_input_delay {*}$core -max 450 $context_inputs
set_input_delay {*}$core -min 0 $context_inputs
set_output_delay {*}$core -max 450 $context_outputs
set_output_delay {*}$core -min 0 $context_outputs

# Register port (west edge)
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# BIST status
# mbist_done and mbist_fail are registered beside their west-edge pins and
# read by the tester after BIST has ended; 200 ps outside covers the pad and
# the board.
set_output_delay {*}$core -max 200 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# Mode pins
# They are static and held by case analysis; the delay only marks them as
# driven from outside.
set_input_delay {*}$core -max 0 [get_ports {test_mode scan_en mbist_mode}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en mbist_mode}]

# Scan ports
# The shift budget, against the core clock
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 4000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
# Each scan input reaches nothing but the SI pin of its chain's first scan
# flop, through buffers (the chain trace of make scan-shift-partition and
# scan-shift-top checks it on the final netlists), and SI loads only while
# shifting at 100 MHz, so the scan inputs get ten core cycles.
set_multicycle_path -setup 10 -from $scan_inputs
# as above, the hold check stays on the launch edge
set_multicycle_path -hold 9 -from $scan_inputs
# Each scan output is driven by nothing but its chain's last scan flop,
# through buffers and inverters (the chain trace of make scan-shift-partition
# and scan-shift-top checks it on the final netlists), and is strobed only
# while shifting at 100 MHz, so the scan outputs get ten core cycles as well.
set_multicycle_path -setup 10 -to $scan_outputs
# as above, the hold check stays on the launch edge
set_multicycle_path -hold 9 -to $scan_outputs
if {$sdc_mode eq "flow"} {
  # The layout times the free mode pins at the core clock, but they are
  # static or switch at the shift rate: ten core cycles as well.
  set_multicycle_path -setup 10 -from [get_ports {test_mode scan_en mbist_mode}]
  # as above, the hold check stays on the launch edge
  set_multicycle_path -hold 9 -from [get_ports {test_mode scan_en mbist_mode}]
  # The clock muxes' selects come from those static pins. Left free, their
  # arcs put the mode pins' data arrivals onto the clock nets, and the
  # registers' mean clock arrival, from which the port budgets count, is
  # taken from that mix rather than from the tree.
  set_disable_timing -from A2 -to Y [get_cells *clock_mux.u_mux]
  # as above, the inverted select
  set_disable_timing -from B2 -to Y [get_cells *clock_mux.u_mux]
}

# Resets and BIST start
# rst_n and reg_rst_n are asynchronous and released through two-flop
# synchronizers (in test modes rst_n bypasses them); mbist_start is
# synchronized on the core clock. Each is bounded to one core cycle of wire
# and buffers. Their delay counts from the clock's source edge, not from the
# registers' mean arrival, so that the bound below, which ignores clock
# latency at the capturing end, leaves out the tree's latency at both ends.
set_input_delay -clock clk -max 0 [get_ports {rst_n reg_rst_n mbist_start}]
set_input_delay -clock clk -min 0 [get_ports {rst_n reg_rst_n mbist_start}]
# asynchronous inputs, bounded to one core cycle
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n mbist_start}]
# asynchronous inputs, so no hold check
set_false_path -hold -from [get_ports {rst_n reg_rst_n mbist_start}]

# Register bridge crossings
# The request level goes into clk and the done level back into reg_clk
# through two-flop synchronizers, and the captured address and data are held
# stable across the handshake. Each crossing is bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# synchronized crossing, so no hold check
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# bounded as above, in the other direction
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# synchronized crossing, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
