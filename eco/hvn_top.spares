# Release 2.1 on release 2.0's routed top: the decoder takes packet type 5,
# and lanes 0 and 1 the lane control register and its tab rule, on spare cells.

# DECODER
# Spare group 21 lies 10 um from the decoder's registers, groups 15, 20 and
# 30 lie 25 to 37 um away, group 22 57 um, and group 10 by lane 0's
# cfg_data registers. The gates on apply_table's, armed_next's and the drop
# pulse's own paths take group 21, those that feed them late group 15, and
# the rest are tabled to the others by how early their inputs settle.

# DECODER: ARMING
# A good type-5 header that is not the last byte sets control_armed and
# raises armed_next (net _134_), which then hold while no byte comes. The
# header byte is decoded from lane 0's cfg_data registers, which settle
# early; _051_ is cfg_valid with count zero. Only the last two gates stand on
# armed_next's own path.
gate dec_data13 nand2 A=qn:g_lane[0].u_lane.u_ingress.cfg_data[1] B=qn:g_lane[0].u_lane.u_ingress.cfg_data[3] group=10 -> new
gate dec_data67 nand2 A=qn:g_lane[0].u_lane.u_ingress.cfg_data[6] B=qn:g_lane[0].u_lane.u_ingress.cfg_data[7] group=10 -> new
gate dec_data02 nor2 A=qn:g_lane[0].u_lane.u_ingress.cfg_data[0] B=qn:g_lane[0].u_lane.u_ingress.cfg_data[2] group=10 -> new
gate dec_zeros nor2 A=dec_data13 B=dec_data67 group=10 -> new
gate dec_type5_n nand2 A=dec_data02 B=dec_zeros group=20 -> new
gate dec_first_n nand2 A=net:u_cfg_decoder._051_ B=qn:g_lane[0].u_lane.u_ingress.cfg_last group=15 -> new
gate dec_start nor2 A=dec_type5_n B=dec_first_n group=15 -> new
gate dec_armed inv A=dec_control_armed group=15 -> new
gate dec_quiet aoi21 A1=qn:g_lane[0].u_lane.u_ingress.cfg_valid A2=dec_armed B=dec_start group=15 -> new
gate dec_arming nor2 A=dec_quiet B=~qn:u_reset.rst[3] group=15 -> new
gate dec_control_armed flop D=dec_arming late=340 group=21 -> register:u_cfg_decoder.control_armed
chain dec_control_armed
gate dec_next_n inv A=old:u_cfg_decoder._134_ group=21 -> new
gate dec_next nand2 A=dec_next_n B=dec_quiet group=21 -> net:u_cfg_decoder._134_

# DECODER: APPLY
# The last byte of an armed type-5 packet is applied as a table write is,
# with write kind 3, and is no drop. apply_table's inverse (net _162_) feeds
# two cells alone: _320_, whose output _163_ is a write neither waiting nor
# in reset, and _325_, whose output _168_ is apply_table. Each output takes
# the lane control packet in a cell of its own; _320_ and _325_ are left
# without load.
gate dec_control nor2 A=qn:g_lane[0].u_lane.u_ingress.cfg_last B=dec_control_armed group=30 -> new
gate dec_control_n inv A=dec_control group=30 -> new
gate dec_stop nand2 A=qn:u_reset.rst[3] B=dec_control_n group=30 -> new
gate dec_applied nand2 A=net:u_cfg_decoder._162_ B=dec_control_n group=21 -> net:u_cfg_decoder._168_
gate dec_table_n inv A=net:u_cfg_decoder._162_ group=21 -> new
gate dec_free nor2 A=dec_table_n B=dec_stop group=21 -> net:u_cfg_decoder._163_

