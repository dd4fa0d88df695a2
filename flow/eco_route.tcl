# Detailed route of the nets that an ECO changed, with every other wire held

set eco_route_script [file normalize [info script]]

# Area kept around the nets being routed
# Cells, wires and supply shapes more than 3 um from every routed net's guides
# and pins are left out of the scratch session. The router's worker batches
# hold a whole checkerboard colour of the block, so memory follows the kept
# area: with 31 nets and the whole block kept, the first pass took 4 minutes
# and 6.2 GB on 4 threads, and with 1,375 nets on 81% of the block it passed
# 14 GB at 40%. The stale nets are therefore routed in groups of at most
# 6,000 um^2 of kept area, one session each, and each group holds the wires of
# the groups before it. Every routed shape must lie 1 um inside the kept area,
# so that all it could interact with was there.
set eco_route_tile 2.0
set eco_route_margin 3.0
set eco_route_reach 1.0
set eco_route_group_area 6000.0

# Wire opcodes by name, with layers, vias and rules by name, so that a wire
# read in one session can be rebuilt exactly in another
proc wire_ops {wire} {
  set names [dict create \
    $odb::dbWireDecoder_PATH path $odb::dbWireDecoder_JUNCTION junction \
    $odb::dbWireDecoder_SHORT short $odb::dbWireDecoder_VWIRE vwire \
    $odb::dbWireDecoder_POINT point $odb::dbWireDecoder_POINT_EXT point_ext \
    $odb::dbWireDecoder_VIA via $odb::dbWireDecoder_TECH_VIA tech_via \
    $odb::dbWireDecoder_RECT rect $odb::dbWireDecoder_ITERM iterm \
    $odb::dbWireDecoder_BTERM bterm $odb::dbWireDecoder_RULE rule]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {![dict exists $names $code]} {
      error "eco route: wire opcode $code of net [[$wire getNet] getName] is not handled"
    }
    set id [$decoder getJunctionId]
    switch [dict get $names $code] {
      path {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      junction {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      }
      short - vwire {
        lappend ops [list [dict get $names $code] [$decoder getJunctionValue] \
          [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      point {
        lappend ops [list point $id {*}[$decoder getPoint]]
      }
      point_ext {
        lappend ops [list point_ext $id {*}[$decoder getPoint_ext]]
      }
      via {
        lappend ops [list via $id [[$decoder getVia] getName]]
      }
      tech_via {
        lappend ops [list tech_via $id [[$decoder getTechVia] getName]]
      }
      rect {
        # The decoder's Tcl binding cannot return the offsets, so they are
        # read from the four data words of the opcode.
        set offsets {}
        for {set i $id} {$i < $id + 4} {incr i} {
          lappend offsets [$wire getData $i]
        }
        lappend ops [list rect {*}$offsets]
      }
      iterm {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      bterm {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      }
      rule {
        set rule [$decoder getRule]
        lappend ops [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
    }
  }
  rename $decoder ""
  return $ops
}

# Raw opcodes and data of a wire, to show that it did not change
proc wire_data {wire} {
  set data {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    append data [$wire getOpcode $i] : [$wire getData $i] " "
  }
  return $data
}

# Separate pieces of a net: pins and wire shapes that touch on a layer are one
# piece, and the shapes of one via or one pin are one piece
proc net_pieces {net} {
  set boxes {}
  set piece 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $piece]
    }
    incr piece
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $piece]
      }
    }
    incr piece
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] \
              [expr {[$box xMin] + [$point getX]}] [expr {[$box yMin] + [$point getY]}] \
              [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}] $piece]
          }
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $piece]
        }
        incr piece
      }
    }
  }

  for {set i 0} {$i < $piece} {incr i} {
    set parent($i) $i
  }
  set by_layer [dict create]
  foreach box $boxes {
    dict lappend by_layer [lindex $box 0] $box
  }
  dict for {layer list} $by_layer {
    set count [llength $list]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $list $i] - left bottom right top first
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $list $j] - other_left other_bottom other_right other_top second
        if {$left <= $other_right && $other_left <= $right && $bottom <= $other_top && $other_bottom <= $top} {
          while {$parent($first) != $first} {
            set first $parent($first)
          }
          while {$parent($second) != $second} {
            set second $parent($second)
          }
          set parent($second) $first
        }
      }
    }
  }
  set roots 0
  for {set i 0} {$i < $piece} {incr i} {
    if {$parent($i) == $i} {
      incr roots
    }
  }
  return $roots
}

