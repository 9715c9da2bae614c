# Registers of the release 1.2 netlist whose next state the rx_restart change moves,
# as the base's equivalence check names them on the patched netlist (make eco-base-proof)
u_phy_if.rx_open
u_phy_if.rxw_bytes[0]
u_phy_if.rxw_bytes[1]
u_phy_if.rxw_bytes[2]
u_phy_if.rxw_error
u_phy_if.rxw_last
u_phy_if.rxw_start
u_phy_if.rxw_valid
u_phy_if.u_rx_fifo.published_binary[0]
u_phy_if.u_rx_fifo.published_binary[1]
u_phy_if.u_rx_fifo.published_binary[2]
u_phy_if.u_rx_fifo.published_binary[3]
u_phy_if.u_rx_fifo.read_binary[0]
u_phy_if.u_rx_fifo.read_binary[1]
u_phy_if.u_rx_fifo.read_binary[2]
u_phy_if.u_rx_fifo.read_binary[3]
u_phy_if.u_rx_fifo.read_gray[0]
u_phy_if.u_rx_fifo.read_gray[1]
u_phy_if.u_rx_fifo.read_gray[2]
u_phy_if.u_rx_fifo.read_gray[3]
u_phy_if.u_rx_fifo.read_head_gray[0]
u_phy_if.u_rx_fifo.read_head_gray[1]
u_phy_if.u_rx_fifo.read_head_gray[2]
u_phy_if.u_rx_fifo.read_head_gray[3]
u_phy_if.u_rx_fifo.read_select[0]
u_phy_if.u_rx_fifo.read_select[1]
u_phy_if.u_rx_fifo.read_select[2]
u_phy_if.u_rx_fifo.read_select[3]
u_phy_if.u_rx_fifo.read_select[4]
u_phy_if.u_rx_fifo.read_select[5]
u_phy_if.u_rx_fifo.read_select[6]
u_phy_if.u_rx_fifo.read_select[7]
