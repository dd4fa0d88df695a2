# Synthesis with Yosys and the slang front end

yosys -import
source [file join [file dirname [info script]] setup.tcl]
file mkdir $build_dir

# Kit cells and the SRAM as black boxes
foreach library $libraries(ss) {
  read_liberty -lib -overwrite $library
}

# RTL
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, flat
# Flattening keeps each cell's module path in its name (u_write_path.u_shuffle...),
# which the slice placement finds its registers by.
synth -top $design -flatten -noabc

# Registers named after their RTL signals
dfflegalize -cell {$_DFF_P_} x
splitnets
yosys rename -wire t:*DFF*

# Flip-flops
# Every register maps to an LVT DFFHQN. The flow swaps them for their SDFH
# scan twins, which is why DFFHQx4 is barred.
set lvt_sequential [lsearch -inline -glob $libraries(ss) *SEQ_LVT_SS*]
set barred {}
foreach pattern $synthesis_barred_cells {
  lappend barred -dont_use $pattern
}
dfflibmap -liberty $lvt_sequential {*}$barred
opt

# Logic, mapped for delay onto LVT cells
setundef -zero
set liberty_args {}
foreach library $libraries(ss) {
  if {[string match *_LVT_SS_* $library]} {
    lappend liberty_args -liberty $library
  }
}
set script_file $build_dir/abc.script
set script [open $script_file w]
puts $script "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $script
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell [lindex $buffer_cell 0]\nset_load 3.9"
close $constraint
abc -script $script_file {*}$liberty_args {*}$barred -constr $constraint_file -D $clock_period

# Clean up for the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# Reports and netlist
set report_libraries {}
foreach library $libraries(ss) {
  lappend report_libraries -liberty $library
}
yosys tee -o $build_dir/synth_cells.rpt stat {*}$report_libraries
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
