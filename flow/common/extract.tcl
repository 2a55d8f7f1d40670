# Extraction of a routed level for the stages after the ECO. extract_parasitics drops the router's patches
# from the database that it runs on, so it runs in a session of its own on a copy, and each corner reads the
# result. The constraints are read after it, so that the port budgets count from the mean register arrival
# on the routed tree, as sign-off counts them.
proc extract_routed {tag} {
  set copy $::env(RESULTS_DIR)/${tag}_extract.odb
  set spef $::env(RESULTS_DIR)/${tag}_extract.spef
  set script $::env(RESULTS_DIR)/${tag}_extract.tcl
  write_db $copy
  set file [open $script w]
  puts $file "read_db $copy"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  file delete $copy
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(AESC_SDC)
  set_propagated_clock [all_clocks]
}
