# rtl/dte_combiner.sv: a clip of the I sum alone sets no saturation flag or clip state
# error: (clip state|saturation flags) [01]+ with four (negative )?lanes in stream 0
s/stream_clips\[stream\] = clips(total_i\[stream\]) || clips(total_q\[stream\]);/stream_clips[stream] = clips(total_q[stream]);/
