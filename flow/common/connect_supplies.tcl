# Supply connection

# ORFS joins cells to the supplies only in its final report, so the buffers
# that placement and repair add would sit on no supply net until then.
global_connect
puts "connect_supplies.tcl: supply pins joined by [llength [[ord::get_db_block] getGlobalConnects]] rules"
