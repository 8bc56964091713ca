Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through
it and reported only faults that they could show. A second review of the plan
later added the cases SR-1 to SR-4, a review of the changed macro placement
and power grid the cases FR-1 to FR-3, and a review of the changed clock tree,
chain order and hold margins of release 1.1 the cases CR-1 to CR-12, and a review of
the stop limit of release 1.2 and its ECO, given the changed specification and
plan, the cases LR-1 to LR-11. A review of the 1.0 GHz speed grade of release
2.0, given the requirements, the specification and the plan's section on the
speed grade, added the cases GR-1 to GR-7. A review of the spare cells of
release 2.1, given the requirements, the specification and the plan's section on
the spares, added the cases SP-1 to SP-10. A review of the plan of release 2.2
added the cases MR-1 to MR-3, and a review of the lane stop exclusion as built
on the spares, given the requirements, the specification with its change and the
plan's sections on the metal-only change, the cases ME-1 to ME-10. The runs named for LR-1 to LR-11 are
those of release 1.2 (commit 771f9d2), whose ECO targets are retired from the
mainline. A review of the wide-log derivative added the cases WL-1 to WL-4,
which follow the table in a section of their own. Each fix below is in the
specification or the plan, and each case has the test or run that covers it.
Runs are named as the testbench's ``+test=`` values.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The host writes matrix word 33 and then enables the lanes while the 136-cycle
       map walk is near column 60. A single-bit error in a later column is classed
       detected uncorrectable instead of correctable.
     - high
     - Every matrix write clears the map and restarts the walk, and is acknowledged
       only when every lane's map is built. A lane accepts bursts only when enabled,
       with its map built and its counters cleared.
     - ``matrix``: lane enable in the access right after the last matrix word, then a
       single-bit error in column 135
   * - DR-2
     - ``reg_rst_n`` pulses while a log read waits for a free memory cycle. The core
       then pairs its old acknowledge with the host's next write, which is never
       done, and the record is lost.
     - high
     - The core latches each access when it starts. The core side of the handshake
       is reset by the synchronized register-port reset. An access takes effect when
       its acknowledge is set. After the reset the register side forwards no request
       until the core's acknowledge has fallen.
     - ``reg_reset``: reset during a waiting log read, a write in the first cycle
       after it, checked done once with no record lost
   * - DR-3
     - Configuration registers clocked only on their write strobe never see the
       synchronous core reset, so enables and the matrix survive ``rst_n``.
     - high
     - The core reset opens the gate of every register that resets. Control
       registers reset to 0, and a lane enable is refused until all 34 matrix words
       are written after the reset.
     - ``core_reset`` in mid-traffic; gate-level runs from all ones; the four-state
       run after reset
   * - DR-4
     - A core reset just after the core sets its acknowledge clears it again. The
       host then sees the acknowledge or not, and the write is done once or twice.
     - medium
     - The handshake state is not reset by the core reset. An acknowledge that was
       given survives it.
     - ``core_reset``: reset in the cycles just after an access completes, checked for
       one acknowledge and one effect
   * - DR-5
     - A lane that fails in every cycle uses its counter memory's read port in every
       cycle, so a counter read never completes and holds the register port.
     - medium
     - A counter read waits at most 64 cycles and is then acknowledged with the retry
       flag in ``reg_rdata[31]``.
     - ``counters``: every burst failing, a counter read returns the flag in time and
       the next access completes
   * - DR-6
     - The kit's register file model has single-port pins, and both kit models OR a
       write into the old word, so a counter at 1 written with 2 stores 3.
     - medium
     - The project's own models with the LEF's pins and a plain overwrite. A read of
       the entry written on the same edge returns X.
     - ``counters``: updates to one entry 0, 1, 2 and 3 cycles apart; ``log``: wrap
       after 256 drained records
   * - DR-7
     - With the ``fail_*`` registers behind each lane's clock gate, lane 0's gated net
       spans the block, and insertion delay reaches 370 to 390 ps against 350 ps.
     - medium
     - The ``fail_*`` and stop registers stay on the ungated clock, qualified by their
       valid bits, and each lane's gate stays in its slice.
     - Insertion delay and skew script after every clock tree
   * - DR-8
     - Three lanes give 691.2 Gb/s, under the 819.2 Gb/s of four pseudo-channels.
     - medium
     - ``LANES`` is at least 4. A large trial synthesis is answered by area and timing
       work.
     - ``workload``: ``compared_gbps`` held to 819.2 or more
   * - DR-9
     - With every M9 strap as a feed, the static drop stays under 1% and says nothing.
     - medium
     - The IR run feeds each rail at bump sites on a 50 um pitch. The M9 pitch gives
       every macro VDD and VSS crossings.
     - Sign-off's ``ir`` check with those sources
   * - DR-10
     - ``scan_en`` unconstrained in shift makes every SE pin an unconstrained endpoint.
       Held at 1, the clock gates pass no edge in the timer.
     - medium
     - ``scan_en`` is held at 0 in ``func`` and timed in ``shift`` on the shift clock with
       the scan ports' 4.0 ns budget.
     - The early check and full timing in ``shift``
   * - DR-11
     - The stage budget left out skew, the clock derate and the real scan flip-flop.
     - low
     - The corrected budget in the plan leaves about 785 ps for logic and wire. LVT
       on the trees, or the spare pipeline cycle, if the syndrome stage misses.
     - Placed timing at SS with scan flip-flops, clock gates, OCV and uncertainty
   * - DR-12
     - The lane copies of matrix and map add 4,032 flip-flops, and hold, port and
       tree buffers add about 10,000 instances.
     - low
     - The corrected floorplan table: 52,000 to 56,000 placed instances.
     - Cell count at the first synthesis, which set ``LANES``
   * - SR-1
     - A register-port reset during a matrix write's map walk leaves the word changed
       in every lane and the map partial, although the plan said an aborted access
       has no effect.
     - high
     - A matrix write that has started finishes its word and walk through a
       register-port reset, and no access starts while any walk runs. The
       specification states this as the exception, and a repeated write has the
       same outcome.
     - ``reg_reset``: reset during the walk, then an enable and a single-bit error in
       a late column
   * - SR-2
     - A register-port reset after the core removed a record on an upper-word read,
       but before ``reg_ack`` reached the host, loses the record without a dropped
       count.
     - high
     - Record reads no longer remove records. A ``LOG_POP`` write names the slot of the
       oldest record and is ignored if the slot has moved on, so both accesses can be
       repeated.
     - ``log`` and ``reg_reset``: a repeated read and a repeated pop remove exactly one
       record
   * - SR-3
     - After a one-cycle register-port reset, the released reset and the cleared
       request cross in separate synchronizers and can arrive a cycle apart. The
       core would then start an access that nobody requested.
     - medium
     - After a register-port reset the core starts no access until it has seen the
       synchronized request low, and the register side holds its request low until
       the core's acknowledge has fallen.
     - ``reg_reset``: checks that no register changes after a one-cycle reset. RTL
       simulation switches both synchronizers together, so the case rests on the
       rule in the RTL.
   * - SR-4
     - The first failing bit was taken from received XOR expected over all 288 bits,
       so it depended on the expected parity bits that link parity ignores. A
       flipped parity bit 5 was logged as bit 272, or not at all.
     - medium
     - Error bits 287:272 are the received parity XOR the parity recomputed from the
       received word. The expected parity bits are unused.
     - ``classes``: parity bit 5 flipped with arbitrary expected parity, first failing
       bit 277
   * - FR-1
     - A register file's 7 mA on each rail can enter only through the M9 straps
       over it, since the macros' M8 ends at their halo. Fed from one end, seven
       0.42 um straps over 28 um drop 13.6 mV, and a mesh estimate of the whole grid
       gives 22 to 23 mV on VDD, over the 21 mV limit.
     - high
     - M9 is filled with narrow straps, seven or eight of each net over a register
       file, and the memory pairs stand near the VSS bump columns. Sign-off's ir
       reads 2.1% (14.6 mV) on VDD and 2.2% (15.2 mV) on VSS at the register files.
       Running the core's M8 over the macros, as proposed, is not possible as
       drawn: the macros' supply pins alternate on a 0.768 um pitch that does not
       fall on the rails' 0.27 um pattern, so core M8 straps would stand on the stacks of the other net.
     - sign-off ``ir``, in the run record Memory pairs back to back and a
       narrow-strap M9
   * - FR-2
     - The plan put each pair of memory columns under a VSS bump column, but the
       seams are 104.112 um apart, no multiple of the 50 um bump pitch, and the
       block is 210.384 um wide, so each instance on the chip sees the bumps at
       another offset. A mesh estimate gives up to 25 mV on VDD at a 12.5 um offset.
     - medium
     - The plan now says near a VSS column, with the offsets, and that the drop must
       be checked again on the chip's bump map. The project's grid analysis, with
       the bump map moved east by 0, 12.5, 25 and 37.5 um, read a worst of 2.69% on
       the placed and clock-tree database with a global toggle rate of 0.1, which
       reads about 10% above sign-off.
     - ``make ir-map IR_BUMP_SHIFT=...``, in the same run record; the chip's own
       bump map is not analysed
   * - FR-3
     - The plan gave a 0.542 um strap step, 96 of which make 52.032 um and not the
       52.056 um slice, and strap counts that depend on an unstated start.
     - low
     - The plan gives eight straps to every 4.338 um on 0.542 and 0.543 um steps,
       the first 0.271 um inside the core, and the counts of straps over each
       memory as built.
     - the grid stage's DEF
   * - CR-1
     - Moving the memory clock one level up gives about 13 ps at FF against the
       views' 50 ps of hold, so several hundred memory input pins could still need
       hold cells.
     - medium
     - None needed. The launching register's clock-to-output and wire give the
       rest: before the change 509 memory input ends were under 10 ps at FF, after
       it 56, none negative. The hold report counts 96 cells on memory inputs
       (995 in 1.0), and their worst hold at FF is +8.5 ps by the flow.
     - ``make hold-check`` and sign-off ``slack`` (hold, func, FF), in the run record
       Hold cells taken back at their causes
   * - CR-2
     - With the memories early, the skew over registers and memory pins could pass
       80 ps at some corner.
     - medium
     - None needed. Skew is 47.8 ps at SS, 37.7 at TT and 32.5 at FF, the earliest
       sink a memory pin, the latest a matrix register; insertion is at most
       250.3 ps.
     - ``make clock-report`` and sign-off ``clocks``
   * - CR-3
     - A lane gate that drives its branch's second level may break the clock slew
       or capacitance limit, and a later repair may buffer the net again.
     - medium
     - None needed. The gate outputs carry 18 to 26 fF with a slew of 38 to 47 ps
       at SS, and the final database still has each gate driving its four or five
       second-level buffers.
     - sign-off ``electrical`` and ``slack`` (gating checks), a query of the final
       database
   * - CR-4
     - The port budgets count from a register near the mean arrival, which moves
       with the lane registers. Output ports could lose setup, and input hold could
       lose what one corner's mean differs from another's.
     - medium
     - None needed. The reference is chosen at every corner by sign-off's and the
       flow's SDC helper after each tree change. The ``fail_*`` outputs keep
       +252.3 ps of setup at SS and +45.9 ps of hold at FF.
     - sign-off ``clocks`` (port skew) and ``slack``
   * - CR-5
     - A bit whose S0 register sits on a late leaf needs more than an HB4, and an
       HB4 at SS slows ``exp_data``, which has the tighter budget.
     - medium
     - A bit that HB4 does not serve gets one more cell from the ECO (105 of the
       input bits). ``exp_data`` keeps +279.1 ps of setup at SS, ``rd_data``
       +360.5 ps.
     - ``make hold-report``, sign-off ``slack``
   * - CR-6
     - With the port buffer next to its register, the chip drives the wire from the
       pin to the register, which raises the pin capacitance, the slew at the
       delay cell and the antenna exposure.
     - medium
     - The integration notes give the larger pin load and tell the chip to check
       antennas across the block's input pins. ``scan_en`` keeps its buffer tree:
       only ports whose buffer feeds one or two register data or scan inputs move.
       The block's own slew and antenna checks pass with the specification's
       driver.
     - sign-off ``electrical`` and ``antenna``, the pin capacitance in the timing
       models
   * - CR-7
     - The chain order after the tree changes each flip-flop's position and
       inversion, so a scan description from scan insertion would be wrong, and
       nothing checks the edits after the tree for function.
     - high
     - The hand-off delivers the chain list that the clock tree stage writes. The
       scan shift run flushes every chain of the final netlist with that list, and
       sign-off proves the final netlist equal to the synthesized one and the RTL
       with ``scan_en`` at 0.
     - ``make scan-sim`` on the final netlist, sign-off ``equiv`` and ``rtl``
   * - CR-8
     - The 773 hops between leaves, from gated to free branches, could miss hold at
       FF in shift.
     - medium
     - None needed. The worst SI hold in shift is +8.2 ps at FF and +36.9 ps at SS
       by the flow, with 48 hold cells on scan paths (547 in 1.0).
     - sign-off ``slack`` (hold, shift), ``make hold-report``
   * - CR-9
     - ``reg_clk`` is matched to ``clk`` at SS only, and the two trees share nothing,
       so the shift paths between them could miss hold at FF; nothing bounds the
       chip's skew between the two clock pins in shift.
     - medium
     - The mean arrivals differ by 7.6 ps at SS, 6.4 at TT and 3.8 at FF. The worst
       shift hold between the clocks is +13.3 ps at FF. The integration notes bound
       the skew between the two clock pins in shift by that figure.
     - sign-off ``slack`` (hold, shift), integration notes
   * - CR-10
     - The root chain adds about 140 ps to ``reg_clk``, which could break hold at
       the register-port inputs or the crossing bounds.
     - low
     - None needed. The register-port budgets count from ``reg_clk``'s own mean
       arrival, and the crossing bounds ignore clock latency. The register-port
       inputs keep +8.3 ps of hold at FF, the crossings +691.0 ps of setup at SS.
       The timing models carry the new insertion.
     - sign-off ``slack`` and ``constrained``
   * - CR-11
     - Memory input paths lose about 20 ps of setup at SS.
     - low
     - None needed. The memory inputs keep +387.8 ps of setup at SS, the read
       paths +309.4 ps.
     - sign-off ``slack`` (setup, func, SS)
   * - CR-12
     - The ECO's hold floor rested on one comparison of a different layout, and
       the ends at the floor are new kinds of path.
     - high
     - The comparison was repeated on a routed layout of this flow: sign-off read
       hold at FF up to 6.37 ps lower than the flow (4.16 ps on the 579 ends under
       10 ps). The floor rose from 5 to 7 ps and the margin from 6 to 8 ps.
     - ``scripts/hold_correlation.tcl``, in the run record Hold cells taken back at
       their causes; sign-off ``slack``
   * - LR-1
     - The plan's rule for S5, read as written, raises ``fail_stop`` when a limit
       is written at or below the count with no request, keeps it raised after a
       clear with a limit of 0, and drops the requests at a clear's edge.
     - high
     - The plan now gives the rule of the specification: ``fail_stop`` rises only
       at an edge with a request, when the count plus the requests reaches the
       limit, and at a clear's edge the new count is the number of requests there.
       The RTL was built that way.
     - ``stop_limit``: limit 0, limits written below and at the count, clears that
       meet requests with limits 1 to 3
   * - LR-2
     - A write to ``STOP_LIMIT`` could return the limit on ``reg_rdata``, and a
       write to ``STOP_COUNT`` could set no ``ERROR[2]``.
     - medium
     - None needed in the RTL. Every write returns 0, and a write to ``STOP_COUNT``
       decodes as unmapped. The plan says so.
     - every write of the bench checks ``reg_rdata``; ``stop_limit`` (write to
       ``STOP_COUNT`` in traffic); ``registers`` (0x0008 among the read-only
       addresses)
   * - LR-3
     - All new flip-flops on the nearest leaf add 10 to 15 fF to it, which delays
       its start registers and can take hold below the floor.
     - medium
     - A leaf takes at most four new registers. The 34 went to nine leaves. Every
       path is timed again after extraction. Insertion at SS rose from 250.3 to
       251.2 ps and skew from 47.8 to 48.7 ps.
     - ``make clock-report`` on the ECO's layout; sign-off ``slack`` and ``clocks``
   * - LR-4
     - Copied cones add loads to routed nets (a request register, the clear, the
       access data), which slows old paths outside the new ones. A matched net
       may be the late end of a hold chain. New cells may crowd their neighbours'
       pin access.
     - medium
     - Every path of the changed layout is timed and repaired after extraction,
       with buffers or delay cells on such nets, since start cells keep their
       masters. The patch takes a net's source ahead of its buffers and delay
       cells. Routing and DRC are checked on the whole layout.
     - the ECO stage's reports; sign-off ``slack``, ``routing`` and ``drc``
   * - LR-5
     - A clear that meets a request while the count is saturated could leave the
       count at 65,535 or restart it at 1.
     - low
     - The specification says that a clear sets the count to 0 also from
       saturation, and the request counts from 0.
     - ``stop_limit``: saturation with four lanes at one edge, then a clear
   * - LR-6
     - ``STOP_STATUS`` is RW1C, so a write of 0x100 could be taken to clear lane
       bit 0 or the count.
     - low
     - The specification defines a clear as a write with bit 0 set and says that
       the other bits are ignored.
     - ``stop_limit`` and ``registers`` (clears with bit 0). A write without bit 0
       is not tested.
   * - LR-7
     - A ``STOP_MASK`` write that takes effect at a burst's edge 4 could apply to
       that burst or not.
     - low
     - The specification says the burst is judged by the mask that holds before
       its edge 4.
     - ``stop_limit`` (mask written in traffic, either mask accepted because the
       host cannot see the edge). The exact edge is not tested.
   * - LR-8
     - The specification and the plan named different edges for the value that a
       ``STOP_COUNT`` read returns.
     - low
     - Both give the count of the second edge before the edge at which the read
       takes effect.
     - ``stop_limit``: reads during traffic accept the values that the count held
       during the access
   * - LR-9
     - A limit of 0 also reads 0, so a read of 0x0007 that returns 0 does not prove
       a 1.1 block.
     - low
     - The integration notes give the probe right after a core reset, when a 1.2
       block reads 1 and a 1.1 block reads 0 and sets ``ERROR[2]``.
     - ``stop_limit`` (1 after reset); the released bench on the 1.1 netlist
   * - LR-10
     - New flip-flops change the chains' lengths and, where the count is odd, their
       polarity, so checks that read the 1.1 chain list fail.
     - low
     - The ECO writes its own chain list, which the scan simulation, the floorplan
       check and the hand-off read.
     - ``make scan-sim`` and ``make check-floorplan-eco`` on the ECO's layout
   * - LR-11
     - The plan did not name the ECO's sign-off configuration, a new measure of the
       stop latency, or what make does when the rebuilt 1.1 DEF differs.
     - low
     - The plan names all three. make stops before the ECO on a digest difference,
       and the check was seen to fail on a DEF with one line added.
     - ``make gate-sim`` on the ECO's netlist (latency 5); ``make eco-start``
   * - GR-1
     - The plan offered the stop path's spare cycle as a timing remedy. Taking it
       moves ``fail_stop`` and the count from edge 5 to edge 6, so a burst that
       reaches the limit raises ``fail_stop`` one edge after the specification's
       edge, and a clear at edge 6 meets a pending request under a rule that the
       specification does not give.
     - medium
     - The plan says that the spare cycle needs a change of the specification and
       the testbench and is no layout remedy. ``fail_stop`` stays at edge 5: the
       stop path, resynthesized with the rest of the RTL, has slack at 1.0 ns
       (run record *Release 2.0 at 1.0 GHz*).
     - ``workload`` and ``stop_limit`` (latency 5, clears at request edges);
       ``make gate-sim`` on the final netlist (latency 5)
   * - GR-2
     - The plan's port rows left out the 555 ps ``exp_data`` input, the OCV on the
       clock insertion and the skew at the port registers. On the tree of release
       1.2 an ``exp_data`` path keeps 349 ps for its delay cell, wire and setup at
       1.0 ns, not 410 ps, and an output 349 ps for clock-to-output and buffer.
     - medium
     - The plan's timing budget gives the room of each port group after OCV and
       skew, on the 1.2 tree and at the insertion and skew limits.
     - sign-off ``slack`` at SS; ``scripts/path_classes.tcl`` by port group after
       placement and after the clock tree
   * - GR-3
     - The throughput target of 1,024.0 Gb/s equals the ceiling of four lanes at
       1.0 GHz, so a figure measured from reset release, with the counter clear and
       the lane enable inside it, reads 1,023.9 and fails, while a window of full
       cycles alone shows nothing.
     - low
     - The workload counts accepted bursts from the first accepted edge to the last
       one, with a burst offered on every lane in every cycle, fails when fewer than
       ``LANES`` x cycles less ``LANES`` are accepted, and compares every result,
       counter and log with the model.
     - ``workload`` (1,024.0 Gb/s)
   * - GR-4
     - The target of 53,500 placed instances leaves room for about 980 hold cells
       on release 1.2's other cells, while the hold cell target allows 2,000, so
       the second can pass while the first fails.
     - low
     - Both targets stand, and the instance count binds first. The plan says so.
     - ``make hold-check``
   * - GR-5
     - Scaling release 1.2's power by the clock gives about 54.6 mW, but the area
       target allows 2.6% more cells and 1,700 more hold cells, which would take it
       to about the 56.0 mW target itself.
     - low
     - Power is taken from sign-off's run at TT on the routed layout with the
       workload's activity, not scaled.
     - sign-off ``power`` and the ``power_mw`` goal
   * - GR-6
     - The plan kept the input delay cells of release 1.1 while the tree is built
       anew. An input end left at the 7 ps floor fails hold at FF if the new tree
       clocks its register more than 7 ps later.
     - low
     - The delay cells are chosen again after each tree, at FF, until every input
       bit meets the ECO's hold margin, now 9 ps after the floor was measured again
       on the first routed layout at 1.0 ns.
     - the clock tree stage's report; sign-off ``slack`` (hold at FF)
   * - GR-7
     - The interface specification still gave ``clk`` as 900 MHz.
     - low
     - The port table gives 1.0 GHz, and 900 MHz for releases 1.0 to 1.2.
     - the specification
   * - SP-1
     - A spare flip-flop on a lane's gated clock gets no edge while its lane is
       disabled. Every lane is disabled at each accepted matrix write and through the
       map walk, so a spare among the matrix copies cannot hold a matrix or map bit,
       and a per-lane setting kept in a lane band's spare misses a write made before
       the lane is enabled.
     - high
     - Spares among the matrix copies take ``clk``, as the matrix words' own gates
       do. Spares in the received, expected, compare and later bands keep the lane's
       gate, which is open while the lane is enabled, holds a burst or is in reset.
       A change that needs a bit written while its lane is disabled moves that
       spare's CLK to the nearest ``clk`` net in the same metal change, and its
       sign-off times the moved pin, or uses a group on ``clk``.
     - ``make spare-check`` (each spare flip-flop's clock against the class rule);
       ``make clock-report`` (spares balanced as sinks)
   * - SP-2
     - A change the size of release 1.2's stop limit (34 registers and about 320
       gates) needs 34 to 45 groups, about 10,000 um2 of rows, while two to four
       groups lie within 20 um of any point.
     - medium
     - The plan states the capacity of a metal-only change: a few flip-flops and
       about 30 gates within reach of one place. A larger change is a base-layer
       change, made as a functional ECO.
     - the plan, Spare cells; the trial change (one group)
   * - SP-3
     - Likely fixes that the nearest groups cannot build: 16 more parity terms in a
       lane's compare band, a second forwarding register in a counter unit, a log
       read retimed by one cycle, a register at a new address with its decode and
       read-back.
     - medium
     - The plan lists what a group and its neighbours can build in each unit. The
       mix is kept.
     - the plan, Spare cells
   * - SP-4
     - The register port had one ``reg_clk`` spare flip-flop, so a new status bit
       into the register clock domain could not get its two-flop synchronizer.
     - medium
     - The register port is seeded with two groups. Every ``reg_clk`` spare is
       found from ``reg_clk`` when the chains are stitched and joins the tail of
       chain 15 behind the lockup latch.
     - ``make spare-check``; the hand-off's spare list (chain and position);
       ``make scan-sim``
   * - SP-5
     - The spare check fails on the first metal change that uses a spare, since a
       used pin leaves its tie and a used output is loaded.
     - medium
     - The check takes the change file, and the pins it names are left to the
       change. Every other spare pin, every place and every cell is still checked.
     - ``make spare-check SPARE_CHANGE=...`` on the trial change
   * - SP-6
     - The plan gave a metal change as a pin file alone, with no RTL patch,
       equivalence against the changed RTL or sign-off of its own, and the scan
       patterns expect each spare to capture its tie.
     - medium
     - A metal change is made as the trial is: an RTL patch applied to a copy, the
       change file, a sign-off configuration of its own with a frozen table that
       keeps base layers, pins and outline, and equivalence against the patched
       RTL's synthesis. A used spare flip-flop captures functional data in scan,
       which the chip's test program must take from the change's chain list.
     - ``make metal-trial``
   * - SP-7
     - Base layers were not defined. On ASAP7 every cell's pins and inner wiring are
       on M1, so a change wired on M1 edits inside the cells' own layers.
     - medium
     - Base layers are every layer up to and including the cells' M1. Signals are
       routed on M2 to M7, so a metal change edits M2 and above and the vias from
       V1 up. The frozen check keeps every cell, its place and the fill.
     - sign-off ``frozen`` with ``base_layers`` on the trial change
   * - SP-8
     - A register next to a memory feeding a memory input through one spare NAND2x1
       arrives about 8 ps short of the memory's hold requirement at FF, and a metal
       change can add no hold cell.
     - low
     - A change that misses hold takes the group's BUFx4 or its inverter pair into
       the path, or a longer route, and its sign-off times hold at FF on extracted
       parasitics.
     - the trial change's timing of its changed paths
   * - SP-9
     - A spare flip-flop at a chain's end drives ``scan_out``, so once a change uses
       it, its output drives the port's wire and the new logic.
     - low
     - Spare flip-flops are kept from the chain ends, and the check fails on a spare
       output that reaches a port.
     - ``make spare-check``
   * - SP-10
     - The check measured the reach from the mean of a group's cells, and a cell
       scattered from its group could leave a register 22 um from the group's only
       flip-flop.
     - low
     - The check fails on a spare more than 2.5 um from its group's centre and
       reports the farthest distance of a cell from a spare flip-flop.
     - ``make spare-check``
   * - MR-1
     - In 2.1 a spare flip-flop's D is tied and it captures 0. In 2.2 its QN also
       gates ``request[l]`` and ``result[8+l]``, so a 2.1 pattern that loads a 1 into
       the spare and a requesting burst into lane l's S3 expects ``request[l]`` to
       capture 1, and a good 2.2 part captures 0.
     - high
     - The hand-off gives the 2.2 netlist and chain list for new patterns and lists
       the new registers' chain positions and the registers whose capture changed.
     - ``make scan-sim`` on the 2.2 netlist; ``fce_top_capture_changes.csv`` in the
       2.2 hand-off
   * - MR-2
     - The two ``reg_clk`` groups at the register port and the lane-gated groups
       cannot hold a mask bit, and a bit from a far group adds 20 to 40 um of wire
       to the request and read-back paths.
     - medium
     - The ``clk`` groups near each request and result register are read from the
       2.1 record before the clock is chosen, with a gate budget per clock option.
     - ``scripts/spare_reach.py``; ``make spare-check`` with the change file;
       ``scripts/changed_paths.tcl`` at SS and FF on both layouts
   * - MR-3
     - Sign-off's ``base_layers`` keeps cells, places and fill but not M1 wires, and
       a new V1 on an 18 nm pin bar adds M1 enclosure, so M1 could change while
       ``frozen`` passes. A list of shapes would name M1 for every new via.
     - medium
     - ``make mask-check`` XORs the merged flat shapes of each layer of the 2.2 and
       2.1 GDS and fails on a change at or below M1. The stage fails on a changed
       neighbour net.
     - ``make mask-check`` in ``make signoff``, seen failing on a copy with one M1
       box added
   * - ME-1
     - Moving a spare's CLK reroutes whole the ``clk`` leaf net that it leaves and
       the gate's output net, so every register on those nets gets a new clock
       arrival, which the stage's report through the changed nets does not show.
     - high
     - The stage also reports the paths from and to every register on a rerouted
       clock net (75 registers), and the clock report covers every sink. Sign-off
       times every path in both modes at SS and FF.
     - the stage's report; ``make clock-report`` on the 2.2 layout; sign-off
       ``slack``
   * - ME-2
     - If bit 8's flip-flop missed hold on both D and SI, the change file holds only
       connections and its group has given both inverters to the change.
     - medium
     - Hold of the four spare flip-flops' D and SI is reported at FF and SS before
       release. Sign-off read 4.3 ps on g08's SI at FF, so g08 and g66 put their
       BUFx4 into the scan input. Each group keeps a NAND2x1 and a NOR2x2 as an
       inverter pair (g61 a NOR2x2 and an AOI22), and g18 and g61 their buffer.
     - ``scripts/changed_paths.tcl`` and the stage's report; sign-off ``slack``
   * - ME-3
     - The plan counted g66 within 20 um of both registers of every lane and bit 8's
       request detour as 24 um, where it runs out to g18 and back.
     - medium
     - The plan gives the reach per lane and the detour as about 48 um, with the
       request path's slack before and after.
     - ``scripts/spare_reach.py``; ``scripts/changed_paths.tcl`` on both layouts
   * - ME-4
     - The mask compare's start is rebuilt from the installed kit, so a kit change
       of a cell's M1 or lower layers would be in both files and pass.
     - medium
     - The start's base layers are also held to digests of the merged shapes
       recorded from the released 2.1 GDS, and an unknown layer fails.
     - ``make mask-check``
   * - ME-5
     - A spare flip-flop on a lane's gated clock misses an exclusion written while
       the lane is disabled, and the RTL bench cannot see it.
     - medium
     - Equivalence is run on a copy with bit 9's CLK on lane 1's gate, and must not
       pass. The bench writes exclusion bits while a lane is disabled, and sign-off
       runs it on the 2.2 netlist.
     - the equivalence run on that copy ended undecided (exit 2); sign-off
       ``equiv``, which proves each register's clock equal to the patched RTL's
       synthesis; ``stop_exclusion`` in sign-off ``gatesim``
   * - ME-6
     - In a pattern with a second capture pulse, ``STOP_COUNT``, the lane bits of
       ``STOP_STATUS`` and ``fail_stop`` load from the changed ``request[l]``, and
       they are not on the list.
     - low
     - The integration notes say that every pattern of the block is generated again
       on the 2.2 netlist, and the list names the first registers behind the change.
     - integration notes, release 2.2
   * - ME-7
     - A misspelled net name makes two single-pin nets and leaves ``request[l]/D``
       floating, which only equivalence would find.
     - low
     - The stage fails on a touched net without exactly one driver and a load.
     - the stage on a copy of the change with ``request_2_next`` misspelled failed
   * - ME-8
     - With the active-low copy of the core reset on the NOR2, the next state is the
       write data only during reset.
     - low
     - The plan names the net: ``control_reset`` through ``rebuffer1390``, active
       high, the register whose active-low copy resets ``stop_mask``.
     - ``make metal-equiv``; ``stop_exclusion`` in sign-off ``gatesim``
   * - ME-9
     - A moved neighbour wire is only listed, and the router may reach a pin on M1.
     - low
     - The stage stops, without a database, on any changed neighbour net. Signals are
       routed on M2 to M7, and the mask check fails on any M1 change.
     - the stage on a copy with bit 9 on lane 1's gate moved ``net3179`` and failed;
       ``make mask-check``
   * - ME-10
     - The stage's antenna check passes whatever the wiring, since the kit has no
       antenna rules.
     - low
     - None possible here. The run record and the integration notes say that the
       antennas of the reconnected pins are not judged.
     - not covered

