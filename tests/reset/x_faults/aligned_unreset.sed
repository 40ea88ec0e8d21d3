# Bad input of the four-state reset check: the deskew controller's aligned flag loses its reset,
# so the strobes stay unknown after reset.
0,/      aligned <= 1'b0;/{/      aligned <= 1'b0;/d}
