# ============================================================================
# 9_metal_database.tcl
# Database of the patched base from its spliced DEF
# ============================================================================

source flow/settings.tcl

read_physical_libraries
read_def $build_dir/7_metal.def
write_db $build_dir/7_eco.odb
