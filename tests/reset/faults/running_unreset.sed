# rtl/dte_elastic_read.sv: the read side stays running through its reset
# error: (u_lane[0-3].u_read.running is|u_lane[0-3].dsk_running is|lane [0-3] raised an error after its reset)
/^      running         <= 1'b0;$/d
