# Genzano-LFC functional mode (ps, fF)

# Main clock
create_clock -name clk -period 889 [get_ports clk]

# Register set clock
create_clock -name axi_clk -period 1778 -waveform {0 889} [get_ports axi_clk]

# axi_clk comes from a divide-by-two flop outside the block, clocked by clk,
# so its edges lag ours by that flop's clock-to-output. The range is an LVT
# DFFHQNx1 with 5 to 40 ps of clock slew and 0.7 to 5.8 fF of load, fastest
# at FF (26 ps) to slowest at SS (93 ps), and it serves every corner.
set_clock_latency -source -early 26 [get_clocks axi_clk]
set_clock_latency -source -late 93 [get_clocks axi_clk]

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

# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# L1 sectors
set l1_inputs [get_ports {l1_valid l1_slot[*] l1_sector[*] l1_data[*]}]
set_input_delay {*}$clk_outside -max 355 $l1_inputs
set_input_delay {*}$clk_outside -min 0 $l1_inputs
set_output_delay {*}$clk_outside -max 355 [get_ports l1_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports l1_ready]

# Descriptors
set desc_inputs [get_ports {desc_valid desc_slot[*] desc_warp[*] desc_dest[*] desc_format[*] desc_swizzle[*] desc_lane_mask[*]}]
set_input_delay {*}$clk_outside -max 445 $desc_inputs
set_input_delay {*}$clk_outside -min 0 $desc_inputs
set_output_delay {*}$clk_outside -max 445 [get_ports desc_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports desc_ready]

# Register writes
set wr_outputs [get_ports {wr_valid wr_data[*] wr_lane_mask[*] wr_bank[*] wr_index[*]}]
set_input_delay {*}$clk_outside -max 355 [get_ports wr_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports wr_ready]
set_output_delay {*}$clk_outside -max 355 $wr_outputs
set_output_delay {*}$clk_outside -min 0 $wr_outputs

# AXI4-Lite, half of the axi_clk period
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 889 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 889 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan ports
set_input_delay {*}$clk_outside -max 445 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# Both reset pins are asynchronous and feed only their own two-flop
# synchronizer. We bound the wire from the pin to one clk period and drop the
# hold check, which has no meaning for a pin with no clock.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Hold is not checked on the asynchronous reset pins (see the bound above).
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
