# Layout picture for the README and run records

# Check the settings
foreach name {PICTURE_ODB PICTURE_PNG PICTURE_WIDTH} {
  if {![info exists ::env($name)]} {
    puts "layout_picture: $name is not set"
    exit 1
  }
}
set odb_file $::env(PICTURE_ODB)
set png_file $::env(PICTURE_PNG)
set width $::env(PICTURE_WIDTH)
set mode plain
if {[info exists ::env(PICTURE_MODE)]} {
  set mode $::env(PICTURE_MODE)
}
if {$mode ni {plain floorplan congestion}} {
  puts "layout_picture: PICTURE_MODE $mode is not plain, floorplan or congestion"
  exit 1
}
if {![file exists $odb_file]} {
  puts "layout_picture: $odb_file is missing"
  exit 1
}

# Show instance outlines only
proc show_instances {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
}

# Colour the hub, repeaters and clock over the banks
proc draw_floorplan {png_file width} {
  show_instances

  # Fill the banks with their M1 obstruction
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Layers/M1" visible true

  # Mark the hub units
  select -type Inst -name "u_ingress/*" -highlight 0
  select -type Inst -name "u_csr/*" -highlight 1
  select -type Inst -name "u_egress/*" -highlight 2

  # Mark the bus repeaters
  foreach pattern {bus_* wire* repeater*} {
    select -type Inst -name $pattern -highlight 3
  }

  # Mark the clock cells and trees
  # Only the clknet_clock_* trees are drawn because the local hub trees would paint over the whole hub.
  select -type Inst -name "clock_*" -highlight 4
  select -type Inst -name "clkbuf_*" -highlight 4
  select -type Net -name "clknet_clock_*" -highlight 4

  save_image -width $width $png_file
}

# Draw the gcells that overflow after global route
# The map comes from the gcell usage that global_route keeps in the database, and read_guides clears it.
proc draw_congestion {png_file width} {
  show_instances

  # Set the scale
  # The scale starts at 101 percent because many gcells over the banks are full at exactly 100 percent and would cover them.
  # DisplayMax goes first because DisplayMin is clamped to the current maximum.
  gui::set_heatmap Routing DisplayMax 111
  gui::set_heatmap Routing DisplayMin 101
  gui::set_heatmap Routing ShowMin 0
  gui::set_heatmap Routing Alpha 255
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild

  # Count the overflowing gcells
  # Dumping the map also fills it, so it is not drawn empty.
  set dump [file tempfile dump_file heatmap.csv]
  close $dump
  if {[catch {gui::dump_heatmap Routing $dump_file}]} {
    file delete $dump_file
    error "layout_picture: the database holds no global route congestion"
  }
  set dump [open $dump_file]
  gets $dump
  set gcells 0
  set hot 0
  while {[gets $dump line] >= 0} {
    incr gcells
    if {[lindex [split $line ,] 4] >= 101} {
      incr hot
    }
  }
  close $dump
  file delete $dump_file
  if {$gcells == 0} {
    error "layout_picture: the database holds no global route congestion"
  }
  puts "layout_picture: $hot of $gcells gcells above 101 percent"

  # Leave room for the legend right of the die
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  set die [[ord::get_db_block] getDieArea]
  set x0 [ord::dbu_to_microns [$die xMin]]
  set y0 [ord::dbu_to_microns [$die yMin]]
  set x1 [ord::dbu_to_microns [$die xMax]]
  set y1 [ord::dbu_to_microns [$die yMax]]
  set margin [expr {0.01 * ($x1 - $x0)}]
  set legend [expr {0.16 * ($x1 - $x0)}]
  set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $legend}] [expr {$y1 + $margin}]]
  save_image -area $area -width $width $png_file
}

# Read the database and drop the old picture
read_db $odb_file
file delete -force $png_file

# Draw the picture
# Display controls and heat maps need the GUI, and gui::show runs the script once its window exists.
puts "layout_picture: drawing $odb_file in $mode mode"
if {$mode eq "plain"} {
  save_image -width $width $png_file
} else {
  gui::show [list draw_$mode $png_file $width] false
}

# Check the image
# save_image only warns when it cannot write the file.
if {![file exists $png_file] || [file size $png_file] == 0} {
  puts "layout_picture: $png_file was not written"
  exit 1
}
puts "layout_picture: wrote $png_file"
