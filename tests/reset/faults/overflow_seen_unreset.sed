# rtl/dte_elastic_read.sv: overflow_seen takes its input at every edge, in reset too
# survives: its input overflow_sync is reset at once, and the read-side reset lasts many core_clk edges
s/^      overflow_seen    <= 1'b0;$/      overflow_seen    <= overflow_sync;/
