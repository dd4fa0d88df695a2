# Global and detailed routing, fill

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/cts.odb {ss ff}
source $platform_dir/setRC.tcl
set_dont_use [concat $barred_cells {DFFHQN* ICG*}]
set block [ord::get_db_block]

proc report_corners {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Constraints on the built tree
# As in the clock stage, scan_en is free for hold and dropped for setup.
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Port pins on tracks
# M2 to M7 take preferred-direction wires only on their tracks and only as
# rectangles, so the detailed router cannot reach a port pin centred off its
# layer's tracks. This stops the run before routing rather than inside it.
set track_origin {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getDirection] eq "VERTICAL"} {
    dict set track_origin [$layer getName] [list x {*}[$grid getGridPatternX 0]]
  } else {
    dict set track_origin [$layer getName] [list y {*}[$grid getGridPatternY 0]]
  }
}
set off_track {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lassign [dict get $track_origin [[$box getTechLayer] getName]] axis origin count step
      if {$axis eq "x"} {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {($center - $origin) % $step} {
        lappend off_track [$port getName]
      }
    }
  }
}
if {[llength $off_track]} {
  error "[llength $off_track] port pins off their layer's tracks, first [lindex $off_track 0]"
}

# Global route
# Signals stay on M2 to M7 and the clock on M4 to M7, for both routers. M8
# and M9 carry only the supply mesh. global_route stops the run on any
# overflow, since detailed routing cannot clear a congested global route. It
# writes its own congestion markers only then, so its usage table is kept.
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
pin_access
tee -file $build_dir/congestion.rpt \
  [list global_route -congestion_report_file $build_dir/congestion_markers.rpt -verbose]
write_guides $build_dir/route.guide

# Repair on the global routes
# The placement estimates that the clock stage repaired against miss the
# detours and layer changes of real routes, so setup and hold are checked
# again here. The changed and moved cells are routed again incrementally.
estimate_parasitics -global_routing
report_corners "global route"
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners "after repair"

# Antennas
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# there is nothing to repair. check_antennas runs after detailed routing to
# show that.

# Detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build_dir/route_antennas.rpt

# Fill
# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires above them.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
check_placement -verbose

# Supplies of every cell, fill included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_design_area
write_db $build_dir/route.odb
