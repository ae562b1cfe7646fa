# Congestion by net class

# Reads a routed database and the global router's congestion report, and
# sums each congested gcell edge's nets by class, by region along the strip
# and by direction. A net is traced back through buffers and inverters to
# its origin and forward to its ends, so that every repeater of a bus counts
# with the bus.
foreach name {CLASSES_ODB CLASSES_REPORT} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "congestion_classes: FAIL $name is not set or not readable"
    exit 1
  }
}
read_db $::env(CLASSES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Origin of a net: a port, a bank pin or a logic cell's output
proc origin {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "dir_bank"} {
      return "bank:[[$driver getMTerm] getName]"
    }
    if {![is_repeater $inst]} {
      return "cell:[$inst getName]"
    }
    set input NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set input $term
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

# Ends of a net: bank input pins and ports reached through repeaters
proc reaches_bank {net depth} {
  if {$depth > 64} {
    return ""
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "dir_bank"} {
      return [[$term getMTerm] getName]
    }
    if {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [reaches_bank $output [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc net_class {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\/ /} $name]]
  }
  if {$net eq "NULL"} {
    return unknown
  }
  if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
    return clock
  }
  set from [origin $net]
  if {[string match bank:* $from]} {
    return "bank output"
  }
  if {[string match port:llc_* $from]} {
    return "LLC link"
  }
  set to [reaches_bank $net 0]
  if {[regexp {^req_} $to]} {
    return "request broadcast"
  }
  if {$to ne ""} {
    return "other bank input"
  }
  foreach term [$net getBTerms] {
    if {[string match llc_* [$term getName]]} {
      return "LLC link"
    }
  }
  if {[string match port:* $from]} {
    return "other port"
  }
  return "hub and top logic"
}

# Read the report's violations
set file [open $::env(CLASSES_REPORT)]
set text [read $file]
close $file
set edges 0
set classes [dict create]
set regions [dict create]
set cache [dict create]
set region_width [expr {100.0}]
foreach {all kind sources overflow x0 y0 x1 y1} [regexp -all -inline \
    {violation type: (\w+) congestion\s+srcs: ([^\n]*)\n\s+comment: capacity:\d+ usage:\d+ overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  incr edges
  set region [expr {int(floor(($x0 + $x1) / 2.0 / $region_width)) * int($region_width)}]
  dict incr regions "$kind $region" $overflow
  set names {}
  foreach source [split $sources " "] {
    if {[regexp {^net:(.*)$} $source -> name]} {
      lappend names $name
    }
  }
  foreach name $names {
    if {![dict exists $cache $name]} {
      dict set cache $name [net_class $name]
    }
    dict incr classes [dict get $cache $name] 1
  }
}
set counted [regexp -all {violation type:} $text]
if {$counted != $edges} {
  puts "congestion_classes: FAIL read $edges of $counted violations"
  exit 1
}
puts "congestion_classes: $edges congested gcell edges"
foreach class [lsort [dict keys $classes]] {
  puts [format "congestion_classes: %-20s %6d net crossings" $class [dict get $classes $class]]
}
foreach key [lsort -dictionary [dict keys $regions]] {
  lassign $key kind region
  puts [format "congestion_classes: %-10s x %4d to %4d um, overflow %d" $kind $region \
    [expr {$region + int($region_width)}] [dict get $regions $key]]
}
