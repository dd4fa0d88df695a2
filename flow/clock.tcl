# Clock trees, timing repair at both corners and legalization

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/stitched.odb {ss ff tt}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_dont_use [concat $barred_cells {DFFHQN* ICG*}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port names
# A net that carries a port's name must be that port's net. Otherwise the
# written netlist joins the two, as a stitch that moves a tied scan_out port
# off its constant net can leave it.
set misnamed {}
foreach port [$block getBTerms] {
  set namesake [$block findNet [$port getName]]
  if {$namesake ne "NULL" && $namesake ne [$port getNet]} {
    lappend misnamed [$port getName]
  }
}
if {[llength $misnamed]} {
  error "nets named after ports they are not on: $misnamed"
}

# Constraints with ideal clocks
# scan_en is left free in the flow, so that the shift paths from QN to SI and
# the scan_en tree are timed with the functional paths and get hold repair.
# Its setup has no meaning at the functional period (sign-off holds it low in
# func and high in shift, and times it in capture from the tester's 5 ns
# edges), so setup from scan_en is dropped in this session only.
set ::clock_tree_built 0
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
check_constraints

# Scan port buffers
# Placement held scan_en constant, so buffer_ports and repair_design passed it
# by, and the stitch joined scan_in and scan_out to their flops directly. The
# inputs get their buffers from buffer_ports, which leaves buffered ports
# alone. It would buffer every output again, so scan_out gets its own here.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set chain_end [$port getNet]
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Scan enable tree by region
# repair_design alone left leaf nets of scan_en up to 77 by 60 um, whose far
# pins missed the slew limit once routed. The sinks are first split into
# square tiles, each driven by a buffer at its sinks' centre, and
# repair_design then builds the trunk to those buffers and splits any tile
# that is still too heavy.
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net ""
foreach term [[$scan_enable_port getNet] getITerms] {
  if {[$term isInputSignal]} {
    set scan_enable_net [[[$term getInst] findITerm Y] getNet]
  }
}
if {$scan_enable_net eq ""} {
  error "scan_en has no port buffer"
}
set tile [expr {round(16.2 * $dbu)}]
set tiles [dict create]
foreach term [$scan_enable_net getITerms] {
  if {![$term isInputSignal]} continue
  lassign [[$term getInst] getLocation] x y
  dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $term
}
set tile_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
dict for {key sinks} $tiles {
  set sum_x 0
  set sum_y 0
  foreach term $sinks {
    lassign [[$term getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $tile_master scan_enable_buffer_$index]
  set tile_net [odb::dbNet_create $block scan_enable_tile_$index]
  foreach term $sinks {
    $term disconnect
    $term connect $tile_net
  }
  [$buffer findITerm A] connect $scan_enable_net
  [$buffer findITerm Y] connect $tile_net
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "scan_en: $index tiles of [expr {$tile / double($dbu)}] um"

# Scan enable trunk and lockup latches
# The stitch leaves each latch on top of its flop. The slew margin keeps the
# scan enable's far pins under the limit once the routes are extracted.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. They are hung on the register tree after it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {wclk rclk} {
    set term [$inst findITerm $name]
    lappend macro_clock_pins $term
    $term disconnect
  }
}

# Trees for clk and axi_clk
# Clock wires are estimated as M5, where the tree is routed, and not with the
# platform's mean clock RC, which is nearly three times the resistance.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Constraints on the built tree, so that port delays count from the mean arrival
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Early branch for the SRAM clocks
# The SRAM needs 50 ps of hold, more than a scan flop's clock-to-output at FF.
# Each macro gets its own BUFx12, since its two clock pins load about 50 fF,
# fed beside the tree buffer nearest to it whose input switches 75 to 120 ps
# before the mean register arrival at FF. With the new buffer's own 20 to
# 25 ps, the macro is clocked about 40 ps ahead of the registers feeding it.
set tree_inputs {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend tree_inputs $term
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
}
set register_mean [mean_clock_arrival clk ff]
set early_lead {75 120}
set candidates {}
foreach term $tree_inputs {
  set inst [$term getInst]
  set arrival [get_property [get_pins [$inst getName]/A] arrival_min_rise]
  set lead [expr {$register_mean - $arrival}]
  if {$lead >= [lindex $early_lead 0] && $lead <= [lindex $early_lead 1]} {
    lappend candidates [list $term $arrival]
  }
}
puts [format "%d tree buffers, %d with inputs %d to %d ps ahead of the FF mean of %.1f ps" \
  [llength $tree_inputs] [llength $candidates] {*}$early_lead $register_mean]
if {![llength $candidates]} {
  error "no tree buffer for the SRAM clock branch"
}

set macro_clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach {write_clock read_clock} $macro_clock_pins {
  set macro [$write_clock getInst]
  set pin_box [$write_clock getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach candidate $candidates {
    set box [[[lindex $candidate 0] getInst] getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [lindex $candidate 0] $distance]
    }
  }
  set source_net [[lindex $best 0] getNet]
  regexp {\[(\d+)\\?\]} [$macro getName] -> bank
  set buffer [odb::dbInst_create $block $macro_clock_master sram_clock_buffer_$bank]
  set branch [odb::dbNet_create $block sram_clock_$bank]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $branch
  $write_clock connect $branch
  $read_clock connect $branch
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "bank %s: fed from %s, %.1f um away" $bank [$source_net getName] [expr {[lindex $best 1] / double($dbu)}]]
}
detailed_placement
estimate_parasitics -placement
foreach {write_clock read_clock} $macro_clock_pins {
  set name [[$write_clock getInst] getName]/wclk
  puts [format "%s: arrival %.1f ps at FF (mean %.1f), %.1f ps at SS (mean %.1f)" $name \
    [get_property [get_pins $name] arrival_min_rise] $register_mean \
    [get_property [get_pins $name] arrival_max_rise] [mean_clock_arrival clk ss]]
}

# Clock pin slew at TT, sign-off's limit for ASAP7
set_max_transition 60 -clock_path [all_clocks]
report_check_types -max_slew -scenes tt -violators -max_count 20

# Port registers against the mean arrival of their clock
# Each port register's latest arrival (SS) and earliest (FF) are held to the
# mean of all registers of its clock on the same side. A path search frees
# the paths of the one before, so each result is read at once.
set port_registers {}
set inputs [get_ports {l1_* desc_* wr_ready axi_a* axi_w* axi_b* axi_r* scan_in*}]
foreach query [list [list -from $inputs] [list -to [all_outputs]]] {
  set paths [find_timing_paths {*}$query -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    foreach end {startpoint endpoint} {
      set pin [get_property $path $end]
      if {[catch {get_cells -of_objects $pin} cell]} continue
      if {[string match SDF* [get_property $cell ref_name]]} {
        dict set port_registers [get_full_name $cell] 1
      }
    }
  }
}

# Early port registers
# The tree builder balances a gated branch against the free ones only
# coarsely: at rel2 sign-off one port register behind the read-item gate was
# 48.9 ps ahead of the mean at SS against the limit of 44.45 ps (5% of the
# period), and the sector input's accept branch ran 30 to 35 ps ahead. Every
# port register more than 25 ps ahead of the mean register arrival at SS gets
# a buffer on its leaf net, one for each leaf, before hold and setup are
# repaired. Tried on the tree built at e20e067 with a 30 ps limit (placement
# estimates, SS): 15 buffers for 163 registers, and the earliest port register
# went from 44.6 to 30.0 ps ahead of the mean, the rest being those left out.
set early_limit -25.0
set early_groups {}
foreach clock {clk axi_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} continue
    dict set arrivals [get_full_name $pin] [list [get_full_name $cell] [get_property $pin arrival_max_rise]]
  }
  set values {}
  dict for {pin entry} $arrivals {
    lappend values [lindex $entry 1]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict for {pin entry} $arrivals {
    lassign $entry cell arrival
    if {![dict exists $port_registers $cell] || $arrival - $mean >= $early_limit} continue
    dict lappend early_groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
}
set index 0
dict for {leaf pins} $early_groups {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  set master [expr {$count <= 4 ? "BUFx4_ASAP7_75t_L" : ($count <= 10 ? "BUFx8_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L")}]
  insert_buffer -buffer_cell $master -net $leaf -load_pins [get_pins $pins] \
    -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
    -buffer_name port_clock_buffer_${index}_ -net_name port_clock_net_${index}_
  [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]] setSigType CLOCK
  puts [format "%s: %d early port registers behind port_clock_buffer_%d_ (%s)" $leaf $count $index $master]
  incr index
}
puts "$index port clock buffers"
detailed_placement
estimate_parasitics -placement

