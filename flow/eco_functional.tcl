# Functional ECO steps on a final database: cones in, legalize, route again, time
# Release 1.0's ECO stage keeps its own copies of the timing procs, because
# its scripts stay as they were released.

source [file join [file dirname [info script]] eco_route.tcl]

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
    foreach term [$net getBTerms] {
      lappend terms "port:[$term getName]"
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

# Masters and places of every cell
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Extracted parasitics, from a session of its own
# Extraction rewrites every net's wire in the session's database and drops the
# router's patches, so the database that goes on is never the extracted one.
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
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

# Cones from the new netlist
# Each cell of a cone becomes a new cell named with the prefix, each inner net
# a new net, and each leaf the net that the same register pin or input port
# has in the database. A changed output port leaves its old net for the net
# that its cone drives. Returns the new cells and the nets that lost a load.
proc insert_cones {block prefix cells leaves starts} {
  set db [$block getDb]
  set nets [dict create]
  set left {}
  foreach leaf $leaves {
    lassign $leaf number kind name pin
    if {$kind eq "register"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco cones: no register $name in the database"
      }
      set term [$inst findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco cones: $name has no net on $pin"
      }
      dict set nets $number [$term getNet]
    } else {
      set term [$block findBTerm $name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco cones: no input port $name in the database"
      }
      dict set nets $number [$term getNet]
    }
  }
  foreach start $starts {
    lassign $start kind name number
    if {$kind ne "port"} continue
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      error "eco cones: no output port $name in the database"
    }
    set old [$term getNet]
    lappend left $old
    $term disconnect
    set net [odb::dbNet_create $block ${prefix}_[string map {[ _ ] _} $name]]
    $term connect $net
    dict set nets $number $net
    puts "eco cones: $name leaves net [$old getName]"
  }
  set added {}
  foreach cell $cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco cones: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}$name]
    if {$inst eq "NULL"} {
      error "eco cones: cell ${prefix}$name exists already"
    }
    foreach {pin number} $pins {
      if {![dict exists $nets $number]} {
        dict set nets $number [odb::dbNet_create $block ${prefix}_net_$number]
      }
      set term [$inst findITerm $pin]
      if {$term eq "NULL"} {
        error "eco cones: $master_name has no pin $pin"
      }
      $term connect [dict get $nets $number]
    }
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      if {[$term getNet] eq "NULL" && [$term isInputSignal]} {
        error "eco cones: input [$term getName] of ${prefix}$name is not connected"
      }
    }
    lappend added $inst
  }
  return [list $added $left]
}

# Cells left driving nothing, from the drivers of the nets that lost loads
# back through their inputs
proc sweep_dead_cells {block nets} {
  set removed {}
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set used 0
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set out [$term getNet]
        if {$out ne "NULL" && ([$out getITermCount] > 1 || [$out getBTermCount] > 0)} {
          set used 1
        }
      }
      if {$used} continue
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend pending [$term getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  return $removed
}

# New cells start at the centre of what they connect to, then are legalized
# with every other cell locked, so that only they move.
proc place_new_cells {block added} {
  set known [dict create]
  foreach inst $added {
    dict set known [$inst getName] 0
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          set name [$other_inst getName]
          if {[dict exists $known $name] && ![dict get $known $name]} continue
          lassign [$other_inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach port [$net getBTerms] {
          set box [$port getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        $inst setPlacementStatus PLACED
        dict set known [$inst getName] 1
      }
    }
  }
  foreach inst $added {
    if {![dict get $known [$inst getName]]} {
      error "eco place: [$inst getName] connects to no placed cell"
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets to route again: those whose pins changed or moved, and those of every
# cell within a micron of a new, resized or moved cell, because the router
# can find a neighbour's pin with no access point left (DRT-1231).
proc stale_nets {block before_nets before_cells} {
  set stale [dict create]
  dict for {name terms} [net_signatures $block] {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $terms} {
      dict set stale $name 1
    }
  }
  set margin [$block getDbUnitsPerMicron]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]
        || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set box [$inst getBBox]
      lappend changed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $changed {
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
  set names {}
  foreach name [dict keys $stale] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend names $name
  }
  return $names
}
