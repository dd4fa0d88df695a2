# Slot memory macros, taps and pins

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/floorplan.odb {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline and notch as the floorplan left them
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set notch ""
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $top_supply_layer} {
    set notch [$obstruction getBBox]
  }
}
if {$notch eq ""} {
  error "no notch obstruction on $top_supply_layer in the floorplan"
}
set notch_x [microns [$notch xMin]]
set notch_y [microns [$notch yMin]]

# Macros by slot memory bank
# Bank m holds the words of lanes 2m and 2m+1, so the even banks serve the
# even thread pairs on the vertical notch edge and the odd banks the others.
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "macro [$inst getName] has no bank index in its name"
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected slot memory banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set bank_master [[dict get $banks 0] getMaster]
set macro_width [microns [$bank_master getWidth]]
set macro_height [microns [$bank_master getHeight]]

# Group of four
# Two facing pairs share a pin channel each: the west macro of a pair is
# mirrored (MY) so that its pin edge faces east, the east one stands as R0
# with its pin edge facing west. The pairs stand back to back.
set x_grid 0.432
set y_grid 2.16
proc up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
proc place_group {members west south} {
  global macro_width macro_channel x_grid banks
  set x [up $west $x_grid]
  foreach bank $members orient {MY R0 MY R0} gap [list $macro_channel 0 $macro_channel 0] {
    set inst [dict get $banks $bank]
    place_macro -macro_name [$inst getName] -location [list $x $south] -orientation $orient
    $inst setPlacementStatus FIRM
    set x [up [expr {$x + $macro_width + $gap}] $x_grid]
  }
}
# Width of a group, with room for each macro to snap to the grid
set group_width [expr {4 * $macro_width + 2 * $macro_channel + 2 * $x_grid}]

# Even banks in the north-east corner of the west arm, a drain strip from the
# vertical notch edge
set even_east [expr {$notch_x - $core_margin - $drain_strip}]
set even_south [down [expr {$die_height - $core_margin - $macro_height}] $y_grid]
place_group {0 2 4 6} [expr {$even_east - $group_width}] $even_south

# Odd banks in the south arm, centred under the notch, a drain strip below
# the horizontal notch edge
set odd_west [expr {($notch_x - $core_margin + $die_width - $core_margin - $group_width) / 2.0}]
set odd_south [down [expr {$notch_y - $core_margin - $drain_strip - $macro_height}] $y_grid]
place_group {1 3 5 7} $odd_west $odd_south

foreach bank [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $bank]
  set box [$inst getBBox]
  puts [format "bank %d %-28s %-3s (%.3f, %.3f)" $bank [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# Taps, with the rows cut around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Track offset and pitch across each pin layer, as the platform's tracks give them
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

# Ports are spread evenly over a stretch of one edge in the order given,
# alternating between the layers named.
proc place_edge {ports edge from to position layers} {
  set count [llength $ports]
  if {!$count} {
    error "no ports for the $edge edge"
  }
  set step [expr {($to - $from) / $count}]
  set depth 0.3
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]

    # The router reaches a pin only on its layer's tracks
    lassign [dict get $::pin_tracks $layer] offset pitch
    set along [format %.3f [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]]
    set width [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
    switch $edge {
      west   { set location [list [expr {$position + $depth / 2}] $along]; set size [list $depth $width] }
      east   { set location [list [expr {$position - $depth / 2}] $along]; set size [list $depth $width] }
      south  { set location [list $along [expr {$position + $depth / 2}]]; set size [list $width $depth] }
      north  { set location [list $along [expr {$position - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}
proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set ends 2.0

# L1 sectors on the west edge, control at the south end by the slot table
set l1_ports [concat l1_valid l1_ready [bus l1_slot 0 3] [bus l1_sector 0 3] [bus l1_data 0 255]]
place_edge $l1_ports west [expr {$core_margin + $ends}] [expr {$die_height - $core_margin - $ends}] 0 {M4 M6}

# Register writes on the notch's inner edges, even thread pairs on the
# vertical edge, odd pairs and control on the horizontal one
set even_pairs {}
set odd_pairs {}
for {set pair 0} {$pair < 8} {incr pair} {
  set ports [concat [bus wr_data [expr {64 * $pair}] [expr {64 * $pair + 63}]] [bus wr_lane_mask [expr {2 * $pair}] [expr {2 * $pair + 1}]]]
  if {$pair % 2} {
    lappend odd_pairs {*}$ports
  } else {
    set even_pairs [concat $ports $even_pairs]
  }
}
set write_control [concat wr_valid wr_ready [bus wr_bank 0 1] [bus wr_index 0 12]]
place_edge $even_pairs east [expr {$notch_y + $ends}] [expr {$die_height - $ends}] $notch_x {M4 M6}
place_edge [concat $write_control $odd_pairs] north [expr {$notch_x + $ends}] [expr {$die_width - $ends}] $notch_y {M5 M7}

# Descriptors, clocks, resets, AXI4-Lite and scan on the south edge, the
# descriptors under the slot table and the register set east of them
set desc_ports [concat desc_valid desc_ready [bus desc_slot 0 3] [bus desc_warp 0 5] [bus desc_dest 0 7] \
  [bus desc_format 0 5] [bus desc_swizzle 0 11] [bus desc_lane_mask 0 31]]
set axi_ports [concat axi_clk axi_rst_n axi_awvalid axi_awready [bus axi_awaddr 0 11] [bus axi_awprot 0 2] \
  axi_wvalid axi_wready [bus axi_wdata 0 31] [bus axi_wstrb 0 3] axi_bvalid axi_bready [bus axi_bresp 0 1] \
  axi_arvalid axi_arready [bus axi_araddr 0 11] [bus axi_arprot 0 2] axi_rvalid axi_rready [bus axi_rdata 0 31] \
  [bus axi_rresp 0 1]]
set scan_ports [concat scan_en [bus scan_in 0 15] [bus scan_out 0 15]]
place_edge $desc_ports south [expr {$core_margin + $ends}] [expr {0.30 * $die_width}] 0 {M5}
place_edge {clk rst_n} south [expr {0.30 * $die_width}] [expr {0.34 * $die_width}] 0 {M5}
place_edge $axi_ports south [expr {0.34 * $die_width}] [expr {$notch_x - $core_margin}] 0 {M5}
place_edge $scan_ports south [expr {$notch_x + $ends}] [expr {$die_width - $core_margin - $ends}] 0 {M5}

# Every port must have been placed by the lists above
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "ports left unplaced: $unplaced"
}

write_db $build_dir/macros.odb
