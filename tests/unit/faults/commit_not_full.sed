# rtl/dte_history.sv: a commit at the tick edge no longer forces path 0's read to be full
# error: .*path 0 (at delay [0-9]*: hit where a full read was due|tap [1-3]: )
s/full_read = full_read || commit_now || empty_tick;/full_read = full_read || empty_tick;/
