# Synthesis of rxdm or rxdm_2lane at the slow corner

lassign $argv netlist stages reports sdc
set rtl [lrange $argv 4 end]
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "rxdm"}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $::env(SYNTH_THREADS)

# libraries, cells first since they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Wire loads come from the technology LEF. The library's own wire load model more than doubles the area.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Every register must map to a flop with a scan twin (sg13g2_dfrbp_1 to sg13g2_sdfrbp_1 and so on),
# and the scan flops themselves are left to the scan swap after the floorplan. Latches, three-state
# cells, delay cells and the clock gate without a test enable are barred too.
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
  sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_sighold}

# Registers that are constant or equal from reset on stay, so that every register of the RTL has its
# own flop for the equivalence and register checks. A flop stores the RTL's value, not its complement,
# except where a register resets to 1 and only flops with a clear exist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A count per unit keeps every module, with logic still optimized across their borders. Its
# netlist is for the count alone.
if {[info exists ::env(SYNTH_UNITS)]} {
  set_keep_hierarchy -all -across
}

read_rtl -top $top $rtl

read_sdc -read_dir /opt/signoff $sdc

# The clock gates that the RTL instantiates stay, also one that is never closed.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $stages
write_netlist $netlist

report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/checks.txt

# worst slack by the layout estimate, over the paths of the estimate report
set estimate [open $reports/estimate.txt]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set worst [tcl::mathfunc::min {*}[lmap {match slack} $slacks { set slack }]]

# Registers per unit, by the first instance below the top in each name. The netlist is flat, so only
# registers keep the name of their unit.
set cells 0
set registers {}
set stream [open $netlist]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s+(sg13g2_\S+|RM_\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  incr cells
  if {![string match sg13g2_dfrbp* $cell]} continue
  set unit $top
  set parts [lrange [split $name .] 0 end-1]
  set first [lsearch -glob $parts u_*]
  if {$first >= 0} {
    set unit [join [lrange $parts 0 $first] .]
  }
  dict incr registers $unit
}
close $stream

set stream [open $reports/summary.txt w]
puts $stream [format "%-32s %7s" unit registers]
foreach unit [lsort [dict keys $registers]] {
  puts $stream [format "%-32s %7d" $unit [dict get $registers $unit]]
}
puts $stream [format "%-32s %7d" "cells in all" $cells]
puts $stream [format "%-32s %7.3f ns" "worst setup slack, estimate" $worst]
puts $stream [format "%-32s %7.3f ns" "worst setup slack, ideal clocks" [worst_slack -max]]
close $stream
