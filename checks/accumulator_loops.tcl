# Accumulator loop timing

proc say {text} {
  puts "accumulator_loops: $text"
  flush stdout
}

proc stop {text} {
  say $text
  say FAIL
  exit 1
}

proc require_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    stop "cannot run: $what '$path' does not exist"
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "cannot run: $name is not set"
  }
  return $::env($name)
}

set slices [expr {[info exists ::env(LOOP_SLICES)] ? $::env(LOOP_SLICES) : 10}]
set lanes [setting LOOP_LANES]
set report [setting LOOP_REPORT]
if {![string is integer -strict $lanes] || $lanes < 1} {
  stop "cannot run: LOOP_LANES is '$lanes'"
}

# Read the slow corner and the final layout
foreach library [setting LOOP_LIBS] {
  require_file $library Liberty
  read_liberty $library
}
require_file [setting LOOP_DB] database
read_db $::env(LOOP_DB)
require_file [setting LOOP_SDC] SDC
read_sdc $::env(LOOP_SDC)
require_file [setting LOOP_SPEF] SPEF
read_spef $::env(LOOP_SPEF)

# Time with the built tree, extracted parasitics and 5% OCV
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
say "timing [file tail $::env(LOOP_DB)] at SS with [file tail $::env(LOOP_SPEF)], derate 0.95 early and 1.05 late"
sta::find_timing

# Group the accumulator registers by unit, slice and lane. A packed register holds 16 bits
# per lane, and a two-dimensional one keeps the lane as its first index. A multiply-accumulate
# loop starts at its operand registers as well, because the multiply sits between them and the
# accumulator, and the coefficient operand is shared by every lane of its slice.
set kinds {syndrome horner reconstruction multiply-accumulate}
set loops {}
set operands {}
set shared {}
foreach cell [get_cells -hierarchical {u_*_array.g_slice*.u_slice.*}] {
  set name [get_full_name $cell]
  if {![regexp {^u_(syndrome|reconstruction)_array\.g_slice\[(\d+)\]\.u_slice\.(accumulator|operand_syndrome|operand_coefficient)\[(\d+)\](?:\[(\d+)\])?} \
          $name -> unit slice register index inner]} {
    continue
  }
  if {![get_property [get_property $cell liberty_cell] is_sequential]} {
    continue
  }
  set lane [expr {$inner eq "" ? $index / 16 : $index}]
  switch $register {
    accumulator { dict lappend loops [list $unit $slice $lane] $cell }
    operand_syndrome { dict lappend operands [list $unit $slice $lane] $cell }
    operand_coefficient { dict lappend shared [list $unit $slice] $cell }
  }
}

# Expect one loop per lane in every slice of both arrays, and nothing else
set failures {}
foreach {unit kind} $kinds {
  set found [llength [lsearch -all -index 0 [dict keys $loops] $unit]]
  say "$unit: $found $kind loops, [expr {$slices * $lanes}] expected ($slices slices, $lanes lanes)"
  if {$found != $slices * $lanes} {
    lappend failures "$unit has $found $kind loops, not [expr {$slices * $lanes}]"
  }
  for {set slice 0} {$slice < $slices} {incr slice} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
      if {![dict exists $loops [list $unit $slice $lane]]} {
        lappend failures "$unit slice $slice lane $lane: no accumulator register found"
      }
    }
  }
}
set launches {}
dict for {key cells} $loops {
  lassign $key unit slice lane
  if {$slice >= $slices || $lane >= $lanes} {
    lappend failures "$unit slice $slice lane $lane: a loop outside $slices slices of $lanes lanes"
  }
  if {[llength $cells] != 16} {
    lappend failures "$unit slice $slice lane $lane: [llength $cells] accumulator bits, not 16"
  }
  if {$unit eq "reconstruction"} {
    set sources [concat [expr {[dict exists $operands $key] ? [dict get $operands $key] : {}}] \
      [expr {[dict exists $shared [list $unit $slice]] ? [dict get $shared [list $unit $slice]] : {}}]]
    if {[llength $sources] != 32} {
      lappend failures "$unit slice $slice lane $lane: [llength $sources] operand register bits, not 32"
    }
    dict set launches $key [concat $cells $sources]
  } else {
    dict set launches $key $cells
  }
}

