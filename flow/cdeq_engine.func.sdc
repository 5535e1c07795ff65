# clocks
create_clock -name clk -period 914 [get_ports clk]
create_clock -name cfg_clk -period 1828 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock-pin window
# cfg_clk is divided from clk at the spine, so the chip may bring its pin up to
# 25 ps before or after the clk pin. Every crossing between the two trees
# carries that window on top of its own uncertainty, in both directions.
set_clock_uncertainty -setup [expr {27 + 25}] -from clk -to cfg_clk
set_clock_uncertainty -setup [expr {27 + 25}] -from cfg_clk -to clk
set_clock_uncertainty -hold [expr {8 + 25}] -from clk -to cfg_clk
set_clock_uncertainty -hold [expr {8 + 25}] -from cfg_clk -to clk

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan_en is held low in functional use; its fan-out to the scan flip-flops and
# clock gates is timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

# port drive and load
# the timing views leave the drive to the chip, because write_timing_model
# would count the driving cell into every arc of the view
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# sample interfaces and core reset
set core_side [at_mean_arrival clk]
set core_inputs [get_ports {rst_n in_valid in_first in_data[*] out_ready}]
set core_outputs [get_ports {in_ready out_valid out_first out_data[*]}]
set_input_delay {*}$core_side -max 366 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 366 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# axi4-lite slave and configuration reset
set config_side [at_mean_arrival cfg_clk]
set config_inputs [get_ports {cfg_rst_n s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set config_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$config_side -max 914 $config_inputs
set_input_delay {*}$config_side -min 0 $config_inputs
set_output_delay {*}$config_side -max 914 $config_outputs
set_output_delay {*}$config_side -min 0 $config_outputs

# scan ports, against both clocks because chains of either tree start and end here
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_side -max 366 $scan_inputs
set_input_delay {*}$core_side -min 0 $scan_inputs
set_output_delay {*}$core_side -max 366 $scan_outputs
set_output_delay {*}$core_side -min 0 $scan_outputs
set_input_delay {*}$config_side -max 366 -add_delay $scan_inputs
set_input_delay {*}$config_side -min 0 -add_delay $scan_inputs
set_output_delay {*}$config_side -max 366 -add_delay $scan_outputs
set_output_delay {*}$config_side -min 0 -add_delay $scan_outputs
