# Hand-off views: DEF, netlist, abstract, parasitics, GDS and a picture

source [file join [file dirname [info script]] config.tcl]
open_stage eco

# The extraction drops the router's patches, so the layout is written first.
save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# The bloated abstract covers the whole outline, the keep-out too, so the square is opened
# again on the layers that the monitor gets.
exec python3 $root_dir/scripts/abstract_keepout.py $build_dir/final.lef $build_dir/final.def >@ stdout 2>@ stderr

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_clock_skew
report_design_area

exec python3 $root_dir/scripts/merge_gds.py --top $design $build_dir/final.def $build_dir/final.gds >@ stdout 2>@ stderr
exec python3 $root_dir/scripts/layout_png.py $build_dir/final.def $build_dir/final.png >@ stdout 2>@ stderr

# Read back from the file, a net can extract in pieces where the router listed a branch before
# the path it starts on. Such nets are written again in connected order, and the DEF must then
# extract whole, as sign-off reads it.
set readback_spef $build_dir/final_readback.spef
exec openroad -exit -no_init -no_splash -threads $threads $flow_dir/def_extract.tcl \
    >& $build_dir/logs/final_readback.log
set order [exec python3 $root_dir/scripts/def_wire_order.py --spef $readback_spef $build_dir/final.def $build_dir/final.def]
puts $order
if {![string match "wire order: 0 nets*" $order]} {
    exec openroad -exit -no_init -no_splash -threads $threads $flow_dir/def_extract.tcl \
        >& $build_dir/logs/final_readback.log
    puts [exec python3 $root_dir/scripts/def_wire_order.py --spef $readback_spef --check $build_dir/final.def]
}
