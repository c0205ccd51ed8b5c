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
# Only the repair sessions of the layout, which load both corners with the
# flow's procedures, take the raised estimate; the own checks that read this
# file and the timing views, one corner a session, keep the kit's values.
source $::env(PLATFORM_DIR)/setRC.tcl

set factor 1
if {[info procs load_stage] ne "" && [info exists ::corners] && "slow" in $::corners
    && "fast" in $::corners && [info exists ::env(ESTIMATE_CAP_FACTOR)]
    && $::env(ESTIMATE_CAP_FACTOR) ne ""} {
  set factor $::env(ESTIMATE_CAP_FACTOR)
}
if {$factor != 1} {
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
}
