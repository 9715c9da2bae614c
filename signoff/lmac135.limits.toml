# Pelotas-LMAC sign-off limits, from the specification: the 135 MHz speed grade
# clk_mac 135 MHz and clk_cfg 67.5 MHz; clk_bb, clk_sys, port budgets,
# corners, layers, drop and the other limits as for 115 MHz
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                        # ceiling: twice the planned 31,000 instances
related_clocks = [["clk_mac", "clk_cfg"]]   # clk_cfg is clk_mac divided by two, edge-aligned

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer = "Metal5"                 # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"       # TopMetal2 is left to the chip

[timing]
max_delay_ns = 7.407                 # crossing bits: the smaller of source and destination periods, clk_mac on every crossing

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Clocks, functional mode: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_mac"]
modes = ["func"]
period_ns = 7.407                    # 135 MHz
uncertainty_ns = [0.05, 0.223]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 14.814                   # clk_mac divided by two, 67.5 MHz
uncertainty_ns = [0.05, 0.445]

[[timing.clock]]
name = ["clk_bb"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_sys"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Clocks, scan shift: 20 MHz on every clock pin
[[timing.clock]]
name = ["clk_mac", "clk_cfg", "clk_bb", "clk_sys"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Ports, functional mode
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["m_axis_rx_*", "s_axis_tx_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.5]
output_ns = [0.0, 9.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["clk_*", "rst_*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Ports, scan shift: tester budget of 10 ns against the 50 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and response latency, from the workload run of the testbench
[[goal]]
figure = "bench_tx_burst_permille"   # bytes per clk_bb cycle inside each PPDU, x1000
min = 1000

[[goal]]
figure = "bench_rx_delivered_permille"   # good MPDU bytes delivered to the host over those received, x1000
min = 1000

[[goal]]
figure = "bench_response_latency_ns"     # last RX byte to first ACK, CTS or BlockAck byte: 14 clk_mac + 6 clk_bb
max = 178.69                             # 14 x 7.407 + 6 x 12.5 = 178.698 ns

# Outline at the 52% starting utilization, from the frozen RTL: 802,418 um2 of
# standard cells after scan over 0.52, plus 1,057,018 um2 of macros with their
# keep-outs and gaps, plus a 20 um ring, is about 3,326 x 831 um at 4:1
# (2.765 mm2); the bound leaves 0.9% for rounding to rows, sites and macro grid
[[goal]]
figure = "die_area_um2"
max = 2790000
