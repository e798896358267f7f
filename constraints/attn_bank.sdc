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

# BIST SELECT
# The pin register of bist_sel steers the 1,406 test mux selects. It changes within a mode, at an
# accepted START and at the end of a run, so neither leg of the muxes is held. Every macro sees
# no enable on either leg at the two edges after the register changes (make bist-select), so its
# paths to the macro pins get three cycles, with hold at the launch edge. A main reset during a
# run is the one exception: the run's last BIST operation meets the falling select at the first
# edge. The cut run has already left the macros undefined, and after a reset no word is read
# before it is written. In shift the register shifts with its chain and keeps one cycle. The
# register is found from the port through any buffers, hold delay cells and inverters.
set net [get_nets bist_sel]
while {1} {
  set load [get_pins -of_objects $net -filter "direction == input"]
  set cell [get_cells -of_objects $load]
  set reference [get_property $cell ref_name]
  if {![string match INV* $reference] && ![string match BUF* $reference] && ![string match HB* $reference]} { break }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
if {[get_pins -quiet -of_objects $cell -filter "lib_pin_name == QN"] eq ""} {
  error "bist_sel reaches [get_full_name $cell] ([get_property $cell ref_name]), not a register"
}
set select_register $cell
set macro_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend macro_pins {*}[get_pins -of_objects $macro -filter "direction == input && lib_pin_name != clk"]
}
if {!$shifting} {
  set_multicycle_path -setup 3 -from $select_register -to $macro_pins
  set_multicycle_path -hold 2 -from $select_register -to $macro_pins
}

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
