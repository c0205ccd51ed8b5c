clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -repair_clock_nets {*}[setting CTS_TOOL_ARGS]
