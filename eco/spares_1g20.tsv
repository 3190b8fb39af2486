# metal revision 1 of base 2, 1.20 GHz grade: the cells that the change rewires in release 2.0's routed layout
# instance	group	function	pins	reason
spare_ring_nand2_0	ring	core reset or its report seen	A=ring._0137_ B=ring._0149_ Y=eco1_report_seen	ring._0137_ and ring._0149_ are the QN of the second stages of core_reset_sync and reset_report_sync, so the NAND is their OR
spare_ring_aoi21_0	ring	neither a reset snapshot loaded nor renewing	A1=ring._0299_ A2=ring._0567_ B=ring._0187_ Y=eco1_renewing_n	ring._0299_ is the load of a snapshot (the toggle seen and not acknowledged, out of the handshake reset), ring._0567_ snapshot_reset and ring._0187_ status_renewing, both from the inverters that the status registers' gates take
spare_ring_ao22_0	ring	flag not kept	A1=net3962 A2=ring._0161_ B1=eco1_flag_n B2=eco1_flag_n Y=eco1_keep_n	net3962 is ring_in_data[7] after its input buffer and ring._0161_ the write to ERROR served here, the term that clears error_sticky; with B1 and B2 joined the AO22 is an AO21
spare_ring_nand2_1	ring	renewing or kept	A=eco1_renewing_n B=eco1_keep_n Y=eco1_renewing_or_kept	joins the terms that need no synchronizer of their own
spare_ring_nor2_0	ring	flag neither set nor kept	A=eco1_report_seen B=eco1_renewing_or_kept Y=eco1_flag_idle	the inverted next value before the ring reset
spare_ring_nor2_1	ring	reset_flag next value	A=eco1_flag_idle B=ring._0303_ Y=eco1_flag_next	ring._0303_ is the ring reset (ring_reset_sync.reset) as the status registers' gates take it, so the flag clears synchronously like them
spare_ring_sdfh_0	ring	reset_flag	D=eco1_flag_next SE=net2809 SI=ring._0020_ QN=eco1_flag_n	the group's flop is on the ring clock tree; SE takes the scan enable of ring.status_blocks[5], which runs on M2 and M3 alone, and SI the output of ring.status_cycles[5], its neighbour on chain 0, so that the flag sits between them on the chain
ring.status_blocks[4]$_DFFE_PP_	-	chain 0 after reset_flag	SI=eco1_flag_n	moves from ring._0020_ to the flag, which now comes before it on chain 0
spare_ring_inv_0	ring	reset_flag	A=eco1_flag_n Y=eco1_flag	the flop has only QN
spare_ring_oai21_0	ring	bit 7 of an ERROR read, inverted	A1=eco1_flag A2=ring._0186_ B=ring._0155_ Y=eco1_flag_read_n	ring._0186_ is core_reset_seen (STATUS bit 0) and ring._0155_ decodes address 3 (ERROR)
spare_ring_inv_1	ring	bit 7 of an ERROR read	A=eco1_flag_read_n Y=eco1_flag_read	restores the polarity for the AO22
spare_ring_ao22_1	ring	read data bit 7	A1=ring._0171_ A2=eco1_flag_read B1=ring._0224_ B2=ring._0224_ Y=eco1_data7_next	ring._0171_ is a read served at this node outside the ring reset and ring._0224_ the existing next value of ring_out_data[7]; with B1 and B2 joined the AO22 is an AO21
hold10269	-	read data bit 7	A=eco1_data7_next	moves from ring._0224_ to the new term, ahead of the hold buffer that the ring input takes
spare_ring_xor2_0	ring	read data bit 0	A=ring._0185_ B=ring._0262_ Y=eco1_data0_next	ring._0185_ is the existing next value of ring_out_data[0] and ring._0262_ an ID read served here; the two are never 1 together, since one needs a read of ID and the other no read or a read of another address, so the XOR is their OR and sets ID bit 0
hold13298	-	read data bit 0	A=eco1_data0_next	moves from ring._0185_ to the new term
