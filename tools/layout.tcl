# The router's repair buffers nets into and over hardened blocks against
# crosstalk, which no limit of the project asks for and sign-off does not
# time. At the top that took about 9,600 buffers on the global routes, the
# largest share of the regions' growth after placement (run top-flow-18).
set_signoff_parts -noise_cures 0

# a layer range for each named net, which both routers and the repairs keep
proc net_layer_range {names layers} {
  if {[llength $names]} {
    set_net_routing -layers $layers $names
  }
}
