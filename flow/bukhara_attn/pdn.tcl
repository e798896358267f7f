source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_stage 2_3_taps.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the spine's cells, and M8 and M9 take the bumps. The banks draw most
# of the current through the M8 and M9 mesh, so its straps are near the widest that the rules
# allow (2 um) and cover most of both layers, which carry no signal.
set mesh $::env(MESH_PITCH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch $mesh -offset 1.0
# M7 is at most 0.64 um wide, so its straps come at twice the pitch of M6's.
add_pdn_stripe -grid core -layer M7 -width 0.64 -spacing 0.128 -pitch [expr {$mesh / 2.0}] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.325 -pitch $::env(UPPER_MESH_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.325 -pitch $::env(UPPER_MESH_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays here break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANKS
# Each bank brings VDD and VSS as M5 straps and draws about 80 mW. The IR analysis feeds each
# strap at its middle, so the M6 pairs lie symmetric about the bank's horizontal centre line,
# one pair across the middle, and the mirrored banks meet the same pattern. M6 is eight and
# M7 four times as dense as the spine's, and few top signals cross a bank.
set bank_pitch $::env(BANK_MESH_PITCH)
set bank_master [[ord::get_db] findMaster attn_bank]
set bank_height [expr {[$bank_master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set bank_offset [expr {fmod($bank_height / 2.0 - (0.576 + 0.096) / 2.0, $bank_pitch)}]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells attn_bank -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M6 -width 0.576 -spacing 0.096 -pitch $bank_pitch -offset $bank_offset
add_pdn_stripe -grid banks -layer M7 -width 0.64 -spacing 0.128 -pitch $bank_pitch -offset 1.0
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid banks -layers {M7 M8}

# STAGING MACROS
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid staging -layers {M4 M5}

pdngen

save_stage 2_4_pdn.odb
