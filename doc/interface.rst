Laager-FCE interface
====================

Laager-FCE compares the read bursts of ``LANES`` HBM3 pseudo-channels against
their expected words, classifies every mismatch by what the DRAM's on-die ECC
would have done with it, counts the fails per stack ID and bank, logs each
failing burst and raises a stop request to the pattern sequencer. This document
gives everything that is seen at the ports and through the register port. The
default and signed-off size is ``LANES`` = 4. Widths below are for ``LANES`` = L.

The block comes in two configurations, set by the parameter ``LOG_BITS`` of
``fce_top``. They have the same ports and differ only where this document says.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Top module
     - ``LOG_BITS``
     - Log record
   * - Base block
     - ``fce_top``
     - 64
     - 64 bits
   * - Laager-FCE-W
     - ``fce_wide_top``
     - 128
     - 128 bits, adding a time stamp, the failing bits of each codeword and the
       link parity fail bits

``fce_wide_top`` holds one instance of ``fce_top`` with ``LOG_BITS`` = 128, and its
netlist, LEF macro and GDS cell carry its name.

Ports
-----

Lane ``n`` owns bits ``[288n+287:288n]`` of each 288-bit bus, bits
``[32n+31:32n]`` of ``rd_tag`` and bits ``[6n+5:6n]`` of ``fail_class``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz (900 MHz in releases 1.0 to 1.2)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous
   * - ``rd_valid``
     - in
     - L
     - ``clk``
     - A received burst is present on the lane
   * - ``rd_data``
     - in
     - 288 L
     - ``clk``
     - Received word: data 255:0, on-die ECC check bits 271:256, link parity 287:272
   * - ``rd_tag``
     - in
     - 32 L
     - ``clk``
     - Address tag of the burst
   * - ``exp_data``
     - in
     - 288 L
     - ``clk``
     - Expected word, aligned with ``rd_valid`` upstream. Bits 287:272 are not used.
   * - ``fail_valid``
     - out
     - L
     - ``clk``
     - The lane's burst of this cycle failed
   * - ``fail_class``
     - out
     - 6 L
     - ``clk``
     - Class of codeword 1 (bits 5:3) and codeword 0 (bits 2:0) of that burst
   * - ``fail_link``
     - out
     - L
     - ``clk``
     - That burst failed link parity
   * - ``fail_stop``
     - out
     - 1
     - ``clk``
     - Stop to the pattern sequencer, held until cleared
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 125 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - Register port reset, active low, synchronous
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - Scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift clock
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift clock
     - Scan chain outputs. The RTL drives 0. Chains are stitched in the layout.

Every input is captured in a register next to its pin, and every output is
driven by a register. The outputs ``fail_valid``, ``fail_class`` and ``fail_link``
are 0 in every cycle in which ``fail_valid`` is 0.

Burst compare
-------------

A burst on lane ``n`` is accepted at a rising edge of ``clk`` at which
``rd_valid[n]`` is 1 and the lane is ready. A lane is ready when its enable bit is
set, its column map is built and its counters are cleared. A burst that arrives
while its lane is not ready is dropped without any effect. Nothing stalls: every
lane accepts a burst in every cycle.

For an accepted burst, with ``r`` the received word and ``x`` the expected word,
the error vector ``e`` has 288 bits:

* ``e[271:0] = r[271:0] ^ x[271:0]``.
* ``e[272+k] = r[272+k] ^ p[k]`` for k = 0 to 15, where ``p[k]`` is the XOR of
  ``r[16k+15:16k]`` and ``r[256+k]``. A parity bit is therefore correct when the
  18 bits that it covers have even parity.

The expected parity bits ``x[287:272]`` are never used, so an integrator may tie
them to any value. The burst fails link parity when ``e[287:272]`` is not zero.

The word carries two (136,128) codewords. Codeword bit ``j`` is:

