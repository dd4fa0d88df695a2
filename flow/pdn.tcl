# Power grid from the M1 and M2 rails to the M9 supply pins

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/macros.odb {}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid
# M5 and M6 carry the rows, M8 and M9 form the mesh and M9 gives the block
# its supply pins. M7 is the top signal layer, so it gets only short straps
# for the via stacks from M6 up to M8 (cut back after pdngen, below).
# Most of the static drop was in spreading the current from the mesh's feed
# points through M6 and M5, and in the M7 via stacks themselves, so the mesh
# is at 10.8 um and M6 at twice the density of M5. M5 stays at the kit's
# 5.4 um, because each M5 strap brings a via stack down to every rail, and
# those stacks take M3 and M4 tracks at pin access.
set strap_pitch 5.4
set m6_pitch 2.7
set mesh_pitch 10.8
define_pdn_grid -name core -voltage_domains Core -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch $mesh_pitch -offset 2.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays on V6 and V8 break the deck's cut spacing, so
# their cut pitches are set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The SRAM brings its supplies on M4 stripes across its width. M5 straps over
# each macro pick them up and meet the M6 straps of the core grid.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Short M7 straps
# pdngen draws M7 straps over the whole height. Each is cut back to pieces
# around the M8 straps of its net, reaching half an M6 pitch past them so
# that every piece lands on an M6 strap of the same net, and the V6 vias left
# outside the pieces are removed.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set reach [expr {round($m6_pitch / 2 * [$block getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
  set mesh {}
  set straps {}
  set cuts {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M6"} {
          lappend cuts $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend mesh [list [$box yMin] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list $swire $box]
      }
    }
  }
  set pieces {}
  foreach strap $straps {
    lassign $strap swire box
    foreach span $mesh {
      set bottom [expr {max([$box yMin], [lindex $span 0] - $reach)}]
      set top [expr {min([$box yMax], [lindex $span 1] + $reach)}]
      if {$bottom < $top} {
        odb::dbSBox_create $swire $m7 [$box xMin] $bottom [$box xMax] $top STRIPE
        lappend pieces [list [$box xMin] [$box xMax] $bottom $top]
      }
    }
    odb::dbSBox_destroy $box
  }
  foreach cut $cuts {
    set x [expr {([$cut xMin] + [$cut xMax]) / 2}]
    set y [expr {([$cut yMin] + [$cut yMax]) / 2}]
    set inside 0
    foreach piece $pieces {
      lassign $piece left right bottom top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      odb::dbSBox_destroy $cut
    }
  }
  puts "$name: [llength $straps] M7 straps cut to [llength $pieces] pieces"
}

# Every supply pin on a connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/pdn.odb
