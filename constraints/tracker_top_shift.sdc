# Tracker top, scan shift mode (ps, fF)

# scan_clk, selected at both clock roots and passed by every open gate
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The master-state SRAM has a typical view only, so its derate is doubled.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Shift mode: scan_clk at both roots, every clock gate held open, and the
# reset synchronizers' clear held inactive
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# dsp_clk and hclk are stopped during shift, and the root muxes deselect them.
set_case_analysis 0 [get_ports {dsp_clk hclk}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The tester drives and strobes every pin on scan_clk, with 40% of the
# period on each side of the block edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, quiet during shift
set inputs [get_ports {smp_* mrk_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {cmd_* crx_* ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
