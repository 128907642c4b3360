# Engine partition constraints

# Mode figures in ps
# The outside share of each port budget goes to the top's wires, because every engine
# port is registered next to its pin. The load bus and the scan ports get a larger share,
# because their top-level wires run to the far engines or from the die's south edge.
if {![info exists sdc_mode]} {
  set sdc_mode func
}

# Functional period of the grade: 1000 for 1.0 GHz, 909 for 1.1 GHz
if {![info exists func_period]} {
  set func_period 1000
}
set period [dict get [list func $func_period shift 10000] $sdc_mode]

# Port budgets of each grade
set func_budgets [dict get {
  1000 {outside 550 link 550 load 720 scan_in 720 scan_out 750}
  909 {outside 500 link 440 load 670 scan_in 680 scan_out 660}
} $func_period]
set shift_budgets {outside 5500 link 5500 load 5500 scan_in 5500 scan_out 5500}
set budgets [dict get [list func $func_budgets shift $shift_budgets] $sdc_mode]
set outside_max [dict get $budgets outside]
set link_max [dict get $budgets link]
set load_max [dict get $budgets load]
set scan_in_max [dict get $budgets scan_in]
set scan_out_max [dict get $budgets scan_out]
set input_min 20
# An output's hold budget covers the top's capture registers. The top clocks each engine's
# link capture registers at least 10 ps ahead of that engine's registers at both corners, and
# flat, its link outputs then held at least 26 ps more than the engine alone did under an
# 80 ps minimum, so a link output allows the top 64 ps, 10 ps of it margin. The scan outputs
# keep 50 ps, because their hold padding must fit in a 220 ps inside share.
set output_min -50
set link_output_min -64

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

# Load bus from the west edge
set load_inputs [get_ports {load_valid load_header load_data[*]}]
set_input_delay {*}$outside -max $load_max $load_inputs
set_input_delay {*}$outside -min $input_min $load_inputs

# Engine link to the east edge
set link_outputs [get_ports {done out_valid out_data[*] out_last}]
set_output_delay {*}$outside -max $link_max $link_outputs
set_output_delay {*}$outside -min $link_output_min $link_outputs
set_input_delay {*}$outside -max $outside_max [get_ports out_credit]
set_input_delay {*}$outside -min $input_min [get_ports out_credit]

# Reset and scan from the south edge
set south_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max $outside_max $south_inputs
set_input_delay {*}$outside -min $input_min $south_inputs
set_input_delay {*}$outside -max $scan_in_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
