# metal revision 1, 1.20 GHz grade: the cells that the change rewires in release 1.2's routed layout
# instance	group	function	pins	reason
spare_cover12_inv_0	cover12	the core's synchronized HOLD	A=_3030_ Y=eco1_hold_local	ring.hold_sync.second, whose QN is _3030_, stands 25 um west of cover12; the net's wire runs on M2 to M4 towards cover12, while over the sequencer group it is an M7 trunk
spare_cover12_buf_0	cover12	long-wire driver of HOLD	A=eco1_hold_local Y=eco1_hold_far	drives the 75 um to cover11 so that the synchronizer, whose output also reaches the issue logic, sees only the inverter
spare_ring_aoi21_0	ring	neither in reset nor busy	A1=net4418 A2=net4418 B=net335 Y=eco1_idle	net4418 is the core reset and net335 the buffered busy that the snapshot registers take, 10 um from the ring group; the AOI21 with joined A inputs is a NOR, and the new net takes the term to cover11
spare_cover11_nand2_0	cover11	snapshot value of HELD, inverted	A=eco1_idle B=eco1_hold_far Y=eco1_held_next_n	hold and not busy and not in reset, inverted for the multiplexer
spare_cover11_inv_0	cover11	capture	A=ring._0424_ Y=eco1_capture	ring._0424_ is high when the toggle and the synchronized acknowledge differ, which is no capture
spare_cover11_oai22_0	cover11	snapshot_held next value	A1=ring._0424_ A2=eco1_held_next_n B1=eco1_capture B2=eco1_snapshot_held_n Y=eco1_snapshot_held_next	an OAI22 on inverted inputs is a 2:1 multiplexer: the new value at a capture, else the flop's own QN inverted, so no feedback inverter is needed
spare_cover11_sdfh_0	cover11	snapshot_held	D=eco1_snapshot_held_next SE=ring._0534_ QN=eco1_snapshot_held_n	the group's flop is on the core clock tree already; SE takes the handshake reset (ring._0534_) and selects SI, which stays on the tie net, so the reset clears it
spare_ring_oai22_0	ring	status_held next value	A1=ring._0288_ A2=eco1_status_held_n B1=ring._0290_ B2=eco1_snapshot_held_n Y=eco1_status_held_next	ring._0288_ is the load-or-ring-reset select of every status register and ring._0290_ its inverse; the multiplexer takes the snapshot at a load, else keeps the flop's value; with ring._0290_ on A1 the router moved an M4 jog and a V3 cut of that net to reach the pin, so the pairs are swapped
spare_ring_sdfh_0	ring	status_held	D=eco1_status_held_next SE=ring._0186_ QN=eco1_status_held_n	the group's flop is on the ring clock tree; SE takes the ring reset (ring._0186_) and selects SI on the tie net, which clears it
spare_ring_nand2_0	ring	STATUS read served, inverted	A=ring._0159_ B=ring._0148_ Y=eco1_status_read_n	ring._0159_ decodes address 2 and ring._0148_ is a read served at this node
spare_ring_nor2_0	ring	ring and core out of reset	A=ring._0186_ B=ring._0160_ Y=eco1_both_up	ring._0186_ is the ring reset of the status registers and ring._0160_ the synchronized core reset (STATUS bit 0), both routed low beside the group
spare_ring_nor2_1	ring	STATUS read served with status_held	A=eco1_status_read_n B=eco1_status_held_n Y=eco1_status_read_held	the flop's QN enters the NOR directly, so no inverter is needed
spare_ring_ao22_0	ring	read data bit 3	A1=eco1_status_read_held A2=eco1_both_up B1=ring._0192_ B2=ring._0192_ Y=eco1_data3_next	ORs HELD into the next value of ring_out_data[3]; with B1 and B2 joined the AO22 is an AO21
spare_ring_xor2_0	ring	read terms of data bit 0	A=ring._0166_ B=ring._0215_ Y=eco1_data0_terms	ring._0215_ decodes address 0 (ID) and ring._0166_ holds the terms of addresses 3 and 5, so the two are never high together and the XOR is their OR
ring.ring_out_data[3]$_DFF_P_	-	read data bit 3	D=eco1_data3_next	moves from ring._0192_ to the new term
ring._0564_	-	read data bit 0	B3=eco1_data0_terms	the OA331 in front of ring_out_data[0] takes the read terms on B3; ring._0166_ moves to the NOR
