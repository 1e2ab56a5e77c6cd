# Global routing preparation

# Refuse to route without the blockages of the reserved M7 tracks
set block [ord::get_db_block]
set blocked 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    incr blocked
  }
}
if {$blocked == 0} {
  utl::error FLW 781 "the reserved M7 tracks are not blocked"
}
puts "Route: $blocked reserved M7 tracks blocked"
