# Liberty model of the block at the corner named by MODEL_CORNER

source [file join [file dirname [info script]] setup.tcl]
set corner [expr {[info exists ::env(MODEL_CORNER)] ? $::env(MODEL_CORNER) : ""}]
if {$corner ni $corners} {
  error "MODEL_CORNER is one of $corners, not '$corner'"
}
set views_dir $build_dir/views
set model $views_dir/${design}_$corner.lib
file delete -force $model

# One corner a session
# With several corners loaded the fast model takes the slow clock-to-output,
# which hides hold at the top.
load_design $build_dir/final.odb [list $corner]
read_spef $views_dir/$design.spef

# Functional constraints
# write_timing_model counts a port's driving cell into its arcs: the BUFx4 of
# func.sdc adds about 25 ps to every arc of a clock port, and its delay into
# the data arrival of every setup and hold value on an input, which the top
# then counts again with its own driver. The session reads a copy of
# func.sdc in the build folder without set_driving_cell, so that every input
# of the model starts at the top's own transition.
set sdc_file [open $func_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set drives [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text \
  {# set_driving_cell left out of the timing model's constraints} sdc_text]
if {$drives == 0} {
  error "func.sdc has no set_driving_cell to leave out"
}
if {[regexp -line {^[^#]*\m(set_driving_cell|set_drive|set_input_transition)\M} $sdc_text line]} {
  error "the model's constraints still drive an input: '$line'"
}
set model_sdc $build_dir/model_func_$corner.sdc
set sdc_file [open $model_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file

set ::clock_tree_built 1
read_constraints $model_sdc
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_property $clock sources]
}
if {![llength $clock_ports]} {
  error "func.sdc defines no clock on a port"
}
set driven 0
foreach port [all_inputs] {
  set slew [get_property $port slew_max]
  if {$slew != 0} {
    puts "input [get_full_name $port] is still driven (slew $slew ps)"
    incr driven
  }
}
if {$driven} {
  error "$driven inputs of the model are still driven"
}

# The top brings axi_clk to our pin through its own divider, so the
# divider's delay, which func.sdc gives as source latency, is zeroed here to
# avoid counting it twice.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $model

# Model written, with its checks and clock-to-output arcs
if {![file exists $model] || [file size $model] == 0} {
  error "$model missing or empty"
}
set model_file [open $model]
set model_text [read $model_file]
close $model_file
foreach arc {setup_rising hold_rising rising_edge} {
  set count [regexp -all "timing_type : $arc;" $model_text]
  if {$count == 0} {
    error "[file tail $model] has no $arc arcs"
  }
  puts "$arc arcs: $count"
}
