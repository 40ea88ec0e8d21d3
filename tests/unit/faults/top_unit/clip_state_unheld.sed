# rtl/dte_combiner.sv: the clip state takes the capture register in every cycle, not only at a strobe
# error: clip state [01]+ with four (negative )?lanes in stream 0
s/if (tx_strobe\[stream\]) begin/if (1'b1) begin/
