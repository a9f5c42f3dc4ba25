# Layout steps that use the place-and-route tool's own commands
# The layout scripts in flow/ call these procs by name, so a tool without
# such commands needs only another copy of this file.

# Long nets held to a range of routing layers
proc hold_nets_to_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# A repair that is kept or taken back with its wiring
proc begin_repair_trial {} {
  begin_trial
}

proc end_repair_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Setup and hold repair on extracted wires, rerouting each round
proc repair_on_extracted_wires {setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args
}

# Repairs leave crosstalk alone. Over the hardened partitions they buffered
# thousands of nets that no limit asks for, and the top's spine overflowed.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# Every port keeps a buffer of its own. Setup repair took 17 of the top's
# input buffers out, and sign-off wants a buffer between a port and logic.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}
