# Steps of the grade's hold trim that use the place-and-route tool's own
# commands, options and messages

# Setup repair a few cells at a time, with no cell moved and the clock tree
# left as it is
proc repair_setup_in_place {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -few_cells -skip_cell_moves -skip_last_gasp
}

# Whether every gcell edge that a global route leaves over the capacity held
# back for pin access still has free tracks, as the router reports it
proc overflow_has_free_tracks {route_log} {
  return [regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $route_log]
}
