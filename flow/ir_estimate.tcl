# Static IR-drop estimate of one supply net, to design the grid
#
# Usage: IR_ODB=db IR_POWER=instances.tsv IR_NET=VDD [IR_SHORT="M5 V4"]
#        openroad -no_init -exit flow/ir_estimate.tcl
# IR_POWER is the per-instance power table of a sign-off power run. Layers
# named in IR_SHORT get almost no resistance, to show their share of the drop.
# Only the sign-off run's figure counts, so this one only guides.

foreach name {IR_ODB IR_POWER IR_NET} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet resistance from the platform's RC
# setRC.tcl gives kilohms per micron at each layer's minimum width and per
# cut. M8 and M9 get M7's sheet, V7 V6's and V9 V8's, as the platform has none.
proc set_layer_rc {args} {
  array set option $args
  if {[info exists option(-layer)]} {
    set layer [$::tech findLayer $option(-layer)]
    set ::sheet($option(-layer)) [expr {$option(-resistance) * [$layer getWidth]}]
  } elseif {[info exists option(-via)]} {
    set ::sheet($option(-via)) [expr {$option(-resistance) * 1000.0}]
  }
}
proc set_wire_rc {args} {}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach {layer like} {M8 M7 M9 M7 V7 V6 V9 V8} {
  if {![info exists sheet($layer)]} {
    set sheet($layer) $sheet($like)
  }
}
set shorted [expr {[info exists ::env(IR_SHORT)] ? $::env(IR_SHORT) : ""}]
foreach layer [lsort [array names sheet]] {
  set value [expr {$layer in $shorted ? 1e-4 : $sheet($layer)}]
  [$tech findLayer $layer] setResistance $value
}

# Supplies and instance power
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
  psm::set_inst_power $inst [sta::cmd_scene] 0.0
}
set power_file [open $::env(IR_POWER)]
if {[gets $power_file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$::env(IR_POWER): not a power table"
}
set total 0.0
set missing 0.0
while {[gets $power_file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {![string is double -strict $watts]} {
    error "$::env(IR_POWER): unreadable line: $line"
  }
  if {[dict exists $instances $name]} {
    psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
  } else {
    set missing [expr {$missing + $watts}]
  }
}
close $power_file
puts [format "power %.2f mW placed, %.2f mW on instances not in the database" \
  [expr {$total * 1e3}] [expr {$missing * 1e3}]]

# Sources at the M9 pins
# The solver feeds a net at its pins' terminals only, so the pin shapes are
# turned into wires and one new pin over the same boxes is the source.
set net [$block findNet $::env(IR_NET)]
set boxes {}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend boxes $shape
      odb::dbSBox_create $wire {*}$shape STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
if {![llength $boxes]} {
  error "$::env(IR_NET) has no supply pins"
}
set source [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach shape $boxes {
  odb::dbBox_create $source {*}$shape
}
$source setPlacementStatus FIRM

analyze_power_grid -net $::env(IR_NET) -source_type FULL
