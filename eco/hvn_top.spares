# Release 2.1 on release 2.0's routed top: the decoder takes packet type 5,
# and lanes 0 and 1 the lane control register and its tab rule, on spare cells.

# DECODER: ARMING
# armed_next (net _134_) also rises for a good type-5 header that is not the
# last byte, and holds while no byte comes and a lane is armed. The header
# bits are taken from the decoder's own header_now nets: _103_ (~bit 0),
# _109_ (~bit 1), _121_ (bit 2), _123_ (~bit 3), _176_ (bit 6), _108_
# (~bit 7); _051_ is cfg_valid with count zero.
gate dec_bits21 nand2 A=net:u_cfg_decoder._121_ B=net:u_cfg_decoder._109_ -> new
gate dec_bits37 nand2 A=net:u_cfg_decoder._123_ B=net:u_cfg_decoder._108_ -> new
gate dec_bits06 nor2 A=net:u_cfg_decoder._103_ B=net:u_cfg_decoder._176_ -> new
gate dec_bits nor2 A=dec_bits21 B=dec_bits37 -> new
gate dec_type5_n nand2 A=dec_bits B=dec_bits06 -> new
gate dec_first_n nand2 A=net:u_cfg_decoder._051_ B=qn:g_lane[0].u_lane.u_ingress.cfg_last -> new
gate dec_start nor2 A=dec_type5_n B=dec_first_n -> new
gate dec_idle01_n nand2 A=qn:u_cfg_decoder.armed[0] B=qn:u_cfg_decoder.armed[1] -> new
gate dec_idle01 inv A=dec_idle01_n -> new
gate dec_armed nand2 A=dec_idle01 B=net:_2537_ -> new
gate dec_quiet aoi21 A1=qn:g_lane[0].u_lane.u_ingress.cfg_valid A2=dec_armed B=dec_start -> new
gate dec_next_n inv A=old:u_cfg_decoder._134_ weight=4 -> new
gate dec_next nand2 A=dec_next_n B=dec_quiet weight=4 -> net:u_cfg_decoder._134_

# DECODER: APPLY
# The last byte of an armed type-5 packet is applied as a table write is
# (net _162_ is the inverse of apply_table), with write kind 3, and is no
# drop. A table write and a type-5 packet never apply in one cycle, and the
# write kind that the table logic gives a type-5 packet is 0, so an
# exclusive OR adds each of them. g_lane[0].u_lane._2035_ is the inverse of
# cfg_last with a lane armed, and net16683 is header_now bit 3.
gate dec_bits03 nor2 A=net:u_cfg_decoder._103_ B=net:net16683 -> new
gate dec_ending nor2 A=net:g_lane[0].u_lane._2035_ B=dec_bits21 -> new
gate dec_control_n nand2 A=dec_ending B=dec_bits03 -> new
gate dec_control inv A=dec_control_n -> new
gate dec_apply_n xor2 A=old:u_cfg_decoder._162_ B=dec_control weight=4 -> net:u_cfg_decoder._162_
gate dec_kind nor2 A=dec_control_n B=~qn:u_reset.rst[3] -> new
gate dec_kind0 xor2 A=d:u_cfg_decoder.write_kind[0] B=dec_kind weight=4 -> d:u_cfg_decoder.write_kind[0]
gate dec_kind1 xor2 A=d:u_cfg_decoder.write_kind[1] B=dec_kind weight=4 -> d:u_cfg_decoder.write_kind[1]
gate dec_free nor2 A=~qn:u_cfg_decoder.hold B=~qn:u_cfg_decoder.late_drop -> new
gate dec_drop_n inv A=d:u_cfg_decoder.drop -> new
gate dec_drop aoi21 A1=dec_control A2=dec_free B=dec_drop_n weight=2 -> d:u_cfg_decoder.drop

# LANE 0 CONTROL REGISTER
gate lane0_kind nand2 A=~qn:u_cfg_decoder.write_kind[1] B=~qn:u_cfg_decoder.write_kind[0] -> new
gate lane0_write nor2 A=lane0_kind B=qn:u_cfg_decoder.wr_valid[0] -> new
gate lane0_keep aoi21 A1=lane0_write A2=~qn:u_cfg_decoder.address[0] B=~qn:u_reset.rst[0] -> new
gate lane0_next oai21 A1=lane0_write A2=lane0_tab_plain B=lane0_keep -> new
gate lane0_tab_plain flop D=lane0_next -> register:g_lane[0].u_lane.tab_plain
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
gate lane1_tab_plain flop D=lane1_next -> register:g_lane[1].u_lane.tab_plain
chain lane1_tab_plain

# LANE 1 TAB RULE
# The plain-tab decode (_0308_) now also needs tab_plain set.
gate lane1_tab_n inv A=old:g_lane[1].u_lane.u_normalizer._0308_ -> new
gate lane1_tab nor2 A=lane1_tab_n B=lane1_tab_plain -> net:g_lane[1].u_lane.u_normalizer._0308_
