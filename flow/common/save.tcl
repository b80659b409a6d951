# =============================================================================
# save.tcl : database, DEF and netlist at the end of a stage
# =============================================================================

write_db      $build/$stage_name.odb.tmp
write_def     $build/$stage_name.def
write_verilog $build/$stage_name.v
file rename -force $build/$stage_name.odb.tmp $build/$stage_name.odb
