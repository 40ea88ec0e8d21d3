# rtl/dte_sincos.sv: the gain products are truncated instead of rounded
# error: phase [0-9]+ gain [0-9]+: \(
s/\.c     (16'sd16384),/.c     (16'sd0),/