.. list-table::
   :header-rows: 1

   * - Codeword
     - j = 0 to 127
     - j = 128 to 135
   * - 0
     - ``e[j]``
     - ``e[256 + j - 128]``
   * - 1
     - ``e[128 + j]``
     - ``e[264 + j - 128]``

For each codeword, the syndrome ``s`` is the 8-bit product ``H c`` over GF(2), so
bit ``i`` of ``s`` is the XOR over ``j`` of ``H[i][j] & c[j]``. The weight ``w`` is the
number of set bits of ``c``. The class is given by the first row that applies:

.. list-table::
   :header-rows: 1

   * - Condition
     - Class
     - Code
   * - w = 0
     - clean
     - 0
   * - s = 0
     - undetected
     - 4
   * - w = 1 and s is a column of H
     - correctable
     - 1
   * - w >= 2 and s is a column of H
     - miscorrected
     - 3
   * - any other case
     - detected uncorrectable
     - 2

"s is a column of H" means that some column ``j`` of the whole matrix, in 0 to 135,
equals ``s``. The table is applied exactly as written for every matrix. A matrix
with a zero column classes a single error in that column as undetected, and one
with two equal columns classes a single error in either as correctable.

A burst fails when either codeword is not clean or it fails link parity. For a
failing burst the first failing bit is the lowest index ``i`` in 0 to 287 with
``e[i]`` set.

Results of a burst
------------------

A burst that is accepted at edge 0 gives these results:

.. list-table::
   :header-rows: 1

   * - Edge
     - Result
   * - 4
     - ``fail_valid[n]``, ``fail_class`` and ``fail_link`` show the burst if it failed.
       A clean burst leaves them at 0.
   * - 4 to 7
     - The lane's bank counters add the burst's classes (see below).
   * - 4 to 5
     - Base block: a failing burst is appended to the lane's fail log.
   * - 5 to 6
     - Laager-FCE-W: a failing burst is appended to the lane's fail log.
   * - 5
     - A stop request of the burst adds 1 to ``STOP_COUNT``, and ``fail_stop`` rises
       if the count reaches ``STOP_LIMIT`` or passes it.

Laager-FCE-W appends one edge later than the base block, since the counts of
failing bits take a stage of their own on the log path. All other results have
the same timing in both configurations. In both, a record is counted in
``LOG_STATUS`` or ``LOG_DROPPED`` at the first edge of its append, no later than
its lane's ``STATUS`` bit falls, so a lane that ``STATUS`` shows as holding no
burst has every record of its bursts counted in ``LOG_STATUS`` or
``LOG_DROPPED``.

A failing burst raises a stop request when ``STOP_MASK`` has the bit of one of its
codewords' classes set, or its link parity bit set while the burst failed link
parity, and its lane's exclusion bit ``STOP_MASK[8+n]`` is 0. Every lane's request counts, so the count can grow by up to ``LANES`` at
one edge. ``fail_stop`` rises at edge 5 of the burst whose request brings the count
to ``STOP_LIMIT`` or past it, where a limit of 0 acts as 1. It then stays at 1 until
it is cleared through ``STOP_STATUS`` or by the core reset. With the limit at its
reset value of 1, the first stop request raises ``fail_stop``.

A ``STOP_STATUS`` clear sets the count to 0, also from saturation. A stop request at
the edge at which a clear takes effect wins, so no stop is lost: it counts into the
new count from 0, sets its lane's bit in ``STOP_STATUS``, and raises ``fail_stop`` if
the new count reaches the limit. The count saturates at 65,535.

A lane whose exclusion bit is set raises no stop request. Its failing bursts are
still shown at ``fail_valid``, ``fail_class`` and ``fail_link``, added to its bank
counters and appended to its log exactly as before, but they add nothing to
``STOP_COUNT``, set no lane bit of ``STOP_STATUS`` and never raise ``fail_stop``.
The requests of the other lanes count as before. A stack with one weak
pseudo-channel can so be tested on the other three without disabling the lane.

