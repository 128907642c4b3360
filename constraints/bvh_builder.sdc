# Top-level constraints

# Mode figures in ps
if {![info exists sdc_mode]} {
  set sdc_mode func
}

# Functional period of the grade: 1000 for 1.0 GHz, 909 for 1.1 GHz
if {![info exists func_period]} {
  set func_period 1000
}
set period [dict get [list func $func_period shift 10000] $sdc_mode]
set task_max [dict get {func 400 shift 4000} $sdc_mode]
set node_max [dict get {func 500 shift 4000} $sdc_mode]
set other_max [dict get {func 400 shift 4000} $sdc_mode]

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty is a typical view at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Scan enable
# Hold scan_en only in the sign-off modes, which name its value. The flow leaves it free,
# because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1
# and the shift paths behind the gates would then get no hold repair.
if {[info exists scan_en_case]} {
  # Hold scan_en at the sign-off mode's value
  set_case_analysis $scan_en_case [get_ports scan_en]
} else {
  # Skip setup from scan_en in the flow only. It never toggles at 1 GHz: both sign-off modes
  # hold it by case analysis and never see this line. Its hold paths stay timed for repair.
  set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Task stream from the west edge
set task_inputs [get_ports {task_valid task_data[*] task_config task_last}]
set_input_delay {*}$outside -max $task_max $task_inputs
set_input_delay {*}$outside -min 0 $task_inputs
set_output_delay {*}$outside -max $task_max [get_ports task_ready]
set_output_delay {*}$outside -min 0 [get_ports task_ready]

# Node stream to the east edge
set node_outputs [get_ports {node_valid node_data[*]}]
set_output_delay {*}$outside -max $node_max $node_outputs
set_output_delay {*}$outside -min 0 $node_outputs
set_input_delay {*}$outside -max $node_max [get_ports node_ready]
set_input_delay {*}$outside -min 0 [get_ports node_ready]

# Reset and scan from the south edge
set south_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $other_max $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $other_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
