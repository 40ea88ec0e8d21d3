# Spare cells of release 1.2.1's metal-only change on the top
# Each row is one spare cell: the STATUS bit it serves (or "all"), the cell, its function in the
# change, and its pins with their nets. A net is one of
#   new:NAME        a net that the change adds, as eco_NAME
#   reg:NAME        the output of register NAME (its name before the "$" of the instance)
#   pin:CELL/PIN    the net on a pin of the start, such as a spare flop's scan output
#   decode          the start's net that is 0 exactly at the STATUS address
#   joined:BIT      the net that the joining pin of that bit reads in the start
#   join:BIT        a new net that the joining pin of that bit reads instead
# Pins not listed keep their nets: a flop's clock, reset, scan input and scan enable stay.
# The joined read data of a bit is 0 whenever the STATUS select is 1, so the mux and the XOR gate
# below pass exactly the OR of the read data and the bit's term.
bit	cell	function	pins
all	spare_03_nor0	STATUS read select, no table read pending	A=decode B=reg:u_regfile.table_read_pending Y=new:status_select
18	spare_07_flop0	clip_status[0]	D=new:clip_next_0
18	spare_07_mux	clip_status[0] load on tx0 strobe	A0=pin:spare_07_flop0/Q A1=reg:u_combiner.tx_saturated[0] S=reg:u_combiner.tx_strobe[0] X=new:clip_next_0
18	spare_00_nand0	STATUS bit 18 term, inverted	A=new:status_select B=pin:spare_07_flop0/Q Y=new:clip_term_n_18
18	spare_00_inv1	read data bit 18, inverted	A=joined:18 Y=new:read_data_n_18
18	spare_00_nand1	read data bit 18 with the term	A=new:clip_term_n_18 B=new:read_data_n_18 Y=join:18
19	spare_10_flop0	clip_status[1]	D=new:clip_next_1
19	spare_10_mux	clip_status[1] load on tx1 strobe	A0=pin:spare_10_flop0/Q A1=reg:u_combiner.tx_saturated[1] S=reg:u_combiner.tx_strobe[1] X=new:clip_next_1
19	spare_03_nand0	STATUS bit 19 term, inverted	A=new:status_select B=pin:spare_10_flop0/Q Y=new:clip_term_n_19
19	spare_03_inv0	STATUS bit 19 term	A=new:clip_term_n_19 Y=new:clip_term_19
19	spare_00_xor	read data bit 19 with the term	A=joined:19 B=new:clip_term_19 X=join:19
20	spare_09_flop0	clip_status[2]	D=new:clip_next_2
20	spare_09_mux	clip_status[2] load on tx2 strobe	A0=pin:spare_09_flop0/Q A1=reg:u_combiner.tx_saturated[2] S=reg:u_combiner.tx_strobe[2] X=new:clip_next_2
20	spare_00_mux	read data bit 20, clip_status[2] at STATUS	S=new:status_select A0=joined:20 A1=pin:spare_09_flop0/Q X=join:20
21	spare_11_flop0	clip_status[3]	D=new:clip_next_3
21	spare_11_mux	clip_status[3] load on tx3 strobe	A0=pin:spare_11_flop0/Q A1=reg:u_combiner.tx_saturated[3] S=reg:u_combiner.tx_strobe[3] X=new:clip_next_3
21	spare_00_aoi	read data bit 21 with the term, inverted	A1=new:status_select A2=pin:spare_11_flop0/Q B1=joined:21 Y=new:read_data_n_21
21	spare_00_inv0	read data bit 21 with the term	A=new:read_data_n_21 Y=join:21
