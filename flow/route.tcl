# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/grt.odb {}
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# Antennas
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# there is nothing to repair. check_antennas runs after detailed routing to
# show that.

# Detailed route
# ROUTE_LAST_PASS can stop the router early, to see a whole run sooner. The
# passes count from 0, so 1 gives two, and 64 is the router's own default.
set last_pass [expr {[info exists ::env(ROUTE_LAST_PASS)] ? $::env(ROUTE_LAST_PASS) : 64}]
detailed_route -droute_end_iter $last_pass -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build_dir/route_antennas.rpt

report_design_area
write_db $build_dir/route.odb
