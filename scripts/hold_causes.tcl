# Kloof-TL1 hold buffer causes

source [file join $::env(ROOT) flow config.tcl]

proc fail {message} {
  puts "hold_causes: FAIL: $message"
  exit 1
}

if {![info exists ::env(HOLD_CAUSES_OUT)] || $::env(HOLD_CAUSES_OUT) eq ""} { fail "HOLD_CAUSES_OUT names no file" }
set table_file $::env(HOLD_CAUSES_OUT)
set report_stem [file rootname $table_file]
file mkdir [file dirname $table_file]
set stage eco
if {[info exists ::env(HOLD_CAUSES_STAGE)] && $::env(HOLD_CAUSES_STAGE) ne ""} { set stage $::env(HOLD_CAUSES_STAGE) }
set started [clock milliseconds]

proc elapsed {} { format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}] }

# Read the layout at both corners, on its extraction where it has one
# A stage without extraction is timed on placement estimates, as the 1.0 flow repaired it. The
# reader is held to four threads, so that two analyses can run beside a build.
set threads 4
set parasitics $build/$stage/$design.spef
if {![file readable $build/$stage/$design.odb]} { fail "can't read $build/$stage/$design.odb" }
if {[file readable $parasitics]} {
  read_kit_corners
  read_db $build/$stage/$design.odb
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  set parasitics extracted
} else {
  read_stage_corners $stage
  set parasitics estimated
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "hold_causes: $rev $stage layout read with $parasitics parasitics at [elapsed] s"

# Take the margin of the 1.0 hold repair and the derates of the constraints
set hold_target $hold_margin
set early_derate 0.95
set late_derate 1.05

# Collect the hold buffers
set hold_buffers {}
set masters [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    fail "[$inst getName] ([[$inst getMaster] getName]) is no buffer with pins A and Y"
  }
  lappend hold_buffers $inst
  dict incr masters [[$inst getMaster] getName]
}
if {![llength $hold_buffers]} { fail "no instance named hold* in $build/$stage/$design.odb" }
puts "hold_causes: [llength $hold_buffers] hold buffers"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts [format "hold_causes: master %-22s %6d" $master $count]
}

# Name the class of the first pin behind a hold buffer
proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return sram }
  if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} { return scan }
  return data
}

# Follow each buffer forward through further hold buffers to its endpoint pins
# Endpoint names drop the escapes of the database, as the timer prints them.
set endpoints [dict create]
set terms [dict create]
set reach [dict create]
proc classes_behind {inst} {
  global reach endpoints terms
  set name [$inst getName]
  if {[dict exists $reach $name]} { return [dict get $reach $name] }
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { fail "$name drives no net" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[string match hold* [$sink getName]]} {
      lappend found {*}[classes_behind $sink]
      continue
    }
    set class [pin_class $iterm]
    set endpoint [string map {\\ ""} "[$sink getName]/[[$iterm getMTerm] getName]"]
    dict set endpoints $endpoint $class
    dict set terms $endpoint $iterm
    lappend found $class
  }
  foreach bterm [$net getBTerms] {
    set endpoint [string map {\\ ""} [$bterm getName]]
    dict set endpoints $endpoint port
    dict set terms $endpoint $bterm
    lappend found port
  }
  if {![llength $found]} { fail "$name reaches no pin" }
  set found [lsort -unique $found]
  dict set reach $name $found
  return $found
}
set buffer_classes [dict create scan 0 data 0 sram 0 port 0 mixed 0]
foreach inst $hold_buffers {
  set classes [classes_behind $inst]
  dict incr buffer_classes [expr {[llength $classes] > 1 ? "mixed" : [lindex $classes 0]}]
}
puts "hold_causes: buffers by the pins they serve: $buffer_classes"

# Walk back from each endpoint pin along its chain of hold buffers
set chains [dict create]
dict for {endpoint class} $endpoints {
  set chain {}
  set net [[dict get $terms $endpoint] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]]} break
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $chain]} { fail "no hold buffer drives $endpoint" }
  dict set chains $endpoint [lreverse $chain]
}
set endpoint_classes [dict create scan 0 data 0 sram 0 port 0]
dict for {endpoint class} $endpoints { dict incr endpoint_classes $class }
puts "hold_causes: [dict size $endpoints] endpoint pins behind hold buffers: $endpoint_classes"

