# Patch list of the revision 1.2 change on the release 1.1 layout.
#
# spare INSTANCE CELL "FUNCTION" PIN=NET ...   a used spare, every signal pin with its net
# rewire INSTANCE PIN NET "REASON"               an existing pin moved to another net
# clock NET REGISTER                             a leaf net of the clock tree, and a register on it
#
# New nets start with eco_. Names are written as in the DEF.

# DROP EVENTS
# The four drop events, ORed beside the drop counters in island ch3r1s. Lane 1's event is tapped
# 400 um from its inv_4, past the reach, since no point of its net lies nearer.
spare spare_ch3r1s_5 nor2_2 "drop on lane 0 or 1, low" A=net6950 B=net6881 Y=eco_drop_01_n
spare spare_ch3r1s_6 nor2_2 "drop on lane 2 or 3, low" A=net8556 B=net6885 Y=eco_drop_23_n
spare spare_ch3r1s_3 nand2_2 "drop on any lane" A=eco_drop_01_n B=eco_drop_23_n Y=eco_drop_any

# W1C CLEAR
# The ERROR write select of byte lane 0 and write data bit 4, in island ch3gap, which lies 150 um
# from the select's and2_4 and 64 um from the data bit's buf_4.
spare spare_ch3gap_3 nand2_2 "word_drop clear, low" A=_07478_ B=net3605 Y=eco_clear_n

# FLAG
# A drop sets the flag and wins over a clear in the same cycle.
spare spare_ch3r1s_11 a21oi_2 "word_drop next state, low" A1=eco_word_drop A2=eco_clear_n B1=eco_drop_any Y=eco_flag_next_n
spare spare_ch3r1s_0 inv_2 "word_drop next state" A=eco_flag_next_n Y=eco_flag_next
spare spare_ch3r1s_13 sdfrtp_1 "ERROR.word_drop" CLK=clknet_leaf_258__00513_ RESET_B=fanout0_inverted_net_1_13 D=eco_flag_next SCD=u_regs.u_file.error_q\[10\] SCE=scan_en_net_1_145 Q=eco_word_drop
clock clknet_leaf_258__00513_ u_regs.u_file.error_q\[10\]$_DFF_PP0_

# SCAN
# The flag joins its neighbours' chain between error_q[10] and error_q[18], which share its leaf.
rewire u_regs.u_file.error_q\[18\]$_DFF_PP0_ SCD eco_word_drop "the chain passes through the flag"

# READ DATA
# ERROR reads bit 4 as 0 in release 1.1, so the flag can take the bit over while ERROR is read. The
# read value's own gate is of drive 1, so the mux takes the inverted bit after its first repeater.
spare spare_ch3r1s_1 inv_2 "word_drop, low" A=eco_word_drop Y=eco_word_drop_n
spare spare_ch3r1s_10 mux2_2 "read_value bit 4, low" A0=net7371 A1=eco_word_drop_n S=net4939 X=eco_read_value_4_n
rewire rebuffer6181 A eco_read_value_4_n "read_value bit 4 with the flag"

# REVISION ID
# ID reads bit 0 as 1 and bit 1 as 0 in release 1.1, and 0x4353_4D32 swaps them. Bit 0 is taken
# inverted after its first repeater, since its gate is of drive 1.
spare spare_ch3r1s_8 or2_2 "read_value bit 0, low" A=net5225 B=_05837_ X=eco_read_value_0_n
rewire rebuffer5226 A eco_read_value_0_n "read_value bit 0 with ID bit 0 low"
spare spare_ch3gap_0 inv_2 "read_value bit 1 of release 1.1, low" A=_05767_ Y=eco_read_value_1_n
spare spare_ch3gap_4 nand2_2 "read_value bit 1" A=eco_read_value_1_n B=net5009 Y=eco_read_value_1
rewire rebuffer5227 A eco_read_value_1 "read_value bit 1 with ID bit 1 high"