# Clock arrival at a register, late for launch and early for capture
proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_register_clock]} {
      return $pin
    }
  }
  stop "cannot run: [get_full_name $cell] has no register clock pin"
}

proc short_name {pin} {
  regsub {^.*\.u_slice\.} [get_full_name [get_cells -of_objects $pin]] {} name
  regsub {\$.*$} $name {} name
  return $name
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Time each loop from its registers back into its accumulator
set rows {}
set count 0
dict for {key cells} $loops {
  lassign $key unit slice lane
  set label "$unit slice $slice lane $lane"
  incr count
  if {$count % 20 == 0} {
    say "timed $count of [dict size $loops] loops"
  }

  # Take the worst slack at the loop's data pins from any source too
  set into_slack 1e30
  foreach cell $cells {
    set data_pin [get_pins -of_objects $cell -filter "direction == input && name == D"]
    if {[llength $data_pin] != 1} {
      lappend failures "$label: [get_full_name $cell] has no data pin D"
      continue
    }
    set slack [get_property $data_pin slack_max]
    if {![finite $slack]} {
      lappend failures "$label: [get_full_name $data_pin] is unconstrained"
      continue
    }
    set into_slack [expr {min($into_slack, $slack)}]
  }

  set ends [find_timing_paths -from [dict get $launches $key] -to $cells -path_delay max -group_path_count 1 -unconstrained]
  if {[llength $ends] == 0} {
    lappend failures "$label: no path from the loop's registers back into them"
    continue
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained]} {
    lappend failures "$label: the loop path is unconstrained"
    continue
  }
  set slack [expr {[$end slack] * 1e12}]
  set launch [get_cells -of_objects [$end startpoint]]
  set capture [get_cells -of_objects [$end pin]]
  set launch_latency [get_property [clock_pin $launch] arrival_max_rise]
  set capture_latency [get_property [clock_pin $capture] arrival_min_rise]
  if {$slack < 0} {
    lappend failures "$label: setup slack [format %.1f $slack] ps"
  }
  lappend rows [list $unit $slice $lane $slack $into_slack $launch_latency $capture_latency \
    [short_name [$end startpoint]] [short_name [$end pin]]]
}

# Tabulate, worst loop first
set rows [lsort -real -index 3 $rows]
set lines {}
lappend lines "Accumulator loops of [file tail $::env(LOOP_DB)] at SS, extracted parasitics, propagated clocks, derate 0.95 / 1.05"
lappend lines "Slack is the worst setup path from a loop's registers (accumulator, and operands for a multiply-accumulate) to its accumulator."
lappend lines "'Into' is the worst setup slack at the accumulator from any source."
lappend lines "Latency is the clock arrival at the launch flop (late) and the capture flop (early)."
lappend lines ""
foreach {unit kind} $kinds {
  set worst [lsearch -inline -index 0 $rows $unit]
  if {$worst ne ""} {
    lassign $worst unit slice lane slack into launch capture
    lappend lines [format "worst %s loop: slice %d lane %d, slack %.1f ps, latency %.1f ps launch, %.1f ps capture" \
      $kind $slice $lane $slack $launch $capture]
  }
}
lappend lines ""
set format "%-15s %5s %4s %9s %9s %10s %10s  %-24s %s"
lappend lines [format $format unit slice lane "slack ps" "into ps" "launch ps" "capture ps" "launch flop" "capture flop"]
foreach row $rows {
  lassign $row unit slice lane slack into launch capture from to
  lappend lines [format $format $unit $slice $lane [format %.1f $slack] [format %.1f $into] \
    [format %.1f $launch] [format %.1f $capture] $from $to]
}
lappend lines ""
lappend lines "[llength $rows] loops timed, [llength $failures] failures"
foreach failure $failures {
  lappend lines "FAIL $failure"
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
say "report in $report"

if {[llength $failures] || [llength $rows] == 0} {
  say FAIL
  exit 1
}
say PASS