# Look up a pin or a port by name
proc endpoint_object {name} {
  if {[string first / $name] >= 0} { return [get_pins $name] }
  return [get_ports $name]
}

# Read the paths of a timing report by endpoint pin, or by the pin named on a "Through:" line
proc read_paths {file} {
  if {![file readable $file]} { fail "can't read the report $file" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set paths [dict create]
  set key ""
  set state none
  set number {(-?[0-9.]+)}
  foreach line [split $text \n] {
    if {[regexp {^Through: (\S+)} $line -> key]} continue
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set path [dict create start $start start_port [regexp {input port} $line] launch {} data {} capture {} \
        launch_edge 0 capture_edge 0 external_in 0 external_out 0 uncertainty 0 crpr 0 check 0]
      set state launch
      continue
    }
    if {$state eq "none"} continue
    if {$state eq "data" && [regexp "^\\s*$number\\s+data arrival time" $line -> time]} {
      dict set path arrival $time
      set state capture
      continue
    }
    if {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)" $line -> time]} {
      dict set path slack $time
      if {$key eq ""} { set key [lindex [dict get $path data] end 0] }
      if {![dict exists $paths $key] || [dict get $paths $key slack] > $time} { dict set paths $key $path }
      set key ""
      set state none
      continue
    }
    if {![regexp "^\\s*$number\\s+$number\\s+(.*)$" $line -> delay time description]} continue
    if {[regexp {^clock \S+ \((rise|fall) edge\)} $description]} {
      dict set path ${state}_edge $time
      continue
    }
    if {[regexp {^[\^v]\s+(\S+)\s+\(([^)]*)\)$} $description -> pin cell]} {
      set point [list $pin $cell $delay $time]
      if {$state eq "launch"} {
        dict lappend path launch $point
        if {[string first "[dict get $path start]/" $pin] == 0} { set state data }
      } else {
        dict lappend path $state $point
      }
      continue
    }
    switch -glob -- $description {
      "*input external delay" { dict set path external_in $delay; set state data }
      "*output external delay" { dict set path external_out $delay }
      "clock uncertainty" { dict set path uncertainty $delay }
      "clock reconvergence pessimism" { dict set path crpr $delay }
      "library hold time" - "library setup time" - "library removal time" - "library recovery time" {
        dict set path check $delay
      }
    }
  }
  return $paths
}

# Derive the clock and data figures of one path
proc path_figures {path chain} {
  global early_derate late_derate
  set launch [dict get $path launch]
  set capture [dict get $path capture]
  set launch_pin [lindex $launch end 0]
  set launch_latency [expr {[lindex $launch end 3] - [dict get $path launch_edge]}]
  set capture_pin [lindex $capture end 0]
  set capture_latency [expr {[lindex $capture end 3] - [dict get $path capture_edge]}]
  set common_launch 0.0
  set common_capture 0.0
  foreach early $launch late $capture {
    if {$early eq "" || $late eq "" || [lindex $early 0] ne [lindex $late 0]} break
    set common_launch [expr {[lindex $early 3] - [dict get $path launch_edge]}]
    set common_capture [expr {[lindex $late 3] - [dict get $path capture_edge]}]
  }
  set ocv [expr {($launch_latency - $common_launch) * (1 - $early_derate) / $early_derate
    + ($capture_latency - $common_capture) * ($late_derate - 1) / $late_derate}]
  set crpr_missing 0.0
  if {[dict get $path start_port] && [dict get $path crpr] == 0} {
    set crpr_missing [expr {$common_capture - $common_launch}]
  }
  set own 0.0
  set all 0.0
  set delays {}
  foreach point [dict get $path data] {
    lassign $point pin cell delay
    if {![regexp {^(hold[0-9]+)/Y$} $pin -> buffer]} continue
    set all [expr {$all + $delay}]
    if {$buffer in $chain} {
      set own [expr {$own + $delay}]
      dict set delays $buffer $delay
    }
  }
  if {[dict size $delays] != [llength $chain]} {
    fail "the path to [lindex [dict get $path data] end 0] passes [dict size $delays] of the [llength $chain] hold buffers in front of it"
  }
  set data [expr {[dict get $path arrival] - [dict get $path launch_edge] - $launch_latency
    - [dict get $path external_in] - $all}]
  return [dict create launch_pin $launch_pin capture_pin $capture_pin skew [expr {$capture_latency - $launch_latency}] \
    launch_latency $launch_latency capture_latency $capture_latency ocv $ocv crpr [dict get $path crpr] \
    crpr_missing $crpr_missing own $own all $all data $data delays $delays]
}

