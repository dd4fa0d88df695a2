# Global routing and repair on the global routes

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/cts.odb {ss ff tt}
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

# Placement padding
# Most markers of the first detailed route were end-of-line keep-outs and
# shorts on M2 and M3 at pin access, between abutting cells. A free site on
# each side of every movable cell leaves the router a track between their
# pins. The slice registers keep their scripted sites, so they are not padded.
set padded {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend padded $cell
  }
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
check_placement -verbose

# Global route
# Signals stay on M2 to M7 and the clock on M4 to M7, for both routers. M8
# and M9 carry only the supply mesh. global_route stops the run on any
# overflow, since detailed routing cannot clear a congested global route. It
# writes its own congestion markers only then, so its usage table is kept.
# M2 and M3 keep half and 40% of their tracks back from the global router,
# because pin access needs them, and the rest keep the platform's quarter.
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
pin_access
tee -file $build_dir/congestion.rpt \
  [list global_route -congestion_report_file $build_dir/congestion_markers.rpt -verbose]
write_guides $build_dir/route.guide

# Hold in func, then in capture
# In a capture cycle the tester drives axi_clk past the divider, so it loses
# the source latency that func.sdc gives it. For hold between the two clocks
# that is the only difference, since both rise together in either mode.
proc repair_hold {} {
  global func_sdc
  repair_timing -hold -hold_margin 10
  set_clock_latency -source 0 [get_clocks axi_clk]
  report_corners "capture"
  repair_timing -hold -hold_margin 10
  set sdc_file [open $func_sdc]
  foreach line [split [read $sdc_file] \n] {
    if {[regexp {^set_clock_latency -source} $line]} {
      eval $line
    }
  }
  close $sdc_file
}

# Changed and moved cells legalized and routed again
proc legalize_repairs {name} {
  global build_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/$name.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
}

# Repair on the global routes
# The placement estimates that the clock stage repaired against miss the
# detours and layer changes of real routes, so setup and hold are checked
# again here. The changed and moved cells are routed again incrementally.
estimate_parasitics -global_routing
report_corners "global route"
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_hold
legalize_repairs congestion_repair
report_corners "after repair"

# Second hold round
# Legalization moves the hold buffers of the first round and their
# neighbours by up to 13 um, and in rel3 that took FF hold on the global
# routes from +10.0 to -12.3 ps. A second round repairs the moved paths on
# their new routes, and its few buffers move little.
repair_hold
legalize_repairs congestion_second
report_corners "second round"

write_db $build_dir/grt.odb
