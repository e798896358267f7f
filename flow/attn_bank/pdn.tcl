source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_3_taps.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The straps on M5 are the bank's supply pins, which the top reaches from above.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The macros carry VDD and VSS as M4 bars across their full width, reached by the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MX MY R180} -halo {2 2 2 2} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 2_4_pdn.odb
