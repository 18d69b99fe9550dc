# Lane after detailed routing

# Remove the V1 blockages of the rail vias
# They overlap the supply cuts, and the layout must leave routing without them.
set block [ord::get_db_block]
set count 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "V1"} {
    odb::dbObstruction_destroy $obstruction
    incr count
  }
}
puts "route: removed $count V1 blockages"
