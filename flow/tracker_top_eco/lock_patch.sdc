# Synthesis constraints of the lock patch (ps)

create_clock -name gclk_top -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks gclk_top]

# Registers and partition pins
set_input_delay -clock gclk_top 200 [get_ports {ctx_cmd[*] ctx_leaf[*] dif_valid[*] dif_leaf[*] sts_lock[*]}]
set_input_delay -clock gclk_top 200 [get_ports {sc_live[*] sc_leaf_n[*] refresh_n[*] lock_n[*] rst_n}]
set_input_delay -clock gclk_top 200 [get_ports {pending_n write_held_n addr_held_n[*] wdata_held_n[*] status_busy_n status_count_n[*]}]

# The old D nets arrive late, and the gates drive D pins beside them.
set_input_delay -clock gclk_top 500 [get_ports {lock_d[*] rdata_d[*]}]
set_output_delay -clock gclk_top 50 [get_ports {lock_d_patched[*] rdata_d_patched[*]}]