# Time every endpoint pin in one report, then the gate pins that end no path one by one
proc time_endpoints {corner report} {
  global endpoints
  set through_report [file rootname $report]_through.rpt
  file delete $report $through_report
  set pins [lmap endpoint [dict keys $endpoints] { endpoint_object $endpoint }]
  report_checks -path_delay min -corner $corner -to $pins -endpoint_path_count 1 -group_path_count 1000000 \
    -format full_clock_expanded -digits 3 > $report
  set paths [read_paths $report]
  set through_pins {}
  foreach endpoint [dict keys $endpoints] {
    if {![dict exists $paths $endpoint]} { lappend through_pins $endpoint }
  }
  foreach endpoint $through_pins {
    set handle [open $through_report a]
    puts $handle "Through: $endpoint"
    close $handle
    report_checks -path_delay min -corner $corner -through [get_pins $endpoint] -format full_clock_expanded -digits 3 >> $through_report
  }
  if {[llength $through_pins]} { set paths [dict merge $paths [read_paths $through_report]] }
  foreach endpoint [dict keys $endpoints] {
    if {![dict exists $paths $endpoint]} { fail "no hold path at [string toupper $corner] to or through $endpoint" }
  }
  puts "hold_causes: [expr {[dict size $endpoints] - [llength $through_pins]}] paths to endpoints and\
    [llength $through_pins] through gate pins at [string toupper $corner], [elapsed] s"
  return $paths
}
set paths [time_endpoints ff $report_stem.ff_hold.rpt]
set ss_paths [time_endpoints ss $report_stem.ss_hold.rpt]

# Name the clock leaf net of a clock pin
proc leaf_net {pin} {
  if {[string first / $pin] < 0} { return "" }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} { return "" }
  return [get_full_name $net]
}

# Gather one row per endpoint pin
set rows [dict create]
dict for {endpoint class} $endpoints {
  set chain [dict get $chains $endpoint]
  set path [dict get $paths $endpoint]
  set figures [path_figures $path $chain]
  set launch_leaf [leaf_net [dict get $figures launch_pin]]
  set capture_leaf [leaf_net [dict get $figures capture_pin]]
  if {[dict get $path start_port] || [string first / $endpoint] < 0} {
    set same port
  } elseif {$launch_leaf eq $capture_leaf} {
    set same same
  } else {
    set same different
  }
  set ss_path [dict get $ss_paths $endpoint]
  set ss_figures [path_figures $ss_path $chain]
  dict set rows $endpoint [dict merge $figures [dict create class $class chain $chain slack [dict get $path slack] \
    uncertainty [dict get $path uncertainty] check [dict get $path check] start [dict get $path start] \
    launch_leaf $launch_leaf capture_leaf $capture_leaf same $same slack_ss [dict get $ss_path slack] \
    ss_delays [dict get $ss_figures delays] capture_latency_ss [dict get $ss_figures capture_latency]]]
}
puts "hold_causes: [dict size $rows] rows, [elapsed] s"

# Show one path with the hold buffers on it
proc show_buffers {label report} {
  set paths [read_paths $report]
  if {[dict size $paths] != 1} { fail "expected one path in $report, found [dict size $paths]" }
  set path [lindex [dict values $paths] 0]
  puts [format "hold_causes: %s from %s, slack %.2f ps" $label [dict get $path start] [dict get $path slack]]
  set chain {}
  set total 0.0
  foreach point [dict get $path data] {
    lassign $point pin cell delay
    if {![regexp {^(hold[0-9]+)/Y$} $pin -> buffer]} continue
    lappend chain $buffer
    set total [expr {$total + $delay}]
    puts [format "hold_causes:   %-10s %-20s %7.2f ps" $buffer $cell $delay]
  }
  puts [format "hold_causes:   %d hold buffers, %.2f ps" [llength $chain] $total]
  return [path_figures $path $chain]
}

