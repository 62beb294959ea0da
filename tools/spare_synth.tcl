# Synthesis of a metal-only change onto the spare-cell types alone, at the slow corner

lassign $argv netlist top cells
set rtl [lrange $argv 3 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_thread_count 1

read_liberty $library
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Every cell of the library but the spares' own types is barred.
set stream [open $library]
set names [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $stream]]
close $stream
set barred {}
foreach {match name} $names {
  if {$name ni $cells} {
    lappend barred $name
  }
}
set_dont_use $barred

read_rtl -top $top $rtl
synthesize
write_netlist $netlist
report_cell_usage