# Tiles within the margin of a net's guides and pins
proc net_tiles {net} {
  global eco_route_tile eco_route_margin
  set micron [[$net getBlock] getDbUnitsPerMicron]
  set tile [expr {round($eco_route_tile * $micron)}]
  set margin [expr {round($eco_route_margin * $micron)}]
  set rects {}
  foreach guide [$net getGuides] {
    lappend rects [$guide getBox]
  }
  foreach iterm [$net getITerms] {
    lappend rects [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend rects [$bterm getBBox]
  }
  set tiles [dict create]
  foreach rect $rects {
    for {set x [expr {([$rect xMin] - $margin) / $tile}]} {$x <= ([$rect xMax] + $margin) / $tile} {incr x} {
      for {set y [expr {([$rect yMin] - $margin) / $tile}]} {$y <= ([$rect yMax] + $margin) / $tile} {incr y} {
        dict set tiles $x,$y 1
      }
    }
  }
  return [dict keys $tiles]
}

# Detailed route of the stale nets, in sessions of their own
# In this session the router takes a routed block for a new one and rips up
# every net in its first pass. So the block is written out, a second openroad
# routes the stale nets there with all other nets held as special wires, and
# the new wires are copied back into this session's database.
proc route_changed_nets {block stale_nets build_dir} {
  global eco_route_script eco_route_tile eco_route_group_area
  set tech [[$block getDb] getTech]

  # Stale nets
  set stale [dict create]
  foreach name $stale_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco route: no net $name"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "eco route: $name is a supply or special net"
    }
    if {[$net getWire] ne "NULL"} {
      error "eco route: $name still has its wires"
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} {
      error "eco route: $name has no route guides"
    }
    dict set stale $name 1
  }

  # Held wires
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $stale [$net getName]]} continue
    set wire [$net getWire]
    dict set held [$net getName] [expr {$wire eq "NULL" ? "" : [wire_data $wire]}]
  }

  # Groups by kept area, in order of the nets' guide centres from west to east
  set order {}
  foreach name [dict keys $stale] {
    set net [$block findNet $name]
    set centre 0
    set guides [$net getGuides]
    foreach guide $guides {
      set rect [$guide getBox]
      set centre [expr {$centre + ([$rect xMin] + [$rect xMax]) / 2.0}]
    }
    lappend order [list $name [expr {[llength $guides] ? $centre / [llength $guides] : 0}]]
  }
  set tile_limit [expr {int($eco_route_group_area / ($eco_route_tile * $eco_route_tile))}]
  set groups {}
  set group {}
  set tiles [dict create]
  foreach entry [lsort -real -index 1 $order] {
    set name [lindex $entry 0]
    set covered [net_tiles [$block findNet $name]]
    set joined $tiles
    foreach key $covered {
      dict set joined $key 1
    }
    if {[llength $group] && [dict size $joined] > $tile_limit} {
      lappend groups $group
      set group {}
      set joined {}
      foreach key $covered {
        dict set joined $key 1
      }
    }
    lappend group $name
    set tiles $joined
  }
  if {[llength $group]} {
    lappend groups $group
  }
  puts "eco route: [dict size $stale] nets to route in [llength $groups] groups, [dict size $held] held"

  set routed [dict create]
  set number 0
  foreach group $groups {
    incr number
    set prefix $build_dir/eco_route_$number

    # Scratch session
    foreach suffix {_in.odb _drc.rpt _wires.txt .log} {
      file delete -force $prefix$suffix
    }
    set file [open ${prefix}_nets.txt w]
    puts $file [join $group \n]
    close $file
    write_db ${prefix}_in.odb
    set file [open ${prefix}_scratch.tcl w]
    puts $file [list source $eco_route_script]
    puts $file [list eco_route_scratch $prefix [ord::thread_count]]
    close $file
    puts "eco route: group $number of [llength $groups], [llength $group] nets, log in $prefix.log"
    set failed [catch {exec openroad -no_init -exit ${prefix}_scratch.tcl > $prefix.log 2>@1} message]
    set file [open $prefix.log]
    set log [read $file]
    close $file
    foreach line [split $log \n] {
      if {[regexp {DRT-0267|DRT-0199|^eco route|ERROR} $line]} {
        puts $line
      }
    }
    if {$failed} {
      error "eco route: scratch session failed ($message), log in $prefix.log"
    }
    file delete ${prefix}_in.odb

    # Violations
    # Both the router's last count and its report are read, and a missing
    # one is a failure.
    set counts [regexp -all -inline {Number of violations = (\d+)} $log]
    if {![llength $counts]} {
      error "eco route: no violation count in $prefix.log"
    }
    set violations [lindex $counts end]
    if {![file exists ${prefix}_drc.rpt]} {
      error "eco route: no report ${prefix}_drc.rpt"
    }
    set file [open ${prefix}_drc.rpt]
    set reported [regexp -all {violation type} [read $file]]
    close $file
    if {$violations != 0 || $reported != 0} {
      error "eco route: $violations violations left ($reported in ${prefix}_drc.rpt)"
    }

    # New wires
    if {![file exists ${prefix}_wires.txt]} {
      error "eco route: no wires from the scratch session of group $number"
    }
    set file [open ${prefix}_wires.txt]
    set lines [split [string trim [read $file]] \n]
    close $file
    foreach line $lines {
      lassign $line name length ops
      if {[lsearch -exact $group $name] < 0} {
        error "eco route: group $number routed $name, which is not in the group"
      }
      dict set routed $name 1
      if {$length == 0} continue
      set net [$block findNet $name]
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      set ids [dict create]
      for {set i 0} {$i < [llength $ops]} {incr i} {
        set op [lindex $ops $i]
        set rule {}
        set next [lindex $ops [expr {$i + 1}]]
        if {[lindex $op 0] in {path junction short vwire} && [lindex $next 0] eq "rule"} {
          lassign $next - rule_name layer_name
          set ndr [$block findNonDefaultRule $rule_name]
          if {$ndr eq "NULL"} {
            set ndr [$tech findNonDefaultRule $rule_name]
          }
          set rule [$ndr getLayerRule [$tech findLayer $layer_name]]
          incr i
        }
        switch [lindex $op 0] {
          path {
            $encoder newPath [$tech findLayer [lindex $op 1]] [lindex $op 2] {*}$rule
          }
          junction {
            $encoder newPath [dict get $ids [lindex $op 1]] [lindex $op 2] {*}$rule
          }
          short {
            $encoder newPathShort [dict get $ids [lindex $op 1]] [$tech findLayer [lindex $op 2]] [lindex $op 3] {*}$rule
          }
          vwire {
            $encoder newPathVirtualWire [dict get $ids [lindex $op 1]] [$tech findLayer [lindex $op 2]] [lindex $op 3] {*}$rule
          }
          point - point_ext {
            dict set ids [lindex $op 1] [$encoder addPoint {*}[lrange $op 2 end]]
          }
          via {
            set via [$block findVia [lindex $op 2]]
            if {$via eq "NULL"} {
              error "eco route: via [lindex $op 2] of $name is not in this block"
            }
            dict set ids [lindex $op 1] [$encoder addVia $via]
          }
          tech_via {
            dict set ids [lindex $op 1] [$encoder addTechVia [$tech findVia [lindex $op 2]]]
          }
          rect {
            $encoder addRect {*}[lrange $op 1 4]
          }
          iterm {
            $encoder addITerm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]]
          }
          bterm {
            $encoder addBTerm [$block findBTerm [lindex $op 1]]
          }
          default {
            error "eco route: wire op [lindex $op 0] of $name out of place"
          }
        }
      }
      $encoder end
      rename $encoder ""
      set wire [$net getWire]
      if {[$wire length] != $length || [wire_ops $wire] ne $ops} {
        error "eco route: wire of $name differs from the one routed"
      }
    }
  }

  # Every stale net routed and connected
  set open {}
  foreach name [dict keys $stale] {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {![dict exists $routed $name] || [$net getWire] eq "NULL" || [net_pieces $net] != 1} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    error "eco route: [llength $open] nets open or unrouted: [lrange $open 0 9]"
  }

  # Held wires unchanged
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $stale [$net getName]]} continue
    set wire [$net getWire]
    if {![dict exists $held [$net getName]]
        || [dict get $held [$net getName]] ne [expr {$wire eq "NULL" ? "" : [wire_data $wire]}]} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed]} {
    error "eco route: wires of [llength $changed] held nets changed: [lrange $changed 0 9]"
  }
  puts "eco route: [dict size $stale] nets routed in [llength $groups] groups, 0 violations, [dict size $held] held nets unchanged"
}