# Report the path of ldret_in[262] at both corners
set ldret_pin [get_full_name [get_pins -of_objects [get_cells {u_ldret.north\[262\]*}] -filter "name == D"]]
set worst_setup [lindex [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack] 0]
puts [format "hold_causes: worst setup path at SS ends at %s, slack %.2f ps" \
  [get_full_name [get_property $worst_setup endpoint]] [get_property $worst_setup slack]]
set ldret_setup $report_stem.ldret_262_ss_setup.rpt
set ldret_hold $report_stem.ldret_262_ff_hold.rpt
report_checks -path_delay max -corner ss -through [get_ports {ldret_in[262]}] -to [get_pins $ldret_pin] \
  -format full_clock_expanded -digits 2 > $ldret_setup
report_checks -path_delay min -corner ff -through [get_ports {ldret_in[262]}] -to [get_pins $ldret_pin] \
  -format full_clock_expanded -digits 2 > $ldret_hold
show_buffers "ldret_in\[262\] setup at SS" $ldret_setup
set figures [show_buffers "ldret_in\[262\] hold at FF" $ldret_hold]
puts [format "hold_causes:   hold at FF: skew %.2f, OCV %.2f, CRPR not credited %.2f, data without buffers %.2f ps" \
  [dict get $figures skew] [dict get $figures ocv] [dict get $figures crpr_missing] [dict get $figures data]]

# Name a register group by its pin, with the bit indices taken out
proc register_group {pin} {
  regsub -all {\[[0-9]+\]} $pin {[*]} name
  regsub {\$[^/]*} $name {} name
  return $name
}

# Count the buffers of a chain whose delays fit into a budget
proc removable {delays budget} {
  set count 0
  set sum 0.0
  foreach delay [lsort -real $delays] {
    set sum [expr {$sum + $delay}]
    if {$sum > $budget} break
    incr count
  }
  return $count
}

