# rtl/dte_sincos.sv: the cosine takes the sign of the sine's half turn
# error: phase (25[6-9]|2[6-9][0-9]|[3-9][0-9][0-9]|10[0-9][0-9]) gain [0-9]+: \(
s/assign cos_negative = quadrant\[1\] ^ quadrant\[0\];/assign cos_negative = quadrant[1];/