# Write kind 3 comes from the table logic's own case of the write kind: the
# selects of its bits (cells _326_ and _327_), which take kinds 3 (net
# _124_) and 4 (net _126_) with apply_table and the reset, also take an
# armed type-5 packet's last byte. Both kind decodes lie on apply_table's
# own path, so each is read by one buffer in group 21 alone.
gate dec_accept_copy buf A=net:u_cfg_decoder._124_ group=21 -> new
gate dec_accept_n inv A=dec_accept_copy group=20 -> new
gate dec_accept nand2 A=dec_accept_n B=dec_control_n group=20 -> pin:u_cfg_decoder._326_/A1
gate dec_record_copy buf A=net:u_cfg_decoder._126_ group=21 -> new
gate dec_record_n inv A=dec_record_copy group=20 -> new
gate dec_record nand2 A=dec_record_n B=dec_control_n group=20 -> pin:u_cfg_decoder._327_/A1

# A drop pulse is cleared where the packet applies and no write waits. Net
# _188_ is a factor of every term of the drop register's input (cell
# _347_), and settles early, so it takes the clear.
gate dec_busy nand2 A=qn:u_cfg_decoder.hold B=qn:u_cfg_decoder.late_drop group=22 -> new
gate dec_quiet_end nor2 A=dec_control_n B=dec_busy group=30 -> new
gate dec_drop_n inv A=old:u_cfg_decoder._188_ group=30 -> new
gate dec_drop nor2 A=dec_drop_n B=dec_quiet_end group=30 -> net:u_cfg_decoder._188_

# LANES 0 AND 1
# The write bus is read from the release's strong copies near the lanes:
# net3721 and net3720 (write kind bits 1 and 0), _1144_ (lane 0's write
# valid), net1068 (the inverse of lane 1's) and _2576_ (address bit 0). The
# late spare flops of group 5 sit by both lanes' plain-tab decodes, and each
# lane's write logic lies between them and the decoder, in group 11 or 12.

# LANE 0 CONTROL REGISTER
gate lane0_valid_n inv A=net:g_lane[0].u_lane._1144_ group=11 -> new
gate lane0_kind nand2 A=net:net3721 B=net:net3720 group=11 -> new
gate lane0_write nor2 A=lane0_kind B=lane0_valid_n group=11 -> new
gate lane0_keep aoi21 A1=lane0_write A2=net:_2576_ B=~qn:u_reset.rst[0] group=11 -> new
gate lane0_next oai21 A1=lane0_write A2=lane0_tab_plain B=lane0_keep group=11 -> new
gate lane0_tab_plain flop D=lane0_next late=340 group=5 -> register:g_lane[0].u_lane.tab_plain
chain lane0_tab_plain

# LANE 0 TAB RULE
# The plain-tab decode (_0377_) now also needs tab_plain set.
gate lane0_tab_n inv A=old:g_lane[0].u_lane.u_normalizer._0377_ group=5 -> new
gate lane0_tab nor2 A=lane0_tab_n B=lane0_tab_plain group=5 -> net:g_lane[0].u_lane.u_normalizer._0377_

# LANE 1 CONTROL REGISTER
gate lane1_kind nand2 A=net:net3721 B=net:net3720 group=12 -> new
gate lane1_write nor2 A=lane1_kind B=net:net1068 group=12 -> new
gate lane1_keep aoi21 A1=lane1_write A2=net:_2576_ B=~qn:u_reset.rst[1] group=12 -> new
gate lane1_next oai21 A1=lane1_write A2=lane1_tab_plain B=lane1_keep group=12 -> new
gate lane1_drive buf A=lane1_next group=12 -> new
gate lane1_tab_plain flop D=lane1_drive late=340 group=5 -> register:g_lane[1].u_lane.tab_plain
chain lane1_tab_plain

# LANE 1 TAB RULE
# The plain-tab decode (_0308_) now also needs tab_plain set.
gate lane1_tab_n inv A=old:g_lane[1].u_lane.u_normalizer._0308_ group=5 -> new
gate lane1_tab nor2 A=lane1_tab_n B=lane1_tab_plain group=5 -> net:g_lane[1].u_lane.u_normalizer._0308_
