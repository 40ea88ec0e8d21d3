# rtl/dte_history.sv: a hit opens the new tap's bank in the half of tap 1, which differs from word 511 to 512 and from 1,023 to 0
# error: halves, .*(tap 0: |banks [01]+ read, expected)
s/assign new_macro = MACRO_BITS'({tap_upper\[0\], new_bank});/assign new_macro = MACRO_BITS'({tap_upper[1], new_bank});/
