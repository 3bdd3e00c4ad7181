run,date,commit,level,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,note
place-01,2026-12-23,cedde2b,hvn_switched,5_detail_place,-68.9,-4.08,,,,1725,flow as handed over: repair_design only; overflow not kept
place-01,2026-12-23,cedde2b,hvn_top,5_detail_place,-367.1,-90.22,,,,7021,flow as handed over; top netlist with the partition as a black box
place-02,2026-12-23,,hvn_switched,5_detail_place,-15.8,-0.23,,,,1759,trial: setup repair after legalization
place-02,2026-12-23,,hvn_top,5_detail_place,-359.2,-41.35,,,,6997,trial: setup repair after legalization; black-box top netlist
place-03,2026-12-23,,hvn_switched,5_detail_place,-34.8,-0.29,,,,1738,trial: fences over whole engine channels and the west edge
place-03,2026-12-23,,hvn_top,5_detail_place,,,,,,,trial: fences over engine channels and map band; legalization failed (DPL-0036 26637 sites short)
place-04,2026-12-23,,hvn_switched,5_detail_place,-47.8,-0.40,,,,1764,trial: engine channel regions and small port boxes
place-04,2026-12-23,,hvn_top,5_detail_place,-516.3,-1146.64,,,,7823,trial: same plus map fence; top netlist now against the placed partition view
place-05,2026-12-23,,hvn_switched,5_detail_place,-15.8,-0.23,,0,,1759,reference without regions for the trials below
place-05,2026-12-23,,hvn_top,5_detail_place,-353.9,-55.94,,0,,7011,reference without regions for the trials below
place-06,2026-12-23,,hvn_switched,5_detail_place,-44.9,-1.43,,0,,1779,trial: regions with repair buffers joining the region they stand in
place-06,2026-12-23,,hvn_top,5_detail_place,-490.3,-444.78,,1008,,7675,trial: regions with repair buffers joining the region they stand in
place-07,2026-12-23,,hvn_top,5_detail_place,-378.0,-210.96,,0,,7158,trial: engine and port regions without the map fence
place-08,2026-12-23,,hvn_top,5_detail_place,-733.5,-457.76,,3600,,7420,trial: map region inclusive at 85% with engine regions
place-09,2026-12-23,,hvn_switched,5_detail_place,-16.6,-0.23,,0,,1787,trial: map pins narrowed to 16 um with the byte registers under them
place-09,2026-12-23,,hvn_top,5_detail_place,-450.2,-228.58,,0,,7212,trial: map fence only
place-10,2026-12-23,,hvn_switched,5_detail_place,-2.1,0.00,,0,,1779,trial: as place-09 with scan flops free to resize
place-10,2026-12-23,,hvn_top,5_detail_place,-376.8,-128.80,,0,,7209,trial: map fence with the clamp enable register
place-11,2026-12-23,,hvn_switched,5_detail_place,9.3,0.00,,0,,1805,no regions; scan flops free to resize; seed 1
place-11,2026-12-23,,hvn_top,5_detail_place,-348.5,-56.02,,0,,6998,no regions; scan flops free to resize; seed 1
place-12,2026-12-23,,hvn_switched,5_detail_place,-13.8,-0.10,,0,,1774,as place-11; seed 2
place-12,2026-12-23,,hvn_top,5_detail_place,-363.9,-53.31,,0,,6978,as place-11; seed 2
place-13,2026-12-23,,hvn_switched,5_detail_place,-20.6,-0.05,,0,,1772,as place-11; seed 3
place-13,2026-12-23,,hvn_top,5_detail_place,-352.7,-43.85,,0,,6959,as place-11; seed 3
place-14,2026-12-23,,hvn_switched,5_detail_place,-20.0,-0.06,,0,,1800,trial: port register boxes at the pins
place-14,2026-12-23,,hvn_top,5_detail_place,-388.2,-130.70,,0,,7241,trial: port register boxes and the map fence
place-15,2026-12-23,,hvn_switched,5_detail_place,-20.0,-0.06,,0,,1800,trial: port register boxes; seed 1
place-15,2026-12-23,,hvn_top,5_detail_place,-378.5,-47.51,,0,,7017,trial: port register boxes without the map fence; seed 1
place-16,2026-12-23,,hvn_switched,5_detail_place,-34.7,-0.31,,0,,1767,as place-15; seed 2
place-16,2026-12-23,,hvn_top,5_detail_place,-369.6,-61.40,,0,,6982,as place-15; seed 2
place-17,2026-12-23,,hvn_switched,5_detail_place,-18.4,-0.34,,0,,1752,as place-15; seed 3
place-17,2026-12-23,,hvn_top,5_detail_place,-365.9,-50.57,,0,,7012,as place-15; seed 3
place-18,2026-12-23,12bc990,hvn_switched,5_detail_place,11.9,0.00,,0,,1780,grid fixes: no missing M4-M5 via or unconnected rail
place-18,2026-12-23,12bc990,hvn_top,5_detail_place,-352.2,-47.09,,0,,6989,grid fixes: no missing M4-M5 via or unconnected rail
place-19,2026-12-23,,hvn_switched,5_detail_place,-19.8,-0.69,,0,,1768,trial: map pins at the west end of the south edge
place-19,2026-12-23,,hvn_top,5_detail_place,-382.0,-53.69,,0,,7015,trial: map pins at the west end of the south edge
place-20,2026-12-23,,hvn_top,5_detail_place,-358.8,-48.62,,0,,7000,trial: repair closes reachable ends
place-21,2026-12-23,,hvn_top,5_detail_place,-358.5,-123.49,,0,,7014,trial: higher repair effort alone
place-22,2026-12-23,f047537,hvn_switched,5_detail_place,16.8,0.00,,0,,1796,reachable ends closed at higher effort; seed 1
place-22,2026-12-23,f047537,hvn_top,5_detail_place,-353.4,-27.61,,0,,7228,reachable ends closed at higher effort; seed 1
place-23,2026-12-23,f047537,hvn_switched,5_detail_place,11.9,0.00,,0,,1807,as place-22; seed 2
place-23,2026-12-23,f047537,hvn_top,5_detail_place,-366.8,-34.80,,0,,7117,as place-22; seed 2
place-24,2026-12-23,f047537,hvn_switched,5_detail_place,14.2,0.00,,0,,1815,as place-22; seed 3
place-24,2026-12-23,f047537,hvn_top,5_detail_place,-345.2,-47.71,,0,,7199,as place-22; seed 3
place-25,2026-12-23,3c4d06b,hvn_switched,5_detail_place,16.8,0.00,,0,,1796,merger queue heads as one-hot AND-OR and the pause from a registered byte; partition unchanged
place-25,2026-12-23,3c4d06b,hvn_top,5_detail_place,-358.6,-9.45,,0,,7093,same RTL; top netlist with the partition as a black box
place-26,2026-12-23,3c4d06b,hvn_top,5_detail_place,-359.9,-6.08,,0,,7042,same RTL; top netlist against the placed view; -103.4 ps without the pc_sw_iso test path
route-01,2026-12-23,7554f63,hvn_switched,9_final,-35.5,-1.563,1.8,5,882,1750,first routes: sign-off -41.3 ps setup and 5.0 ps hold; 880 markers between abutting memories; sign-off routing 2 items
route-01,2026-12-23,7554f63,hvn_top,7_global_route,-398.2,-1607.60,-71.7,5186,,7130,first routes: stopped on setup; placed against the partition's placed views at 86.3%
route-02,2026-12-23,e4f0c9b,hvn_switched,7_global_route,-85.4,-15.858,1.1,2,,1780,second placement: stopped on setup at the ingress clock gate enable and the class lookup
route-03,2026-12-23,,hvn_switched,7_global_route,-63.6,-3.058,1.1,0,,1763,trial: port buffers held at BUFx4 from before setup repair
route-04,2026-12-23,,hvn_switched,7_global_route,-61.2,-0.784,0.8,2,,1752,trial: port buffers held after setup repair; repair behind the tree at its default price
route-05,2026-12-23,4c9ae6c,hvn_switched,9_final,-13.5,-0.217,-1.5,1,0,1732,macro gaps; port buffers; clamp nets held; repair priced for area; sign-off -6.7 ps setup (28 ends) and -2.7 ps hold at FF; electrical and routing pass
route-05,2026-12-23,4c9ae6c,hvn_top,7_global_route,-202.9,-29.419,2.5,1868,,7140,stopped on setup: -102.6 ps before repair; pe ready inputs into merger queues and gate enables
route-06,2026-12-23,,hvn_switched,9_final,-22.5,-0.337,1.1,1,0,1737,trial: routed repair with 10 ps setup and 8 ps hold margin; sign-off -23.9 ps setup, hold met
route-07,2026-12-23,,hvn_switched,9_final,-8.1,-0.110,-9.4,1,0,1714,trial: tree of SLVT buffers (latency 181 to 197 ps); sign-off -9.0 ps setup and -5.5 ps hold at FF
route-08,2026-12-23,,hvn_switched,9_final,-13.5,-0.217,-1.5,1,0,1732,trial: -max_skew 10 and -latency_for_inputs auto and -useful_skew 20 in turn; each as route-05
route-09,2026-12-23,,hvn_switched,9_final,-13.5,-0.321,-1.4,1,0,1732,trial: routed repair with 8 ps hold margin; sign-off -15.3 ps setup (38 ends) and -1.3 ps hold
route-10,2026-12-23,,hvn_switched,9_final,-13.5,-0.320,-1.4,1,0,1732,trial: routed repair with 5 ps setup margin; sign-off -14.4 ps setup (29 ends) and -2.6 ps hold
route-11,2026-12-24,990bd63,hvn_switched,9_final,-3.4,-0.026,-2.0,1,0,1711,RTL 88c593f; context memory grid; timing repair alone on global routes; sign-off -3.6 ps setup (12 ends) and hold met in function (-11.7 ps in shift at SS); IR 0.35 and 0.37 %
route-12,2026-12-24,990bd63,hvn_top,9_final,-33.8,-0.598,3.5,1097,0,8015,first top through the flow to GDS; sign-off -35.7 ps setup (54 ends) and +6.6 ps hold; routing and clocks pass; 3 reset synchronizer pins 0.3 to 2.5 % over the slew limit
route-13,2026-12-24,,hvn_top,7_global_route,-82.2,-3.690,2.6,1253,,,trial: slew and load repaired with 10 % in hand after the tree; stopped on setup at the gated dec2 and dec3 ready outputs
sw-01,2026-12-24,,hvn_switched,9_final,-7.8,-0.087,-2.3,0,0,1716,trial: hold padding told to keep 10 ps of setup and routed repair aimed at 6 ps setup and 8 ps hold; the lane 2 spare registers still missed hold at FF and setup at SS on the same in_valid paths
sw-02,2026-12-24,,hvn_switched,9_final,-17.6,-0.265,11.9,0,0,1726,trial: ingress boxes at the west pins and ingress clock leaves 15 ps ahead of the mean; sign-off setup -2.9 ps on map_byte outputs padded for hold against a reference register picked before extraction; hold +3.2 ps; 9 scan enable pins over the slew limit
sw-03,2026-12-24,,hvn_switched,9_final,-13.8,-0.140,12.5,0,0,1727,trial: port budgets read again on real wires; sign-off setup +0.8 ps and hold +10.8 ps; the flow reads map_byte outputs 29 ps worse than the sign-off; 10 scan enable pins over the slew limit
sw-04,2026-12-24,,hvn_switched,9_final,-2.9,-0.015,7.6,0,0,1712,trial: class-map byte registers on leaves 16 ps ahead and ingress lead cut to 10 ps; sign-off setup -1.2 ps on 3 ends behind a shared hold buffer and hold +7.2 ps; 18 scan enable pins over after repair moved the clock gates
sw-05,2026-12-24,,hvn_switched,9_final,-6.3,-0.025,7.6,0,0,1705,trial: routed hold margin 6 ps and the scan enable repaired before setup repair; no sign-off run
sw-06,2026-12-24,cf03d46,hvn_switched,9_final,0.7,0.000,5.9,0,0,1708,scan enable repaired after hold repair at the tree and on global routes; sign-off setup +4.5 ps and hold +6.1 ps at FF in func and shift; electrical routing and clocks pass; rerun unchanged as sw-07
sw-08,2026-12-24,,hvn_switched,9_final,-2.4,-0.002,7.8,0,0,1719,trial: repair kept to LVT and SLVT buffers and delay cells; sign-off setup +0.6 ps and hold +12.1 ps; the window grew by 2 ps but repair gave it to hold; set back to sw-06
ir-01,2026-12-24,bf237cc,hvn_switched,9_final,-3.4,-0.026,-2.0,1,0,1711,M6 supply pins in pieces of 10.8 um; sign-off IR 0.35 and 0.37 %; DRC LVS routing pass
ir-02,2026-12-24,bf237cc,hvn_top,9_final,-27.4,-0.401,9.1,2041,0,7979,grid sized for the bump array (M8 M9 1.92 um every 3 um; 20 um pads); sign-off IR VDD 1.28 VDD_SW 0.22 VSS 1.02 %; DRC LVS routing pass
top-01,2026-12-24,,hvn_top,7_global_route,-51.0,-2.527,4.1,801,,7150,trial: lane 0 and 1 ingress and the four reset copies held at their pins through global placement; a tie cell for each reset copy pin; placed -17.6 ps; merger gate enables from pe_vrd_ready worst
top-02,2026-12-24,,hvn_top,7_global_route,-98.3,-4.976,10.2,296,,7161,trial: as top-01 with each clock gate timed ahead of its registers at placement (0.6 ps a micron of their spread); placed +7.5 ps but the gates moved to their enable logic; stopped on setup
top-03,2026-12-24,,hvn_top,9_final,-6.4,-0.010,13.7,1613,0,8011,trial: as top-01 with the verdict queues' clock gates held at the pe pins; global route -28.2 ps; partition inputs from dec2 and dec3 worst
top-04,2026-12-24,,hvn_top,9_final,-1.0,-0.001,10.6,926,0,7929,trial: as top-03 with the switched reset synchronizer at the dec2 and dec3 ready pins and the partition clock aimed 25 ps late; global route -23.7 ps; dec3_ready worst through a BUFx2 port buffer
top-05,2026-12-24,,hvn_top,9_final,-1.1,-0.001,10.6,926,0,7931,trial: top-04 routed again with 8 ps of setup margin and all gains in the routed repair; no gain
top-06,2026-12-24,,hvn_top,9_final,-41.0,-0.327,2.3,574,0,7931,trial: top-04 placement with output port buffers kept at the port cell's size; partition clock pin landed at 173 ps against an aim of 118 ps and both its decoder inputs and ready outputs missed
top-07,2026-12-24,d090c8f,hvn_top,9_final,-21.1,-0.098,5.0,605,0,7967,flow at d090c8f from the floorplan; placed +26.1 ps; global route -43.5 ps; only the merger gate enables from pe_vrd_ready miss; partition pin at 123 ps
top-08,2026-12-24,,hvn_top,9_final,-41.9,-0.671,12.1,541,0,8047,trial: top-07 placement with the partition feed chosen by its boundary slack before repair; pin at 90 ps; gate enables -42 ps
top-09,2026-12-24,,hvn_top,9_final,-3.6,-0.005,12.5,628,0,8010,trial: as top-08 with the 65 clock gates whose enables miss behind the tree on the SLVT cell; global route -25.6 ps; partition inputs -3.6 ps at a pin of 90 ps
top-10,2026-12-24,,hvn_top,9_final,-4.8,-0.005,8.7,639,0,7956,trial: top-07 placement with SLVT gates and the partition feed measured against an aim 25 ps late; pin at 123 ps; global route -8.1 ps; dec3_ready -4.8 ps
top-11,2026-12-24,c5359b6,hvn_top,9_final,4.4,0.000,11.1,579,0,7937,flow at c5359b6 from top-07's placement; global route -19.8 ps; partition pin at 111 ps; sign-off timing +2.6 ps setup at SS (pe_vrd_ready to a verdict queue gate) and +11.0 ps hold at FF in func and func_off; electrical and routing pass
top-12,2026-12-24,,hvn_top,9_final,5.5,0.000,11.1,579,0,7958,trial: top-11 routed again with 8 ps of setup margin in the routed repair; +1.1 ps for 362 more cells; not kept
top-13,2026-12-24,,hvn_top,7_global_route,-32.3,-0.473,12.7,1105,,,trial: top-11 with the verdict queue gates locked at the pe pins through the clock tree; the trees below them grew and the west ingress paths lost 20 ps; not kept
top-14,2026-12-24,753e611,hvn_top,9_final,-8.7,-0.030,6.9,436,0,8111,main merged: new partition views and power grid; partition pin moved after the first repair to balance its edge (-40.8 ps in and +25.0 ps out before); sign-off -16.6 ps setup (37 ends) at a verdict queue gate and 3 clamp inputs over the slew limit (339.9 ps)
top-15,2026-12-24,,hvn_top,9_final,-5.9,-0.024,6.9,436,0,8111,trial: top-14 routed again with the routed repair aiming 6 ps past zero over four rounds with small gains
top-16,2026-12-24,,hvn_top,9_final,-3.6,-0.006,9.0,136,0,7739,trial: top-15 with every clamp held beside its partition pin through global placement; 2900 fewer cells; lane 1 ingress and pc_sw_idle worst
top-17,2026-12-24,,hvn_top,9_final,-15.1,-0.383,8.6,1893,0,8072,trial: top-16 with the idle register held at pc_sw_idle and 10 ps of hold margin behind the tree; not kept
top-18,2026-12-24,3036cff,hvn_top,9_final,-14.5,-0.094,8.7,114,0,7804,flow at 3036cff from the floorplan; another placement draw; partition edge stayed at -41.2 ps in and +14.0 ps out because every later feed left under 10 ps of hold
top-19,2026-12-24,5998278,hvn_top,9_final,-13.4,-0.063,9.0,121,0,7859,flow at 5998278 from top-18's placement; missing hold counted as setup in the edge balance (-5.4 ps in and -6.9 ps out); verdict queue gate enables worst
top-20,2026-12-24,,hvn_top,7_global_route,-220.7,-2.421,3.1,111,,,trial: top-19 with the test enable tree repaired with 15% in hand behind the tree (no change there) and on global routes, where the repair of every net under that margin cost 180 ps of setup; stopped and not kept
int-01,2026-12-24,1aedc96,hvn_switched,9_final,0.7,0.000,5.9,0,0,1708,integrated sources; whole sign-off SIGNOFF PASS (setup +4.5 ps and hold +6.1 ps)
int-01,2026-12-24,1aedc96,hvn_top,9_final,-13.4,-0.063,9.0,121,0,7859,integrated sources; whole sign-off -8.9 ps setup on 6 ends from pe_vrd_ready and 7 scan enable pins over the slew limit; IR 1.29/0.22/1.02 %
top-21,2026-12-24,cd78311,hvn_top,9_final,-4.6,-0.013,11.9,127,0,7860,flow at cd78311 from top-19's placement; 27 late input-port ends take a buffer on their clock pin and the test enable tree is sized to half the slew limit and held from repair; sign-off setup +9.2 ps and hold +7.4 ps with no pin over the slew limit
top-22,2026-12-24,,hvn_top,9_final,-4.6,-0.013,11.9,127,0,7860,trial: top-21 with a 30 ps port window; no other end fitted the fastest buffer and the layout was the same; not kept
top-23,2026-12-24,,hvn_top,9_final,-15.5,-0.071,13.7,132,0,7904,trial: top-21 keeping a clock buffer only where the measured slack rises; one head gate fewer and repair took another path; sign-off setup -4.8 ps on 2 ends (vrd_used[0][4]) with no pin over the slew limit; not kept
top-24,2026-12-24,,hvn_top,9_final,-15.4,-0.145,6.2,112,0,7935,trial: top-23 with a 25 ps aim for the later clocks (39 ends); not kept
int-02,2026-12-24,166e512,hvn_switched,9_final,0.7,0.000,5.9,0,0,1708,integrated sources with the top's port clock buffers; whole sign-off SIGNOFF PASS
int-02,2026-12-24,166e512,hvn_top,9_final,-4.6,-0.013,11.9,127,0,7860,integrated sources with the top's port clock buffers and held scan enable tree; whole sign-off SIGNOFF PASS (setup +9.2 ps, hold +7.4 ps); the router's timer reads -4.6 ps
skid-01,2026-12-24,0746ba8,hvn_top,5_detail_place,-19.2,-0.038,,,,7345,skid registers at the five policy-engine ports; every pe ready pin ends on its skid valid flop (worst +72.9 ps); verdict queue head gates +216 ps; worst ends dec2_ready and dec3_ready as in route-13; not routed
skid-02,2026-12-24,,hvn_top,5_detail_place,45.3,0.000,,,,7305,trial: skid-01 with the five skid valid flops anchored at their ready pins in place of the 64 verdict queue clock gates; every pe ready end +267 ps or more; not kept in this branch
timing-01,2026-12-24,166e512,hvn_switched,9_final,4.5,0.000,6.1,0,0,1708,int-02 layout timed as sign-off times it (OpenROAD extraction and timer one corner a session); equal to sign-off at every endpoint
timing-01,2026-12-24,166e512,hvn_top,9_final,9.2,0.000,7.4,127,0,7860,int-02 layout timed as sign-off times it (OpenROAD extraction and timer one corner a session); equal to sign-off at every endpoint; the router read -4.6 ps
fin-01,2026-12-24,1034a80,hvn_switched,9_final,4.5,0.000,6.1,0,0,1708,final sources at density 0.68 and four threads; layout as int-02; routed timing step equal to sign-off (router's timer +0.7 ps and +5.9 ps); whole sign-off and the fourth with the record written SIGNOFF PASS
fin-01,2026-12-24,1034a80,hvn_top,9_final,7.4,0.000,12.1,1179,0,8073,final sources with the skid registers at density 0.68 and four threads; 50523 cells; routed timing step equal to sign-off (router's timer +7.2 ps and +9.7 ps); whole sign-off passes every check but the record of the third (cell area 8073.3 and wire length 436620 um); fourth whole sign-off with the record written: SIGNOFF PASS (power 189.9 mW over the traffic window)
draw2-01,2026-12-24,1034a80,hvn_switched,9_final,4.4,0.000,0.6,0,0,1715,second placement draw at density 0.70; routed timing step equal to sign-off (router's timer -0.1 ps on map_byte[12] and +1.4 ps); whole sign-off SIGNOFF PASS
draw2-01,2026-12-24,1034a80,hvn_top,9_final,1.8,0.000,11.4,1321,0,7967,second placement draw at density 0.70; 48897 cells; routed timing step equal to sign-off (router's timer -5.7 ps on u_switched/in_valid and +11.5 ps); whole sign-off passes every check but the record of the third (synthesized cells 28565 and wire length 436870 um)
rel-01,2026-12-24,e5cb077,hvn_switched,9_final,4.5,0.000,6.1,0,0,1708,release 1.0 from a fresh clone: make signoff and make handoff pass; signoff --release SIGNOFF PASS
rel-01,2026-12-24,e5cb077,hvn_top,9_final,7.4,0.000,12.1,0,0,8073,release 1.0 from a fresh clone: make signoff and make handoff pass; signoff --release SIGNOFF PASS
eco-01,2026-12-24,f637309,hvn_switched,eco,-130.8,-0.341,6.1,0,0,1709,cone patch of a3bc379 on release 1.0; new cells at the centre of their nets; tab decoder loads e1_data outputs directly
eco-02,2026-12-24,uncommitted,hvn_switched,eco,-98.4,-0.208,6.0,0,0,1709,new inputs moved to the nearest buffered copy
eco-03,2026-12-24,uncommitted,hvn_switched,eco,-30.5,-0.032,6.0,0,0,1709,and 8 failing new cells to SLVT of the same size
eco-04,2026-12-24,6fd3fed,hvn_switched,eco,1.6,0.000,6.0,0,0,1709,and late pins weighted ten times in placement; 28 cells added 9 removed 0 release cells moved; -81.7 ps without the SLVT step
eco-04,2026-12-24,6fd3fed,hvn_top,eco,3.5,0.000,12.1,0,0,8075,on the partition's ECO views; 25 cells added 9 removed 0 moved; no sizing needed
eco-05,2026-12-24,a8f3f6d,hvn_switched,eco,4.3,0.000,6.2,0,0,1709,no taps on source registers; graded late-pin weights; 8 new cells on late nets to next SLVT size before routing; timing view minimum period 809.1 ps
eco-05,2026-12-24,a8f3f6d,hvn_top,eco,4.4,0.000,12.1,0,0,8075,on the partition's eco-05 views; 3 new cells sized; sign-off min_period at u_switched/clk misses by the partition view's 9.1 ps
eco-06,2026-12-24,8bf10ef,hvn_switched,eco,-0.4,-0.000,6.1,0,0,1709,first rectified patch (16 cells): three new gates behind the late control net of lane 1 (e1_data[1] to update_raised[0])
eco-07,2026-12-24,uncommitted,hvn_switched,eco,-18.7,-0.032,6.1,0,0,1709,rectification preferring a gate behind the old net: the new term still rebuilt the late control function; not kept
eco-08,2026-12-24,d9fc9cf,hvn_switched,eco,3.4,0.000,7.1,0,0,1708,final patch: control gated by the tab compare in the RTL patch; 12 cells added 0 removed 0 moved; view minimum period 753.0 ps; whole ECO sign-off with the record written SIGNOFF PASS
eco-08,2026-12-24,d9fc9cf,hvn_top,eco,5.5,0.000,12.1,0,0,8074,final patch on the partition's eco-08 views; 11 cells added 0 removed 0 moved; 33 nets rerouted; whole ECO sign-off with the record written SIGNOFF PASS
rel-11,2026-12-24,5b21209,hvn_switched,eco,3.4,0.000,7.1,0,0,1708,release 1.1 from a fresh clone: all four configurations and every own check pass in make signoff (exit 2 on the target's verdict step fixed in 3d2cd7f); signoff --release SIGNOFF PASS
rel-11,2026-12-24,5b21209,hvn_top,eco,5.5,0.000,12.1,0,0,8074,release 1.1 from a fresh clone: make handoff passes; signoff --release SIGNOFF PASS after the partition's sign-off ran again on the GDS that the own checks had rebuilt (same DEF)
r20-01,2026-12-25,4f4cb37,hvn_switched,9_final,-0.6,-0.001,4.0,0,0,1719,release 2.0 sources without spares: three chains of 840; whole sign-off fails slack (decoder input into lane 2's ingress through two hold buffers)
r20-01,2026-12-25,4f4cb37,hvn_top,9_final,8.2,0.000,1.4,0,0,7988,release 2.0 sources without spares: 13 chains of 882 and 883; pins from the committed pin order; sign-off fails gatesim (the testbench still checked scan_out[15:8]), levels and record
r20-02,2026-12-25,0df1769,hvn_switched,9_final,2.8,0.000,8.4,0,0,1787,spare groups added (30 groups; 360 cells); whole sign-off fails only on record
r20-02,2026-12-25,0df1769,hvn_top,9_final,-0.4,0.000,6.3,0,0,8202,spare groups added (37 groups; 444 cells); slack fails at dec3_valid into the partition through an HB1xp67 port buffer held since placement
r20-03,2026-12-25,5ee0a0a,hvn_top,9_final,-5.4,-0.011,5.9,0,0,8174,trial: every port buffer given the port cell's size at placement; routed timing step only; placement moved and an output path missed; taken back
r20-04,2026-12-25,e00d0d4,hvn_switched,9_final,2.8,0.000,8.4,0,0,1787,routed repair may size the top's input buffers (partition unchanged); whole sign-off with the record written SIGNOFF PASS
r20-04,2026-12-25,e00d0d4,hvn_top,9_final,8.4,0.000,5.4,0,0,8202,routed repair sized the lane 3 input buffer; whole sign-off with the record written SIGNOFF PASS; own checks pass
rel-20,2026-12-25,da61d5e,hvn_switched,9_final,2.8,0.000,8.4,0,0,1787,release 2.0 from a fresh clone: make signoff exit 0 with every own check; make handoff passes; signoff --release SIGNOFF PASS; DEF equal to the working build's
rel-20,2026-12-25,da61d5e,hvn_top,9_final,8.4,0.000,5.4,0,0,8202,release 2.0 from a fresh clone: levels and record pass; signoff --release SIGNOFF PASS; flat timing +6.4 ps setup and +4.7 ps hold
r21-01,2026-12-25,7500d87,hvn_switched,eco,4.3,0.000,8.4,0,0,1787,first metal change on the spares: 44 nets rerouted; sign-off fails the port buffer check (wr_addr[0] and wr_kind[1:0] tapped on the ports' own nets)
r21-01,2026-12-25,7500d87,hvn_top,eco,-51.9,-0.291,6.2,0,0,8202,first metal change: decoder gates placed by wire length alone up to 57 um from their loads; apply_table's endpoints miss setup; routed timing step only
r21-02,2026-12-25,e7920e8,hvn_top,eco,6.1,0.000,6.6,0,0,8202,arming in a spare flop; decoder's late paths one cell each in the group beside its registers; used flops stitched where the scan net feeds no logic; sign-off fails slew (0.398 ns) at a lane write gate fed from a flop output 100 um away
r21-03,2026-12-25,127e4e6,hvn_switched,eco,4.5,0.000,8.7,0,0,1787,generator taps no port or hold buffer net; 39 nets rerouted; whole sign-off with the record written SIGNOFF PASS
r21-03,2026-12-25,127e4e6,hvn_top,eco,6.0,0.000,4.6,0,0,8202,lanes read the strong copies of the write bus; 98 nets rerouted; whole sign-off with the record written SIGNOFF PASS
rel-21,2026-12-25,715488a,hvn_switched,eco,4.5,0.000,8.7,0,0,1787,release 2.1 from a fresh clone: make signoff exit 0 with all four configurations and every own check; make handoff passes; signoff --release SIGNOFF PASS; DEFs equal to the working build's
rel-21,2026-12-25,715488a,hvn_top,eco,6.0,0.000,4.6,0,0,8202,release 2.1 from a fresh clone: record passes; signoff --release SIGNOFF PASS; flat timing +6.0 ps setup and +4.7 ps hold; CI passed on the same commit in 63 min
rel-21b,2026-12-25,a6bcb4e,hvn_switched,eco,4.5,0.000,8.7,0,0,1787,release 2.1 again from a fresh clone once the top's equivalence proof passed: make signoff exit 0 with every own check; make handoff passes; signoff --release SIGNOFF PASS; make eco-equivalence proves both levels; DEFs equal to the working build's
rel-21b,2026-12-25,a6bcb4e,hvn_top,eco,6.0,0.000,4.6,0,0,8202,release 2.1 again from a fresh clone: record passes; signoff --release SIGNOFF PASS; changed top EQUIVALENT to the patched RTL in 31 s; CI passed on the same commit in 57 min with no open gate
cts-30a,2026-12-25,2654760,hvn_switched,6_cts,-44.9,-1.053,0.7,,,1740,release 3.0 trial: memory gates held off the tree and hung after it at 0.2 ps/um of wire and spare flops on a leaf per group; feeds above the register leaves loaded the tree and 318 registers arrived at 310 to 322 ps; rejected (runs/clock_tree_3.0.rst)
cts-30b,2026-12-25,2654760,hvn_switched,6_cts,-88.7,-8.857,-46.8,,,1740,release 3.0 trial: as cts-30a with wire at 1 ps/um; several leaves took one upper net and memory pins arrived up to 504 ps; rejected
cts-30c,2026-12-26,a9eb5b2,hvn_switched,9_final,10.6,0.000,2.4,0,0,1740,release 3.0 kept: memory gates behind leaf buffers and spare flops as sinks of the tree; registers and spares within 27 ps after the tree; sign-off with --record SIGNOFF PASS (power 71.93 mW; skew 21.0 ps; clock slew 42.9 ps)
cts-30c,2026-12-26,a9eb5b2,hvn_top,9_final,8.4,0.000,8.2,0,0,8294,release 3.0 kept tree at the top; trial sign-off failed only levels (read a partition report being rewritten) and record (release 2.1's figures): power 151.40 mW; skew 45.0 ps; clock slew 31.7 ps; IR 0.84%
rel-30,2026-12-26,95863b2,hvn_switched,9_final,10.6,0.000,2.4,0,0,1788,release 3.0 from a fresh clone: make signoff exit 0 (clocks listed); signoff --release SIGNOFF PASS; DEF equal to the working build's; power 71.93 mW
rel-30,2026-12-26,95863b2,hvn_top,9_final,8.4,0.000,8.2,0,0,8294,release 3.0 from a fresh clone: record passes; signoff --release SIGNOFF PASS; flat +4.5 ps setup and +11.5 ps hold; power 151.40 mW (157.57 at the heaviest run); top clock slew 65.2 ps at three gate inputs listed; CI passed on the same commit in 17 min
t1-31,2026-12-26,3d0eee8,hvn_switched,9_final,-19.4,-0.282,3.4,0,0,1757,release 3.1 first layout: RTL mends and memory derates with OCV on release 3.0's flow; ingress leaves 19 and 26 ps behind their aim; in_valid[1] to lane 1 spare_q[3] through two D-pin delay cells
t1-31,2026-12-26,3d0eee8,hvn_top,9_final,-7.9,-0.013,5.0,0,0,8301,release 3.1 first layout at the top: u_power.pass[9] to u_power.idle and reset-done gating of pe0_nrm_data
t5-31,2026-12-26,4445ff0,hvn_switched,9_final,-4.3,-0.006,1.0,0,0,1756,ingress and class-byte leaves by measured arrival over feeds for aims up to 40 ps early: all four within 6.2 ps of their aim
t5-31,2026-12-26,4445ff0,hvn_top,9_final,1.0,0.000,7.4,0,0,8081,top against the t5 partition
rel-31a,2026-12-26,27514a6,hvn_switched,9_final,0.4,0.000,0.1,0,0,1755,release run 1 (t6): one delay cell out and two made BUFx2 on the sign-off's wires; SIGNOFF PASS; DEF equal to the working build's
rel-31a,2026-12-26,27514a6,hvn_top,9_final,3.3,0.000,8.1,0,0,8103,release run 1 (t6): SIGNOFF FAIL on record (wire length 6.1% off release 3.0's); --record gave SIGNOFF PASS; flat -3.7 ps from dec1_data[5]; the final round's two-corner session read -7.0 ps where one corner a session read +14.9 ps
rel-31b,2026-12-26,8ecbb20,hvn_switched,9_final,0.4,0.000,0.1,0,0,1755,release 3.1 release run (t7): make signoff exit 0 in 93 min; SIGNOFF PASS 28 passed; DEF equal to rel-31a's; power 72.01 mW; loops meet setup up to a 30% memory allowance
rel-31b,2026-12-26,8ecbb20,hvn_top,9_final,14.9,0.000,8.4,0,0,8102,release 3.1 release run (t7): SIGNOFF PASS 29 passed (record and levels); flat +8.0 setup and +10.6 hold; power 150.66 mW (156.73 at the heaviest run); clock slew 48.0 ps; loops meet setup up to a 21% memory allowance; CI passed on b365940 in 23 min
