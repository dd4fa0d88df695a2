# Timing and slew repair on the routed database, with extracted parasitics

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_route.tcl
load_design $build_dir/route.odb {ss ff tt}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_dont_use [concat $barred_cells {DFFHQN* ICG*}]
set block [ord::get_db_block]

proc report_corners {stage} {
  foreach corner {ss ff tt} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts [format "%s: %d slew, %d capacitance violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Pins of every signal net, with their cells' places
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms "[$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]:[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

# Extracted parasitics
# extract_parasitics rewrites every net's wire in the session's database and
# drops the router's patches. An ECO database written after it failed the
# router's rules by thousands of markers in rel3, so extraction runs in a
# session of its own. ASAP7 has one set of extraction rules, so every corner
# reads the same SPEF.
proc read_extracted {odb spef} {
  global build_dir platform_dir flow_dir
  set script $build_dir/eco_extract.tcl
  set file [open $script w]
  puts $file "source $flow_dir/setup.tcl"
  puts $file "load_design $odb {}"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
  puts $file "write_spef $spef"
  close $file
  file delete $spef
  if {[catch {exec openroad -no_init -exit $script > $build_dir/eco_extract.log 2>@1} message]} {
    error "extraction of [file tail $odb] failed: $message"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction of [file tail $odb] wrote no SPEF"
  }
  foreach corner {ss ff tt} {
    read_spef -corner $corner $spef
  }
}
read_extracted $build_dir/route.odb $build_dir/eco_start.spef

# Constraints as in the clock stage
# scan_en is free, so the shift paths and the scan enable tree are repaired
# too, and its setup is dropped as there.
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_corners "routed"

# Repair
set before [net_signatures $block]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
# Margins are small on purpose: every change here costs a detailed route
# over the whole routed database, so only real misses are repaired.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 2
report_corners "func repaired"

# Capture-mode hold
# In a capture cycle the tester drives axi_clk past the divider, so it loses
# the source latency that func.sdc gives it. For hold between the two clocks
# that is the only difference, since both rise together in either mode.
set_clock_latency -source 0 [get_clocks axi_clk]
report_corners "capture"
repair_timing -hold -hold_margin 2
report_corners "capture repaired"
set sdc_file [open $func_sdc]
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^set_clock_latency -source} $line]} {
    eval $line
  }
}
close $sdc_file
report_corners "func again"

# Routed database kept when nothing changed
# The detailed router's first pass over a routed database costs more than a
# whole route here (run record "Converged route and the first ECO"), so a
# repair that changed no cell leaves the routed database as it is.
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changes
  }
}
if {$changes == 0} {
  puts "eco: no cell added or resized, routed database kept"
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  exit
}

# Legalization of new and resized cells only
# Cells that kept their master are locked, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires
# So do the nets of every cell within a micron of a new, resized or moved
# one, because the router can find a neighbour's pin with no access point
# left (DRT-1231) and stop, on a net that the repair did not touch.
set after [net_signatures $block]
set stale [dict create]
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    dict set stale $name 1
  }
}
set margin [$block getDbUnitsPerMicron]
set tile [expr {10 * $margin}]
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict get $places $name] ne [$inst getLocation]} {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    dict lappend changed [expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}] $area
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set nearby {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {[$box xMin] / $tile + $dx}],[expr {[$box yMin] / $tile + $dy}]
      if {[dict exists $changed $key]} {
        lappend nearby {*}[dict get $changed $key]
      }
    }
  }
  foreach area $nearby {
    lassign $area left bottom right top
    if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set stale [$net getName] 1
        }
      }
      break
    }
  }
}
set rerouted 0
foreach name [dict keys $stale] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt


# Only the stale nets are routed, in scratch sessions that hold every other
# wire, because the router's first pass over the whole routed database takes
# as long as a full route here.
route_changed_nets $block [dict keys $stale] $build_dir
check_antennas -report_file $build_dir/eco_antennas.rpt

# Timing after the new routes
# The database takes its final name last, so that a failed stage leaves none.
write_db $build_dir/eco_routed.odb
read_extracted $build_dir/eco_routed.odb $build_dir/eco_end.spef
report_corners "eco routed"
file rename -force $build_dir/eco_routed.odb $build_dir/eco.odb