# Router markers around rerouted nets, in the merged database
# The scratch sessions hold every other net as special wiring, and the router
# does not hold new wires to corner spacing and end-of-line rules against
# special wiring: rel4b's ECO database broke them in 18 places, each between
# a rerouted net and a held one, though every scratch route ended with none.
# So the router's own check runs here on windows over the rerouted nets'
# wires, and every marker between two nets, one of them rerouted, counts.
# Markers of one net alone are left out: the same check on the routed
# database before the ECO, whose last pass the router ended with none, reads
# them too (for example same-net spacing of _06437_ on M2 at 91.79 39.87 in
# rel4's route), and the scratch router has held each rerouted net to its own
# rules already.
set eco_check_window 20.0
set eco_check_reach 1.0

# Windows that cover every wire shape of the named nets, widened by the reach
proc eco_check_windows {block names} {
  global eco_check_window eco_check_reach
  set micron [$block getDbUnitsPerMicron]
  set size [expr {round($eco_check_window * $micron)}]
  set reach [expr {round($eco_check_reach * $micron)}]
  set die [$block getDieArea]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set windows [dict create]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set left [expr {max([$die xMin], [$shape xMin] - $reach)}]
        set bottom [expr {max([$die yMin], [$shape yMin] - $reach)}]
        set right [expr {min([$die xMax], [$shape xMax] + $reach)}]
        set top [expr {min([$die yMax], [$shape yMax] + $reach)}]
        for {set x [expr {$left / $size}]} {$x <= $right / $size} {incr x} {
          for {set y [expr {$bottom / $size}]} {$y <= $top / $size} {incr y} {
            dict set windows $x,$y 1
          }
        }
      }
    }
  }
  # Each row's run of neighbouring windows is one box, since every check
  # reads the whole block first (about 8 s here)
  set rows [dict create]
  foreach key [dict keys $windows] {
    lassign [split $key ,] x y
    dict lappend rows $y $x
  }
  set boxes {}
  foreach y [lsort -integer [dict keys $rows]] {
    set run {}
    foreach x [concat [lsort -integer [dict get $rows $y]] end] {
      if {[llength $run] && ($x eq "end" || $x != [lindex $run end] + 1)} {
        lappend boxes [list [expr {max([$die xMin], [lindex $run 0] * $size - $reach)}] \
          [expr {max([$die yMin], $y * $size - $reach)}] \
          [expr {min([$die xMax], ([lindex $run end] + 1) * $size + $reach)}] \
          [expr {min([$die yMax], ($y + 1) * $size + $reach)}]]
        set run {}
      }
      lappend run $x
    }
  }
  return $boxes
}

