# TWIN STAGES
# Both copies of each twin stage in the crossbar are kept: the two bus
# stages that take lanes 2 to 5 out of their pair, and each slice's two
# route stages for its own lane. Merged, one flop would drive two pair
# boundaries, and the rtl check would find no partner for the dropped copy.
setattr -set keep 1 {shg_xbar$*/w:*.g_hop.data_q} {shg_xbar$*/w:*.g_hop.last_q} \
  {shg_xbar$*/w:*.g_on.feed_mid_q} {shg_xbar$*/w:*.g_on.credit_mid_q} \
  %u %u %u {%ci1:+$dff[Q]} {shg_xbar$*/t:$dff} %i
