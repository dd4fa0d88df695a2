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

# Clock-pin slew at TT
# Sign-off holds every clock pin to 60 ps at TT. The clock stage can only
# check that limit on estimated wires, which read at most 45 ps on the tree
# of rel4 where rel3's sign-off read 65.96 ps on three registers behind one
# leaf net. Here, on extracted wires, the driver of each clock net with a
# clock pin above the limit less a margin is sized up one step of its family,
# and the slews are read again, up to three rounds.
set clock_slew_limit 60.0
set clock_slew_margin 6.0
set clock_driver_steps {
  BUFx {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
  ICGx {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

# Worst rise or fall slew in ps at one corner on the clock pins of registers,
# macros and clock gates, by the cell that drives their net (name and cell).
# Sign-off judges those pins; the tree's own buffer inputs are not among them.
proc clock_sink_slews {corner} {
  set scenes [list [sta::find_scene $corner]]
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    dict set clock_pins [get_full_name $cell]/CLK 1
  }
  set worst [dict create]
  foreach db_net [sta::find_all_clk_nets] {
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} {
      error "clock net [$db_net getName] not found in the timing graph"
    }
    set driver ""
    set cell ""
    set slew 0.0
    foreach pin [get_pins -of_objects $net] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set cell [get_cells -of_objects $pin]
        set driver [get_full_name $cell]
        continue
      }
      if {$direction ne "input" || ![dict exists $clock_pins [get_full_name $pin]]} continue
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set value [$vertex slew_scenes_string $edge $scenes max 0 3]
          if {![string is double -strict $value]} {
            error "clock slew of [get_full_name $pin]: unreadable value '$value'"
          }
          set slew [expr {max($slew, $value)}]
        }
      }
    }
    if {$slew == 0.0} continue
    if {$driver eq ""} {
      set driver "the port of net [get_full_name $net]"
    }
    if {![dict exists $worst $driver] || [lindex [dict get $worst $driver] 0] < $slew} {
      dict set worst $driver [list $slew $cell]
    }
  }
  return $worst
}

proc repair_clock_slew {corner} {
  global clock_slew_limit clock_slew_margin clock_driver_steps
  set target [expr {$clock_slew_limit - $clock_slew_margin}]
  set resized 0
  for {set round 1} {$round <= 3} {incr round} {
    set over {}
    set highest 0.0
    dict for {driver entry} [clock_sink_slews $corner] {
      lassign $entry slew cell
      set highest [expr {max($highest, $slew)}]
      if {$slew > $target} {
        lappend over $driver $slew $cell
      }
    }
    puts [format "clock slew round %d: worst %.1f ps at %s, %d drivers above %.1f ps" \
      $round $highest [string toupper $corner] [expr {[llength $over] / 3}] $target]
    if {![llength $over]} break
    foreach {driver slew cell} $over {
      if {$cell eq ""} {
        puts [format "clock slew: %s drives %.1f ps and cannot be sized" $driver $slew]
        continue
      }
      set master [get_property $cell ref_name]
      set next ""
      if {[regexp {^((BUFx|ICGx)[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> size family suffix]} {
        set steps [dict get $clock_driver_steps $family]
        set index [lsearch -exact $steps $size]
        if {$index >= 0 && $index + 1 < [llength $steps]} {
          set next [lindex $steps [expr {$index + 1}]]$suffix
        }
      }
      if {$next eq ""} {
        puts [format "clock slew: %s (%s) drives %.1f ps and has no larger size" $driver $master $slew]
        continue
      }
      replace_cell $cell $next
      incr resized
      puts [format "clock slew: %s %s -> %s (%.1f ps)" $driver $master $next $slew]
    }
  }
  # A net whose largest driver still leaves a pin above the target is split:
  # a buffer at the centre of its loads drives them all, and the driver
  # drives only that buffer. rel4's ECO read 66.0 ps on the leaf net of
  # clkbuf_4_7__f_clk_regs, whose 9 registers lie 26 to 33 um from it, and
  # the largest buffer brought that only to 62.6 ps.
  set index 0
  dict for {driver entry} [clock_sink_slews $corner] {
    lassign $entry slew cell
    if {$slew <= $target || $cell eq ""} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -of_objects $output]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      lappend loads $pin
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $loads]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_full_name $net] -load_pins $loads \
      -location $location -buffer_name clock_slew_buffer_${index}_ -net_name clock_slew_net_${index}_
    [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] setSigType CLOCK
    puts [format "clock slew: %s split, %d loads behind clock_slew_buffer_%d_ at (%.1f, %.1f) um (%.1f ps)" \
      $driver $count $index {*}$location $slew]
    incr index
    incr resized
  }
  if {$index} {
    set highest 0.0
    dict for {driver entry} [clock_sink_slews $corner] {
      set highest [expr {max($highest, [lindex $entry 0])}]
    }
    puts [format "clock slew after %d splits: worst %.1f ps at %s" $index $highest [string toupper $corner]]
  }
  return $resized
}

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
puts "clock slew: [repair_clock_slew tt] drivers sized up or split"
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
set left [repair_route_markers $block [dict keys $stale] $build_dir 3]
puts "eco check: [llength $left] router markers left after the last round"
check_antennas -report_file $build_dir/eco_antennas.rpt

# Timing after the new routes
# The database takes its final name last, so that a failed stage leaves none.
write_db $build_dir/eco_routed.odb
read_extracted $build_dir/eco_routed.odb $build_dir/eco_end.spef
report_corners "eco routed"
set worst_clock_slew 0.0
dict for {driver entry} [clock_sink_slews tt] {
  set worst_clock_slew [expr {max($worst_clock_slew, [lindex $entry 0])}]
}
puts [format "eco routed clock pins: worst slew %.1f ps at TT (limit %.1f ps)" $worst_clock_slew $clock_slew_limit]
file rename -force $build_dir/eco_routed.odb $build_dir/eco.odb