Bank counters
-------------

Each lane counts fails in 64 entries, one for each stack ID and bank. The entry
of a burst is ``rd_tag[5:0]``, which holds the stack ID in bits 5:4, the bank group
in bits 3:2 and the bank in bits 1:0. Each entry holds four 16-bit counters:

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts codewords of class
   * - 0
     - correctable (1)
   * - 1
     - detected uncorrectable (2)
   * - 2
     - miscorrected (3)
   * - 3
     - undetected (4)

A burst adds 0, 1 or 2 to each counter, one for each codeword of that class. A
counter saturates at 65,535. Updates never stall, so back-to-back bursts to one
entry are all counted. After every core reset each lane clears its 64 entries,
one a cycle, and is not ready until that ends. A clear through ``CLEAR`` does the
same for a disabled lane.

Fail log
--------

Each lane keeps the oldest 256 failing bursts in a first-in, first-out log of
records of ``LOG_BITS`` bits. Bits 63:0 are the same in both configurations:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``rd_tag`` of the burst
   * - 34:32
     - Class of codeword 0
   * - 37:35
     - Class of codeword 1
   * - 38
     - Link parity fail
   * - 46:39
     - Syndrome of codeword 0
   * - 54:47
     - Syndrome of codeword 1
   * - 63:55
     - First failing bit

In Laager-FCE-W a record has 64 more bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:64
     - Time stamp (see below)
   * - 103:96
     - Number of failing bits of codeword 0, the weight ``w`` of its ``c`` (0 to 136)
   * - 111:104
     - Number of failing bits of codeword 1, the weight ``w`` of its ``c`` (0 to 136)
   * - 127:112
     - Link parity fail bits. Bit 112+k is ``e[272+k]``, set when link parity bit k
       failed.

Every record has a non-zero class or its link bit set, so no record is all
zeros. A failing burst that finds the log full is not recorded, and the
dropped count (saturating at 65,535) is incremented instead. Records are read
without being removed, and removed by a write to ``LOG_POP`` that names the slot
of the oldest record. A removal that names another slot, or meets an empty log,
is ignored, so a read or a removal that is repeated after a lost acknowledge has
no further effect.

Time stamps
-----------

Laager-FCE-W counts core cycles in ``TIME``, one 32-bit count shared by all
lanes, so stamps can be compared across lanes. The base block has no such count.
Let V(k) be the value of ``TIME`` after core edge k. Outside reset, the first edge
after it and ``TIME`` writes, V(k) = V(k-1) + 1, wrapping from 2^32-1 to 0
(every 4.29 s at 1.0 GHz).
A ``TIME`` write takes effect at the core edge A at which its acknowledge is set,
so V(A) is the written value, V(A+1) that value plus 1, and so on.

A burst that is accepted at edge 0 is stamped with V(-1), the value that ``TIME``
held in the cycle in which the burst was on the pins. A testbench that counts core
cycles can therefore predict every stamp exactly.

A ``TIME`` write that takes effect at edge A splits the bursts in flight. A burst
accepted at edge A or earlier is stamped from the old count, and one accepted at
edge A+1 or later from the new count, the burst at A+1 taking the written value
itself. Since the host cannot see edge A, a burst accepted while the write is in
progress may carry either count. There is one split edge for the whole block,
however. Every burst of every lane accepted at or before it carries the old
count, and every burst accepted after it the new count.

Register port
-------------