foreach clock {clk axi_clk} {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} continue
    dict set late [get_full_name $cell] [get_property $pin arrival_max_rise]
    dict set early [get_full_name $cell] [get_property $pin arrival_min_rise]
  }
  foreach side {late early} {
    set values [dict values [set $side]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set count 0
    set outside 0
    dict for {name value} [set $side] {
      if {![dict exists $port_registers $name]} continue
      incr count
      set offset [expr {$value - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      if {abs($offset) > 30.0} {
        incr outside
      }
    }
    puts [format "%s %s: registers %.1f to %.1f ps, mean %.1f ps, %d port registers, worst %+.1f ps from the mean, %d beyond 30 ps" \
      $clock $side [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $count $worst $outside]
  }
}

# Timing repair
# Setup is repaired at SS and hold at FF in one session with both corners.
# The hold margin covers the change from placement estimates to extracted
# parasitics and the few picoseconds that a top level loses.
set setup_margin 10
set hold_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Legalization
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set report_file $build_dir/cts_timing.rpt
file delete $report_file
foreach corner {ss ff tt} {
  foreach command [list \
    "report_clock_latency -scenes $corner" \
    "report_clock_skew -setup -scenes $corner" \
    "report_checks -path_delay max -scenes $corner -group_path_count 5 -format end" \
    "report_checks -path_delay min -scenes $corner -group_path_count 5 -format end"] {
    tee -file $report_file -append -quiet $command
  }
}
foreach command {
  {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -fields {slew cap fanout} -digits 1}
  {report_design_area}
  {report_cell_usage}
} {
  tee -file $report_file -append -quiet $command
}

foreach corner {ss ff tt} {
  set scene [sta::find_scene $corner]
  puts [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, clk mean arrival %.1f ps, axi_clk %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}

# Threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Supplies of the tree, port and repair buffers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build_dir/cts.odb
