u_regs.stop_exclude[0] spare_g18_regs_sdff
u_regs.stop_exclude[1] spare_g61_lane2_counters_sdff
u_regs.stop_exclude[2] spare_g08_lane2_counters_sdff
u_regs.stop_exclude[3] spare_g66_lane2_counters_sdff