Each access is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and holds them.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid at the same edge
   and stays valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` for the next access at
   the next edge after that.

``reg_rdata`` is 0 when ``reg_ack`` is low and after a write. An access takes
between 5 ``reg_clk`` cycles and the waits listed below. Accesses are served one at
a time, in the order of the requests. An access takes effect at the core edge at
which the block's acknowledge is set, except where this document says otherwise.

Register map
------------

``reg_addr[15:12]`` selects a region. A lane number ``l`` sits in
``reg_addr[11:8]``. An access to an address that is not listed for the block's
configuration, or to a lane
number of ``LANES`` or more where the address names a lane, is unmapped: it is acknowledged, a read returns 0,
nothing changes, and ``ERROR[2]`` is set. A write to a read-only register is also
unmapped. A read of a write-only register returns 0 without error.

Control and status, region 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``LANE_ENABLE``
     - RW
     - 0
     - [L-1:0] enable of each lane
   * - 0x0001
     - ``STOP_MASK``
     - RW
     - 0
     - [0] correctable, [1] detected uncorrectable, [2] miscorrected,
       [3] undetected, [4] link parity; [L+7:8] exclusion of each lane from the
       stop count
   * - 0x0002
     - ``STOP_STATUS``
     - RW1C
     - 0
     - [0] stop, the value of ``fail_stop``; [L+7:8] lanes that raised a stop request
       since the last clear. A write with bit 0 set is a clear: it clears all bits
       and ``STOP_COUNT``. The other bits of a write are ignored.
   * - 0x0003
     - ``STATUS``
     - RO
     - 
     - [0] matrix complete; [1] column map walk in progress; [L+7:8] lane ready;
       [L+15:16] lane holds a burst: set from the edge that accepts it, to its
       edge 7 if a codeword is not clean, else to its edge 4 (edge 5 in
       Laager-FCE-W for a link parity fail); [L+23:24] lane counter clear in
       progress
   * - 0x0004
     - ``ERROR``
     - RW1C
     - 0
     - [0] lane enable refused; [1] matrix write refused; [2] unmapped access;
       [3] clear refused. Writing 1 to a bit clears it.
   * - 0x0005
     - ``CONFIG``
     - RO
     - 
     - [3:0] ``LANES``; [4] 1 in Laager-FCE-W (128-bit records), 0 in the base block
   * - 0x0006
     - ``CLEAR``
     - WO
     - 
     - [L-1:0] clear the lane's counters; [L+7:8] empty the lane's log and its
       dropped count
   * - 0x0007
     - ``STOP_LIMIT``
     - RW
     - 1
     - [15:0] the number of stop requests at which ``fail_stop`` rises; 0 acts as 1
   * - 0x0008
     - ``STOP_COUNT``
     - RO
     - 0
     - [15:0] stop requests since the last ``STOP_STATUS`` clear or core reset,
       saturating at 65,535
   * - 0x0009
     - ``TIME``
     - RW
     - 0
     - [31:0] core cycle count (Laager-FCE-W only)

Unlisted bits read as 0 and are ignored on writes.

``LANE_ENABLE``: a write that sets any enable bit while the matrix is not complete
is refused. Nothing changes and ``ERROR[0]`` is set. The matrix is complete when
all 34 matrix words have been written since the last core reset. A word counts as
written once it is stored, at the start of its access. Clearing enable bits is
never refused. A lane starts or stops accepting bursts two core cycles after the
edge at which the write takes effect, long before ``reg_ack`` can be seen. A lane
that is disabled finishes the bursts that it has accepted and then holds nothing
in its pipeline.

``CLEAR``: a write that names a lane which is enabled or holds a burst is refused
whole, and ``ERROR[3]`` is set. Otherwise the named logs are emptied at once, and
the named lanes clear their counters over 64 cycles. The access is acknowledged
when every clear has ended. A write that names no lane has no effect.

``STOP_LIMIT``: a write takes effect at the core edge at which its acknowledge is
set. Requests counted at that edge and before are compared with the old limit, and
later ones with the new limit. The write itself never changes ``fail_stop`` or the
count, and a limit of 0 reads back as 0. A limit written at or below the present count therefore leaves ``fail_stop``
as it is, and the next stop request raises it, since that request brings the count
past the limit. A raised ``fail_stop`` stays at 1 when the limit is raised above the
count. A block of release 1.0 or 1.1 has no register at this address: a read
there returns 0 and sets ``ERROR[2]``, where this block returns 1 after a core
reset.

``STOP_MASK``: a write takes effect at the core edge at which its acknowledge is
set, for the class bits and the exclusion bits alike, and every bit reads back
what was last written. Each burst is judged by the mask that holds before its own
edge 4: a write that takes effect at a burst's edge 4 or later applies to the
next bursts, and one that takes effect before it applies to that burst. A burst
whose request was raised before its lane was excluded is counted, and one whose
edge 4 comes after the exclusion is not. The write never changes ``fail_stop``,
``STOP_COUNT`` or ``STOP_STATUS``, so a count or a raised ``fail_stop`` that an
excluded lane caused before the write stays until a ``STOP_STATUS`` clear. The
exclusion bits may be written whether the lane is enabled or not, and a disabled
lane keeps its bit. A block of release 2.1 or earlier has no exclusion bits: it
ignores bits 11:8 on a write and reads them as 0.

``STOP_COUNT``: a read returns the value that the count took at the second core
edge before the edge at which the read takes effect. Since the host cannot see that edge, a read
during traffic returns one of the values that the count held while the access was
in progress. A write is unmapped.

``TIME``: a write loads the count as given under Time stamps. A read returns
V(A-2), the value that ``TIME`` took at the second core edge before the edge A at
which the read takes effect, as for ``STOP_COUNT``. A read therefore returns one
of the values that ``TIME`` held while the access was in progress. In the base
block 0x0009 is unmapped, like every other unlisted address.

Matrix, region 1
~~~~~~~~~~~~~~~~

The parity-check matrix H has 8 rows and 136 columns. It is stored as 34 words,
column-major: word ``k`` holds columns ``4k`` to ``4k+3``, column ``4k+b`` in bits
``[8b+7:8b]``, with row ``i`` in bit ``8b+i``.

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Description
   * - 0x1000 + k, k = 0 to 33
     - W
     - Matrix word k, written to every lane's copy. ``reg_addr[11:8]`` is ignored.
   * - 0x1000 + 256 l + k, k = 0 to 33
     - R
     - Matrix word k of lane l's copy

A matrix write while any lane is enabled or holds a burst is refused: nothing
changes and ``ERROR[1]`` is set. Otherwise the word is stored in every copy when the
access starts, every lane's column map is cleared, and each lane walks the 136
columns of its copy, one a cycle, to rebuild its map. The write is acknowledged
when every map is built, so no later access can meet a partial map. The matrix
copies are not reset, and read back what was last written to them.

Counters, region 2
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Description
   * - 0x2000 + 256 l + 4 entry + counter
     - R
     - [15:0] the counter; [31] retry

A counter read uses the lane's counter memory in a cycle in which no update of
that lane reads it. Only a burst with a codeword that is not clean reads the
memory. It returns the counter with every update that read the memory
before it. If no such cycle comes within 64 core cycles of the start of the
access (counted from the cycle in which the lane receives the read, about two
cycles after the start), the read is acknowledged with ``reg_rdata`` = 0x8000_0000
(retry, no value),
so a lane that fails in every cycle cannot hold the register port.

Fail log, region 3
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x3000 + 256 l
     - ``LOG_STATUS``
     - R
     - [8:0] records held, 0 to 256; [23:16] slot of the oldest record, or of the
       next record if the log is empty
   * - 0x3001 + 256 l
     - ``LOG_DROPPED``
     - R
     - [15:0] failing bursts not recorded because the log was full
   * - 0x3002 + 256 l
     - ``LOG_RECORD_LO``
     - R
     - Bits 31:0 of the oldest record, or 0 if the log is empty
   * - 0x3003 + 256 l
     - ``LOG_RECORD_HI``
     - R
     - Bits 63:32 of the oldest record, or 0 if the log is empty
   * - 0x3004 + 256 l
     - ``LOG_POP``
     - W
     - [7:0] slot. Removes the oldest record if the log holds one and this is its slot.
   * - 0x3005 + 256 l
     - ``LOG_RECORD_STAMP``
     - R
     - Bits 95:64 of the oldest record, or 0 if the log is empty (Laager-FCE-W only)
   * - 0x3006 + 256 l
     - ``LOG_RECORD_COUNT``
     - R
     - Bits 127:96 of the oldest record, or 0 if the log is empty: [7:0] failing
       bits of codeword 0, [15:8] failing bits of codeword 1, [31:16] link parity
       fail bits (Laager-FCE-W only)

In the base block 0x3005 and 0x3006 + 256 l are unmapped, like every other
unlisted address, and a read of ``LOG_POP`` returns 0 without error in both
configurations.

A record read uses the log memory in a cycle in which no record is written. This
holds for every word of a record, and each word is read in an access of its own.
A word read returns that word of the record that is oldest when the access
starts, or 0 if the log is empty then. A record appended while such a read of an
empty log is in progress is not returned. A full log takes no records, so a read
waits at most 256 core cycles. Records are written to consecutive slots, wrapping
from 255 to 0. A log emptied by ``CLEAR`` or the core reset starts again at slot 0.
A failing burst that meets a full log at the same edge as a ``LOG_POP`` is dropped,
since fullness is judged before the pop.

A ``LOG_POP`` between the reads of one record's words moves the reads after it to
the next record, and they return 0 if the log is then empty. Software that needs
the words of one record reads ``LOG_STATUS``, then the words, and then writes
``LOG_POP`` with the slot that ``LOG_STATUS`` gave. A read never removes a
record.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Counter read against updates of the same lane
     - The read waits for a cycle without an update read. The value includes every
       earlier update, in flight or not.
   * - Counter read against 64 busy cycles
     - Acknowledged with the retry flag and no value. The next access is served
       normally.
   * - Record read of any word against a record write
     - The write goes first. The read takes the next free cycle.
   * - ``LOG_POP`` between the reads of one record's words
     - The reads after the pop return the words of the next record, or 0 if the log
       is then empty.
   * - ``LOG_POP`` against a record write
     - Both take effect. The pop needs no memory cycle.
   * - Record read or pop of an empty log
     - Read returns 0, the pop is ignored.
   * - Matrix write while a lane is enabled
     - Refused, ``ERROR[1]``
   * - Lane enable before all 34 matrix words are written
     - Refused, ``ERROR[0]``
   * - ``CLEAR`` of an enabled lane
     - Refused, ``ERROR[3]``
   * - ``STOP_STATUS`` clear against a new stop request
     - The stop request wins. It counts into the cleared count, keeps its lane's
       bit, and ``fail_stop`` stays at 1 if the new count reaches ``STOP_LIMIT``.
   * - ``STOP_LIMIT`` write against a stop request at the same edge
     - The request is compared with the old limit.
   * - ``STOP_MASK`` write while requests are counted
     - Each burst is judged by the mask that holds before its own edge 4, so a write
       that takes effect at that edge applies from the next burst. The count keeps
       what it holds.
   * - Exclusion bit set against a request of that lane at the same edge 4
     - The request is raised, since the old mask holds before that edge. It counts
       at edge 5, sets its lane's bit and may raise ``fail_stop``.
   * - Exclusion bit cleared against a failing burst of that lane at the same edge 4
     - The burst raises no request. The next burst of the lane is judged by the new
       mask.
   * - ``STOP_STATUS`` clear while a lane is excluded
     - The clear acts as usual. The excluded lane adds nothing to the new count and
       sets no bit, and a request of another lane at the clear's edge wins as
       above.
   * - ``STOP_LIMIT`` write while a lane is excluded
     - Acts as usual. Only the requests of the lanes that are not excluded are
       compared with the old or the new limit.
   * - Lane disabled while excluded, or excluded while disabled
     - Both are allowed and independent. The bursts that a disabled lane finishes
       are judged by the mask that holds before each one's edge 4.
   * - Register access against the map walk or a counter clear
     - No access starts while any walk or clear is in progress.
   * - ``TIME`` write against bursts in flight
     - One split edge for all lanes. Bursts accepted at or before it carry the old
       count, and later ones the new count, starting from the written value.
   * - ``TIME`` read
     - Returns the value that ``TIME`` took two core edges before the edge at which
       the read takes effect.
   * - ``TIME`` against a reset
     - The core reset clears it and the register-port reset leaves it counting. A
       write whose acknowledge was lost to a register-port reset is not
       repeatable.

Resets
------

Both resets are synchronous and active low. Each must be held for at least two
cycles of its own clock. ``rst_n`` is sampled by ``clk``, ``reg_rst_n`` by ``reg_clk``.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` passes through two registers before it reaches the core logic, so the core
logic is in reset from the second edge after ``rst_n`` is sampled low to the second
edge after it is sampled high. During that time:

