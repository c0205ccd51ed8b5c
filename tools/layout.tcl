# The router's repair buffers nets into and over hardened blocks against
# crosstalk, which no limit of the project asks for and sign-off does not
# time. At the top that took about 9,600 buffers on the global routes, the
# largest share of the regions' growth after placement (run top-flow-18).
set_signoff_parts -noise_cures 0
