# Spare groups of the two-lane part, placed with the design before the clock tree

source [file join [file dirname [info script]] config.tcl]
open_stage place
source $flow_dir/spare_cells.tcl

source $build_dir/spare_cells.tcl
puts "Spare cells: [llength $::spare_cells] placed, [dict size $::spare_nets] tie nets"

# Only the spares move: the placed design keeps its timing.
set spare_names [dict create]
foreach name $::spare_cells {
    dict set spare_names $name 1
}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spare_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Repair must not take the spare gates for its own use. The flop stays free, since the tree
# builder stops on a flop that is not to be touched, and its clock pin is tied.
foreach name $::spare_cells {
    if {![string match *_flop_* $name]} {
        set_dont_touch [get_cells $name]
    }
}

# Each port sees only its own buffer. The repair after the tree once moved a synchronizer's
# input onto rst_core_n beside a new buffer, so the nets between the ports and their buffers
# are left alone from here on. The clock ports are the tree's.
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$net getSigType] eq "SIGNAL" && [$term getName] ni {clk_core clk_host}} {
        $net setDoNotTouch 1
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage spares
