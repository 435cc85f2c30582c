# Functional constraints of fecrx, read in modes gfec and efec

# Clocks
create_clock -name core_clk -period 12.003 [get_ports core_clk]

# axi_clk is core_clk divided by two outside the block, with rising edges aligned, so the two are
# timed together and the registers between them need no synchronizer.
create_clock -name axi_clk -period 24.006 [get_ports axi_clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs held inactive
# Scan is off in functional operation: the scan flops take D and the clock gates and reset
# synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The frame's GFEC/EFEC mode bit gets no case analysis in either mode. Every frame carries its own
# mode, and software changes it while traffic runs, so paths that start at the mode registers are
# timed at speed in both modes.

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Transition limit
# The SRAMs' Liberty asks for 0.04 ns on their address and mask pins, which no cell meets at the
# slow corner. This limit, the cells' own default at the slow corner, bounds those pins instead,
# and the flow's copy of the SRAM view holds them to half of it. Set at half for the whole design
# (run 12), it took 13,270 repair buffers on 12,010 nets that the cells' own limits allow.
set_max_transition 1.5 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Line stream
set line_inputs [get_ports {line_valid line_frame_start line_data[*]}]
set_input_delay {*}$core -max 4.8 $line_inputs
set_input_delay {*}$core -min 0.2 $line_inputs

# Client stream
set client_outputs [get_ports {client_valid client_frame_start client_data[*]}]
set_output_delay {*}$core -max 5.4 $client_outputs
set_output_delay {*}$core -min 0.0 $client_outputs

# AXI4-Lite slave and interrupt
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi -max 12.0 $axi_inputs
set_input_delay {*}$axi -min 0.2 $axi_inputs
set_output_delay {*}$axi -max 12.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Scan ports
# The last chain holds the axi_clk registers, so its ends count against axi_clk.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                 scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                                 scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 6.0 $core_scan_inputs
set_input_delay {*}$core -min 0.2 $core_scan_inputs
set_output_delay {*}$core -max 6.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$axi -max 6.0 [get_ports {scan_in[15]}]
set_input_delay {*}$axi -min 0.2 [get_ports {scan_in[15]}]
set_output_delay {*}$axi -max 6.0 [get_ports {scan_out[15]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[15]}]

# Resets
# Both resets assert asynchronously and are released through a two-flop synchronizer in their own
# domain, so the port's edge may fall anywhere in the cycle. They get no input delay: the bound
# below keeps assertion within one core_clk period of the port, and a removal check against a
# clock means nothing for them.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
