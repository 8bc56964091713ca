Interface specification, five rules stated once
===============================================

This record covers a change of text alone in the Laager-FCE interface
specification and the Laager-FCE-W integration notes, made after release W1.0
(commit c50d8f9). No RTL, test, constraint, flow or layout file changed, and no
run was made: every figure of the README still comes from the release run of
c50d8f9 (19_wide_release_w1).

Each rule below was either left open by the text or given two ways. Each new
sentence states what the RTL of c50d8f9 does, read in the named file; the
behaviour was not simulated again for this change.

.. list-table::
   :header-rows: 1

   * - Rule
     - What the text said
     - What the RTL does (file read)
     - New text (section)
   * - ``TIME`` after a core reset
     - "V(k) = V(k-1) + 1 outside reset" gave V = 1 at the first edge outside
       reset; "still 0 in the first core cycle after the reset ends" gave 0
     - ``time_hold`` holds the count at 0 for one more edge
       (``rtl/fce_regs.sv``)
     - The first edge after reset is excluded from the count; V(h+2) = 0 and
       V(h+3) = 1 (Time stamps; Core reset alone); the integration notes give
       the same edges
   * - ``STATUS`` [L+15:16]
     - "up to the end of its counter update", unclear for a burst with nothing
       to count; "no record left to write" one edge off for a link parity fail
     - ``busy`` is the OR of the stage valids, with s4 in Laager-FCE-W for
       failing bursts only; the counter stages start only for a codeword that
       is not clean (``rtl/fce_lane.sv``, ``rtl/fce_counters.sv``)
     - Bit set from the accepting edge to edge 7, 4, or 5 (Laager-FCE-W link
       parity fail); a lane holding no burst has every record counted in
       ``LOG_STATUS`` or ``LOG_DROPPED`` (Control and status; Results of a burst)
   * - Slot after pops empty the log
     - "An emptied log starts again at slot 0"
     - ``head`` and ``tail`` go to 0 on reset or a clear's ``empty_start``
       only (``rtl/fce_log.sv``)
     - Only a log emptied by ``CLEAR`` or the core reset restarts at slot 0
       (Fail log)
   * - Bursts that delay a counter read
     - Not said
     - ``request_valid`` only for a class other than clean
       (``rtl/fce_counters.sv``)
     - Only a burst with a codeword that is not clean reads the memory
       (Counters)
   * - Request raised as the register-port reset ends
     - Not said
     - ``blocked`` holds from the reset until the core's acknowledge is low,
       then ``reg_req`` is forwarded (``rtl/fce_regport.sv``)
     - Served once, as a new access (Register-port reset alone)
