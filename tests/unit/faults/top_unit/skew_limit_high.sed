# rtl/dte_deskew.sv: the skew window closes at count 11
# error: a 10-sample skew must (raise the skew error|not release)
s/SKEW_LIMIT = 4'd10;/SKEW_LIMIT = 4'd11;/
