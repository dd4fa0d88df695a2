# Genzano-LFC scan capture mode, both clocks at 200 MHz from the tester (ps, fF)
#
# At-speed capture is not a requirement of the specification: the tester
# gives the capture pulse at the shift rate, and every port takes the shift
# budget of 40% of its clock's period.

# Clocks
create_clock -name clk -period 5000 [get_ports clk]

# In capture the tester drives axi_clk past the divider, rising with clk, so
# it gets none of the source latency that the functional constraints give it.
# Hold from axi_clk to clk then loses the divider's delay, which is what this
# mode is here to check.
create_clock -name axi_clk -period 5000 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable is not held by case analysis here. The tester lowers it after
# the last shift and raises it after the capture pulse, so its tree to every
# scan flop and clock gate is timed against the tester's edges with the 40%
# budget below. The shift paths are then timed too, as in shift mode.

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, 40% of the tester period, counted from the mean clock
# arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Main clock ports
set clk_inputs [get_ports {l1_valid l1_slot[*] l1_sector[*] l1_data[*] desc_valid desc_slot[*] desc_warp[*] desc_dest[*] desc_format[*] desc_swizzle[*] desc_lane_mask[*] wr_ready scan_en scan_in[*]}]
set clk_outputs [get_ports {l1_ready desc_ready wr_valid wr_data[*] wr_lane_mask[*] wr_bank[*] wr_index[*] scan_out[*]}]
set_input_delay {*}$clk_outside -max 2000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 2000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 2000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 2000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Both reset pins are asynchronous and feed only their own two-flop
# synchronizer. We bound the wire from the pin to one functional clk period
# and drop the hold check, which has no meaning for a pin with no clock.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Hold is not checked on the asynchronous reset pins (see the bound above).
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
