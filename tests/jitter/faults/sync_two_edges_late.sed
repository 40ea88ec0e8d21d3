# rtl/dte_sync.sv: a held bit may be held again, so a change can pass two edges late
# error: APB access to .* out of reach of a request
# run: apb
s/ && !held\[index\] && / \&\& /
