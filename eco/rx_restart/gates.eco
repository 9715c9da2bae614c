# ====================================================================
# gates.eco
# rx_restart gate patch on the release 1.2 layout
# ====================================================================

# Nets of the base that the patch reads (the parser's cells lie near
# x = 950 um, the read side of the PHY RX FIFO near x = 100 um):
#   _01502_                   rxw_valid and not rxw_start
#   u_rx_parser.sb_requested  sb_requested
#   _01277_                   not sb_load (inv_2 beside its a221oi)
#   _01303_                   check_wait
#   _04470_                   read pointer differs from the synchronized
#                             write pointer (the FIFO is not empty)
#
# In the base, _29472_ makes the inverted read_valid from _04470_ and the
# reset request, and _29557_ the term that keeps the read pointers. Both
# take rx_restart_take in place of _04470_, so that no word is read while
# rxw_hold is high.
#
# rx_restart_load = sb_requested or sb_load
# rx_restart_open = not rxw_hold
#                 = not ((rxw_valid and not rxw_start and rx_restart_load) or check_wait)
# rx_restart_take = not empty and rx_restart_open
#
# sb_load is read through its inverter, because the a221oi that drives it
# is too weak for the 180 um to the spares.

# Hold, beside the parser
net  rx_restart_requested_n
net  rx_restart_load
net  rx_restart_open
gate requested_n sg13g2_inv_1   A=u_rx_parser.sb_requested Y=rx_restart_requested_n spare=spare_024_inv_0
gate load        sg13g2_nand2_1 A=rx_restart_requested_n B=_01277_ Y=rx_restart_load spare=spare_024_nand2_0
gate hold_open   sg13g2_a21oi_1 A1=_01502_ A2=rx_restart_load B1=_01303_ Y=rx_restart_open spare=spare_024_a21oi_0

# Repeaters along the 800 um to the FIFO's read side
net  rx_restart_open_east
net  rx_restart_open_west
gate relay_east  sg13g2_buf_2   A=rx_restart_open X=rx_restart_open_east spare=spare_024_buf_0
gate relay_west  sg13g2_buf_2   A=rx_restart_open_east X=rx_restart_open_west spare=spare_022_buf_0

# Read enable, beside the FIFO's read side
net  rx_restart_take_n
net  rx_restart_take
gate take_n      sg13g2_nand2_1 A=_04470_ B=rx_restart_open_west Y=rx_restart_take_n spare=spare_020_nand2_0
gate take        sg13g2_inv_1   A=rx_restart_take_n Y=rx_restart_take spare=spare_020_inv_0

load _29472_/B _04470_ rx_restart_take
load _29557_/A _04470_ rx_restart_take
