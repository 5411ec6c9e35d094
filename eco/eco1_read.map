#------------------------------------------------------------------------------
# eco1_read.map : pins that the read data patch joins in the layout
#------------------------------------------------------------------------------
# An input takes the net that the pin has in the layout before the change.
# An output drives the pin instead of that net. A * runs over the port's bits.
# port             cell                                        pin
req_addr[*]        u_ahb.req_addr[*]$_DFFE_PP_                 Q
start              u_regs.ack_error$_DFFE_PP_                  DE
ion_low[*]         u_regs.g_count[38].low[*]$_DFFE_PN0P_       Q
ion_high[*]        u_regs.g_count[38].high[*]$_DFFE_PN0P_      Q
ion_carry          u_regs.g_count[38].carry$_DFF_PN0_          Q
electron_low[*]    u_regs.g_count[39].low[*]$_DFFE_PN0P_       Q
electron_high[*]   u_regs.g_count[39].high[*]$_DFFE_PN0P_      Q
electron_carry     u_regs.g_count[39].carry$_DFF_PN0_          Q
rdata_d[*]         u_regs.ack_rdata[*]$_DFFE_PP_               D
error_d            u_regs.ack_error$_DFFE_PP_                  D
rdata_next[*]      u_regs.ack_rdata[*]$_DFFE_PP_               D
error_next         u_regs.ack_error$_DFFE_PP_                  D
