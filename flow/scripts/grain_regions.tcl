# each lane group with its window register in its own region of the east channel
#
# the unload chain runs from the last lane to the first through both groups, and without
# a region the placer stretched the lane at the group boundary over the partition's height
source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]

set residual [macros_matching *u_residual*]
set middle_column [lindex $residual 0]
set core [$block getCoreArea]

# boxes on the site and row grid, since the legalizer checks whole cells against them
set site [ord::microns_to_dbu 0.054]
set row [ord::microns_to_dbu 0.27]
proc snap {value origin step} {
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# the east side of the channel stays open for the covariance read-modify-write beside the macro pins
set region_left [snap [expr {[[$middle_column getBBox] xMax] + [ord::microns_to_dbu 0.6]}] [$core xMin] $site]
set region_right [snap [expr {$region_left + [ord::microns_to_dbu 16.0]}] [$core xMin] $site]

proc column_gap {macros} {
  set boxes {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -integer -index 1 $boxes]
  if {[llength $boxes] != 2 || [lindex $boxes 0 0] != [lindex $boxes 1 0]} {
    error "grain_regions: expected two macros in one column, found $boxes"
  }
  set lower [lindex $boxes 0]
  set upper [lindex $boxes 1]
  return [list [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]]
}

set middle [snap [expr {([$core yMin] + [$core yMax]) / 2}] [$core yMin] $row]
set gap [expr {4 * $row}]
set group_boxes [list \
  [list [expr {[$core yMin] + $gap}] [expr {$middle - $gap}]] \
  [list [expr {$middle + $gap}] [expr {[$core yMax] - $gap}]]]

array set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_lanes/g_group\[(\d+)\]\.} $name -> group]} {
    lappend members($group) $inst
  }
}

# the window bus leaves the residual column's gap into the lane channel between the two
# groups' boxes. In runs 012 to 032 the cells there stood at 74 to 91% of the row area in the
# routed layout (mostly hold buffers of the groups' window registers), and every detailed
# route left its last violations there, beside the M3 landings of the power via stacks. A
# partial placement blockage over the channel's width, level with the gap, keeps the global
# placement at about a third of the rows there (trial on run 032's pin placement: 70% gave
# 29 to 36% against 52 to 58% without it), which leaves room for the buffers added later
set residual_boxes {}
foreach macro $residual {
  lappend residual_boxes [[$macro getBBox] yMin] [[$macro getBBox] yMax]
}
set residual_boxes [lsort -integer $residual_boxes]
set channel_bottom [snap [lindex $residual_boxes 1] [$core yMin] $row]
set channel_top [snap [lindex $residual_boxes 2] [$core yMin] $row]
set channel [odb::dbBlockage_create $block $region_left $channel_bottom $region_right $channel_top]
$channel setMaxDensity 70
puts "grain_regions: placement density 70% in the lane channel beside the residual gap,\
  [ord::dbu_to_microns $region_left] [ord::dbu_to_microns $channel_bottom]\
  [ord::dbu_to_microns $region_right] [ord::dbu_to_microns $channel_top]"

foreach group [lsort -integer [array names members]] {
  if {$group >= [llength $group_boxes]} {
    error "grain_regions: no box for lane group $group"
  }
  lassign [lindex $group_boxes $group] bottom top
  set region [odb::dbRegion_create $block lane_group_$group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $region_left $bottom $region_right $top
  set instance_group [odb::dbGroup_create $region lane_group_$group]
  foreach inst $members($group) {
    $instance_group addInst $inst
  }
  puts "grain_regions: lane group $group, [llength $members($group)] cells in\
    [ord::dbu_to_microns $region_left] [ord::dbu_to_microns $bottom]\
    [ord::dbu_to_microns $region_right] [ord::dbu_to_microns $top]"
}
if {[array size members] == 0} {
  error "grain_regions: no lane cells found"
}

# the gap between the two macros of each column stays free of cells. The residual column's
# gap is the only passage for the window bus below M6, whose tracks over the macros mostly
# carry the power straps, and the gap between the east macros is a dead end whose every wire
# leaves through the channel beside it; in the first global route both were full of window
# generator cells and held most of the overflow
# the east column: the two covariance macros furthest east
set east_left 0
foreach macro [macros_matching *u_covariance*] {
  set east_left [expr {max($east_left, [[$macro getBBox] xMin])}]
}
set east_column {}
foreach macro [macros_matching *u_covariance*] {
  if {[[$macro getBBox] xMin] == $east_left} {
    lappend east_column $macro
  }
}

foreach {name macros} [list residual $residual covariance $east_column] {
  lassign [column_gap $macros] left bottom right top
  if {$name eq "covariance"} {
    # the east column stands against the core's edge
    set right [$core xMax]
  }
  odb::dbBlockage_create $block $left $bottom $right $top
  # the gap's rows keep no end caps or taps, which the legalizer would find under the blockage
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {ENDCAP CORE_WELLTAP}} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "grain_regions: no cells between the $name macros ($removed end caps and taps removed),\
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $right] [ord::dbu_to_microns $top]"
}
