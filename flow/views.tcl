# Shared procs of the view scripts

# Writes a copy of an SDC without its set_driving_cell lines, since
# write_timing_model would count the port drivers into every arc. Returns
# the lines left out, so that a session can set the drivers again.
proc write_sdc_without_drivers {sdc copy} {
  set source [open $sdc]
  set lines [split [read $source] \n]
  close $source
  set pattern {^\s*set_driving_cell}
  set target [open $copy w]
  puts $target [join [lsearch -all -inline -not -regexp $lines $pattern] \n]
  close $target
  return [lsearch -all -inline -regexp $lines $pattern]
}

# Copies a Liberty file with a note in its header comment and in the
# library's comment attribute
proc write_marked_liberty {source target note} {
  set input [open $source]
  set text [read $input]
  close $input
  set library_at [string first "library (" $text]
  require {$library_at >= 0} "$source holds no library group"
  set text "[string range $text 0 $library_at-1]/* $note */\n[string range $text $library_at end]"
  set count [regsub {\n(\s*)comment : "[^"]*";} $text "\n\\1comment : \"$note\";" text]
  if {$count == 0} {
    regsub {(library \([^)]*\) \{)} $text "\\1\n  comment : \"$note\";" text
  }
  set output [open $target w]
  puts -nonewline $output $text
  close $output
}

# Clocks whose mean arrival at the registers the SDC's port budgets count from
proc budget_clocks {sdc} {
  set source [open $sdc]
  set text [read $source]
  close $source
  set clocks {}
  foreach {match clock} [regexp -all -inline {at_mean_arrival\s+(\S+)\]} $text] {
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  return $clocks
}
