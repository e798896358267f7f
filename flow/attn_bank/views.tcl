source $::env(PROJECT_ROOT)/flow/attn_bank/view_session.tcl

# VIEWS
# The names differ from the placed abstract's, which the top's floorplan reads meanwhile.
write_timing_model -library_name attn_bank_${stage}_$corner -cell_name attn_bank $build/attn_bank_${stage}_$corner.lib
write_block_abstract $build/attn_bank_$stage.lef
report_clock_latency -digits 1
