# ====================================================================
# gates.eco
# rx_restart gate patch on the release 1.2 layout
# ====================================================================

# Read side of the PHY RX FIFO. In the base, _04471_ is the inverted
# read_valid (nand2 of the crossed request net2600 and the not-empty
# compare _04470_), and _04556_ the keep term (nor2 of the not-empty
# compare and the inverted request net9532). The hold enters both.
#
#   _25266_  next state of u_rx_parser.check_due
#   _25238_  next state of u_rx_parser.sb_requested
#
# rx_restart_open = request and not (check_due next and sb_requested next)
# _04471_ then reads !rx_pop, and rx_restart_pop = rx_pop

net  rx_restart_open
net  rx_restart_pop

gate hold_open sg13g2_a21oi_1 A1=_25238_ A2=_25266_ B1=net9532 Y=rx_restart_open
gate pop       sg13g2_inv_1   A=_04471_ Y=rx_restart_pop

load _29472_/A net2600 rx_restart_open
load _29557_/A _04470_ rx_restart_pop