* ``fail_valid``, ``fail_class``, ``fail_link`` and ``fail_stop`` are 0, and ``rd_valid``
  is ignored.
* Bursts in every lane's pipeline are discarded. They update no counter and no log.
* ``LANE_ENABLE``, ``STOP_MASK`` (its exclusion bits too), ``STOP_STATUS``,
  ``STOP_COUNT`` and ``ERROR`` are 0,
  ``STOP_LIMIT`` is 1, the matrix is not complete and every column map is empty.
  The matrix copies keep their contents.
* In Laager-FCE-W ``TIME`` is 0.
* Every log is emptied and its dropped count set to 0.
* A register access that has started and not been acknowledged is aborted with no
  effect. An acknowledge that was already given stays high until the host lowers
  ``reg_req``, and ``reg_rdata`` keeps its value.

When the reset ends, every lane clears its counters, which takes 64 cycles. A
request that is still raised, or that arrives during the reset or the clear, is
served once after the clear. A burst or a register access in the first cycle after
that is taken normally.

In Laager-FCE-W, if ``rst_n`` is first sampled high at edge h, V(h+2) = 0 and
V(h+3) = 1 (see Time stamps). Because of the counter clear, the first burst after a
core reset is stamped with 64 or more.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``reg_rst_n`` is low, and until the reset has reached the core side:

