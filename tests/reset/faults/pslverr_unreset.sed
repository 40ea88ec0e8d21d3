# rtl/dte_apb_bridge.sv: PSLVERR holds its value through presetn
# error: (pready [01] and pslverr 1 with no access|pready and pslverr just after presetn is 0x1)
/^      apb_pslverr <= 1'b0;$/d
