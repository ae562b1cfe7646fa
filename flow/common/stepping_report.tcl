# B0 stepping report

# Print one line of progress
proc record {text} {
  puts "stepping_report: $text"
  flush stdout
}

# Read a setting, or its default where it has one
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    error "stepping_report: the setting $name is missing"
  }
  return $default
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Find the inputs
set odb_file [setting STEPPING_ODB $::env(RESULTS_DIR)/6_final.odb]
set spef_file [setting STEPPING_SPEF [file join [file dirname $odb_file] 6_final.spef]]
set sdc_file [setting STEPPING_SDC constraints/$::env(DESIGN_NAME)/func.sdc]
set report_file [setting STEPPING_REPORT]
set budget [setting STEPPING_BUDGET]
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    error "stepping_report: cannot read $file"
  }
}
record "database $odb_file"
record "parasitics $spef_file"
record "constraints $sdc_file"
set start [clock seconds]

# Read both corners and the routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "stepping_report: $odb_file holds no placed design"
}
foreach corner {slow fast} {
  if {[sta::find_scene $corner] eq "NULL"} {
    error "stepping_report: the flow defines no $corner corner"
  }
}

# Read the parasitics into each corner
# Read once without a corner, the routed bank's fast-corner hold came out
# 6.3 ps low, so the file is read once for every corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}

# Find a pin's net, for a port's pin as well
proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

# Check that every driver with a load is annotated
# Drivers with floating outputs, such as the clock tree's dummy loads, have
# no parasitics and are the only ones allowed to stay unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    if {$count > 0} {
      error "stepping_report: $count drivers are only partly annotated by $spef_file"
    }
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set net [pin_net $pin]
    if {$net ne "NULL" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]] > 0} {
      error "stepping_report: the net of $name has loads and no parasitics in $spef_file"
    }
    incr unannotated
  } else {
    error "stepping_report: unparsed line of the annotation report: $line"
  }
}
if {$section ne "partial"} {
  error "stepping_report: the annotation report is incomplete"
}
record "parasitics annotated, $unannotated floating drivers without ([expr {[clock seconds] - $start}] s)"

# Time the routed clock tree with the B0 figures
set ::env(REPAIR_STEPPING) B0
set ::clock_tree_built 1
read_sdc $sdc_file
if {[llength [all_clocks]] == 0} {
  error "stepping_report: $sdc_file defines no clock"
}
set_propagated_clock [all_clocks]
foreach name {stepping data_transition clock_transition hold_uncertainty} {
  if {![info exists ::$name]} {
    error "stepping_report: the constraints set no $name"
  }
}
if {$::stepping ne "B0"} {
  error "stepping_report: the constraints took the $::stepping figures"
}
set limits [dict create data $::data_transition clock $::clock_transition]
record "B0 figures: data transition $::data_transition ps, clock transition $::clock_transition ps, hold uncertainty $::hold_uncertainty ps"

# Report slow-corner setup
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set wns [sta::worst_slack_scene $slow max]
set tns [sta::total_negative_slack_scene_cmd $slow max]
if {abs([sta::time_sta_ui $wns]) > 1e6} {
  error "stepping_report: no constrained path at the slow corner"
}
record "setup at slow: WNS [ps $wns] ps, TNS [ps $tns] ps ([expr {[clock seconds] - $start}] s)"

# Find the instance or input port that drives a pin's net
proc net_driver {pin} {
  set net [pin_net $pin]
  if {$net ne "NULL"} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] == 1 && [llength $port] == 0} {
      return [get_full_name [get_cells -of_objects $driver]]
    }
    if {[llength $driver] == 0 && [llength $port] == 1} {
      return "port [get_full_name $port]"
    }
  }
  error "stepping_report: no single driver found for [get_full_name $pin]"
}

# Read the slow-corner transition of every leaf pin and port
# OpenSTA applies the design's limit at clock pins and leaves out the
# -clock_path one, so both limits are checked here, on each pin's worse edge.
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical]} {
    lappend pins $pin
  }
}
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
set over [dict create data {} clock {}]
set worst [dict create data {0 {}} clock {0 {}}]
set checked [dict create data 0 clock 0]
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} continue
  set slew 0.0
  foreach edge {rise fall} {
    set text [$vertex slew_scenes_string $edge [list $slow] max 0 3]
    if {![string is double -strict $text]} {
      error "stepping_report: unparsed slew $text at [get_full_name $pin]"
    }
    set slew [expr {max($slew, $text)}]
  }
  set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
  dict incr checked $kind
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  if {$slew > [dict get $limits $kind]} {
    dict lappend over $kind [list $pin $slew]
  }
}
if {[dict get $checked clock] == 0} {
  error "stepping_report: no pin of a clock tree found"
}
if {[dict get $checked data] == 0} {
  error "stepping_report: no data pin found"
}

