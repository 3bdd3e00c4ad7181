# Release 2.1 on release 2.0's routed top: the decoder takes packet type 5,
# and lanes 0 and 1 the lane control register and its tab rule, on spare cells.

# DECODER: ARMING
# A good type-5 header that is not the last byte sets control_armed and
# raises armed_next (net _134_), which then hold while no byte comes. The
# header byte is decoded from lane 0's cfg_data registers, which settle
# early; _051_ is cfg_valid with count zero. Only the last two gates stand on
# armed_next's own path.
gate dec_data13 nand2 A=qn:g_lane[0].u_lane.u_ingress.cfg_data[1] B=qn:g_lane[0].u_lane.u_ingress.cfg_data[3] weight=2 -> new
gate dec_data67 nand2 A=qn:g_lane[0].u_lane.u_ingress.cfg_data[6] B=qn:g_lane[0].u_lane.u_ingress.cfg_data[7] weight=2 -> new
gate dec_data02 nor2 A=qn:g_lane[0].u_lane.u_ingress.cfg_data[0] B=qn:g_lane[0].u_lane.u_ingress.cfg_data[2] weight=2 -> new
gate dec_zeros nor2 A=dec_data13 B=dec_data67 weight=2 -> new
gate dec_type5_n nand2 A=dec_data02 B=dec_zeros weight=2 -> new
gate dec_first_n nand2 A=net:u_cfg_decoder._051_ B=qn:g_lane[0].u_lane.u_ingress.cfg_last weight=3 -> new
gate dec_start nor2 A=dec_type5_n B=dec_first_n weight=3 -> new
gate dec_armed inv A=dec_control_armed weight=3 -> new
gate dec_quiet aoi21 A1=qn:g_lane[0].u_lane.u_ingress.cfg_valid A2=dec_armed B=dec_start weight=3 -> new
gate dec_arming nor2 A=dec_quiet B=~qn:u_reset.rst[3] weight=3 -> new
gate dec_control_armed flop D=dec_arming weight=3 late=340 -> register:u_cfg_decoder.control_armed
chain dec_control_armed
gate dec_next_n inv A=old:u_cfg_decoder._134_ weight=20 -> new
gate dec_next nand2 A=dec_next_n B=dec_quiet weight=20 -> net:u_cfg_decoder._134_

# DECODER: APPLY
# The last byte of an armed type-5 packet is applied as a table write is
# (net _162_ is the inverse of apply_table), with write kind 3, and is no
# drop.
gate dec_table inv A=old:u_cfg_decoder._162_ weight=20 -> new
gate dec_apply_n aoi21 A1=~qn:g_lane[0].u_lane.u_ingress.cfg_last A2=dec_armed B=dec_table weight=20 -> net:u_cfg_decoder._162_
gate dec_control_n nand2 A=~qn:g_lane[0].u_lane.u_ingress.cfg_last B=dec_armed weight=3 -> new
gate dec_control inv A=dec_control_n weight=2 -> new
# Write kind 3 comes from the table logic's own case of the write kind: the
# selects of its bits (cells _326_ and _327_), which take kinds 3 (net
# _124_) and 4 (net _126_) with apply_table and the reset, also take an
# armed type-5 packet's last byte. Both kind decodes lie on apply_table's
# path, so their new loads sit by their drivers.
gate dec_accept_n inv A=net:u_cfg_decoder._124_ weight=20 -> new
gate dec_accept nand2 A=dec_accept_n B=dec_control_n weight=2 -> pin:u_cfg_decoder._326_/A1
gate dec_record_n inv A=net:u_cfg_decoder._126_ weight=20 -> new
gate dec_record nand2 A=dec_record_n B=dec_control_n weight=2 -> pin:u_cfg_decoder._327_/A1
gate dec_free nor2 A=~qn:u_cfg_decoder.hold B=~qn:u_cfg_decoder.late_drop weight=2 -> new
gate dec_drop_n inv A=d:u_cfg_decoder.drop weight=4 -> new
gate dec_drop aoi21 A1=dec_control A2=dec_free B=dec_drop_n weight=4 -> d:u_cfg_decoder.drop

# LANE 0 CONTROL REGISTER
gate lane0_kind nand2 A=~qn:u_cfg_decoder.write_kind[1] B=~qn:u_cfg_decoder.write_kind[0] -> new
gate lane0_write nor2 A=lane0_kind B=qn:u_cfg_decoder.wr_valid[0] -> new
gate lane0_keep aoi21 A1=lane0_write A2=~qn:u_cfg_decoder.address[0] B=~qn:u_reset.rst[0] -> new
gate lane0_next oai21 A1=lane0_write A2=lane0_tab_plain B=lane0_keep -> new
gate lane0_tab_plain flop D=lane0_next late=340 -> register:g_lane[0].u_lane.tab_plain
chain lane0_tab_plain

# LANE 0 TAB RULE
# The plain-tab decode (_0377_) now also needs tab_plain set.
gate lane0_tab_n inv A=old:g_lane[0].u_lane.u_normalizer._0377_ -> new
gate lane0_tab nor2 A=lane0_tab_n B=lane0_tab_plain -> net:g_lane[0].u_lane.u_normalizer._0377_

# LANE 1 CONTROL REGISTER
gate lane1_kind nand2 A=~qn:u_cfg_decoder.write_kind[1] B=~qn:u_cfg_decoder.write_kind[0] -> new
gate lane1_write nor2 A=lane1_kind B=qn:u_cfg_decoder.wr_valid[1] -> new
gate lane1_keep aoi21 A1=lane1_write A2=~qn:u_cfg_decoder.address[0] B=~qn:u_reset.rst[1] -> new
gate lane1_next oai21 A1=lane1_write A2=lane1_tab_plain B=lane1_keep -> new
gate lane1_tab_plain flop D=lane1_next late=340 -> register:g_lane[1].u_lane.tab_plain
chain lane1_tab_plain

# LANE 1 TAB RULE
# The plain-tab decode (_0308_) now also needs tab_plain set.
gate lane1_tab_n inv A=old:g_lane[1].u_lane.u_normalizer._0308_ -> new
gate lane1_tab nor2 A=lane1_tab_n B=lane1_tab_plain -> net:g_lane[1].u_lane.u_normalizer._0308_
