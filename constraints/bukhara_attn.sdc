# Times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set shifting [expr {$mode eq "shift"}]

# CLOCKS
set clk_period 1111
if {$shifting} { set clk_period 10000 }
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views are typical only, so the staging macros carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# MODES
# test_mode selects clk for the APB domain at u_apb_clk_mux and opens every clock gate;
# scan_en selects the chains. Both are held in every mode.
set_case_analysis $shifting [get_ports test_mode]
set_case_analysis $shifting [get_ports scan_en]

# BIST SELECT
# The BIST run register in u_mbist selects the BIST leg of the staging macros' test muxes and
# drives the banks' bist_sel pins. It changes within a mode, at an accepted START, at the end
# of a run and at a main reset, so no mode holds it. Both staging macros see no enable on either
# leg at the two edges after it changes (make bist-select), so its paths to their pins get three
# cycles, with hold at the launch edge. The banks register bist_sel at the pin in the next
# cycle, which keeps one. The register's output is found from u_bank_nw/bist_sel back through
# any buffers, hold delay cells and inverters (in the synthesized netlist, the output pin of u_mbist).
set pin [get_pins u_bank_nw/bist_sel]
while {1} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set reference [get_property $cell ref_name]
  if {![string match INV* $reference] && ![string match BUF* $reference] && ![string match HB* $reference]} { break }
  set pin [get_pins -of_objects $cell -filter "direction == input"]
}
set select_output $driver
set macro_pins {}
foreach macro [get_cells {u_stage0/u_macro u_stage1/u_macro}] {
  lappend macro_pins {*}[get_pins -of_objects $macro -filter "direction == input && lib_pin_name != clk"]
}
if {!$shifting} {
  set_multicycle_path -setup 3 -through $select_output -to $macro_pins
  set_multicycle_path -hold 2 -through $select_output -to $macro_pins
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK DOMAIN CROSSINGS
# clk and apb_clk meet only in spine_apb, through sync_2ff and data held under a
# synchronized handshake. Each crossing is bounded to one main period without clock
# latency, and its hold check is dropped because the two clocks have no fixed phase.
if {!$shifting} {
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
}

# RESETS
# Both resets are asynchronous at the pins and enter a sync_2ff in their own domain, so each
# gets the same bound as a crossing and no hold check.
# Flat timing names the registers that the top's sign-off chose, in PORT_REFERENCE_clk and
# PORT_REFERENCE_apb_clk. Over the banks' registers as well, the mean arrival falls on a bank
# register 73 ps later at SS, and the budgets would move with it (run 25).
proc port_reference {clock} {
  if {[info exists ::env(PORT_REFERENCE_$clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::env(PORT_REFERENCE_$clock)]]
  }
  return [at_mean_arrival $clock]
}
set main_clock [port_reference clk]
set apb_clock [port_reference [expr {$shifting ? "clk" : "apb_clk"}]]
set_input_delay {*}$main_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports apb_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# PORT BUDGETS
# In shift every functional port gets half the 10 ns period.
proc budget {ports inside_clock max} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$inside_clock -max $max $inputs
    set_input_delay {*}$inside_clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$inside_clock -max $max $outputs
    set_output_delay {*}$inside_clock -min 0 $outputs
  }
}

# Fill and descriptors, north edge
budget {fill_valid fill_ready fill_data[*]} $main_clock [expr {$shifting ? 5000 : 500}]
budget {desc_valid desc_ready desc_data[*]} $main_clock [expr {$shifting ? 5000 : 444}]

# APB, north edge
budget {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr} \
  $apb_clock 5000

# Result, south edge
budget {res_valid res_ready res_last res_data[*]} $main_clock [expr {$shifting ? 5000 : 722}]

# Test pins, north edge
# Outside shift the scan ports carry nothing, so they take half the period, and scan_in none.
budget {test_mode scan_en scan_out[*]} $main_clock [expr {$shifting ? 5000 : 555}]
if {$shifting} {
  budget {scan_in[*]} $main_clock 5000
}

# Outside shift every scan enable is held at 0, so no SI pin is selected and scan_in carries
# nothing. It is therefore bounded like an asynchronous input, one period from the pin without
# clock latency and without a hold check. Against half the period, the 290 um from the north
# edge to the south banks' scan inputs missed setup by 127.7 ps (run 18), and a false path
# left no bound on the chain that starts at an APB flop (scan_in[32] to u_apb/clear_request,
# run 21). The sign-off command allows no bound above the period.
# The input delay is taken from the ideal clock edge, since -ignore_clock_latency leaves the
# latency of an input delay's reference register in the arrival: with the budget's reference,
# flat timing started these paths at a bank register's 639.8 ps and missed by 89.0 ps (run 25).
# scripts/check_scan_enable.tcl shows on each layout that every SE and every bank's scan_en is
# held at 0 in func and mbist, and that scan_in reaches nothing but SI and bank scan_in pins,
# through buffers and inverters.
if {!$shifting} {
  set_input_delay 0 -clock clk [get_ports scan_in[*]]
  set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_in[*]]
  set_false_path -hold -from [get_ports scan_in[*]]
}
