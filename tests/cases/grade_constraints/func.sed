# The clk_cfg uncertainty written with another number of digits
s/-setup 0.522 /-setup 0.5220 /
