# link_mask, bit 8 of STOP_MASK, on the clock gate of STOP_MASK
connect spare_g61_lane2_counters_sdff/CLK _012328_           # u_regs.u_mask_gate.u_icg/GCLK
connect spare_g61_lane2_counters_nor2x1/A _000678_           # write_data_q[8], inverted
connect spare_g61_lane2_counters_nor2x1/B net1390            # core reset
connect spare_g61_lane2_counters_nor2x1/Y link_mask_next
connect spare_g61_lane2_counters_sdff/D link_mask_next

# read-back in bit 8 of the STOP_MASK word
connect spare_g61_lane2_counters_nand2x1/A _013578_          # kind[1] and kind[0]
connect spare_g61_lane2_counters_nand2x1/B _013566_          # neither kind[3] nor kind[2]
connect spare_g61_lane2_counters_nand2x1/Y stop_mask_kind_n
connect spare_g61_lane2_counters_oai22x1/A1 _014121_         # u_regs.kind_result[8], inverted
connect spare_g61_lane2_counters_oai22x1/A2 spare_g61_lane2_counters_tie_low
connect spare_g61_lane2_counters_oai22x1/B1 stop_mask_kind_n
connect spare_g61_lane2_counters_oai22x1/B2 scan_54027_QN    # link_mask, inverted
connect spare_g61_lane2_counters_oai22x1/Y kind_result_8_with_mask
connect spare_g61_lane2_counters_invx2/A kind_result_8_with_mask
connect spare_g61_lane2_counters_invx2/Y kind_result_8_with_mask_n
connect _051512_/A kind_result_8_with_mask_n                 # the inverter that drives u_regs.kind_result[8]

# lane 2's fail_link masked
connect spare_g61_lane2_counters_nand2x2/A _049744_          # next fail_link[2] as released
connect spare_g61_lane2_counters_nand2x2/B scan_54027_QN
connect spare_g61_lane2_counters_nand2x2/Y fail_link_lane2_masked_n
connect spare_g61_lane2_counters_invx4/A fail_link_lane2_masked_n
connect spare_g61_lane2_counters_invx4/Y fail_link_lane2_next
connect u_stop.fail_link[2]$_SDFF_PP0_/D fail_link_lane2_next
