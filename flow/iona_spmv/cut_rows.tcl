# Rows of the top logic strip

set block [ord::get_db_block]

# Remove the rows beside the partitions, so that the channels stay plain
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iona_lane"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $strip_bottom} {
    odb::dbRow_destroy $row
  }
}

# Cut the rows around the SRAMs, with room below them for their pins
cut_rows -halo_width_x 10 -halo_width_y 20
