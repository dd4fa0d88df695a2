# Fill, final database, netlist, DEF, GDS and layout picture

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/eco.odb {}

# Fill
# Plain fillers of every flavour, since each Vt needs its own implant.
# Decap cells placed after routing can break spacing to the wires above them.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose

# Supplies of every cell, fill included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def

# GDS
# The fakeregfile has no layout in the kit, so it stays a black box in the
# GDS with only its LEF in the database.
set gds_files {}
foreach flavour {L SL R} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
exec klayout -zz \
  -rd in_def=$build_dir/final.def \
  -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lef]] \
  -rd cells=[join $gds_files] \
  -rd tech=$platform_dir/KLayout/asap7.lyt \
  -rd top=$design \
  -rd allow_empty=$macro_master \
  -rd gds=$build_dir/final.gds \
  -rd png=$build_dir/layout.png \
  -r $flow_dir/stream_gds.py >@ stdout 2>@ stderr
