# Hand-off constraints of one level and mode, headed by the clock arrivals
# that the neighbours must meet

set level $::env(LEVEL)
set mode $::env(MODE)
set sdc $::env(SDC)
set work $::env(WORK)
set corners {slow SS typical TT fast FF}

# Arrivals measured at each corner
set arrivals {}
set ports {}
foreach {corner label} $corners {
  set file $work/${level}_${mode}_$corner.arrival
  if {![file isfile $file]} {
    error "no arrivals measured at $corner: $file is missing"
  }
  set input [open $file]
  foreach line [split [string trim [read $input]] \n] {
    lassign $line clock port arrival
    dict set arrivals $clock $corner $arrival
    dict set ports $clock $port
  }
  close $input
}

# Header
set lines [list \
  "# Hand-off copy of $sdc (run $::env(RUN), commit $::env(COMMIT))" \
  "#" \
  "# Neighbour clock alignment. The port budgets below count from the mean" \
  "# clock arrival at this block's port registers, not from its clock pins." \
  "# The blocks on the other side of these ports must clock their interface" \
  "# registers at the same arrival, measured on the final layout as this many" \
  "# ps after the edge at the clock pin:" \
  "#"]
set row "#   %-10s %-10s %8s %8s %8s"
lappend lines [format $row clock "clock pin" {*}[dict values $corners]]
dict for {clock times} $arrivals {
  set figures [lmap corner [dict keys $corners] {
    if {![dict exists $times $corner]} {
      error "$clock has no arrival at $corner"
    }
    dict get $times $corner
  }]
  lappend lines [format $row $clock [dict get $ports $clock] {*}$figures]
}
lappend lines \
  "#" \
  "# A neighbour clocked earlier or later than this takes the difference out" \
  "# of its own side of the budget, for setup one way and for hold the other." \
  "# at_mean_arrival, from the sign-off SDC helper that this file sources," \
  "# names the register nearest the mean as each port delay's reference pin." \
  "" ""

# Constraints as committed
set input [open $sdc]
set text [read $input]
close $input
set output [open $::env(OUT)/[file tail $sdc] w]
puts -nonewline $output [join $lines \n]
puts -nonewline $output $text
close $output
