# Tracker top, functional mode (ps, fF)

# dsp_clk, from the south edge through the test mux to the trunk
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]

# Regional gates on the trunk, one per partition and one for the top logic
set regions 0
foreach gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *] {
    if {[regexp {u_gate_(sc[0-7]|top)\M} [get_full_name $gate] -> region]} {
        create_generated_clock -name gclk_$region -source [get_ports dsp_clk] -divide_by 1 \
            [get_pins -of_objects $gate -filter "direction == output"]
        incr regions
    }
}
if {$regions != 9} {
    error "found $regions of the nine regional clock gates"
}
set_clock_uncertainty -setup 30 [get_clocks {dsp_clk gclk_*}]
set_clock_uncertainty -hold 8 [get_clocks {dsp_clk gclk_*}]

# hclk, the AHB clock, asynchronous to dsp_clk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The master-state SRAM has a typical view only, so its derate is doubled.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Functional mode: dsp_clk and hclk at the roots, scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk low outside shift, and the root muxes deselect it.
set_case_analysis 0 [get_ports scan_clk]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers
# (412.8 ps after the dsp_clk pin at SS in the routed layout, against the
# 520 ps planned). The partitions' registers are balanced to the
# same arrival, so the samples that they capture count from it too.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gclk_top]

# West: samples into the partitions' edge registers
set samples [get_ports {smp_data[*] smp_valid[*]}]
set_input_delay {*}$outside -max 425 $samples
set_input_delay {*}$outside -min 0 $samples

# West: burst markers in, commands out, both registered in the west strip.
# The slot table takes a second copy of the markers, placed beside it.
set markers [get_ports {mrk_valid[*] mrk_start[*] mrk_leaf[*]}]
set_input_delay {*}$outside -max 612 $markers
set_input_delay {*}$outside -min 0 $markers
set commands [get_ports {cmd_delay[*] cmd_freq[*]}]
set_output_delay {*}$outside -max 612 $commands
set_output_delay {*}$outside -min 0 $commands

# East: lock and frequency to carrier recovery
set recovery [get_ports {crx_lock[*] crx_freq[*]}]
set_output_delay {*}$outside -max 470 $recovery
set_output_delay {*}$outside -min 0 $recovery

# South: scan chains, idle in this mode but timed like the other dsp ports.
# Chain 35 holds the hclk registers, so its ends are timed on hclk below.
# Timed on gclk_top they crossed to the AHB slave at the north edge within
# one dsp_clk period, which the 290 um from the south edge can't meet.
set hclk_chain 35
set chains_in {}
set chains_out {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend chains_in [get_ports "scan_in\[$chain\]"]
  lappend chains_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 300 $chains_in
set_input_delay {*}$outside -min 0 $chains_in
set_output_delay {*}$outside -max 300 $chains_out
set_output_delay {*}$outside -min 0 $chains_out

# North: AHB-Lite on hclk
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$outside -max 1000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$outside -max 1000 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# South: the ends of the hclk scan chain
set hclk_chain_in [get_ports "scan_in\[$hclk_chain\]"]
set_input_delay {*}$outside -max 300 $hclk_chain_in
set_input_delay {*}$outside -min 0 $hclk_chain_in
set hclk_chain_out [get_ports "scan_out\[$hclk_chain\]"]
set_output_delay {*}$outside -max 300 $hclk_chain_out
set_output_delay {*}$outside -min 0 $hclk_chain_out

# Crossings between hclk and the dsp clocks. Request, acknowledge and the
# two ready flags pass two-flop synchronizers, and the held address, data
# and read word are used only after them. One dsp_clk period from launch to
# capture, whatever the clock latencies, keeps the held words ahead of their
# synchronized strobe. Hold is not checked, since the edges have no relation.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks gclk_top]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks gclk_top]
set_max_delay 941 -ignore_clock_latency -from [get_clocks gclk_top] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks gclk_top] -to [get_clocks hclk]

# The resets assert asynchronously and reach only the clear of their
# synchronizers, which release on the clock. One dsp_clk period bounds the
# wire, and hold has no meaning for an asynchronous edge.
set resets [get_ports {dsp_rst_n hclk_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
