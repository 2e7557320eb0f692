# the rows are cut 1.08 um from every macro, so the end caps beside the pll fall inside its
# 4 um halo: remove every cell that the halo overlaps
set block [ord::get_db_block]
set pll [$block findInst u_pll]
set box [$pll getBBox]
set halo 4000
set left [expr {[$box xMin] - $halo}]
set bottom [expr {[$box yMin] - $halo}]
set right [expr {[$box xMax] + $halo}]
set top [expr {[$box yMax] + $halo}]

set removed 0
foreach inst [$block getInsts] {
  if {$inst eq $pll} {
    continue
  }
  set cell [$inst getBBox]
  if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "pll halo: $removed cells removed"
