# Libraries, corners and stage settings for every flow script

set design genzano_lfc
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(BUILD)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Physical views
set site asap7sc7p5t
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib

# Timing views by corner: ss for setup, ff for hold, tt typical
# LVT is the base flavour, SLVT is held to 28% of the cells, RVT is allowed.
# The SRAM has a typical view only, which every corner reads.
set flavours {LVT SLVT RVT}
set corners {ss ff tt}
set corner_tag [dict create ss SS ff FF tt TT]
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  set libraries($corner) {}
  foreach flavour $flavours {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libraries($corner) $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour $tag]
    }
  }
  lappend libraries($corner) $macro_lib
}

# Cells
# DFFHQx4 has no scan twin, and the platform bars the smallest sizes.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set synthesis_barred_cells [concat $barred_cells {SDF* ICG*}]
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
# Scan twins, for sizing the floorplan before the swap
set scan_flops [dict create DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3]

# Constraints
set func_sdc $root_dir/constraints/func.sdc
set clock_period 889

# Floorplan
set utilization 0.46
set aspect_ratio 1.4
set notch_width_share 0.40
set notch_height_share 0.45
set core_margin 2.16
set top_signal_layer M7
set top_supply_layer M9

# Macro groups
set macro_channel 12.0
set macro_halo 1.0
set drain_strip 10.0

# Placement
# At 0.62 the placer packed the logic into the west arm and left much of the
# south arm empty, and the first detailed pass left 13,606 markers there. At
# 0.50 the cells spread over the whole L, with about 48% in nine bins of ten.
set place_density 0.50

# Read the physical views or a database, and the timing views of some corners
proc load_design {odb corner_list} {
  global tech_lef cell_lefs macro_lef libraries threads
  set_thread_count $threads
  if {[llength $corner_list]} {
    define_corners {*}$corner_list
    foreach corner $corner_list {
      foreach library $libraries($corner) {
        read_liberty -corner $corner $library
      }
    }
  }
  if {$odb eq ""} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $macro_lef
  } else {
    read_db $odb
  }
}

# Read an SDC and stop on any warning it raises, so that a name matching
# nothing is an error and not a silent gap
proc read_constraints {sdc} {
  tee -variable messages -quiet [list read_sdc $sdc]
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
  if {[llength $problems]} {
    puts [join $problems \n]
    error "[file tail $sdc]: [llength $problems] warnings or errors while reading constraints"
  }
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
# The reset pins have no clock, only a set_max_delay bound, so check_setup
# lists their synchronizer inputs. Those pass when a bounded path reaches them.
# Missing input delays are left to the sign-off's own check for the same reason.
proc check_constraints {} {
  tee -variable report -quiet {
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
  }
  tee -variable endpoints -quiet { check_setup -verbose -unconstrained_endpoints }
  foreach line [lrange [split [string trim $endpoints] \n] 1 end] {
    set name [string trim $line]
    set endpoint [get_ports -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_pins $name]
    }
    set paths [find_timing_paths -to $endpoint -path_delay max]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] eq "INF"} {
      append report "unconstrained endpoint $name\n"
    }
  }
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup reports unconstrained or unclocked logic"
  }
}
