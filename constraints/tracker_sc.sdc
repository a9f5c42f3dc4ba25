# Subcarrier partition, functional mode (ps, fF)

# gclk_sc, the partition's regional gated clock
create_clock -name gclk_sc -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks gclk_sc]
set_clock_uncertainty -hold 8 [get_clocks gclk_sc]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The context SRAM has a typical view only, so its derate is doubled.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Functional mode: scan off and the clock gates' test enable low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the partition's registers,
# which the top balances against its own registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gclk_sc]

# Samples, buffered from the top's west ports and wired across the die.
# The edge register stands at the sample face, so the partition needs little
# and the top keeps 300 ps after the 425 ps outside for the east crossing.
set samples [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -max 725 $samples
set_input_delay {*}$outside -min 0 $samples

# Context commands and master updates, registered on arrival
set commands [get_ports {ctx_cmd[*] ctx_leaf[*] mst_valid mst_leaf[*]}]
set_input_delay {*}$outside -max 600 $commands
set_input_delay {*}$outside -min 0 $commands

# Configuration and reset, from top registers straight into logic
set settings [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -max 300 $settings
set_input_delay {*}$outside -min 0 $settings

# Errors, differential state and status, registered here and captured in the spine
set results [get_ports {err_* dif_* sts_*}]
set_output_delay {*}$outside -max 600 $results
set_output_delay {*}$outside -min 0 $results

# Scan chains, idle in this mode but timed like the control face, since the
# chains enter and leave there
set chains_in [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 600 $chains_in
set_input_delay {*}$outside -min 0 $chains_in
set chains_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 600 $chains_out
set_output_delay {*}$outside -min 0 $chains_out
