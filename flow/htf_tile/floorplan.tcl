# outline
# The die is snapped to 0.432 um (8 sites, 9 M5 tracks) by 2.16 um (8 rows,
# 45 M4 tracks), so mirrored copies in the top stay on the site and track grids.
set area [cell_area_with_scan]
set die [die_for_area $area $::env(CORE_UTILIZATION) $::env(CORE_ASPECT_RATIO) \
  $::env(CORE_MARGIN) 0.432 2.16]
set margin $::env(CORE_MARGIN)
set core [list $margin $margin [expr {[lindex $die 2] - $margin}] [expr {[lindex $die 3] - $margin}]]
puts [format "floorplan: %.1f um2 of cells, die %.3f x %.3f um" $area [lindex $die 2] [lindex $die 3]]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die -core_area $core
source $::env(MAKE_TRACKS)

# inner edge: clock in the middle, spine, straps, reset and scan enable on either side
set width [lindex $die 2]
set middle [expr {$width / 2}]
set pitch 0.384
set inner [concat [ports_by_prefix spine_] [ports_by_prefix strap_] rst_n $::scan_enable_port]
set half [expr {[llength $inner] / 2}]
set west_inner [lrange $inner 0 [expr {$half - 1}]]
set east_inner [lrange $inner $half end]
place_pin_row clk south M5 $middle $pitch
place_pin_row $west_inner south M5 [expr {$middle - $pitch * ([llength $west_inner] + 1) / 2.0}] $pitch
place_pin_row $east_inner south M5 [expr {$middle + $pitch * ([llength $east_inner] + 1) / 2.0}] $pitch

# scan chains enter and leave at the ends of the inner edge, beside their bands
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set pair [list "$::scan_in_port\[$chain\]" "$::scan_out_port\[$chain\]"]
  if {$chain < $::env(SCAN_CHAINS) / 2} {
    lappend west_scan {*}$pair
  } else {
    lappend east_scan {*}$pair
  }
}
place_pin_row $west_scan south M5 4.0 0.768
place_pin_row $east_scan south M5 [expr {$width - 4.0}] 0.768

# hit bus on the west edge
set height [lindex $die 3]
place_pin_row [ports_by_prefix hit_] west M4 [expr {$height / 2}] 0.768
