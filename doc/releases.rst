Laager-FCE releases
===================

Laager-FCE (``fce_top``) is the base block: one flat instance on ASAP7 with RVT
and LVT cells only, on a die of 210.384 x 105.030 um. Releases 1.0 to 1.2 ran the
core clock at 900 MHz. Release 2.0 is the 1.0 GHz speed grade, for HBM3E at 8.0
Gb/s per pin, on the outline and pins of release 1.2. Release 2.1 is release 2.0
laid out again with spare cells, so that a fix found after tape-out can be made
in the metal and via masks alone. Release 2.2 is the first such fix: one bit per
lane in ``STOP_MASK`` that keeps a weak lane out of the stop count, built from
spare cells of release 2.1 in metal and via alone.

Main builds the derivative Laager-FCE-W, and the RTL on main changed with it.
Main runs the base configuration at RTL only and no longer rebuilds the 2.1
layout or the 2.2 metal-only change.

Building a release
------------------

Every release stays buildable from its own commit with ``make signoff`` in a
clean clone. Releases 2.1 and 2.2 are built with:

.. code-block:: text

   git clone <repository> fce-2.1 && cd fce-2.1 && git checkout 4404779 && make signoff
   git clone <repository> fce-2.2 && cd fce-2.2 && git checkout 8d1493f && make signoff

The commands, files and configurations named below are those of the release's
commit, and the sections describe each release as it was signed off.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Core clock
     - Content
     - Sign-off
   * - 1.0
     - 0fc85cf
     - 900 MHz
     - First signed-off layout
     - SIGNOFF PASS, 29 checks (release run)
   * - 1.1
     - 0a998f8
     - 900 MHz
     - Hold cells taken back at their causes, stand-alone SDCs
     - SIGNOFF PASS, 29 checks (release run)
   * - 1.2
     - 771f9d2
     - 900 MHz
     - ``STOP_LIMIT`` and ``STOP_COUNT`` as a functional ECO on the routed 1.1
       database
     - SIGNOFF PASS, 30 checks (release run of ``signoff/fce_eco.toml``)
   * - 2.0
     - cc2357f
     - 1.0 GHz
     - The speed grade, stop limit in the RTL, outline and pins of 1.2
     - SIGNOFF PASS, 29 checks (release run)
   * - 2.1
     - 4404779
     - 1.0 GHz
     - Release 2.0 laid out again with 73 groups of spare cells
     - SIGNOFF PASS, 29 checks (release run)
   * - 2.2
     - 8d1493f
     - 1.0 GHz
     - Lane stop exclusion bits in ``STOP_MASK``, metal and via only on the 2.1
       spares
     - SIGNOFF PASS, 30 checks (release run of ``signoff/fce_metal.toml``)

Targets and results of releases 2.1 and 2.2
-------------------------------------------

Release 2.2 was built by ``make signoff`` from a clean clone of commit c1489d7.
The run rebuilt the release 2.1 layout from its sources and found its final DEF
to have the recorded digest. It then ran the whole sign-off of
``signoff/fce.toml`` (**SIGNOFF PASS**, 28 checks, the figures of release 2.1),
applied the metal-only change of release 2.2 and ran the whole sign-off of
``signoff/fce_metal.toml`` (**SIGNOFF PASS**, 29 checks). All 27 project checks
of both releases passed, and the script ended ``signoff: 29 passed, 0 failed``
with the two sign-offs. Both releases are signed off at 1.0 GHz. Nothing was
open, so ``signoff/`` of those commits holds no pending list.