Wide-log derivative
-------------------

The plan's section on Laager-FCE-W was reviewed before design work by a reviewer
who had no part in it. The reviewer was given the requirements, the plan, the
released specification, the floorplan figures and limits of the base block, and
the kit's facts of the wide log memory. The macro and core areas, the later log
write against the ``CLEAR`` and matrix refusals, the stop latency, the failing-bit
counts in their stage, the ``TIME`` broadcast, the clock insertion over the wider
outline, the pin pitch on the south and east edges and the cell estimate were
found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WL-1
     - A counter register file stacked with the log memory in one column between
       the bands leaves about 4.5 um of rows beside it, about 8 VDD straps for a
       pair's 28.6 mA, and the drop across one macro reaches about 48 mV.
     - high
     - The stacked column is ruled out. Each log memory stands alone in its column
       between the bands, with its counter register file beside it. The place is
       chosen with a static IR run.
     - static IR at the worst bump offset for the chosen arrangement, before
       routing
   * - WL-2
     - With no budgets of its own the derivative falls under the base block's, and
       its estimates break the power, instance and cell area budgets.
     - medium
     - Budgets of its own, about 2% over each estimate: 60,500 placed instances
       without taps, macros and spares, 10,100 um2 of cells and 66.0 mW on the
       workload at TT.
     - sign-off goals and the project's instance count on the first full pass
   * - WL-3
     - The core loads a ``TIME`` write and sets its acknowledge, and ``reg_rst_n``
       pulses before the host sees it. The host repeats the write, and the count
       restarts some 56 core cycles after it first did.
     - medium
     - The ``TIME`` write is listed beside the ``STOP_STATUS`` and ``ERROR`` clears as
       not repeatable, and software reads ``TIME`` back after a lost acknowledge.
     - ``wide``: a register-port reset cutting a ``TIME`` write's acknowledge
   * - WL-4
     - The plan put record words 2 and 3 after ``LOG_RECORD_HI``, and the first of
       them falls on ``LOG_POP`` at +4. Its region 3 text still removed a record on
       a read of the upper word.
     - low
     - ``LOG_RECORD_STAMP`` and ``LOG_RECORD_COUNT`` at +5 and +6, ``LOG_POP`` kept
       at +4 as the only removal. The base block leaves +5 and +6 unmapped.
     - ``registers`` and ``wide``: reads of +4 to +6 in region 3 in both
       configurations

