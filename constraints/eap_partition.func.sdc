# eap_partition constraints, functional mode (times in ps, loads in fF)
#
# The capture, bist and shift files set sdc_mode and read this file, so the four
# modes share one set of budgets. The layout flow reads it with sdc_mode "flow":
# the test pins are then left free, so that shift paths get hold repair.

if {![info exists sdc_mode]} {
  set sdc_mode func
}

# Core clock
# In shift mode the clock port carries the group's 100 MHz shift clock.
if {$sdc_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The slot store macro has only a typical Liberty view, used at every corner, so its
# timing is an estimate and its delays carry a 10% derate instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port groups
set context_inputs [get_ports {ctx_in_valid ctx_in_data[*] ctx_delayed_valid ctx_delayed_data[*]}]
set context_outputs [get_ports {ctx_out_valid ctx_out_data[*] ctx_out_status[*]}]
set north_inputs [get_ports {lookup_rsp_* counter_rsp_* cfg_req cfg_write cfg_addr[*] cfg_wdata[*] mbist_start}]
set north_outputs [get_ports {lookup_req_* counter_req_* cfg_ack cfg_rdata[*] mbist_done mbist_fail}]
set mode_inputs [get_ports {test_mode scan_en mbist_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Mode pins
# Functional mode holds every test pin low (interface, Modes table).
if {$sdc_mode eq "func"} {
  # static low in functional mode
  set_case_analysis 0 [get_ports test_mode]
  # static low in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # static low in functional mode
  set_case_analysis 0 [get_ports mbist_mode]
}
if {$sdc_mode eq "shift"} {
  # static high while shifting
  set_case_analysis 1 [get_ports test_mode]
  # static high while shifting
  set_case_analysis 1 [get_ports scan_en]
  # static low while shifting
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

# Drivers and loads
# Each port meets a buffer of the top next to the pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets, outside the partition (specification, Partition port
# budgets): the worst top-side delay over the eight partitions, from the top
# register to the partition pin or from the pin through the spine to the top
# register's setup, with the top's uncertainty, measured on the top with its
# long wires planned, and raised with a margin where the room measured inside
# the partition allows; rounded to 5 ps. Both levels close against them.

# Context ports (south edge): 450 ps outside the top plus its buffer strip
set_input_delay {*}$outside -max 640 [get_ports {ctx_in_valid ctx_in_data[*] ctx_delayed_valid ctx_delayed_data[*]}]
set_output_delay {*}$outside -max 550 $context_outputs

# Returns from the spine (partition 0 is the farthest from the mid-spine crossbar)
set_input_delay {*}$outside -max 735 [get_ports {lookup_rsp_*}]
set_input_delay {*}$outside -max 500 [get_ports {counter_rsp_*}]

# Requests into the spine (partition 7 is the farthest)
set_output_delay {*}$outside -max 690 [get_ports {lookup_req_*}]
set_output_delay {*}$outside -max 600 [get_ports {counter_req_*}]

# Configuration bus and BIST handshake, from and to the west end of the spine
set_input_delay {*}$outside -max 640 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 530 [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 635 [get_ports {mbist_start}]
set_output_delay {*}$outside -max 590 [get_ports {mbist_done mbist_fail}]

# Hold budgets: 0 ns on the north ports and the context outputs. The context
# inputs take 45 ps of the top's clock skew at the fast corner inside the
# partition: an input may change 45 ps before the registers' mean arrival.
# On the routed top, partitions 0 to 2 reached their registers up to 48 ps
# after the top's flops at the fast corner, and the delay cells that their
# context inputs then needed did not fit in the strip. The context outputs
# reach nothing but the top's context output ports through the strip, and
# each changes no sooner than about 165 ps after the partition's clock pin at
# the fast corner (the partition's tree and its registers' clock-to-output),
# which holds those ports against the top's registers with room to spare;
# the top's timing with the partition's real views judges them.
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -min 0 $north_outputs
set_input_delay {*}$outside -min -45 $context_inputs
set_output_delay {*}$outside -min 0 $context_outputs

# Scan and mode pins
# Scan ports take 4 ns at the 100 MHz shift clock; the mode pins are static and share that budget.
set scan_budget 4000
set_input_delay {*}$outside -max $scan_budget [concat $scan_inputs $mode_inputs]
set_input_delay {*}$outside -min 0 [concat $scan_inputs $mode_inputs]
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
if {$sdc_mode eq "flow"} {
  # The layout times scan and mode pins at the core clock, but they shift at
  # 100 MHz or stay static: give them ten core cycles and keep the same-edge hold check.
  set_multicycle_path -setup 10 -from [concat $scan_inputs $mode_inputs]
  # as above, the hold check stays on the launch edge
  set_multicycle_path -hold 9 -from [concat $scan_inputs $mode_inputs]
  # Each scan output carries only its segment's last scan flop, through
  # buffers and inverters (the chain trace of make scan-shift-partition checks
  # it), and shifts at 100 MHz as well.
  set_multicycle_path -setup 10 -to $scan_outputs
  # as above, the hold check stays on the launch edge
  set_multicycle_path -hold 9 -to $scan_outputs
} elseif {$sdc_mode ne "shift"} {
  # Scan inputs reach only the scan flops' SI pins, which load only in shift mode.
  set_false_path -from $scan_inputs
  # Scan outputs are strobed only in shift mode.
  set_false_path -to $scan_outputs
}

# Core reset
# rst_n is asynchronous to clk and released through the partition's synchronizer;
# in test modes it bypasses it and reaches every register directly. Its spread
# from the block's pin is bounded to one core cycle, of which the top takes up
# to 500 ps to the partition's pin (specification, Partition port budgets).
# The delay counts from the clock's source edge, since the bound ignores
# clock latency at both ends.
set_input_delay -clock clk -max 500 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# asynchronous input, so no hold check
set_false_path -hold -from [get_ports rst_n]
