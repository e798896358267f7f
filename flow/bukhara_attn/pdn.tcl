source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_3_taps.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the spine's cells. M6 and M7 straps are sparse because the top
# crosses the banks on those layers. The M8 and M9 mesh takes the bumps.
set mesh $::env(MESH_PITCH)
set bumps $::env(BUMP_PITCH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $mesh -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch [expr {$bumps / 2.0}] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {$bumps / 2.0}] -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays here break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANKS
# Each bank brings VDD and VSS as M5 straps, which the M6 straps cross.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells attn_bank -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M5 M6}

# STAGING MACROS
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid staging -layers {M4 M5}

pdngen

save_stage 2_4_pdn.odb
