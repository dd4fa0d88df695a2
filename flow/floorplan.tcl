# Outline of the L, rows, notch keep-out and tracks

source [file join [file dirname [info script]] setup.tcl]
load_design "" ss
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints must read cleanly before any layout work
read_constraints $func_sdc
check_constraints

# Size from the cell area
# Flip-flops count at the size of their scan twins, which replace them before
# placement. The core is the outline less a margin on every side of the L,
# including the notch's inner edges, where the register-write pins stand.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set plain [lindex [split [$master getName] _] 0]
  if {[dict exists $scan_flops $plain]} {
    set master [[ord::get_db] findMaster [string map [list $plain [dict get $scan_flops $plain]] [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# The L's core area is (1 - notch share) W^2 / ratio - 2 m W (1 + 1 / ratio) + 4 m^2
# for a die width W and margin m, solved here for W.
set notch_share [expr {$notch_width_share * $notch_height_share}]
set a [expr {(1.0 - $notch_share) / $aspect_ratio}]
set b [expr {-2.0 * $core_margin * (1.0 + 1.0 / $aspect_ratio)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_target}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Die edges on a multiple of the site and M5 pitch in x, and of the row and
# M4 pitch in y, so that rows, macros and pins all land on their grids.
set x_grid 0.432
set y_grid 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
set die_width [snap $width $x_grid]
set die_height [snap [expr {$width / $aspect_ratio}] $y_grid]

# Notch edges rounded outward, so that it is never smaller than its shares
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
set notch_x [snap_down [expr {$die_width * (1.0 - $notch_width_share)}] $x_grid]
set notch_y [snap_down [expr {$die_height * (1.0 - $notch_height_share)}] $y_grid]
set core_l_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)
                       - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "cells %.0f um2, macros %.0f um2, L core %.0f um2 (%.1f%%)" \
  $cell_area $macro_area $core_l_area [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]
puts [format "die %.3f x %.3f um, notch inner corner (%.3f, %.3f)" $die_width $die_height $notch_x $notch_y]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Notch cut from the rows
set core_notch_x [expr {round(($notch_x - $core_margin) * $dbu)}]
set core_notch_y [expr {round(($notch_y - $core_margin) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $core_notch_y} continue
  set site_width [[$row getSite] getWidth]
  set sites [expr {($core_notch_x - [$box xMin]) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}

# Notch blocked for placement and on every layer
# OpenROAD takes no polygon die, so the notch stays inside the box as a
# blockage. The abstract shows the L.
set notch_box [list [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] $die_width $die_height]
create_blockage -region $notch_box
set tech [ord::get_db_tech]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Tracks
source $platform_dir/openRoad/make_tracks.tcl

write_db $build_dir/floorplan.odb
