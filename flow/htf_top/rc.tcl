# Wire estimates of the top's layout stages: the kit's values, with the
# signal wires' capacitance at the slow corner raised to what the coupling
# bound charges for them.
#
# The crosstalk target of both levels, the coupling bound (make
# coupling-bound), grounds every coupling capacitance at
# COUPLING_BOUND_FACTOR times its value. In the extraction of run
# top-flow-55 at SS, coupling was 38% of the wire capacitance of the nets
# of 5 to 20 fF and 50% of the nets over 20 fF, so at the factor of 3.1 a
# long wire counts 1.8 to 2.1 times its plain capacitance
# (scripts/coupling_share.py). Placement,
# the tree and global routing repaired with the plain estimate, so that a
# path across the die that met plain timing with margin missed the bound by
# up to 114 ps after routing, and the ECO, which repairs on the extraction,
# could no longer move its registers (runs top-flow-53 to -55). The fast
# corner keeps the plain estimate, since hold is judged without coupling.
# The timer here estimates clock nets with the signal wire setting too,
# so the clock tree is built and balanced with the kit's values:
# clock.tcl sets ::plain_wire_estimate while it builds and balances the
# tree, and the repair after it takes the raised estimate again. With the
# raised estimate the branch balance at SS padded branches that were not
# late, and the flat skew at SS went from 100.8 ps to 123.9 ps (run
# top-flow-58). A setting for one corner hides the later settings for all
# corners, so the slow corner's values are always set here, raised or not,
# with its clock wire on CLOCK_WIRE_LAYER as common.tcl sets it for all.
# The own checks that read this file and the timing views, one corner a
# session, take the kit's values as they are.
source $::env(PLATFORM_DIR)/setRC.tcl

set factor 1
if {[info exists ::env(ESTIMATE_CAP_FACTOR)] && $::env(ESTIMATE_CAP_FACTOR) ne ""
    && !([info exists ::plain_wire_estimate] && $::plain_wire_estimate)} {
  set factor $::env(ESTIMATE_CAP_FACTOR)
}
if {[info procs load_stage] ne "" && [info exists ::corners] && "slow" in $::corners
    && "fast" in $::corners} {
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -corner slow -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
      set_wire_rc -corner slow -signal -resistance $r -capacitance [expr {$c * $factor}]
    }
  }
  set_wire_rc -corner slow -clock -layer $::env(CLOCK_WIRE_LAYER)
}
