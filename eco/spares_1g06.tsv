# metal revision 1, 1.06 GHz grade: the cells that the change rewires in release 1.2's routed layout
# instance	group	function	pins	reason
spare_cover20_inv_0	cover20	the core's synchronized HOLD	A=_3030_ Y=eco1_hold_local	ring.hold_sync.second, whose QN is _3030_, stands on the north edge 5.5 um from cover20 and 150 um from the snapshot registers
spare_cover20_buf_0	cover20	long-wire driver of HOLD	A=eco1_hold_local Y=eco1_hold_far	drives the 150 um to cover11 so that the synchronizer, whose output also reaches the issue logic, sees only the inverter
spare_cover11_nor2_0	cover11	neither in reset nor busy	A=net2931 B=net2654 Y=eco1_idle	net2931 is the core reset and net2654 the buffered busy that the snapshot registers take; cover11 is the core-clock group nearest them (30 um)
spare_cover11_nand2_0	cover11	snapshot value of HELD, inverted	A=eco1_idle B=eco1_hold_far Y=eco1_held_next_n	hold and not busy and not in reset, inverted for the multiplexer
spare_cover11_inv_0	cover11	capture	A=ring._0423_ Y=eco1_capture	ring._0423_ is high when the toggle and the synchronized acknowledge differ, which is no capture
spare_cover11_oai22_0	cover11	snapshot_held next value	A1=ring._0423_ A2=eco1_held_next_n B1=eco1_capture B2=eco1_snapshot_held_n Y=eco1_snapshot_held_next	an OAI22 on inverted inputs is a 2:1 multiplexer: the new value at a capture, else the flop's own QN inverted, so no feedback inverter is needed
spare_cover11_sdfh_0	cover11	snapshot_held	D=eco1_snapshot_held_next SE=ring._0533_ QN=eco1_snapshot_held_n	the group's flop is on the core clock tree already; SE takes the handshake reset (ring._0533_) and selects SI, which stays on the tie net, so the reset clears it; the tie net's M2 runs over SI
spare_ring_oai22_0	ring	status_held next value	A1=net1156 A2=eco1_snapshot_held_n B1=ring._0287_ B2=eco1_status_held_n Y=eco1_status_held_next	ring._0287_ is the load select of every status register and net1156 its inverse; the multiplexer takes the snapshot at a load, else keeps the flop's value
spare_ring_sdfh_0	ring	status_held	D=eco1_status_held_next SE=ring._0290_ QN=eco1_status_held_n	the group's flop is on the ring clock tree; SE takes the ring reset (ring._0290_) and selects SI on the tie net, which clears it
spare_ring_inv_0	ring	status_held	A=eco1_status_held_n Y=eco1_status_held	the flop has only QN
spare_ring_nand2_0	ring	STATUS read served, inverted	A=ring._0165_ B=ring._0149_ Y=eco1_status_read_n	ring._0165_ decodes address 2 and ring._0149_ is a read served at this node
spare_ring_nand2_1	ring	ring and core out of reset, inverted	A=net104 B=ring._0132_ Y=eco1_both_up_n	net104 is the ring reset inverted that gates the read data, ring._0132_ the synchronized core reset inverted (STATUS bit 0)
spare_ring_nor2_0	ring	STATUS read with bit 3 allowed	A=eco1_status_read_n B=eco1_both_up_n Y=eco1_status_read	joins the two terms
spare_ring_ao22_0	ring	read data bit 3	A1=eco1_status_read A2=eco1_status_held B1=ring._0191_ B2=ring._0191_ Y=eco1_data3_next	ORs HELD into the next value of ring_out_data[3]; with B1 and B2 joined the AO22 is an AO21
ring.ring_out_data[3]$_DFF_P_	-	read data bit 3	D=eco1_data3_next	moves from ring._0191_ to the new term
spare_ring_nor2_1	ring	read terms of data bit 0, inverted	A=ring._0166_ B=ring._0214_ Y=eco1_data0_terms_n	ring._0214_ decodes address 0 (ID) and sets ID's other ones already
spare_ring_inv_1	ring	read terms of data bit 0	A=eco1_data0_terms_n Y=eco1_data0_terms	restores the polarity for B3 of the OA331
ring._0563_	-	read data bit 0	B3=eco1_data0_terms	the OA331 in front of ring_out_data[0] takes the read terms on B3; ring._0166_ moves to the NOR
