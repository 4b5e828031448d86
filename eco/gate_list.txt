# Release 1.5 gate list on the release 1.4 routed database
#
# Each line names one cell of release 1.4 and the nets that its pins join
# after the change. Nets named eco_* are new. Every other net is a release
# 1.4 net, and keeps its name. Pins not listed keep their connections; the
# listed input pins of spare cells leave their group's tie net.

# Committed flags, buffered beside u_pose
# The capture lies 70 to 80 um west of the flag flops, whose own outputs
# reached the slew limit at SS over that distance.
spare_c06r01_buf0    A=_001377_  Y=eco_few_flag_n
spare_c06r01_buf1    A=_001378_  Y=eco_pivot_flag_n

# Capture of the flags, beside u_status (clk_core spare flops)
# The capture and hold terms come from a weak inverter and an OR2 within
# 5 um of group c03r01, so the capture sits there. In group c04r01 the hold
# term's 31 um wire broke the slew limit at SS on all six of its pins.
spare_c03r01_core0   D=eco_few_next    QN=spare_c03r01_core0_qn
spare_c03r01_core1   D=eco_pivot_next  QN=spare_c03r01_core1_qn
spare_c03r01_oai0    A1=_048755_  A2=eco_few_flag_n  B1=_048500_  B2=spare_c03r01_core0_qn  Y=eco_few_next
spare_c03r01_oai1    A1=_048755_  A2=eco_pivot_flag_n  B1=_048500_  B2=spare_c03r01_core1_qn  Y=eco_pivot_next

# Select of word 0x134, beside u_cfg
spare_c02r01_nand0   A=_047364_  B=_031961_  Y=eco_read_status_n
spare_c02r01_nand1   A=_031998_  B=_048507_  Y=eco_read_index_n
spare_c02r01_nor0    A=eco_read_status_n  B=eco_read_index_n  Y=eco_read_counts
spare_c02r01_inv0    A=eco_read_counts  Y=eco_read_counts_n

# Read data bits 26 and 27
spare_c02r01_oai0    A1=_048648_  A2=_048648_  B1=eco_read_counts_n  B2=spare_c03r01_core0_qn  Y=eco_rdata26_next
spare_c02r01_oai1    A1=_048656_  A2=_048656_  B1=eco_read_counts_n  B2=spare_c03r01_core1_qn  Y=eco_rdata27_next
u_cfg.cfg_rdata[26]$_SDFFE_PP0P_  D=eco_rdata26_next
u_cfg.cfg_rdata[27]$_SDFFE_PP0P_  D=eco_rdata27_next