* ``reg_ack`` and ``reg_rdata`` are 0 from the first edge that samples ``reg_rst_n``
  low, and stay 0 until the core's acknowledge has fallen. ``reg_req`` is ignored.
* A register access that has not been acknowledged by the core is aborted. A read
  and a refused write have no effect. A write has no effect, with one exception:
  an accepted matrix write or ``CLEAR`` finishes its column map walk or counter clear,
  since the word is stored or the logs are emptied when it starts. Both can be
  repeated with the same outcome.
* An access that the core acknowledged just before the reset has taken effect,
  though the host sees no ``reg_ack``. Every write can be repeated with the same
  outcome, except a ``STOP_STATUS`` or ``ERROR`` clear, which also clears a bit or
  the stop requests counted in between. In Laager-FCE-W a ``TIME`` write is not
  repeatable either. Repeated, it loads the count again some 56 or more core
  cycles after the first load, and records that far apart carry equal stamps.
  Software reads ``TIME`` back instead.
* The core logic, the matrix, the counters and the logs are not touched, and
  bursts are compared as before. ``STOP_MASK`` with its exclusion bits,
  ``STOP_LIMIT`` and ``STOP_COUNT`` keep their values, and the count goes on
  counting. In Laager-FCE-W ``TIME`` keeps counting too.

After the reset, the register side forwards no request until the core's
acknowledge has fallen, and the core starts no access until it has seen the
request low. The first access after the reset is then served normally, including
one that is raised in the first cycle after the reset. A request that is still
raised when the reset ends is served once, as a new access.

Both resets
~~~~~~~~~~~

A core reset and a register-port reset together act as both. After the later of
the two ends, the port behaves as after a core reset.