The figures below are that run's. The 2.1 column is the same run's sign-off of
``signoff/fce.toml``, equal to release 2.1's own. The run record *Release 2.2,
lane stop exclusion as a metal-only change* holds the report lines, and sign-off
recorded the figures in ``runs/signoff.csv`` (rows ``fce`` and ``fce_metal``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 2.2
     - 2.1
     - Source
   * - Core clock setup, func, SS with 5% OCV
     - slack >= 0 at 1.0 ns
     - +100.4 ps (TT +239.1, FF +271.0)
     - +99.6 ps
     - sign-off slack
   * - Hold, func and shift, SS and FF, 8 ps uncertainty
     - slack >= 0
     - +17.6 ps SS, +13.5 TT, +6.4 FF
     - +17.6, +13.4, +6.1
     - sign-off slack
   * - Shift mode at 100 MHz
     - slack >= 0
     - +4,594 ps setup at SS
     - +4,594 ps
     - sign-off slack
   * - SLVT instances
     - 0
     - 0 in the final netlist, DEF and GDS
     - 0
     - ``make slvt``, ``make handoff``
   * - Core clock insertion delay, registers, spare flip-flops and macro pins
     - <= 350 ps
     - 255.2 ps SS, 187.2 TT, 150.0 FF (latest sink)
     - 249.1, 185.2, 149.4
     - ``make clock-report``
   * - Core clock skew, registers, spare flip-flops and macro pins
     - <= 80 ps
     - 45.4 ps SS, 34.2 TT, 28.1 FF
     - 39.4, 32.2, 27.5
     - ``make clock-report``
   * - Compared data
     - >= 1,024.0 Gb/s
     - 1,024.0 Gb/s
     - 1,024.0
     - bench ``test=workload``
   * - Stop latency, input port register to ``fail_stop``
     - <= 6 cycles
     - 5 on the patched RTL and 5 on the 2.2 netlist at 1.0 ns
     - 5 and 5
     - bench, ``make gate-sim``
   * - Outline
     - 2:1 at 52%, fixed at RTL freeze
     - DIEAREA and PINS equal to release 1.2's
     - equal
     - sign-off goals, ``make frame-check``
   * - Scan
     - 16 chains within 10%
     - 742 to 743 flip-flops, unchanged, shift simulation passes on the 2.2
       netlist
     - 742 to 743
     - ``make scan-sim``
   * - Routing layers
     - M1 to M7 signals, M8 and M9 power
     - met
     - met
     - sign-off routing
   * - Router violations, DRC, LVS
     - 0
     - 0, 0 beyond stock, clean
     - 0, 0, clean
     - sign-off routing, drc, lvs
   * - Static IR drop, TT
     - <= 3% per rail
     - 2.26% VDD, 2.36% VSS
     - 2.26%, 2.36%
     - sign-off ir
   * - Mutants, coverage
     - 85%, 70%, 90%
     - 29 of 30 and 18 of 20, 99.6% of lines, 99.1% of branches
     - 29 of 30, 18 of 20, 99.6%, 99.1%
     - sign-off mutants, coverage
   * - Equivalence of the final netlist with the RTL
     - proved
     - equivalent to the patched RTL, new registers paired with their spares
     - equivalent
     - ``make metal-equiv``, ``make equiv-final``, sign-off equiv and rtl

Sign-off counted 46,446 cells in the synthesized netlist of release 2.2.

Project targets of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own targets of release 2.2 have goals in
``signoff/fce_metal.toml`` where sign-off has the figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target 2.2
     - 2.1 (commit f5275c5)
     - 2.2 (commit c1489d7)
     - Source
   * - Cells added, removed, moved, resized
     - 0
     -
     - 0, 0, 0, 0
     - sign-off frozen and goals
   * - Spares used
     - flip-flops and gates listed by group, about 4 and 20 to 30
     -
     - 4 flip-flops and 23 gates in g18, g61, g08, g66
     - ``fce_top_spares.csv``
   * - Nets rerouted, other nets with changed wiring
     - the change's nets only, 0
     -
     - 57, 0
     - the metal-only stage, sign-off frozen
   * - Masks changed
     - metal and via above M1 only, listed
     -
     - V1 to V6 and M2 to M7, base layers equal to the released 2.1 GDS
     - ``make mask-check``
   * - Setup at SS, func
     - >= +80 ps
     - +99.6 ps
     - +100.4 ps
     - sign-off goals
   * - Hold at FF, both modes
     - >= 0, no hold cell
     - +6.1 ps
     - +6.4 ps, no cell added
     - sign-off slack, frozen
   * - Core clock skew, insertion at SS
     - <= 80 ps, <= 350 ps
     - 39.4 ps, 249.1 ps
     - 45.4 ps, 255.2 ps
     - ``make clock-report``
   * - Cell area, power on the workload at TT
     - equal, <= 56.0 mW
     - 9,184.5 um2, 54.40 mW
     - 9,184.5 um2, 54.39 mW
     - sign-off goals
   * - Compared data, stop latency
     - >= 1,024.0, 5 on the patched RTL and the 2.2 netlist
     - 1,024.0 Gb/s, 5
     - 1,024.0 Gb/s, 5 and 5
     - bench, ``make gate-sim``
   * - Chains
     - unchanged, shift simulation passes on the 2.2 netlist
     - 742 to 743
     - 742 to 743, passes
     - ``make scan-sim``
   * - DIEAREA and PINS against release 1.2
     - equal
     - equal
     - equal
     - ``make frame-check``
   * - Spare check with the change file
     - passes
     - passes
     - passes
     - ``make spare-check``

Project targets of the earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target 2.1
     - 1.2 (commit 0b88bcb)
     - 2.0 (commit 6a53e60)
     - 2.1 (commit f5275c5)
     - Source
   * - Setup at SS, func
     - >= +80 ps
     - +88.9 ps at 900 MHz
     - +101.5 ps
     - +99.6 ps
     - sign-off goals
   * - Spare groups
     - every standard cell within 20 um of a group's centre
     - none
     - none
     - 73 groups, every cell within 17.75 um
     - ``make spare-check``
   * - Spare area
     - 1% to 2% of the cell area
     -
     -
     - 118.1 um2, 1.29% (949 cells)
     - ``make spare-check``
   * - Standard-cell area, spares included
     - <= 9,250 um2
     - 9,019 um2
     - 9,039 um2
     - 9,185 um2
     - sign-off goals
   * - Power on the workload, TT
     - <= 56.0 mW
     - 49.25 mW at 900 MHz
     - 54.13 mW
     - 54.40 mW
     - sign-off goals
   * - Placed instances, without taps, macros and spares
     - <= 53,500
     - 52,812
     - 53,050
     - 53,314
     - ``make hold-check``
   * - Hold cells added
     - <= 2,000
     - 293
     - 316 (1,889 resized)
     - 588 (1,928 resized)
     - ``make hold-check``
   * - DIEAREA and PINS against release 1.2
     - equal
     -
     - equal
     - equal
     - ``make frame-check``

Timing of every mode
~~~~~~~~~~~~~~~~~~~~

Worst slack in ps at both sign-off corners, from the run of commit c1489d7:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func, 2.2
     - +100.4
     - +271.0
     - +17.6
     - +6.4
   * - shift, 2.2
     - +4,594
     - +4,662
     - +17.6
     - +6.4
   * - func, 2.1
     - +99.6
     - +270.7
     - +17.6
     - +6.1
   * - shift, 2.1
     - +4,594
     - +4,662
     - +17.6
     - +6.1

Pictures
~~~~~~~~

The used spares of release 2.2 (yellow) and the wiring of the change's nets
(orange) are drawn over the layout that ``make signoff`` built from commit
c1489d7, zoomed on the register block and over the whole block:

.. image:: images/metal_change_zoom_2_2.png
   :width: 480
   :alt: Used spares and the wiring of the change's nets around the register block

.. image:: images/metal_change_2_2.png
   :width: 600
   :alt: Used spares and the wiring of the change's nets over the whole block

The spare cells of release 2.1 over its layout, and the drop map of the 2.1
sign-off run (``make signoff`` from a clean clone of commit f5275c5) at TT, red at
3% of the supply:

.. image:: images/spares_2_1.png
   :width: 480
   :alt: Spare cells of release 2.1 over its layout

.. image:: images/ir_map_2_1.png
   :width: 480
   :alt: Static drop map of release 2.1 at TT

Short excerpts of the sign-off reports and the attempts behind them are in the
run records *Release 2.2, lane stop exclusion as a metal-only change* and
*Release 2.1, spare cells*.

Estimates
~~~~~~~~~

Macro power and IR figures rest on the macros' typical-only views and the
specification's macro powers, and are estimates. Paths that touch the macros are
timed on their typical-only views with a 10% derate.

Release 2.2
-----------

Release 2.2 is the change of commit c1489d7 on the layout of release 2.1.
``make signoff`` from a clean clone of that commit ended SIGNOFF PASS for both
configurations with every project check passing, and commit 8d1493f adds only
the figures that run recorded. ``signoff run signoff/fce_metal.toml --release``
then ran in the same clone at 8d1493f on that build and ended **SIGNOFF PASS**
with 30 checks passing, the recorded figures compared too (record 19 of 19).
Every figure is the same in both runs. Laager-FCE 2.2 is commit 8d1493f. Nothing
was open, and the release lists no open item.

Release 2.2 changes the following against release 2.1:

- ``STOP_MASK`` bits [11:8] exclude a lane from the stop count. The lane's bursts
  are still flagged, counted and logged, but add nothing to ``STOP_COUNT``, set
  no lane bit of ``STOP_STATUS`` and never raise ``fail_stop`` (interface
  specification, sections Register map and Requests that meet). The core reset
  clears the bits, the register-port reset keeps them, and the stop latency stays
  5.
- ``rtl/``, ``tb/``, the limits, the constraints and the layout scripts are those
  of release 2.1. The RTL, model and bench changes are patches in
  ``eco/stop_exclusion/`` that make applies to copies in ``build/metal/``, and
  the bench gains the run ``+test=stop_exclusion``.
- The wiring change is ``eco/stop_exclusion/change.txt``, applied by the
  metal-only stage ``flow/metal_eco.tcl`` to the 2.1 layout after its digest is
  checked. It uses four spare flip-flops on the ``STOP_MASK`` clock gate and 23
  spare gates in groups g18, g61, g08 and g66, with 85 pins and 57 nets rerouted,
  and changes no other net. The stage fails on a changed neighbour net and on a
  touched net without one driver and a load, and reports the paths of every
  register on a rerouted clock net.
- ``make mask-check`` lists the layers whose merged shapes changed against 2.1
  (V1 to V6, M2 to M7) and fails on a change at or below M1.
  ``signoff/fce_metal.toml`` signs the change off with a frozen table against the
  2.1 DEF.
- The hand-off of release 2.2 (``build/handoff_2_2``) adds the spare list with
  the used spares marked, the registers whose capture changed
  (``fce_top_capture_changes.csv``) and the mask list. Its abstract is byte for
  byte release 2.1's. Every scan pattern must be generated again on the 2.2
  netlist.
- The review of the change added cases MR-1 to MR-3 and ME-1 to ME-10 to the
  design review. CI also runs the patched bench.

Figures that moved against release 2.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - Setup, func, SS
     - +99.6 ps
     - +100.4 ps
   * - Hold at FF, both modes
     - +6.1 ps
     - +6.4 ps
   * - Clock insertion, latest sink SS / TT / FF
     - 249.1 / 185.2 / 149.4 ps
     - 255.2 / 187.2 / 150.0 ps
   * - Clock skew SS / TT / FF
     - 39.4 / 32.2 / 27.5 ps
     - 45.4 / 34.2 / 28.1 ps
   * - Power on the workload, TT
     - 54.40 mW
     - 54.39 mW
   * - Worst clock slew at TT (limit 60 ps)
     -
     - 50.8 ps, at the flip-flop of bit 8
   * - Setup of ``result[11:8]`` and ``request[3:0]`` at SS (flow)
     - +184.8 and +323.9 ps at worst
     - +92.3 and +261.1 ps at worst
   * - Spares used
     - 0
     - 27 of 949

Release 2.1
-----------

Release 2.1 stays buildable with ``make signoff`` in a clean clone of commit
4404779, or of any 2.2 commit, which rebuilds it with its recorded DEF digest and
signs off ``signoff/fce.toml``. Release 2.1 is the layout of commit f5275c5.
``make signoff`` from a clean clone of that commit ended SIGNOFF PASS with every
project check passing, and commit 4404779 adds only the figures that run
recorded, so its build inputs are those of f5275c5.
``signoff run signoff/fce.toml --release`` then ran in the same clone at 4404779
on that build and ended **SIGNOFF PASS** with 29 checks passing, the recorded
figures compared too. Every figure is the same in both runs. Laager-FCE 2.1 is
commit 4404779. Nothing was open, and the release lists no open item.

Release 2.1 is release 2.0's RTL, constraints, outline, pins and limits, laid out
again with spare cells. It changes the following against release 2.0:

- 73 groups of 13 spare cells (one scan flip-flop, NAND2 and NOR2 of two drives,
  two inverters, an XOR2, an AOI22, an OAI22, a BUFx4 and their own two tie
  cells) are placed right after global placement, from the placed registers. One
  group is placed at the middle of each lane's received and expected bands and
  counter and log units, of the stop unit and of the register block, two at the
  register port, and the rest by a cover of the rows within 18 um
  (``flow/spares.tcl``, and the plan, section Spare cells, release 2.1). They are
  placed fixed and held from every later stage.
- A spare flip-flop takes the clock of the registers around it (the lane's gate
  in a lane's pipeline bands, ``reg_clk`` at the register port, ``clk``
  elsewhere). It is balanced by the tree and sits on the chain of its strip, never
  at a chain's end.
- ``make spare-check`` checks the mix, ties, clocks, chains, places, reach and
  area share of the spares, in CI on the placed layout and in ``make signoff`` on
  the final one. The hand-off gains a spare list (``fce_top_spares.csv``).
- A metal-only change stage (``flow/metal_eco.tcl``) reconnects spare pins from a
  change file on the routed database and reroutes only the touched nets. Its
  trial (``make metal-trial``, not released, outside ``make signoff`` and CI)
  masks lane 2's ``fail_link`` with a new bit of ``STOP_MASK`` on one group. The
  trial rerouted 17 nets in 38 s and moved no cell, and sign-off's frozen and
  equiv checks passed.
- The four-state reset run takes ``clk`` at 1.0 ns from a copy of the locked
  bench.
- The second bench checks that ``CLEAR`` and a core reset clear a saturated
  ``LOG_DROPPED``, and that a ``STOP_STATUS`` write without bit 0 changes nothing.
  Both pass on the locked RTL.
- The review of the scheme added cases SP-1 to SP-10 to the design review.

Figures that moved against release 2.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Spare cells
     - none
     - 949 in 73 groups, 118.1 um2
   * - Registers, spare flip-flops included
     - 11,814
     - 11,887
   * - Placed instances, without taps, macros and spares
     - 53,050
     - 53,314
   * - Hold cells added (resized)
     - 316 (1,889)
     - 588 (1,928)
   * - Standard-cell area
     - 9,038.8 um2
     - 9,184.5 um2
   * - Power on the workload, TT
     - 54.13 mW
     - 54.40 mW
   * - Setup, func, SS / TT / FF
     - +101.5 / +219.3 / +265.3 ps
     - +99.6 / +239.1 / +270.7 ps
   * - Hold, both modes, SS / TT / FF
     - +16.1 / +13.0 / +5.8 ps
     - +17.6 / +13.4 / +6.1 ps
   * - Clock insertion, latest sink SS / TT / FF
     - 250.4 / 186.3 / 151.2 ps
     - 249.1 / 185.2 / 149.4 ps
   * - Clock skew with the memory pins, SS / TT / FF
     - 43.7 / 33.1 / 28.1 ps
     - 39.4 / 32.2 / 27.5 ps
   * - Port skew (sign-off)
     - 18.9 ps
     - 19.5 ps
   * - Static drop VDD / VSS
     - 2.26% / 2.36%
     - 2.26% / 2.36%
   * - Chains
     - 738 to 739
     - 742 to 743
   * - Worst setup path at SS
     - ``s3_valid`` to a log's fill count (lane 2)
     - ``STOP_COUNT`` to ``fail_stop``

Release 2.0
-----------

Laager-FCE 2.0 is commit cc2357f. It stays buildable with ``make signoff`` in a
clean clone of that commit, which ended SIGNOFF PASS in its release run. It is
release 1.2's function at a 1.0 ns core clock, a drop-in for the same slot of the
chip, with the stop limit of release 1.2 in the RTL. Its figures stand in the
tables above, and its run record is *Release 2.0 at 1.0 GHz*.

Releases 1.0 to 1.2
-------------------

Releases 1.0 to 1.2 ran the core clock at 900 MHz, and each stays buildable from
its commit with ``make signoff`` in a clean clone. Release 1.0 is the first
signed-off layout. Release 1.1 takes hold cells back at their causes and delivers
stand-alone SDCs. Release 1.2 adds ``STOP_LIMIT`` and ``STOP_COUNT`` as a
functional ECO on the routed 1.1 database. Their run records are *Sign-off of the
release*, *Sign-off of release 1.1* and *Release 1.2: the stop limit as an ECO*,
and the figures of release 1.2 stand in the tables above.

Known weaknesses
----------------

These apply to releases 2.1 and 2.2, as built from their commits.

- The mutant run of sign-off leaves one survivor of 30: lane 3's clock gate held
  open, which changes power only and is not visible at the ports. The bench built
  with ``FCE_LANE_HOLD`` catches it (``make lane-hold-sim``, in CI), but
  sign-off's mutant run builds a flattened netlist that no check inside the design
  can reach. The control mutants 93 and 103 survive too. Mutant 8 (a lane ready
  at reset) is caught only by the second bench, which sign-off does not count at a
  release, so the main bench alone catches 28 of 30. The threshold is met either
  way.
- The main bench is locked and accepts either outcome where a burst meets a core
  reset's edges, or where a register write can act at several core edges that the
  host cannot see (a ``STOP_LIMIT`` or ``STOP_MASK`` write in traffic, a clear).
  The second bench checks the reset edges exactly, the clearing of a saturated
  ``LOG_DROPPED`` by ``CLEAR`` and by a core reset, and ``STOP_STATUS`` writes
  without bit 0.
- The four-state reset bench is locked with ``clk`` at 1.111 ns.
  ``make xprop-sim`` runs a copy in which that one line takes the core period of
  ``design.json``.
- The register-port reset race of review case SR-3 rests on a rule in the RTL.
  RTL simulation switches both synchronizers together, and there is no formal
  proof.
- Spare flip-flops in a lane's pipeline bands are on the lane's gated clock (the
  plan's rule), which is closed while the lane is disabled. A change that needs a
  bit written while its lane is disabled must move that spare's clock pin to a
  ``clk`` net in the same metal change (review case SP-1).
- A metal-only change can build a few flip-flops and about 30 gates in one place.
  A change the size of release 1.2's stop limit, or any of the fixes that the plan
  lists under Capacity, is beyond the spares and needs new base layers.
- The kit's cell views carry no antenna data and the kit has no diode cell, so
  sign-off's antenna check does not apply and the antenna ratio of a reconnected
  spare pin is not judged.
- The hold cells rose from 316 to 588 against release 2.0, mostly on input bits
  and memory inputs at the ECO stage. The S0 registers that took a hold cell lie a
  little nearer a spare group than the others, but the cause was not isolated.
- The trial metal-only change was not released and was not run again for 2.2. It
  is no longer on main.
- Release 2.2's read-back costs the result bits 8 to 11 about 100 ps of setup at
  SS (+92.3 ps left in the flow's timing). The request gates of bit 8 lie 24 um
  from ``request[0]``, beyond the 20 um reach, because no fourth ``clk`` group
  reaches both its registers. The worst setup of the block stays elsewhere
  (+100.4 ps).
- Release 2.2 routes again, whole, the four ``clk`` leaf nets that its flip-flops
  leave and the output net of the ``STOP_MASK`` gate, so 75 registers see a new
  clock arrival. Sign-off times them all. The change did not keep the old wires.
- The bench cannot see the core edge at which a ``STOP_MASK`` write acts, so an
  exclusion that acted one edge late would pass it. Equivalence with the patched
  RTL covers that edge. A register-port reset that cuts an exclusion write is not
  a case of the bench.
- The 2.1 scan patterns do not hold for release 2.2. Every pattern of the block
  must be generated again on the 2.2 netlist, and the hand-off lists the new
  bits' chain positions and the registers whose capture changed.
- After release 2.2, groups g18, g61, g08 and g66 keep only an XOR2, an AOI22, a
  NOR2x2 and, in three of them, a NAND2x1 (g18 and g61 also their buffer). A later
  change near the register block must take groups farther away.
- The static drop was analysed on the assumed bump map of the integration notes.
  The chip's own bump map was not analysed.
- The flow times and repairs with the router's extraction, which reads about 9%
  more capacitance than sign-off's. The ECO's hold floor of 8 ps rests on the
  difference measured on one routed 2.0 layout (at most 7.87 ps lower at
  sign-off), and the worst hold at FF is +6.1 ps at sign-off.
- The input delay cells are sized at FF, where hold binds. Each data input pin
  drives a wire to its register's delay cell, which the chip sees as pin load and
  must include in its antenna check.
- In shift the two clock pins must be in phase within 9 ps at the chip (worst hold
  between the clocks at FF by the flow's timing), where releases 1.1 and 1.2
  allowed 13 ps.
- The register nearest a clock's mean arrival, which the port budgets refer to,
  can be a near tie, and another timer can rank the candidates otherwise. The
  delivered SDCs name the register that sign-off takes, so a chip flow that reads
  them needs no mean of its own.
- The second stages of the synchronizers keep about 0.85 ns at SS to resolve,
  against 0.96 ns at 900 MHz. The kit gives no metastability data, so no MTBF is
  computed.
- Sign-off's DRC deck runs on a sample of the die's windows, as the tool draws
  them (49 of 242 in release 2.0).
- The ECO scripts of release 1.2 are retired and were not run on the 2.0 or 2.1
  database.
