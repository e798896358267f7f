# Times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# CLOCK
set clk_period 1111
if {$mode eq "shift"} { set clk_period 10000 }
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views are typical only, so the macros carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# MODES
# Shift selects the chains and opens every clock gate. The other modes run the function.
set shifting [expr {$mode eq "shift"}]
set_case_analysis $shifting [get_ports test_mode]
set_case_analysis $shifting [get_ports scan_en]
# The BIST select steers every test mux, so mbist times the BIST engine into the macros and
# func the lanes. The timer carries no constant through a flip-flop, so the value is also set
# on the output of the pin register that drives the 1,406 mux selects.
set select [expr {$mode eq "mbist"}]
set_case_analysis $select [get_ports bist_sel]
set net [get_nets bist_sel]
set value $select
while {1} {
  set load [get_pins -of_objects $net -filter "direction == input"]
  set cell [get_cells -of_objects $load]
  set reference [get_property $cell ref_name]
  if {[string match INV* $reference]} {
    set value [expr {!$value}]
  } elseif {![string match BUF* $reference]} {
    break
  }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
set_case_analysis [expr {!$value}] [get_pins -of_objects $cell -filter "lib_pin_name == QN"]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port meets a register on both sides, so each level keeps part of the period.
set budget 600
if {$mode eq "shift"} { set budget 5500 }
set outside [at_mean_arrival clk]

# Fill interface
set fill_inputs [get_ports {fill_valid fill_query fill_data[*]}]
set_input_delay {*}$outside -max $budget $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

# Command interface
set command_inputs [get_ports {cmd_valid cmd_op cmd_count[*] cmd_restart cmd_drain_hold cmd_rd_valid cmd_rd_head cmd_rd_row[*]}]
set command_outputs [get_ports {cmd_score_done cmd_tile_done}]
set_input_delay {*}$outside -max $budget $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max $budget $command_outputs
set_output_delay {*}$outside -min 0 $command_outputs

# Drain interface
set drain_outputs [get_ports {part_valid part_data[*]}]
set_output_delay {*}$outside -max $budget $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# BIST interface
set bist_inputs [get_ports {bist_sel bist_start}]
set bist_outputs [get_ports {bist_done bist_fail[*]}]
set_input_delay {*}$outside -max $budget $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max $budget $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Reset and test
set test_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
