source $::env(PROJECT_ROOT)/flow/bukhara_attn/eco_hold.tcl
