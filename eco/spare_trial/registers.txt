u_regs.link_mask spare_g61_lane2_counters_sdff
