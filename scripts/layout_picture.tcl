# Layout picture for the README and run records

# Read the database named by PICTURE_ODB and write PICTURE_PNG
foreach name {PICTURE_ODB PICTURE_PNG PICTURE_WIDTH} {
  if {![info exists ::env($name)]} {
    puts "layout_picture: $name is not set"
    exit 1
  }
}
if {![file exists $::env(PICTURE_ODB)]} {
  puts "layout_picture: $::env(PICTURE_ODB) is missing"
  exit 1
}
read_db $::env(PICTURE_ODB)

# Draw the placed layout
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "layout_picture: wrote $::env(PICTURE_PNG)"
