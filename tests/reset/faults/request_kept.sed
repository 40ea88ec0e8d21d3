# rtl/dte_apb_bridge.sv: core reset drops the request only in APB_WAIT, as before 893a751
# error: u_apb_bridge.request is 1 at the end of core reset, drawn high outside APB_WAIT
# seed: 4
s/^      if (!core_ready) begin$/      if (!core_ready \&\& apb_state == APB_WAIT) begin/