# The router's check on one box: a list of markers {rule layer sources box}
proc eco_check_box {box report} {
  file delete $report
  drt::check_drc -box $box -output_file $report -marker_name [file rootname [file tail $report]]
  return [read_check_report $report]
}

# Markers of a router report, each {rule layer sources box}, where a source is
# {net NAME} or {TYPE NAME} for a pin, cell or obstruction. A report that is
# missing or holds a line that is not read is an error.
proc read_check_report {report} {
  if {![file exists $report]} {
    error "eco check: the router wrote no report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  set marker {}
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[llength $marker]} {
        error "eco check: marker without its box in $report: [lindex $marker 0]"
      }
      incr count
      set marker [list $type]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {[llength $marker] != 1} {
        error "eco check: sources without their marker in $report: $line"
      }
      # Names are read as the report writes them, with the database's
      # escapes, and not as a Tcl list, which would drop the backslashes.
      set list {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^([a-z]+):(.+)$} $source -> kind name]} {
          error "eco check: unread source '$source' in $report"
        }
        lappend list [list $kind $name]
      }
      lappend marker [lsort -unique $list]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {[llength $marker] != 2} {
        error "eco check: box without its marker or sources in $report: $line"
      }
      lappend markers [list [lindex $marker 0] $layer [lindex $marker 1] [list $x0 $y0 $x1 $y1]]
      set marker {}
    } elseif {[string trim $line] ne ""} {
      error "eco check: unread line in $report: $line"
    }
  }
  if {[llength $marker] || [llength $markers] != $count} {
    error "eco check: $count markers in $report, [llength $markers] read whole"
  }
  return $markers
}

