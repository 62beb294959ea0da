# Floorplan: die, macro rows, keep-out, halos and pins

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/scan.tcl

set_thread_count $threads
read_lefs
read_libs
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Area, with every flop already at its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Cell area %.0f um2 with scan flops, macro area %.0f um2" $cell_area $macro_area]

# Revision A die at the aspect ratio, solved for the core less the keep-out.
# The keep-out is a square of side W/8 from the north die edge, so it takes
# W/8 * (W/8 - margin) of the core. A release that keeps an earlier outline
# gives revision A's die in frozen_die_a instead.
set margin_x $core_margin
set margin_y [snap_up $core_margin $row_height]
if {[info exists frozen_die_a]} {
    set core_width_a [expr {[lindex $frozen_die_a 0] - 2.0 * $margin_x}]
    set core_height [expr {[lindex $frozen_die_a 1] - 2.0 * $margin_y}]
} else {
    set need [expr {($cell_area * $area_allowance + $macro_area) / [dict get $utilization A]}]
    set k $keepout_side_fraction
    set a [expr {1.0 / $aspect_ratio - $k * $k}]
    set b [expr {-2.0 * $margin_y - 2.0 * $margin_x / $aspect_ratio + $k * $margin_y}]
    set c [expr {4.0 * $margin_x * $margin_y - $need}]
    set width_estimate [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set core_width_a [snap_up [expr {$width_estimate - 2.0 * $margin_x}] $track_pitch_x]
    set core_height [snap_up [expr {$width_estimate / $aspect_ratio - 2.0 * $margin_y}] $row_height]
}
set die_width_a [expr {$core_width_a + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

# Keep-out, fixed by revision A's width
set keepout_side [snap_up [expr {$die_width_a * $keepout_side_fraction}] $track_pitch_x]
set keepout_x0 [snap_down [expr {$die_width_a * $keepout_west_fraction}] $track_pitch_x]
set keepout_x1 [expr {$keepout_x0 + $keepout_side}]
set keepout_y0 [expr {$die_height - $keepout_side}]
set keepout_core_area [expr {$keepout_side * ($keepout_side - $margin_y)}]
set free_area_a [expr {$core_width_a * $core_height - $keepout_core_area}]

# Revision B gives up an east strip: same height, free area scaled by the utilization ratio
set free_area_b [expr {$free_area_a * [dict get $utilization A] / [dict get $utilization B]}]
set core_width_b [expr {round(($free_area_b + $keepout_core_area) / $core_height / $track_pitch_x) * $track_pitch_x}]
set die_width_b [expr {$core_width_b + 2.0 * $margin_x}]
set core_width [expr {$revision eq "A" ? $core_width_a : $core_width_b}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set free_area [expr {$core_width * $core_height - $keepout_core_area}]
puts [format "Revision %s die %.2f x %.2f um, core less keep-out %.0f um2, planned utilization %.1f%%" \
          $revision $die_width $die_height $free_area \
          [expr {100.0 * ($cell_area * $area_allowance + $macro_area) / $free_area}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macros by master, in name order
proc macros_of {master_name count} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master_name, found [llength $found]"
    }
    return [lsort -command {apply {{first second} {string compare [$first getName] [$second getName]}}} $found]
}

lassign [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist 2] chest_ram0 chest_ram1
lassign [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist 2] robust_ram0 robust_ram1
lassign [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist 4] tmap_ram0 tmap_ram1 tmap_ram2 tmap_ram3

proc macro_width {inst} { um [[$inst getMaster] getWidth] }
proc macro_height {inst} { um [[$inst getMaster] getHeight] }

# Bands, south to north
set core_x0 $margin_x
set core_y0 $margin_y
set core_y1 [expr {$die_height - $margin_y}]

set south_y $core_y0
set south_top [expr {$south_y + max([macro_height $chest_ram0], [macro_height $robust_ram0])}]
set robust_x [snap_up [expr {$core_x0 + [macro_width $chest_ram0] + $south_window}] $track_pitch_x]

set north_y [expr {$core_y0 + [snap_down [expr {$core_y1 - [macro_height $tmap_ram0] - $core_y0}] $row_height]}]
set upper_y [expr {$core_y0 + [snap_down [expr {$north_y - $tmap_channel - [macro_height $tmap_ram2] - $core_y0}] $row_height]}]
set inner_y [expr {$core_y0 + [snap_down [expr {$upper_y - $halo_back - max([macro_height $chest_ram1], [macro_height $robust_ram1]) - $core_y0}] $row_height]}]
set channel_y0 [expr {$south_top + $halo_pin}]
set channel_y1 [expr {$inner_y - $halo_pin}]
set channel_height [expr {$channel_y1 - $channel_y0}]
set tmap_x [snap_up $keepout_x1 $track_pitch_x]

puts [format "Datapath channel %.1f um high (y %.1f to %.1f), tone-map channel %.1f um" \
          $channel_height $channel_y0 $channel_y1 [expr {$north_y - $upper_y - [macro_height $tmap_ram2]}]]
if {$channel_height < $channel_min} {
    puts [format "Warning: datapath channel %.1f um is below the planned %.1f um" $channel_height $channel_min]
}
if {$channel_height <= 0} {
    error "the macro rows do not fit the die height"
}
if {$keepout_y0 < $upper_y + [macro_height $tmap_ram2]} {
    error "the keep-out reaches into the upper inner row"
}

# Placement and halos {left bottom right top} of each macro
set macro_plan [list \
    $chest_ram0  $core_x0 $south_y MX [list $halo_side $halo_back $halo_side $halo_pin] \
    $robust_ram0 $robust_x $south_y MX [list $halo_side $halo_back $halo_side $halo_pin] \
    $chest_ram1  $core_x0 $inner_y R0 [list $halo_side $halo_pin $halo_side \
                                         [expr {$upper_y - $inner_y - [macro_height $chest_ram1]}]] \
    $robust_ram1 $robust_x $inner_y R0 [list $halo_side $halo_pin $halo_side $halo_back] \
    $tmap_ram2   $core_x0 $upper_y MX [list $halo_side $halo_back $halo_side $halo_tmap] \
    $tmap_ram3   $tmap_x $upper_y MX [list $halo_side $halo_back $halo_side $halo_tmap] \
    $tmap_ram0   $core_x0 $north_y R0 [list $halo_side $halo_tmap $halo_side $halo_back] \
    $tmap_ram1   $tmap_x $north_y R0 [list $halo_side $halo_tmap $halo_side $halo_back]]

set east_limit [expr {$die_width_b - $revb_east_clearance}]
foreach {inst x y orient halo} $macro_plan {
    set x1 [expr {$x + [macro_width $inst]}]
    if {$x1 > $east_limit + 1e-6} {
        error [format "%s ends at x %.2f, east of revision B's limit %.2f" [$inst getName] $x1 $east_limit]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%-24s %-4s x %8.2f to %8.2f  y %8.2f to %8.2f" [$inst getName] $orient \
              $x $x1 $y [expr {$y + [macro_height $inst]}]]
}

# Rows are removed under each macro with its halo and under the keep-out,
# so that no cell, rail or filler lands there.
proc cut_rows_in {x0 y0 x1 y1} {
    global block dbu
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] bx0 by0 bx1 by1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $bx0 || [$row_box xMin] >= $bx1 || [$row_box yMax] <= $by0 || [$row_box yMin] >= $by1} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set site_width [$site getWidth]
        set orient [$row getOrient]
        set row_x0 [$row_box xMin]
        set row_x1 [$row_box xMax]
        set row_y [$row_box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($bx0 - $row_x0) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_x [expr {$row_x0 + (($bx1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($row_x1 - $east_x) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

foreach {inst x y orient halo} $macro_plan {
    lassign $halo left bottom right top
    cut_rows_in [expr {$x - $left}] [expr {$y - $bottom}] \
        [expr {$x + [macro_width $inst] + $right}] [expr {$y + [macro_height $inst] + $top}]
}

# Keep-out for the chip's process monitor
odb::dbBlockage_create $block [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($die_height * $dbu)}]
cut_rows_in $keepout_x0 $keepout_y0 $keepout_x1 $die_height

# The monitor's cells, supply stack and wires out need every layer up to TopMetal1 there,
# so the block's routing and grid are kept out of the square as well.
set tech [$db getTech]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
        [expr {round($keepout_x1 * $dbu)}] [expr {round($die_height * $dbu)}]
}
puts [format "Keep-out x %.2f to %.2f, y %.2f to %.2f" $keepout_x0 $keepout_x1 $keepout_y0 $die_height]

# Pin windows {low high} along their edge
set chest_x1 [expr {$core_x0 + [macro_width $chest_ram0]}]
set tmap_x1 [expr {$core_x0 + [macro_width $tmap_ram0]}]
set windows [dict create \
    south [list $chest_x1 $robust_x] \
    north [list $tmap_x1 $keepout_x0] \
    west  [list $channel_y0 $channel_y1] \
    east  [list $channel_y0 $channel_y1]]

# Ports of one bus in bit order
proc bus_terms {name} {
    set found {}
    foreach term [$::block getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name} {
            lappend found [list 0 $term_name]
        } elseif {[regexp "^[string map {\[ \\\[ \] \\\]} $name]\\\[(\\d+)\\\]\$" $term_name -> bit]} {
            lappend found [list $bit $term_name]
        }
    }
    if {![llength $found]} {
        error "no port matches $name"
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set placed_terms {}
foreach {side layers buses} $pin_windows {
    set names {}
    foreach bus $buses {
        lappend names {*}[bus_terms $bus]
    }
    lassign [dict get $windows $side] low high
    set vertical [expr {$side in {north south}}]
    set step [expr {$vertical ? $track_pitch_x : $track_pitch_y}]
    set span [expr {$high - $low - 2.0 * $pin_inset}]
    set pitch [snap_down [expr {min($pin_pitch_max, $span / [llength $names])}] $step]
    if {$pitch < $step} {
        error [format "%d %s pins do not fit a %.1f um window" [llength $names] $side $span]
    }
    set start [snap_up [expr {($low + $high - $pitch * ([llength $names] - 1)) / 2.0}] $step]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $side {
            south { set location [list $along [expr {$pin_length / 2}]] }
            north { set location [list $along [expr {$die_height - $pin_length / 2}]] }
            west  { set location [list [expr {$pin_length / 2}] $along] }
            east  { set location [list [expr {$die_width - $pin_length / 2}] $along] }
        }
        set size [expr {$vertical ? [list $pin_width $pin_length] : [list $pin_length $pin_width]}]
        if {$vertical && $along > $east_limit} {
            error [format "pin %s at x %.2f is east of revision B's limit %.2f" $name $along $east_limit]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        lappend placed_terms $name
        incr index
    }
    puts [format "%-5s %3d pins, pitch %.2f um, from %.2f to %.2f" $side [llength $names] $pitch $start \
              [expr {$start + $pitch * ([llength $names] - 1)}]]
}

foreach term [$block getBTerms] {
    if {[$term getName] ni $placed_terms && [$term getSigType] ni {POWER GROUND}} {
        error "port [$term getName] belongs to no pin window"
    }
}

# Scan flops go in before the grid
scan_swap_flops

save_stage floorplan
