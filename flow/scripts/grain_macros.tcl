# macro columns along the east edge, pins facing west into 22 um channels

source [file join [file dirname [info script]] floorplan_util.tcl]

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set covariance [macros_matching *u_covariance*]
set residual [macros_matching *u_residual*]
set histogram [macros_matching *u_histogram*]
if {[llength $covariance] != 3 || [llength $residual] != 2 || [llength $histogram] != 1} {
  error "expected 3 covariance, 2 residual and 1 histogram macros, found [llength $covariance], [llength $residual], [llength $histogram]"
}

set macro_width 16.72
set macro_height 84.0
set channel 22.0

# east column: luma and cb sums
set east_x [expr {$core_right - $macro_width}]
place_at [lindex $covariance 0] $east_x $core_bottom R0
place_at [lindex $covariance 1] $east_x [expr {$core_top - $macro_height}] R0

# second column: the two residual macros, read by the window generator
set middle_x [expr {$east_x - $channel - $macro_width}]
place_at [lindex $residual 0] $middle_x $core_bottom R0
place_at [lindex $residual 1] $middle_x [expr {$core_top - $macro_height}] R0

# south edge: cr sums
set south_x [expr {$middle_x - $channel - $macro_width}]
place_at [lindex $covariance 2] $south_x $core_bottom R0

# histogram file above the cr sums
set histogram_width 8.36
set histogram_height 28.0
place_at [lindex $histogram 0] [expr {$middle_x - $channel - $histogram_width}] [expr {$core_top - $histogram_height}] R0