# Markers between two nets, at least one of them rerouted, from a check in a
# session of its own
# The router keeps the block that it read at its first check for the rest of
# the session, so a second check in one session read the wires of the first
# again: in a trial on rel4b's ECO database, the round after the 20 nets of
# the first markers were routed again read the same 18 markers at the same
# places, though the new wires there were others. Each check therefore reads
# the block afresh in a session of its own.
proc eco_check_markers {block names prefix} {
  global eco_route_script
  foreach suffix {_in.odb _nets.txt _markers.txt _check.log} {
    file delete -force $prefix$suffix
  }
  set file [open ${prefix}_nets.txt w]
  puts $file [join $names \n]
  close $file
  write_db ${prefix}_in.odb
  set file [open ${prefix}_check.tcl w]
  puts $file [list source $eco_route_script]
  puts $file [list eco_check_scratch $prefix [ord::thread_count]]
  close $file
  set failed [catch {exec openroad -no_init -exit ${prefix}_check.tcl > ${prefix}_check.log 2>@1} message]
  file delete ${prefix}_in.odb
  if {$failed} {
    error "eco check: check session failed ($message), log in ${prefix}_check.log"
  }
  return [read_markers_file ${prefix}_markers.txt]
}

# Markers written by a check session, whose last line gives their count
proc read_markers_file {path} {
  if {![file exists $path]} {
    error "eco check: no markers file $path from the check session"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set last [lindex $lines end]
  if {[lindex $last 0] ne "end" || [llength $last] != 4 || [lindex $last 1] != [llength $lines] - 1} {
    error "eco check: markers file $path is not whole"
  }
  foreach line [lrange $lines 0 end-1] {
    if {[llength $line] != 4 || [llength [lindex $line 3]] != 4} {
      error "eco check: unread line in $path: $line"
    }
  }
  lassign $last - count boxes single
  puts "eco check: $boxes boxes, $count markers between a rerouted net and another, $single of a rerouted net alone (not counted)"
  return [lrange $lines 0 end-1]
}

# Check session: the markers of every window, written one a line, and a last
# line with their count, the number of boxes and the markers left out
proc eco_check_scratch {prefix threads} {
  set_thread_count $threads
  read_db ${prefix}_in.odb
  set block [ord::get_db_block]
  set file [open ${prefix}_nets.txt]
  set names [split [string trim [read $file]] \n]
  close $file
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set found [dict create]
  set single 0
  set boxes [eco_check_windows $block $names]
  set index 0
  foreach box $boxes {
    incr index
    foreach marker [eco_check_box $box ${prefix}_$index.rpt] {
      set sources [lindex $marker 2]
      set touches 0
      foreach source $sources {
        if {[lindex $source 0] eq "net" && [dict exists $wanted [lindex $source 1]]} {
          set touches 1
        }
      }
      if {!$touches} continue
      if {[llength $sources] < 2} {
        incr single
        continue
      }
      dict set found $marker 1
    }
  }
  set file [open ${prefix}_markers.txt w]
  foreach marker [dict keys $found] {
    puts $file [list {*}$marker]
  }
  puts $file [list end [dict size $found] [llength $boxes] $single]
  close $file
}

# Rounds of check and route: the signal nets of every marker lose their wires
# and are routed again together, held neighbours included, so that the router
# checks them against each other as regular wires. Since every other wire is
# held, a new marker can only touch a net routed in the round before, so each
# round after the first checks those nets alone. Returns the markers left
# after the last round.
proc repair_route_markers {block rerouted build_dir rounds} {
  set checked $rerouted
  for {set round 1} {1} {incr round} {
    set markers [eco_check_markers $block $checked $build_dir/eco_check_$round]
    puts "eco check round $round: [llength $markers] router markers on [llength $checked] rerouted nets"
    foreach marker $markers {
      lassign $marker rule layer sources box
      set names {}
      foreach source $sources {
        lappend names [join $source :]
      }
      puts "eco check:   $rule/$layer: [join $names { and }] at $box"
    }
    if {![llength $markers] || $round > $rounds} {
      return $markers
    }
    set again [dict create]
    foreach marker $markers {
      foreach source [lindex $marker 2] {
        lassign $source kind name
        if {$kind ne "net"} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco check: no net $name"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set again $name 1
      }
    }
    if {![dict size $again]} {
      puts "eco check: the markers name no signal net to route again"
      return $markers
    }
    foreach name [dict keys $again] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set folder $build_dir/eco_round_[expr {$round + 1}]
    file delete -force $folder
    file mkdir $folder
    route_changed_nets $block [dict keys $again] $folder
    set checked [dict keys $again]
  }
}

# Scratch session: held nets as special wires, then the router
proc eco_route_scratch {prefix threads} {
  global eco_route_tile eco_route_reach kept_tiles tile
  set_thread_count $threads
  read_db ${prefix}_in.odb
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set tile [expr {round($eco_route_tile * $micron)}]
  set reach [expr {round($eco_route_reach * $micron)}]
  set file [open ${prefix}_nets.txt]
  set routed [dict create]
  foreach name [split [string trim [read $file]] \n] {
    dict set routed $name 1
  }
  close $file

  # Area kept
  array unset kept_tiles
  dict for {name -} $routed {
    foreach key [net_tiles [$block findNet $name]] {
      set kept_tiles($key) 1
    }
  }
  set die [$block getDieArea]
  set all_tiles [expr {([$die dx] / $tile + 1) * ([$die dy] / $tile + 1)}]
  puts "eco route: [array size kept_tiles] of $all_tiles tiles kept"

  # Held nets as special wires
  # Their shapes are copied as boxes with a wire shape type other than NONE,
  # which the router reads with square ends and so exactly as drawn. Stale
  # nets of later groups have no wires yet and are held empty.
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held 0
  set converted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes {}
      set near 0
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set point [$path_shape cget -point]
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lappend shapes [list $via [$point getX] [$point getY]]
          } else {
            lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          if {!$near && [kept_area [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] any]} {
            set near 1
          }
        }
      }
      if {$near} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
          odb::dbSBox_create $swire {*}$shape COREWIRE
        }
        incr converted
      }
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    $net setSpecial
    incr held
  }
  puts "eco route: $held nets held, $converted of them in the kept area"

  # Supply shapes and cells outside the kept area
  set removed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![kept_area [$box xMin] [$box yMin] [$box xMax] [$box yMax] any]} {
          lappend removed $box
        }
      }
    }
  }
  foreach box $removed {
    odb::dbSBox_destroy $box
  }
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![kept_area [$box xMin] [$box yMin] [$box xMax] [$box yMax] any]} {
      odb::dbInst_destroy $inst
    } else {
      incr cells
    }
  }
  puts "eco route: [llength $removed] supply shapes removed, $cells cells kept"

  # Pin access points
  # With the access points of the full route left in the database, the router
  # stopped on signal 11 in dbITerm::setAccessPoint while writing its own
  # back. So they are all cleared, and the router finds them again for the
  # cells kept.
  set last_index [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set index [$inst getPinAccessIdx]
    if {![dict exists $last_index $master] || [dict get $last_index $master] < $index} {
      dict set last_index $master $index
    }
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {master index} $last_index {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set i 0} {$i <= $index} {incr i} {
          $mpin clearPinAccess $i
        }
      }
    }
  }

  detailed_route -output_drc ${prefix}_drc.rpt -verbose 1

  # New wires, inside the kept area
  set file [open ${prefix}_wires.txt w]
  dict for {name -} $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      puts $file [list $name 0 {}]
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![kept_area [expr {[$shape xMin] - $reach}] [expr {[$shape yMin] - $reach}] \
                [expr {[$shape xMax] + $reach}] [expr {[$shape yMax] + $reach}] all]} {
          error "eco route: $name leaves the kept area at [$shape xMin] [$shape yMin]"
        }
      }
    }
    puts $file [list $name [$wire length] [wire_ops $wire]]
  }
  close $file
}

# Whether any or all of the tiles under a box are kept
proc kept_area {left bottom right top need} {
  global kept_tiles tile
  for {set x [expr {$left / $tile}]} {$x <= $right / $tile} {incr x} {
    for {set y [expr {$bottom / $tile}]} {$y <= $top / $tile} {incr y} {
      set kept [info exists kept_tiles($x,$y)]
      if {$kept && $need eq "any"} {
        return 1
      }
      if {!$kept && $need eq "all"} {
        return 0
      }
    }
  }
  return [expr {$need eq "all"}]
}
