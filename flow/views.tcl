# Hand-off views of the final database: SPEF, abstract, netlist and constraints

source [file join [file dirname [info script]] setup.tcl]
set views_dir $build_dir/views
file mkdir $views_dir
set spef $views_dir/$design.spef
set abstract $views_dir/$design.lef
set netlist $views_dir/$design.v
set modes {func shift capture}
set views [list $spef $abstract $netlist {*}[lmap mode $modes {file join $views_dir $mode.sdc}]]

# A tool that fails quietly must not leave an old view in place.
foreach view $views {
  file delete -force $view
}

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
load_design $build_dir/final.odb {}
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
# which would cover the notch and the write port pins on its edges. Each
# layer's box is cut back to the L, as the register-file bank in the notch
# must reach those pins. SIZE stays the box, because the ASAP7 technology LEF
# has no OVERLAP layer to give the outline.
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
set south_bar [microns [list [$die xMin] [$die yMin] [$die xMax] $notch_y]]
set west_bar [microns [list [$die xMin] $notch_y $notch_x [$die yMax]]]

set lef_lines {}
set in_obstructions 0
set layers 0
set cut 0
foreach line $box_lines {
  if {$line eq "  OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $line eq "  END"} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER } $line]} {
    incr layers
  } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(.*) ;$} $line -> indent corners]
            && [lmap value $corners {expr {round($value * $dbu)}}] eq $die_box} {
    lappend lef_lines "${indent}RECT  [join $south_bar] ;" "${indent}RECT  [join $west_bar] ;"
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

# Netlist and constraints
# The committed constraints go as they are. They take the port budgets from
# the built clock trees through /opt/signoff/sdc.tcl, so a reader sets
# ::clock_tree_built to 1 before read_sdc.
file copy -force $build_dir/final.v $netlist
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
