# Bad input of the ECO top's four-state reset check: the clip status registers lose their reset, so
# they hold the unknown start value until the first strobe.
/      clip_status <= '0;/d
