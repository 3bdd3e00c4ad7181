# Release 2.1 on release 2.0's routed partition: lanes 2 and 3 take the
# lane control register and its tab rule on spare cells.
#
# The registers are late spare flops by the write-bus pins, whose input
# delay counts from the mean clock arrival. Two buffers ahead of each D pin
# keep hold at the fast corner.

# LANE 2 CONTROL REGISTER
gate lane2_kind nand2 A=net:wr_kind[1] B=net:wr_kind[0] site=port:wr_valid[0] -> new
gate lane2_valid_n inv A=net:wr_valid[0] site=port:wr_valid[0] -> new
gate lane2_write nor2 A=lane2_kind B=lane2_valid_n site=port:wr_valid[0] -> new
gate lane2_keep aoi21 A1=lane2_write A2=net:wr_addr[0] B=~qn:g_lane[0].lane_rst site=port:wr_valid[0] -> new
gate lane2_next oai21 A1=lane2_write A2=lane2_tab_plain B=lane2_keep site=port:wr_valid[0] -> new
gate lane2_delay buf A=lane2_next site=port:wr_valid[0] -> new
gate lane2_delay2 buf A=lane2_delay site=port:wr_valid[0] -> new
gate lane2_tab_plain flop D=lane2_delay2 site=port:wr_valid[0] late=215 -> register:g_lane[0].u_lane.tab_plain
chain lane2_tab_plain

# LANE 2 TAB RULE
# The plain-tab decode (_0333_) now also needs tab_plain set.
gate lane2_tab_n inv A=old:g_lane[0].u_lane.u_normalizer._0333_ -> new
gate lane2_tab nor2 A=lane2_tab_n B=lane2_tab_plain -> net:g_lane[0].u_lane.u_normalizer._0333_

# LANE 3 CONTROL REGISTER
gate lane3_kind nand2 A=net:wr_kind[1] B=net:wr_kind[0] site=port:wr_valid[1] -> new
gate lane3_valid_n inv A=net:wr_valid[1] site=port:wr_valid[1] -> new
gate lane3_write nor2 A=lane3_kind B=lane3_valid_n site=port:wr_valid[1] -> new
gate lane3_keep aoi21 A1=lane3_write A2=net:wr_addr[0] B=~qn:g_lane[1].lane_rst site=port:wr_valid[1] -> new
gate lane3_next oai21 A1=lane3_write A2=lane3_tab_plain B=lane3_keep site=port:wr_valid[1] -> new
gate lane3_delay buf A=lane3_next site=port:wr_valid[1] -> new
gate lane3_delay2 buf A=lane3_delay site=port:wr_valid[1] -> new
gate lane3_tab_plain flop D=lane3_delay2 site=port:wr_valid[1] late=215 -> register:g_lane[1].u_lane.tab_plain
chain lane3_tab_plain

# LANE 3 TAB RULE
# The plain-tab decode (_0352_) now also needs tab_plain set.
gate lane3_tab_n inv A=old:g_lane[1].u_lane.u_normalizer._0352_ -> new
gate lane3_tab nor2 A=lane3_tab_n B=lane3_tab_plain -> net:g_lane[1].u_lane.u_normalizer._0352_