**WL-1, stacked memory column.** M8 stops at each macro's halo, so a memory takes
its current from the M9 straps over it, and M9 meets the core's M8 only in the
rows beside the column. In the base block the column is 72.2 of 102.9 um and
leaves about 57 VDD straps of rows for a pair's 22.9 mA. Stacked at the
derivative's size, the column is 28 + 2.2 + 84 um of about 118.7 um. Spreading
half the current across one 16.72 um macro then costs about 48 mV (7% of 0.7 V),
against about 6 mV in the base block, and a synthesis a little under estimate
would leave no rows at all.

**WL-2, budgets.** The base block allows 56.0 mW on the workload, 53,500 placed
instances and 9,250 um2 of cells. The derivative's estimates are about 64 mW (the
log memories at 5.1 mW each, 6.8 mW more, and about 2 mW of logic), about 59,000
instances and about 9,950 um2 (8,100 um2 at synthesis times release 2.0's ratio
of 1.213, with 1.3% spares). Each budget of its own is about 2% over its
estimate.

**WL-3, TIME after a lost acknowledge.** The host writes ``TIME`` = 0, and the
core loads it at the edge at which it sets its acknowledge. ``reg_rst_n`` then
pulses before ``reg_ack`` is seen. The released specification lets every write
except the two clears be repeated with the same outcome, so the host repeats it
after at least 2 reset and 5 access cycles of ``reg_clk`` (56 ns). The count then
restarts from 0 some 56 core cycles after it first did, and records that far
apart carry equal stamps.

**WL-4, record word addresses.** Region 3 holds ``LOG_RECORD_LO`` at +2,
``LOG_RECORD_HI`` at +3 and ``LOG_POP`` at +4, so a third record word placed after
the high word falls on the register whose write removes a record. The plan's
region 3 text also still said that reading the upper word removes the record,
which the released specification had replaced by ``LOG_POP``. The new words are
at +5 and +6, and only ``LOG_POP`` removes a record.
