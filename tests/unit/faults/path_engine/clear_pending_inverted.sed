# rtl/dte_path_state.sv: clear_pending inverted for every reader, its hold included, so a clear that comes an odd number of cycles ahead of its tick is lost
# error: tick 72[0-9]: sum \(-?[0-9]+, -?[0-9]+\), expected
s/assign clear_now = tick \&\& (seg_clear || clear_pending);/assign clear_now = tick \&\& (seg_clear || !clear_pending);/
s/clear_pending <= (seg_clear || clear_pending) \&\& !tick;/clear_pending <= (seg_clear || !clear_pending) \&\& !tick;/
