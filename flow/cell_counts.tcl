# Cells and area by unit

lassign $argv netlist library_dir

# Read cell areas from the Liberty files
proc read_areas {file} {
  global area
  set channel [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set area($cell) $value
      set cell ""
    }
  }
  close $channel
}
foreach file [glob -directory $library_dir *_SS_nldm_*.lib* fakeram*.lib] {
  read_areas $file
}

# Count the instances of the flat netlist by the first part of their path
array set units {
  u_ingest Ingest
  u_stripe_buffer {Stripe buffer}
  u_matrix_builder {Matrix builder}
  u_elimination Elimination
  u_sequencer Sequencer
  u_syndrome_array {Syndrome array}
  u_reconstruction_array {Reconstruction array}
  u_drain {Drain}
  u_regs {Register block}
}
set channel [open $netlist]
set text [read $channel]
close $channel
foreach {all cell name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
  if {$cell in {module input output wire assign}} continue
  set name [string trimleft $name \\]
  set first [lindex [split $name .] 0]
  set unit [expr {[info exists units($first)] ? $units($first) : "Top (resets, scan outputs)"}]
  if {![info exists count($unit)]} {
    set count($unit) 0
    set cell_area($unit) 0.0
    set macro_count($unit) 0
  }
  if {[string match fakeram* $cell]} {
    incr macro_count($unit)
    continue
  }
  incr count($unit)
  if {[info exists area($cell)]} {
    set cell_area($unit) [expr {$cell_area($unit) + $area($cell)}]
  } else {
    puts stderr "no area for $cell"
  }
}

# Print one row a unit and the total
puts [format "%-28s %8s %10s %7s" Unit Cells "Area um2" Macros]
set total 0
set total_area 0.0
foreach unit [lsort [array names count]] {
  puts [format "%-28s %8d %10.1f %7d" $unit $count($unit) $cell_area($unit) $macro_count($unit)]
  incr total $count($unit)
  set total_area [expr {$total_area + $cell_area($unit)}]
}
puts [format "%-28s %8d %10.1f" Total $total $total_area]
