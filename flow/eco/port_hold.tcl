# Hold repair of the input ports' paths
#
# The port budgets are set against the mean clock arrival at the port
# registers, so a port register's hold check at the fast corner carries
# the on-chip variation of both clock paths, about 1 ns each on the top,
# and its skew from the mean. repair_timing -hold leaves such endpoints
# (RSZ-0064) although their setup slack at the slow corner is positive:
# on S19R it stopped at u_egress/fwd_credit_in with 78 ps of setup slack
# left, and with -allow_setup_violations it overshot, to -50.7 ps of setup
# on the same path. This step adds one delay cell at a time on the port's
# own branch (the load pin that follows the first cell output on the
# path), trying the largest cell first, and keeps a cell only where the
# endpoint's hold slack rises and the setup slack through the new cell
# stays at or above the floor.

# Is the path's startpoint a top-level input port?
proc port_hold_start_port {path} {
  set start [get_property $path startpoint]
  return [expr {[$start is_top_level_port] && [get_property $start direction] in {input bidirect}}]
}

# The load pin on the port's own branch: the pin that follows the first
# cell output on the path, or "" where the path has none
proc port_hold_branch {path} {
  set seen_output 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    if {$seen_output} {
      return $pin
    }
    if {[get_property $pin direction] eq "output"} {
      set seen_output 1
    }
  }
  return ""
}

proc port_hold_endpoint_slack {endpoint kind} {
  set slack [get_property $endpoint [expr {$kind eq "hold" ? "slack_min" : "slack_max"}]]
  if {![string is double -strict $slack]} {
    error "port_hold: unparsed $kind slack $slack at [get_full_name $endpoint]"
  }
  return $slack
}

# Add delay cells on the port branches of the endpoints whose hold slack
# is under target ps, keeping setup at floor ps or more. Returns the
# number of cells kept; each endpoint left under the target is recorded.
proc repair_port_hold {target floor cells passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kept 0
  set left [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # The endpoints are listed by name first, since a path found before an
    # edit of the netlist is not valid after it
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
      if {[port_hold_start_port $path]} {
        lappend endpoints [get_full_name [get_property $path endpoint]]
      }
    }
    set tried 0
    set progress 0
    foreach name $endpoints {
      if {[dict exists $left $name]} continue
      set endpoint [get_pins $name]
      set path [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path] != 1 || [get_property $path slack] >= $target || ![port_hold_start_port $path]} continue
      set load [port_hold_branch $path]
      if {$load eq ""} {
        dict set left $name "no cell output on the path"
        continue
      }
      set load_name [get_full_name $load]
      incr tried
      set hold [port_hold_endpoint_slack $endpoint hold]
      set iterm [$block findITerm $load_name]
      if {$iterm eq "NULL"} {
        error "port_hold: no database pin for $load_name"
      }
      lassign [[$iterm getInst] getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set done 0
      foreach cell $cells {
        # With one load pin insert_buffer takes no -net (RSZ-0069). The new
        # cell is named in the load's module, so it is found as the driver
        # of the load pin's net.
        insert_buffer -buffer_cell $cell -load_pins [list [get_pins $load_name]] -location $location \
          -buffer_name port_hold_[incr ::port_hold_count]
        set driver [[$iterm getNet] getFirstOutput]
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
          error "port_hold: insert_buffer put no $cell before $load_name"
        }
        set buffer_name [$inst getName]
        set new_hold [port_hold_endpoint_slack $endpoint hold]
        set setup [get_property [get_pins $buffer_name/[[$driver getMTerm] getName]] slack_max]
        if {$new_hold > $hold && [string is double -strict $setup] && $setup >= $floor} {
          incr kept
          set done 1
          record [format "port hold: %s %s on %s, hold %.1f to %.1f ps, setup %.1f ps" \
            $buffer_name $cell $load_name $hold $new_hold $setup]
          break
        }
        remove_buffers [get_cells $buffer_name]
      }
      if {$done} {
        incr progress
      } else {
        dict set left $name [format "hold %.1f ps, no cell keeps setup at %s ps" $hold $floor]
      }
    }
    record "port hold: pass $pass, $tried endpoints tried, $progress cells kept"
    if {$progress == 0} break
  }
  dict for {name reason} $left {
    record "port hold: $name left, $reason"
  }
  return $kept
}
