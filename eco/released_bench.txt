# Runs of the release 1.1 testbench that fail on the release 1.2 netlist, and the
# error lines that the change explains. The 1.1 bench takes 0x0007 for an unmapped
# address. On 1.2 a read there returns STOP_LIMIT (1 after reset) and sets no
# ERROR[2], and the bench's write of a random word there sets the limit, so later
# stop requests no longer raise fail_stop at once. The core reset run reads 0x0007
# around a core reset and then expects ERROR[2].
registers  read of 0007 returned 00000001, expected 00000000
registers  read of 0004 returned 00000000, expected 00000004
registers  fail_stop 0, expected 1
core_reset  read of 0004 returned 00000000, expected 00000004
