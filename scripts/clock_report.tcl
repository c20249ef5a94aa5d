# Kloof-TL1 clock report

source [file join [file dirname [info script]] .. flow config.tcl]

# Take the latest stage with a clock tree, or the one named in CLOCK_STAGE
set stage ""
if {[info exists ::env(CLOCK_STAGE)] && $::env(CLOCK_STAGE) ne ""} {
  set stage $::env(CLOCK_STAGE)
} else {
  foreach candidate {final route cts} {
    if {[file exists $build/$candidate/$design.odb]} {
      set stage $candidate
      break
    }
  }
}
if {$stage eq "" || ![file exists $build/$stage/$design.odb]} {
  puts "clock_report: FAIL: no database with a clock tree in $build"
  exit 1
}
puts "clock_report: reading $build/$stage/$design.odb"

# Read the stage at both corners
if {[llength [info commands read_kit_corners]]} {
  read_kit_corners
} else {
  puts "clock_report: FAIL: the flow settings have no two-corner reader"
  exit 1
}
read_db $build/$stage/$design.odb
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract a routed layout, estimate a placed one
if {$stage in {route final eco}} {
  puts "clock_report: extracting the routed wires"
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  puts "clock_report: estimating wires from placement"
  estimate_parasitics -placement
  set parasitics estimated
}

# Count the tree's buffers and the sinks it reaches, from the clock port
proc walk_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {0 0 0} }
  set queue [list [$bterm getNet]]
  set seen {}
  set buffers 0
  set gates 0
  set sinks 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set outputs [lmap pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { $pin getNet } else continue
      }]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr buffers
        lappend queue {*}$outputs
      } elseif {[regexp {^ICG} $master]} {
        incr gates
        lappend queue {*}$outputs
      } else {
        incr sinks
      }
    }
  }
  return [list $buffers $gates $sinks]
}

# Run a report and keep its text
proc report_text {command} {
  close [file tempfile file clock_report.txt]
  eval $command > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  return $text
}

# Pick the figures of each clock from the reports
proc clock_sections {text} {
  set sections {}
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      dict set sections $name ""
    } elseif {$name ne ""} {
      dict append sections $name "$line\n"
    }
  }
  return $sections
}

set latency [clock_sections [report_text {report_clock_latency -corner ss -digits 1}]]
set setup [clock_sections [report_text {report_clock_skew -corner ss -digits 1}]]
set hold [clock_sections [report_text {report_clock_skew -hold -corner ff -digits 1}]]

# Print the table
set failed 0
puts "clock_report: $stage stage, $parasitics parasitics, times in ps"
puts [format "clock_report: %-9s %7s %8s %6s %10s %10s %10s %10s" clock sinks buffers gates \
  "min lat ss" "max lat ss" "setup skew" "hold skew"]
foreach clock {clk_core clk_reg} {
  lassign [walk_tree $clock] buffers gates sinks
  set low ""
  set high ""
  set setup_skew ""
  set hold_skew ""
  if {[dict exists $latency $clock]} {
    regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} [dict get $latency $clock] -> low high
  }
  if {[dict exists $setup $clock]} {
    regexp -line {^\s*(-?[\d.]+)\s+setup skew$} [dict get $setup $clock] -> setup_skew
  }
  if {[dict exists $hold $clock]} {
    regexp -line {^\s*(-?[\d.]+)\s+hold skew$} [dict get $hold $clock] -> hold_skew
  }
  puts [format "clock_report: %-9s %7d %8d %6d %10s %10s %10s %10s" $clock $sinks $buffers $gates \
    $low $high $setup_skew $hold_skew]
  if {$sinks == 0 || $buffers == 0} {
    puts "clock_report: $clock has no clock tree ($buffers buffers for $sinks sinks)"
    incr failed
  }
  if {$low eq "" || $high eq "" || $setup_skew eq "" || $hold_skew eq ""} {
    puts "clock_report: the timer reported no latency or skew for $clock"
    incr failed
  }
}

if {$failed} {
  puts "clock_report: FAIL: $failed clock faults in $build/$stage"
  exit 1
}
puts "clock_report: PASS: latency and skew of both clocks from $build/$stage"