# Collect the drivers of the nets over each limit
# A net that an input port drives counts as one change, a buffer at the
# port, because the driver itself lies outside the block.
set drivers {}
foreach kind {data clock} {
  set kind_drivers {}
  foreach entry [lsort -real -decreasing -index 1 [dict get $over $kind]] {
    lassign $entry pin slew
    set driver [net_driver $pin]
    dict set kind_drivers $driver 1
    dict set drivers $driver 1
    record "$kind pin [get_full_name $pin] [format %.1f $slew] ps, driver $driver"
  }
  dict set driver_counts $kind [dict size $kind_drivers]
  lassign [dict get $worst $kind] slew name
  record "$kind transition at slow: [llength [dict get $over $kind]] of [dict get $checked $kind] pins over [dict get $limits $kind] ps, worst [format %.1f $slew] ps ($name), [dict size $kind_drivers] drivers"
}

# List the fast-corner hold violations, one endpoint each
set hold_worst [sta::worst_slack_scene $fast min]
if {abs([sta::time_sta_ui $hold_worst]) > 1e6} {
  error "stepping_report: no constrained path at the fast corner"
}
set hold_endpoints {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count $sta::group_path_count_max \
    -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  if {$slack < 0} {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $hold_endpoints $endpoint]} {
      dict set hold_endpoints $endpoint $slack
      record "hold endpoint $endpoint [format %.1f $slack] ps"
    }
  }
}
record "hold at fast: [dict size $hold_endpoints] endpoints below zero, worst [ps $hold_worst] ps ([expr {[clock seconds] - $start}] s)"

# Count the standard cells, leaving out fill, taps and macros
set counts [dict create standard 0 fill 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  } elseif {[$master isFiller]} {
    dict incr counts fill
  } else {
    dict incr counts standard
  }
}
set cells [dict get $counts standard]
if {$cells == 0} {
  error "stepping_report: $odb_file holds no standard cell"
}
record "instances: $cells standard cells, [dict get $counts fill] fill, [dict get $counts taps] taps, [dict get $counts macros] macros"

# Weigh the changed cells against the budget
set changed [expr {[dict size $drivers] + [dict size $hold_endpoints]}]
set share [expr {100.0 * $changed / $cells}]
set verdict [expr {$share > $budget ? "OVER" : "WITHIN"}]

# Write the report
set lines [list \
  "B0 stepping report of $::env(DESIGN_NAME)" \
  "database           $odb_file" \
  "parasitics         $spef_file, read at each corner" \
  "constraints        $sdc_file with REPAIR_STEPPING=B0, propagated clocks" \
  "B0 figures         data transition $::data_transition ps, clock transition $::clock_transition ps, hold uncertainty $::hold_uncertainty ps"]
foreach kind {data clock} {
  lassign [dict get $worst $kind] slew name
  lappend lines [format "%-18s %d pins over %s ps at slow, worst %.1f ps (%s), %d drivers" "$kind transition" \
    [llength [dict get $over $kind]] [dict get $limits $kind] $slew $name \
    [dict get $driver_counts $kind]]
}
lappend lines \
  "hold               [dict size $hold_endpoints] endpoints below zero at fast, worst [ps $hold_worst] ps" \
  "setup              WNS [ps $wns] ps, TNS [ps $tns] ps at slow" \
  "changed cells      [dict size $drivers] distinct drivers + [dict size $hold_endpoints] hold endpoints = $changed" \
  "cells              $cells standard cells (fill, taps and macros left out)" \
  [format "share              %.2f%% of the cells against the %s%% budget: %s" $share $budget $verdict]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
record "wrote $report_file ([expr {[clock seconds] - $start}] s)"

if {$verdict eq "OVER"} {
  record "FAIL, $changed changed cells are [format %.2f $share]% of $cells, over the $budget% budget"
  exit 1
}
record "PASS, $changed changed cells are [format %.2f $share]% of $cells, within the $budget% budget"
