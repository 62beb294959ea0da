# Extraction of the final DEF as a reader sees it, without the flow's database

source [file join [file dirname [info script]] config.tcl]
read_lefs
read_def $build_dir/final.def
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final_readback.spef
