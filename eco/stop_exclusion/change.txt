# kind == STOP_MASK, shared by the four read-back bits
connect spare_g61_lane2_counters_nand2x1/A _013578_          # kind[1] and kind[0]
connect spare_g61_lane2_counters_nand2x1/B _013566_          # neither kind[3] nor kind[2]
connect spare_g61_lane2_counters_nand2x1/Y stop_mask_kind_n

# lane 0: exclusion bit 8 in group g18, on the clock gate of STOP_MASK
connect spare_g18_regs_sdff/CLK _012328_           # u_regs.u_mask_gate.u_icg/GCLK
connect spare_g18_regs_nor2x1/A _000678_           # write_data_q[8], inverted
connect spare_g18_regs_nor2x1/B net1390            # core reset
connect spare_g18_regs_nor2x1/Y stop_exclude_0_next
connect spare_g18_regs_sdff/D stop_exclude_0_next

# read-back in bit 8 of the STOP_MASK word
connect spare_g18_regs_oai22x1/A1 _014121_           # u_regs.kind_result[8], before its INV
connect spare_g18_regs_oai22x1/A2 spare_g18_regs_tie_low           # off its tie-high
connect spare_g18_regs_oai22x1/B1 stop_mask_kind_n
connect spare_g18_regs_oai22x1/B2 scan_53468_QN    # stop_exclude[0], inverted
connect spare_g18_regs_oai22x1/Y kind_result_8_with_exclude
connect spare_g18_regs_invx2/A kind_result_8_with_exclude
connect spare_g18_regs_invx2/Y kind_result_8_with_exclude_n
connect _051512_/A kind_result_8_with_exclude_n

# lane 0's stop request, excluded
connect spare_g18_regs_nand2x2/A _046837_          # next request[0] as released
connect spare_g18_regs_nand2x2/B scan_53468_QN
connect spare_g18_regs_nand2x2/Y request_0_excluded_n
connect spare_g18_regs_invx4/A request_0_excluded_n
connect spare_g18_regs_invx4/Y request_0_next
connect u_stop.request[0]$_SDFF_PP0_/D request_0_next

# lane 1: exclusion bit 9 in group g61, on the clock gate of STOP_MASK
connect spare_g61_lane2_counters_sdff/CLK _012328_           # u_regs.u_mask_gate.u_icg/GCLK
connect spare_g61_lane2_counters_nor2x1/A _000679_           # write_data_q[9], inverted
connect spare_g61_lane2_counters_nor2x1/B net1390            # core reset
connect spare_g61_lane2_counters_nor2x1/Y stop_exclude_1_next
connect spare_g61_lane2_counters_sdff/D stop_exclude_1_next

# read-back in bit 9 of the STOP_MASK word
connect spare_g61_lane2_counters_oai22x1/A1 _014131_           # u_regs.kind_result[9], before its NAND2
connect spare_g61_lane2_counters_oai22x1/A2 spare_g61_lane2_counters_tie_low           # off its tie-high
connect spare_g61_lane2_counters_oai22x1/B1 stop_mask_kind_n
connect spare_g61_lane2_counters_oai22x1/B2 scan_54027_QN    # stop_exclude[1], inverted
connect spare_g61_lane2_counters_oai22x1/Y kind_result_9_with_exclude
connect spare_g61_lane2_counters_invx2/A kind_result_9_with_exclude
connect spare_g61_lane2_counters_invx2/Y kind_result_9_with_exclude_n
connect _051523_/B kind_result_9_with_exclude_n

# lane 1's stop request, excluded
connect spare_g61_lane2_counters_nand2x2/A _046834_          # next request[1] as released
connect spare_g61_lane2_counters_nand2x2/B scan_54027_QN
connect spare_g61_lane2_counters_nand2x2/Y request_1_excluded_n
connect spare_g61_lane2_counters_invx4/A request_1_excluded_n
connect spare_g61_lane2_counters_invx4/Y request_1_next
connect u_stop.request[1]$_SDFF_PP0_/D request_1_next

