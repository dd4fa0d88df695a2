# ECO slverr on release 1.0's final database

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
source $flow_dir/eco_functional.tcl
load_design [file normalize $::env(START_ODB)] {ss ff tt}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_dont_use [concat $barred_cells {DFFHQN* ICG*}]
set block [ord::get_db_block]
set prefix eco_slverr

# Release 1.0 as it stands, fill aside
# The fill goes back in the final stage, around the new cells.
remove_fillers
set start_nets [net_signatures $block]
set start_cells [cell_states $block]

# Cones of the two response bits
# Both decode a held address and are qualified by the valid flop, so the
# change adds no register, and the scan chains and clock tree stay as built.
global_route -start_incremental
source $build_dir/cones.tcl
lassign [insert_cones $block $prefix $cone_cells $cone_leaves $cone_starts] added left
set removed [sweep_dead_cells $block $left]
place_new_cells $block $added
puts "eco: [llength $added] cells added, [llength $removed] removed [lrange $removed 0 9]"

# New routes
set stale [stale_nets $block $start_nets $start_cells]
puts "eco: [llength $stale] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
route_changed_nets $block $stale $build_dir
set left_markers [repair_route_markers $block $stale $build_dir 3]
puts "eco check: [llength $left_markers] router markers left after the last round"
write_db $build_dir/eco_routed.odb

# Timing on extracted wires, as in the release's ECO stage
# scan_en is free, so the shift paths are timed with the functional clocks.
read_extracted $build_dir/eco_routed.odb $build_dir/eco_routed.spef
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_corners "eco routed"
foreach port {axi_bresp[1] axi_rresp[1]} {
  foreach corner {ss ff} {
    report_checks -to [get_ports $port] -corner $corner -path_delay [expr {$corner eq "ss" ? "max" : "min"}] \
      -format end
  }
}

# Repair of the new cells only
# Every release 1.0 cell is dont_touch here, so a miss that only they could
# mend stays a miss and is read in the report.
set release_cells [get_cells -filter "name !~ ${prefix}*"]
set_dont_touch $release_cells
set repair_nets [net_signatures $block]
set repair_cells [cell_states $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 2
set_clock_latency -source 0 [get_clocks axi_clk]
repair_timing -hold -hold_margin 2
report_corners "capture repaired"
set sdc_file [open $func_sdc]
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^set_clock_latency -source} $line]} {
    eval $line
  }
}
close $sdc_file
# The scratch routes remove cells far from the nets, which dont_touch forbids
unset_dont_touch $release_cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $repair_cells $name]
      || [lindex [dict get $repair_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco repair: [llength $changed] cells added or resized"

# Cells that the repair added take the ECO's prefix too
set number 0
foreach inst $changed {
  if {![dict exists $repair_cells [$inst getName]]} {
    incr number
    puts "eco repair: [$inst getName] ([[$inst getMaster] getName]) is ${prefix}_repair_$number"
    $inst rename ${prefix}_repair_$number
  }
}
if {[llength $changed]} {
  place_new_cells $block $changed
  set again [stale_nets $block $repair_nets $repair_cells]
  global_route -end_incremental -congestion_report_file $build_dir/congestion_eco_repair.rpt
  file delete -force $build_dir/eco_repair
  file mkdir $build_dir/eco_repair
  route_changed_nets $block $again $build_dir/eco_repair
  set left_markers [repair_route_markers $block $again $build_dir/eco_repair 3]
  puts "eco check: [llength $left_markers] router markers left after the repair's routes"
  write_db $build_dir/eco_routed.odb
} else {
  global_route -end_incremental
}

# Final figures, then the database under its stage name
read_extracted $build_dir/eco_routed.odb $build_dir/eco_end.spef
report_corners "eco done"
file rename -force $build_dir/eco_routed.odb $build_dir/eco.odb
