# after the partition's global placement: the partial placement blockage over the lane channel
# (flow/scripts/grain_regions.tcl) has done its work, and it goes before legalization, since the
# legalizer does not take a blockage with a density limit (a trial on run 032's pin placement
# failed the row check at the end caps beside it); then the scan chains are stitched
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    set box [$blockage getBBox]
    puts "grain_place_post: density blockage of [format %.0f [$blockage getMaxDensity]]% removed after global placement,\
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
    odb::dbBlockage_destroy $blockage
  }
}
source [file join [file dirname [info script]] scan_stitch.tcl]