# lane 2: exclusion bit 10 in group g08, on the clock gate of STOP_MASK
connect spare_g08_lane2_counters_sdff/CLK _012328_           # u_regs.u_mask_gate.u_icg/GCLK
connect spare_g08_lane2_counters_nor2x1/A _000680_           # write_data_q[10], inverted
connect spare_g08_lane2_counters_nor2x1/B net1390            # core reset
connect spare_g08_lane2_counters_nor2x1/Y stop_exclude_2_next
connect spare_g08_lane2_counters_sdff/D stop_exclude_2_next

# The gate's later clock leaves this flip-flop's scan input 4 ps of hold at FF,
# so the scan path takes the group's buffer.
connect spare_g08_lane2_counters_bufx4/A _005255_          # previous stage of chain 11
connect spare_g08_lane2_counters_bufx4/Y spare_g08_scan_in
connect spare_g08_lane2_counters_sdff/SI spare_g08_scan_in

# read-back in bit 10 of the STOP_MASK word
connect spare_g08_lane2_counters_oai22x1/A1 _014142_           # u_regs.kind_result[10], before its INV
connect spare_g08_lane2_counters_oai22x1/A2 spare_g08_lane2_counters_tie_low           # off its tie-high
connect spare_g08_lane2_counters_oai22x1/B1 stop_mask_kind_n
connect spare_g08_lane2_counters_oai22x1/B2 scan_53338_QN    # stop_exclude[2], inverted
connect spare_g08_lane2_counters_oai22x1/Y kind_result_10_with_exclude
connect spare_g08_lane2_counters_invx2/A kind_result_10_with_exclude
connect spare_g08_lane2_counters_invx2/Y kind_result_10_with_exclude_n
connect _051535_/A kind_result_10_with_exclude_n

# lane 2's stop request, excluded
connect spare_g08_lane2_counters_nand2x2/A _046840_          # next request[2] as released
connect spare_g08_lane2_counters_nand2x2/B scan_53338_QN
connect spare_g08_lane2_counters_nand2x2/Y request_2_excluded_n
connect spare_g08_lane2_counters_invx4/A request_2_excluded_n
connect spare_g08_lane2_counters_invx4/Y request_2_next
connect u_stop.request[2]$_SDFF_PP0_/D request_2_next

# lane 3: exclusion bit 11 in group g66, on the clock gate of STOP_MASK
connect spare_g66_lane2_counters_sdff/CLK _012328_           # u_regs.u_mask_gate.u_icg/GCLK
connect spare_g66_lane2_counters_nor2x1/A _000681_           # write_data_q[11], inverted
connect spare_g66_lane2_counters_nor2x1/B net1390            # core reset
connect spare_g66_lane2_counters_nor2x1/Y stop_exclude_3_next
connect spare_g66_lane2_counters_sdff/D stop_exclude_3_next

# scan input through the group's buffer, as for bit 10
connect spare_g66_lane2_counters_bufx4/A _005246_          # previous stage of chain 11
connect spare_g66_lane2_counters_bufx4/Y spare_g66_scan_in
connect spare_g66_lane2_counters_sdff/SI spare_g66_scan_in

# read-back in bit 11 of the STOP_MASK word
connect spare_g66_lane2_counters_oai22x1/A1 _014152_           # u_regs.kind_result[11], before its NAND2
connect spare_g66_lane2_counters_oai22x1/A2 spare_g66_lane2_counters_tie_low           # off its tie-high
connect spare_g66_lane2_counters_oai22x1/B1 stop_mask_kind_n
connect spare_g66_lane2_counters_oai22x1/B2 scan_54092_QN    # stop_exclude[3], inverted
connect spare_g66_lane2_counters_oai22x1/Y kind_result_11_with_exclude
connect spare_g66_lane2_counters_invx2/A kind_result_11_with_exclude
connect spare_g66_lane2_counters_invx2/Y kind_result_11_with_exclude_n
connect _051546_/B kind_result_11_with_exclude_n

# lane 3's stop request, excluded
connect spare_g66_lane2_counters_nand2x2/A _046843_          # next request[3] as released
connect spare_g66_lane2_counters_nand2x2/B scan_54092_QN
connect spare_g66_lane2_counters_nand2x2/Y request_3_excluded_n
connect spare_g66_lane2_counters_invx4/A request_3_excluded_n
connect spare_g66_lane2_counters_invx4/Y request_3_next
connect u_stop.request[3]$_SDFF_PP0_/D request_3_next
