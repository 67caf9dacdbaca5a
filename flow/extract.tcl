source flow/settings.tcl

# UPDATED KIT
# The kit update's technology LEF and extraction rules carry its raised wire capacitance
set kit_dir [env_or EXTRACT_KIT_DIR ""]
if {$kit_dir ne ""} {
  set tech_lef $kit_dir/lef/[file tail $tech_lef]
  set rcx_rules $kit_dir/rcx/[file tail $rcx_rules]
}

# EXTRACTION
# The routed DEF is read into a fresh database, so every cut layer keeps the technology LEF's resistance
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
