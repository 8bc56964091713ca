# usage: gatesyn tools/synth.tcl OUT_DIR TOP SDC RTL_FILES..

set out [lindex $argv 0]
set top [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
source build/tech/tech.tcl

set_thread_count 8

# libraries at the slow corner
# The macros come last because the first library sets the units (ps, fF).
read_lef $::TECH_LEF
read_lef $::CELL_LEFS
read_lef $::MACRO_LEFS
read_liberty $::LIBS_SS
source $::SETRC

# Scan flops and clock gates are barred here: the layout swaps every flop for
# its scan twin, and the only gates are those that the RTL places.
set_dont_use [concat $::DONT_USE {SDF* ICG*}]

# registers as written
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the register-by-register checks against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}

read_rtl -top $top {*}$sources
link_design

# the lane and configuration clock gates stay as placed
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
write_netlist $out/$top.v
