# Bad input of the ECO top's four-state reset check: the capture registers lose their reset, and the
# sticky flags that they set hold the unknown start value.
/      tx_saturated <= '0;/d
