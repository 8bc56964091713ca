Surviving mutants and the cut log read
======================================

The first mutation run of sign-off passed its bars with these survivors:

.. code-block:: text

   survivor 1 (all): rtl/fce_log.sv:101: g_lane[1].u_log.read_start stuck at 0 in '!read_start'
   survivor 20 (all): rtl/fce_matrix.sv:49: g_lane[3].u_lane.u_matrix.g_word[24].word[23] stuck at 1
   survivor 23 (all): rtl/fce_weight.sv:30: g_lane[3].u_lane.u_weight1.g_level[1].any[11] stuck at 0
   survivor 28 (all): rtl/fce_lane.sv:75: g_lane[0].u_lane.u_matrix.reset stuck at 1 in 'reset || enable_q'
   survivor 92 (control): rtl/fce_regport.sv:37: u_regport.request stuck at 0 as the condition of 'if (!request) begin'

The testbench was strengthened for each. The host drives random lines whenever
``reg_req`` is low, every matrix copy is read back from three images, two-bit
errors at every adjacent pair reach every node of the weight trees, the first
failing bit is placed at each of the 288 positions, and a record read is cut by
a register-port reset and followed at once by a read of the other half.
Survivors 20, 23 and 92, and one new one in the first-bit tree, were then caught
in copies of the RTL with the mutation applied by hand.

The cut-read test failed on the unmodified RTL. A record read cut short by a
register-port reset stays queued in its lane. When its done arrives exactly one
core cycle before the next record read starts, the register block took that
stale done, and the next read returned the cut read's word:

.. code-block:: text

   reg_reset: LOG_RECORD_HI of lane 1 returned 69ace31c (the record's tag), expected 4d610008

The register block now ignores a lane's done in the cycle in which its next
read starts, for counter reads as for record reads. All nine runs then pass,
and survivor 1 is caught by the same test.

Survivor 28 holds lane 3's clock gate open. The lane is then clocked in cycles in
which it is not ready and holds nothing, so every valid bit stays 0, and its data
registers reload values that nothing reads without a valid bit. The change is
clock power alone and is not visible at the ports, so it stays a survivor.
