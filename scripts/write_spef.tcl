# ============================================================================
# write_spef.tcl : one level's parasitics for each sign-off corner
# ============================================================================
# Run in openroad with DESIGN, OUT (the level's build folder) and SPEF_DIR.

source flow/load.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

read_db $out_dir/final.odb

# The kit has one set of extraction rules, so the three corners' files come
# from one extraction, as in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

foreach corner $corner_names {
  write_spef $::env(SPEF_DIR)/$design.$corner.spef
}
