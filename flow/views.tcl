# Hand-off views of the final database: SPEF, abstract, netlists and constraints

source [file join [file dirname [info script]] setup.tcl]
set views_dir $build_dir/views
file mkdir $views_dir
set spef $views_dir/$design.spef
set abstract $views_dir/$design.lef
set netlist $views_dir/$design.v
set logical_netlist $views_dir/${design}_logical.v
set modes {func shift capture}
set views [list $spef $abstract $netlist $logical_netlist {*}[lmap mode $modes {file join $views_dir $mode.sdc}]]

# A tool that fails quietly must not leave an old view in place.
foreach view $views {
  file delete -force $view
}

# Parasitics
# ASAP7 has one set of extraction rules, and the sign-off extracts its slow,
# fast and typical corners with that same file, so one SPEF serves every
# corner. The via resistances are the kit's, which the database took from
# setRC.tcl at placement. Without them the extraction would take every via as
# a short. The kit gives none for V9, which only the supply mesh uses.
load_design $build_dir/final.odb {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [regexp {^V[1-8]$} [$layer getName]] && [$layer getResistance] <= 0} {
    error "[$layer getName] has no via resistance in the database"
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Notch
# The floorplan blocks the notch with one obstruction a layer, from its inner
# corner to the die's north-east corner.
set die [$block getDieArea]
set notch_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend notch_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set notch_boxes [lsort -unique $notch_boxes]
if {[llength $notch_boxes] != 1
    || [lrange [lindex $notch_boxes 0] 2 3] ne [list [$die xMax] [$die yMax]]} {
  error "expected one notch obstruction reaching the die's north-east corner, found: $notch_boxes"
}
lassign [lindex $notch_boxes 0] notch_x notch_y

# Abstract
# With -bloat_occupied_layers the whole box obstructs every layer in use,
# which would cover the notch and every pin. Each layer's box is cut back to
# the L, as the register-file bank in the notch must reach the write port
# pins on its edges, and a pocket one track wider than each pin is cut out of
# its own layer, so that the router above can reach it. SIZE stays the box,
# because the ASAP7 technology LEF has no OVERLAP layer to give the outline.
write_abstract_lef -bloat_occupied_layers $abstract.box
set box_file [open $abstract.box]
set box_lines [split [read $box_file] \n]
close $box_file
file delete $abstract.box

proc microns {values} {
  global dbu
  return [lmap value $values {format %.11g [expr {double($value) / $dbu}]}]
}
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set outline [odb::subtractSet [odb::newSetFromRect {*}$die_box] \
  [odb::newSetFromRect $notch_x $notch_y [$die xMax] [$die yMax]]]
set pockets [dict create]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      dict lappend pockets [$layer getName] [odb::newSetFromRect \
        [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
    }
  }
}

set lef_lines {}
set in_obstructions 0
set layers 0
set cut 0
foreach line $box_lines {
  if {$line eq "  OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $line eq "  END"} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+) ;$} $line -> layer_name]} {
    incr layers
  } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(.*) ;$} $line -> indent corners]
            && [lmap value $corners {expr {round($value * $dbu)}}] eq $die_box} {
    set obstruction $outline
    if {[dict exists $pockets $layer_name]} {
      set obstruction [odb::subtractSet $outline [odb::orSets [dict get $pockets $layer_name]]]
    }
    foreach rect [odb::getRectangles $obstruction] {
      set corners [microns [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      lappend lef_lines "${indent}RECT  [join $corners] ;"
    }
    incr cut
    continue
  }
  lappend lef_lines $line
}
if {$layers == 0 || $cut != $layers} {
  error "abstract: $cut of $layers obstruction layers cut back to the L"
}
set pins [llength [lsearch -all -regexp $lef_lines {^  PIN }]]
if {$pins != [llength [$block getBTerms]]} {
  error "abstract: $pins pins written for [llength [$block getBTerms]] ports"
}
set lef_file [open $abstract w]
puts -nonewline $lef_file [join $lef_lines \n]
close $lef_file

# Netlists
# The first is the netlist that the sign-off reads. The second leaves out the
# cells that have no signal pin (taps and fill), for simulation at the top.
file copy -force $build_dir/final.v $netlist
set physical_masters {}
set physical_count 0
set used [dict create]
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
dict for {name count} $used {
  set signal_pins 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical_masters $name
    incr physical_count $count
  }
}
write_verilog -remove_cells $physical_masters $logical_netlist

# Every logical instance in the second netlist, and no physical one
set netlist_file [open $logical_netlist]
set netlist_text [read $netlist_file]
close $netlist_file
set written [regexp -all -line {^\s+[A-Za-z_]\w*\s+\S+\s+\(} $netlist_text]
set logical_count [expr {[llength [$block getInsts]] - $physical_count}]
if {$written != $logical_count} {
  error "logical netlist: $written instances written for $logical_count logical instances"
}
foreach name $physical_masters {
  if {[string first $name $netlist_text] >= 0} {
    error "logical netlist still holds $name"
  }
}
puts "logical netlist: $logical_count instances, $physical_count taps and fillers ([join [lsort $physical_masters]]) left out"

# Constraints
# The committed constraints go as they are. They take the port budgets from
# the built clock trees through /opt/signoff/sdc.tcl, so a reader sets
# ::clock_tree_built to 1 before read_sdc.
foreach mode $modes {
  file copy -force $root_dir/constraints/$mode.sdc $views_dir/$mode.sdc
}

# Every view written
set missing {}
foreach view $views {
  if {![file exists $view] || [file size $view] == 0} {
    lappend missing [file tail $view]
  }
}
if {[llength $missing]} {
  error "views missing or empty: $missing"
}
puts "views in $views_dir: [join [lmap view $views {file tail $view}]]"
