# rtl/dte_deskew.sv: the deskew controller's aligned flag loses its reset, so the strobes stay unknown
# error: UNKNOWN tx0_strobe
0,/      aligned <= 1'b0;/{/      aligned <= 1'b0;/d}
