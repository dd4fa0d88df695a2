# Timing-driven global placement, repair and legalization

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/slices.odb ss
read_constraints $func_sdc
check_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_dont_use [concat $barred_cells {DFFHQN* ICG*}]

# Synthesis buffers out, port buffers in
# remove_buffers with no names strips every buffer, which is what we want
# before the tree exists.
remove_buffers
buffer_ports -inputs -outputs

# Global placement around the macros and the slice registers
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Electrical repair
estimate_parasitics -placement
repair_design

# Legalization, which stops the run on any illegal cell or macro
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set report_file $build_dir/place_timing.rpt
file delete $report_file
foreach command {
  {report_worst_slack -max -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -min -digits 1}
  {report_checks -path_delay max -group_path_count 30 -format end -digits 1}
  {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
  {report_design_area}
  {report_cell_usage}
} {
  tee -file $report_file -append -quiet $command
}
puts [format "worst slack %.1f ps, total negative slack %.1f ps, hold at ss %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $build_dir/place.odb
