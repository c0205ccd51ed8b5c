# the router's terms for switching neighbours in timing and repair, with
# its fitted factors and layout parts left out, as the crosstalk check
# times them. The aim is kept in the database, so a stage that sets it
# ends it again before saving.
if {$::coupling_terms} {
  set_signoff_aim -coupling 2
  set_signoff_parts -fitted_terms 0 -layout 0
} else {
  set_signoff_aim -off
}
