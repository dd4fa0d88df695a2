# Sampled arcs of a corner's Liberty model against the block's own timing

source [file join [file dirname [info script]] setup.tcl]
set corner [expr {[info exists ::env(MODEL_CORNER)] ? $::env(MODEL_CORNER) : ""}]
if {$corner ni $corners} {
  error "MODEL_CORNER is one of $corners, not '$corner'"
}
set handoff_dir $build_dir/handoff
set model $handoff_dir/${design}_$corner.lib
set spef $handoff_dir/${design}.spef

# Arcs to compare, each from or to clk
set samples {
  {l1_data[0] setup_rising}
  {l1_data[255] setup_rising}
  {l1_valid setup_rising}
  {wr_data[0] rising_edge}
  {wr_data[511] rising_edge}
  {wr_valid rising_edge}
  {scan_in[0] hold_rising}
  {scan_in[15] hold_rising}
}
set clock_name clk

# Model arcs
# The parser takes the statements that write_timing_model writes, one a
# line, and stops on any other line. The writer leaves the semicolon off the
# cell's area, so a simple attribute may end without one.
set model_file [open $model]
set model_lines [split [read $model_file] \n]
close $model_file
set groups {}
set arcs [dict create]
set line_number 0
foreach line $model_lines {
  incr line_number
  set line [string trim $line]
  if {$line eq ""} {
    continue
  } elseif {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
    lappend groups [list $group $name]
    if {$group eq "timing"} {
      set arc [dict create]
    }
  } elseif {$line eq "\}"} {
    if {![llength $groups]} {
      error "$model:$line_number: unmatched brace"
    }
    lassign [lindex $groups end] group name
    set groups [lrange $groups 0 end-1]
    if {$group eq "timing"} {
      set pin [lindex [lsearch -inline -index 0 $groups pin] 1]
      if {$pin eq "" || ![dict exists $arc timing_type]} {
        error "$model:$line_number: timing group without its pin or type"
      }
      # The clock tree arcs on a clock pin have no related pin.
      set related [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : ""}]
      set key [list $pin [dict get $arc timing_type] $related]
      if {[dict exists $arcs $key]} {
        error "$model:$line_number: second [join $key { }] arc"
      }
      dict set arcs $key $arc
    }
  } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;?$} $line -> attribute value]} {
    if {[lindex $groups end 0] eq "timing"} {
      dict set arc $attribute $value
    }
  } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute value]} {
    set table [lindex $groups end 0]
    if {[lindex $groups end-1 0] eq "timing" && $attribute in {values index_1}} {
      set numbers [split [string map {\" "" " " ""} $value] ,]
      foreach number $numbers {
        if {![string is double -strict $number]} {
          error "$model:$line_number: '$number' is not a number"
        }
      }
      dict set arc $table $attribute $numbers
    }
  } else {
    error "$model:$line_number: unparsed line '$line'"
  }
}
if {[llength $groups]} {
  error "$model ends inside [join [lmap group $groups {lindex $group 0}] /]"
}
puts "[file tail $model]: [dict size $arcs] arcs"
set missing 0
foreach sample $samples {
  lassign $sample port type
  if {![dict exists $arcs [list $port $type $clock_name]]} {
    puts "FAIL: the model has no $type arc from $clock_name on $port"
    incr missing
  }
}
if {$missing} {
  error "[file tail $model]: $missing sampled arcs missing"
}

proc model_value {arc table load} {
  if {![dict exists $arc $table values]} {
    error "no $table table"
  }
  set values [dict get $arc $table values]
  if {![dict exists $arc $table index_1]} {
    if {[llength $values] != 1} {
      error "$table has [llength $values] values and no index"
    }
    return [lindex $values 0]
  }
  # Linear in the load, and extrapolated from the nearest pair outside the axis
  set index [dict get $arc $table index_1]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "$table has [llength $index] loads for [llength $values] values"
  }
  set at 1
  while {$at < [llength $index] - 1 && $load > [lindex $index $at]} {
    incr at
  }
  set low_load [lindex $index $at-1]
  set high_load [lindex $index $at]
  set low [lindex $values $at-1]
  set high [lindex $values $at]
  return [expr {$low + ($high - $low) * ($load - $low_load) / ($high_load - $low_load)}]
}

# The block as signed off
load_design $build_dir/final.odb [list $corner]
read_spef $spef
set ::clock_tree_built 1
read_constraints $func_sdc
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
  error "func.sdc defines no clock $clock_name"
}

proc point_arrival {path_end port} {
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $port} {
      return [get_property $point arrival]
    }
  }
  error "the path from $port does not pass its port"
}

proc block_value {port type edge} {
  global clock_name clock
  set ps 1e12
  switch $type {
    setup_rising {set options [list -${edge}_from [get_ports $port] -path_delay max]}
    hold_rising {set options [list -${edge}_from [get_ports $port] -path_delay min]}
    rising_edge {set options [list -${edge}_to [get_ports $port] -path_delay max]}
    default {error "no timing for $type"}
  }
  set path_ends [find_timing_paths {*}$options]
  if {[llength $path_ends] != 1} {
    error "[llength $path_ends] paths for $port $type $edge"
  }
  set path_end [lindex $path_ends 0]
  if {[get_property $path_end slack] eq "INF"} {
    error "$port $type $edge is not constrained"
  }
  if {$type eq "rising_edge"} {
    if {[get_name [get_property $path_end startpoint_clock]] ne $clock_name} {
      error "$port is launched by [get_name [get_property $path_end startpoint_clock]], not $clock_name"
    }
    return [expr {([$path_end data_arrival_time] - [$clock time rise]) * $ps}]
  }
  if {[get_name [$path_end target_clk]] ne $clock_name} {
    error "$port is captured by [get_name [$path_end target_clk]], not $clock_name"
  }
  set data_delay [expr {[$path_end data_arrival_time] * $ps - [point_arrival $path_end $port]}]
  set clock_delay [expr {[$path_end target_clk_delay] * $ps}]
  set check [expr {[$path_end margin] * $ps}]
  if {$type eq "setup_rising"} {
    return [expr {$data_delay - $clock_delay + $check}]
  }
  return [expr {$clock_delay - $data_delay + $check}]
}

# Model against block
# The differences are printed and not held to a bound. The model leaves out
# the OCV derates and the driving cells of func.sdc by design, so the block
# as signed off is some tens of ps apart from it at SS. The block's data
# delay counts from its port, after the driving cell of func.sdc.
puts [format "%-14s %-14s %-5s %9s %9s %11s" port arc edge model block difference]
foreach sample $samples {
  lassign $sample port type
  set arc [dict get $arcs [list $port $type $clock_name]]
  set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
  foreach edge {rise fall} {
    set table [expr {$type eq "rising_edge" ? "cell_$edge" : "${edge}_constraint"}]
    set modelled [model_value $arc $table $load]
    set timed [block_value $port $type $edge]
    puts [format "%-14s %-14s %-5s %9.2f %9.2f %11.2f" $port $type $edge $modelled $timed [expr {$timed - $modelled}]]
  }
}

# Rising paths, as the timer reports them
foreach sample $samples {
  lassign $sample port type
  switch $type {
    setup_rising {report_checks -rise_from [get_ports $port] -path_delay max -format full_clock_expanded}
    hold_rising {report_checks -rise_from [get_ports $port] -path_delay min -format full_clock_expanded}
    rising_edge {report_checks -rise_to [get_ports $port] -path_delay max -format full_clock_expanded}
  }
}
puts "[file tail $model]: every sampled arc compared at $corner (ps, block less model)"
