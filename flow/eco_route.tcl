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
