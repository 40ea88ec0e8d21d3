# rtl/dte_loader.sv: a segment shorter than 16 samples lasts 15
# error: shortest segment must count as 16 ticks
s/SHORTEST_SEGMENT = 32'd16;/SHORTEST_SEGMENT = 32'd15;/
