# rtl/dte_lane_receiver.sv: the receiver stays framed through a lane reset
# error: u_lane[0-3].u_receiver.framed is
/^      framed             <= 1'b0;$/d