# Estimate what clocking a register group early saves and costs
proc early_clock {label pattern} {
  global rows hold_target report_stem
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {[get_property $cell is_sequential]} { lappend cells $cell }
  }
  if {![llength $cells]} { fail "$label: no register matches $pattern" }
  set names [lmap cell $cells { get_full_name $cell }]
  set members [dict create]
  foreach name $names { dict set members $name 1 }

  # Find the rows in front of the group's pins
  set group_rows {}
  foreach endpoint [dict keys $rows] {
    set slash [string last / $endpoint]
    if {$slash > 0 && [dict exists $members [string range $endpoint 0 $slash-1]]} { lappend group_rows $endpoint }
  }
  set buffers {}
  foreach pin {D SI} {
    set count 0
    set pin_buffers {}
    set worst ""
    foreach endpoint $group_rows {
      if {![string match */$pin $endpoint]} continue
      incr count
      lappend pin_buffers {*}[dict get $rows $endpoint chain]
      set slack [dict get $rows $endpoint slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set pin_buffers [lsort -unique $pin_buffers]
    lappend buffers {*}$pin_buffers
    puts [format "hold_causes: %s: %d registers, %d %s pins with %d hold buffers in front, worst FF hold slack %s ps" \
      $label [llength $cells] $count $pin [llength $pin_buffers] [expr {$worst eq "" ? "-" : [format %.2f $worst]}]]
  }
  set buffers [lsort -unique $buffers]

  # Collect the paths that the group launches, inside and outside it
  set launched [dict create]
  set inside [dict create]
  foreach corner {ff ss} {
    foreach path [find_timing_paths -path_delay min -corner $corner -from $cells -endpoint_path_count 1 -group_path_count 1000000] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set slash [string last / $pin]
      if {$slash > 0 && [dict exists $members [string range $pin 0 $slash-1]]} {
        if {$corner eq "ff"} { dict set inside $pin $slack }
        continue
      }
      if {![dict exists $launched $pin $corner] || [dict get $launched $pin $corner] > $slack} { dict set launched $pin $corner $slack }
    }
  }
  if {![dict size $launched]} { fail "$label: the group launches no hold path" }
  set worst_ff ""
  set worst_pin ""
  set worst_data ""
  set worst_ss ""
  set destinations [dict create]
  dict for {pin slacks} $launched {
    if {![dict exists $slacks ff]} { fail "$label: no FF hold path to $pin" }
    set slack [dict get $slacks ff]
    if {$worst_ff eq "" || $slack < $worst_ff} {
      set worst_ff $slack
      set worst_pin $pin
    }
    if {![string match */SI $pin] && ($worst_data eq "" || $slack < $worst_data)} { set worst_data $slack }
    if {[dict exists $slacks ss] && ($worst_ss eq "" || [dict get $slacks ss] < $worst_ss)} { set worst_ss [dict get $slacks ss] }
    set group [register_group $pin]
    dict incr destinations "$group count"
    if {![dict exists $destinations "$group worst"] || [dict get $destinations "$group worst"] > $slack} {
      dict set destinations "$group worst" $slack
    }
  }
  puts [format "hold_causes: %s: launches %d endpoints outside the group (and %d inside), worst hold slack %.2f ps at FF, %s ps at SS" \
    $label [dict size $launched] [dict size $inside] $worst_ff [expr {$worst_ss eq "" ? "-" : [format %.2f $worst_ss]}]]
  set ranked {}
  dict for {key value} $destinations {
    lassign $key group field
    if {$field eq "count"} { lappend ranked [list $group $value [dict get $destinations "$group worst"]] }
  }
  foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 7] {
    puts [format "hold_causes: %s:   to %-40s %5d endpoints, worst %.2f ps" $label {*}$entry]
  }
  set lead [expr {max(0.0, floor(10 * ($worst_ff - $hold_target)) / 10)}]
  puts [format "hold_causes: %s: worst launched path ends at %s" $label $worst_pin]
  puts [format "hold_causes: %s: can be clocked %.1f ps early at FF before a launched path drops below %.0f ps" \
    $label $lead $hold_target]
  set data_lead $lead
  if {$worst_data ne ""} {
    set data_lead [expr {max(0.0, floor(10 * ($worst_data - $hold_target)) / 10)}]
    puts [format "hold_causes: %s: %.1f ps early if the launched scan paths are mended apart (worst other path %.2f ps)" \
      $label $data_lead $worst_data]
  }

  # Time the group's own endpoints at SS for the setup side
  set group_pins [lmap endpoint $group_rows { get_pins $endpoint }]
  set ss_setup $report_stem.[string map {* "" . _} $pattern]_ss_setup.rpt
  set inside_ff [dict create]
  set setup_paths {}
  if {[llength $group_pins]} {
    report_checks -path_delay max -corner ss -to $group_pins -endpoint_path_count 1 -group_path_count 1000000 \
      -format full_clock_expanded -digits 3 > $ss_setup
    set setup_paths [read_paths $ss_setup]
    foreach path [find_timing_paths -path_delay min -corner ff -from $cells -to $group_pins -endpoint_path_count 1 -group_path_count 1000000] {
      dict set inside_ff [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  set ff_latency 0.0
  set ss_latency 0.0
  foreach endpoint $group_rows {
    if {![dict exists $setup_paths $endpoint]} { fail "$label: no setup path at SS to $endpoint" }
    dict set rows $endpoint ss_setup [dict get $setup_paths $endpoint slack]
    dict set rows $endpoint setup_delays [dict get [path_figures [dict get $setup_paths $endpoint] [dict get $rows $endpoint chain]] delays]
    set ff_latency [expr {$ff_latency + [dict get $rows $endpoint capture_latency]}]
    set ss_latency [expr {$ss_latency + [dict get $rows $endpoint capture_latency_ss]}]
  }
  set ratio [expr {[llength $group_rows] ? $ss_latency / $ff_latency : 1.0}]
  puts [format "hold_causes: %s: SS clock latency is %.2f times the FF latency at the group's pins" $label $ratio]

  # Take the setup slack at SS of the group's pins without hold buffers
  set other_pins {}
  foreach pin [concat [get_pins -of_objects $cells -filter "name == D"] [get_pins -of_objects $cells -filter "name == SI"]] {
    if {[get_full_name $pin] ni $group_rows} { lappend other_pins $pin }
  }
  set other_setup {}
  if {[llength $other_pins]} {
    foreach path [find_timing_paths -path_delay max -corner ss -to $other_pins -endpoint_path_count 1 -group_path_count 1000000] {
      lappend other_setup [get_property $path slack]
    }
  }
  set other_worst [expr {[llength $other_setup] ? [tcl::mathfunc::min {*}$other_setup] : ""}]
  if {$worst_ss ne ""} {
    puts [format "hold_causes: %s: at SS the launched paths keep %.0f ps down to a lead of %.1f ps (FF ps)" \
      $label $hold_target [expr {max(0.0, ($worst_ss - $hold_target) / $ratio)}]]
  }

  # Sweep the lead
  set buffer_delay [median_delay BUFx2_ASAP7_75t_R]
  puts [format "hold_causes: %s: %6s %8s %8s %10s %10s %12s %12s" $label lead_ps saved added "ff_hold" "ss_hold" "ss_setup_in" "ss_setup_was"]
  foreach lead_step [lsort -real -unique [list 0 10 20 30 40 50 60 80 100 [format %.1f $lead] [format %.1f $data_lead]]] {
    set saved 0
    set worst_hold ""
    set worst_ss_hold ""
    set worst_setup ""
    set worst_setup_was ""
    foreach endpoint $group_rows {
      set row [dict get $rows $endpoint]
      set start [dict get $row start]
      set gain [expr {[dict exists $members $start] ? 0.0 : $lead_step}]
      set limit [expr {[dict get $row slack] + $gain}]
      if {[dict exists $inside_ff $endpoint]} { set limit [expr {min($limit, [dict get $inside_ff $endpoint])}] }
      set ff_delays [dict get $row delays]
      set ss_delays [dict get $row ss_delays]
      set count [removable [dict values $ff_delays] [expr {$limit - $hold_target}]]
      # Give back buffers while the SS hold slack would drop below the target
      while {1} {
        set order [lsort -real -stride 2 -index 1 $ff_delays]
        set removed [lrange $order 0 [expr {2 * $count - 1}]]
        set ff_sum 0.0
        set ss_sum 0.0
        set setup_sum 0.0
        foreach {buffer delay} $removed {
          set ff_sum [expr {$ff_sum + $delay}]
          set ss_sum [expr {$ss_sum + [dict get $ss_delays $buffer]}]
          set setup_sum [expr {$setup_sum + [dict get $row setup_delays $buffer]}]
        }
        set ss_hold [expr {[dict get $row slack_ss] + $gain * $ratio - $ss_sum}]
        if {$ss_hold >= $hold_target || $count == 0} break
        incr count -1
      }
      incr saved $count
      set ff_hold [expr {$limit - $ff_sum}]
      set setup_now [dict get $row ss_setup]
      set setup_after [expr {$setup_now - $lead_step * $ratio + $setup_sum}]
      if {$worst_hold eq "" || $ff_hold < $worst_hold} { set worst_hold $ff_hold }
      if {$worst_ss_hold eq "" || $ss_hold < $worst_ss_hold} { set worst_ss_hold $ss_hold }
      if {$worst_setup eq "" || $setup_after < $worst_setup} { set worst_setup $setup_after }
      if {$worst_setup_was eq "" || $setup_now < $worst_setup_was} { set worst_setup_was $setup_now }
    }
    set added 0
    dict for {pin slacks} $launched {
      set slack [dict get $slacks ff]
      set short [expr {max(0.0, $hold_target - ($slack - $lead_step))}]
      set short_now [expr {max(0.0, $hold_target - $slack)}]
      incr added [expr {int(ceil($short / $buffer_delay)) - int(ceil($short_now / $buffer_delay))}]
    }
    if {$other_worst ne ""} {
      set shifted [expr {$other_worst - $lead_step * $ratio}]
      if {$worst_setup eq "" || $shifted < $worst_setup} { set worst_setup $shifted }
      if {$worst_setup_was eq "" || $other_worst < $worst_setup_was} { set worst_setup_was $other_worst }
    }
    set show [lmap value [list $worst_hold $worst_ss_hold $worst_setup $worst_setup_was] {
      expr {$value eq "" ? "-" : [format %.2f $value]}
    }]
    puts [format "hold_causes: %s: %6.1f %8d %8d %10s %10s %12s %12s" $label $lead_step $saved $added {*}$show]
  }
  puts [format "hold_causes: %s: %d hold buffers in front of the group, added buffers counted at %.2f ps each" \
    $label [llength $buffers] $buffer_delay]
}

# Take the median FF delay of the hold buffers of one master
proc median_delay {master} {
  global rows block
  set delays {}
  dict for {endpoint row} $rows {
    dict for {buffer delay} [dict get $row delays] {
      if {[[[$block findInst $buffer] getMaster] getName] eq $master} { lappend delays $delay }
    }
  }
  if {![llength $delays]} { fail "no $master hold buffer on a reported path" }
  set delays [lsort -real $delays]
  return [lindex $delays [expr {[llength $delays] / 2}]]
}

early_clock "north stage" {u_ldret.north*}
early_clock "fill input" {u_miss.in_data*}
puts "hold_causes: early-clock estimates done, [elapsed] s"

# Time the same endpoints without derates, to check the OCV estimate
unset_timing_derate
set nominal [time_endpoints ff $report_stem.ff_hold_nominal.rpt]
set matched 0
dict for {endpoint row} $rows {
  set figures [path_figures [dict get $nominal $endpoint] [dict get $row chain]]
  set value -
  if {[dict get $figures launch_pin] eq [dict get $row launch_pin]} {
    set value [format %.2f [expr {[dict get $row skew] + [dict get $row crpr] - [dict get $figures skew] - [dict get $figures crpr]}]]
    incr matched
  }
  dict set rows $endpoint ocv_nominal $value
}
puts "hold_causes: OCV read against a timing without derates for $matched of [dict size $rows] endpoints"

# Write the table
set table [open $table_file w]
puts $table [join {endpoint class buffers masters launch_pin same_leaf skew_ps ocv_ps slack_ps buffer_delay_ps
  startpoint capture_pin launch_leaf capture_leaf crpr_ps crpr_missing_ps uncertainty_ps hold_time_ps
  data_ps path_hold_ps excess_ps slack_ss_ps ocv_nominal_ps buffer_delays buffer_delays_ss} \t]
dict for {endpoint row} $rows {
  set counts [dict create]
  foreach buffer [dict get $row chain] { dict incr counts [[[$block findInst $buffer] getMaster] getName] }
  set slack [dict get $row slack]
  set own [dict get $row own]
  set fields [list $endpoint [dict get $row class] [llength [dict get $row chain]] \
    [join [lmap {master count} $counts { list $master:$count }] ,] [dict get $row launch_pin] [dict get $row same]]
  foreach value [list [dict get $row skew] [dict get $row ocv] $slack $own] { lappend fields [format %.2f $value] }
  lappend fields [dict get $row start] [dict get $row capture_pin] [dict get $row launch_leaf] [dict get $row capture_leaf]
  foreach value [list [dict get $row crpr] [dict get $row crpr_missing] [dict get $row uncertainty] [dict get $row check] \
      [dict get $row data] [dict get $row all] [expr {min(max($slack, 0.0), $own)}] [dict get $row slack_ss]] {
    lappend fields [format %.2f $value]
  }
  lappend fields [dict get $row ocv_nominal]
  lappend fields [join [lmap {buffer delay} [dict get $row delays] {
    list $buffer:[[[$block findInst $buffer] getMaster] getName]:$delay
  }] ,]
  lappend fields [join [lmap {buffer delay} [dict get $row ss_delays] { list $buffer:$delay }] ,]
  puts $table [join $fields \t]
}
close $table
puts "hold_causes: table written to $table_file, [elapsed] s"
