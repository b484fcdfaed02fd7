Slice sign-off, first whole run
===============================

This was the first whole ``signoff run signoff/eor_slice.toml`` of the routed slice (commit
48c2adc, the run of the slice route record with the gap between stacked macros). Its verdict was
``SIGNOFF FAIL`` with 20 checks passed and structure, ir, drc, lvs, slack, clocks and electrical
failed. Each miss, its cause and what followed:

=============  ==============================================  ===============================================
Check          Miss                                            Cause and fix
=============  ==============================================  ===============================================
lvs, drc       56,040 cells not at their place in the GDS,     The GDS was streamed with no standard-cell LEF
               and some 74,000 front-end markers               found (``Macro not found in LEF file`` for every
                                                               master in the merge log), so every flipped row
                                                               landed one row low. Streamed again in place,
                                                               lvs passed 7 of 7 and drc 3 of 3 on the same
                                                               database.
ir             VSS 1.11%, VDD 0.71% (limit 0.6%)               Drop in the M1 and M2 rails between M5 straps
                                                               5.4 um apart, worst at the intake logic.
                                                               Core M5 straps now 1.8 um apart, M6 unchanged.
slack          hold at FF -16.6 ps, 16 input endpoints;        The flow repairs hold with both corners loaded
               at TT -6.2 ps, one endpoint                     and read more slack at the inputs than the
                                                               one-corner sessions. The flow now repairs the
                                                               inputs to a minimum delay 30 ps below budget.
clocks         clock-pin slew 86.7 ps at TT on six pins        Long leaf nets under the interface buffer's
               (limit 60 ps)                                   clock gate. The SDCs bound the clock path at
                                                               60 ps so that repair after the tree fixes them.
electrical     slew 0.3267 ns at one pin (limit 0.32);         Repair now works to a 20% slew margin. The
               no buffer at ``scan_out[3:0]``                  scan stitch adds a buffer at each scan output,
                                                               which the RTL ties low, so no port buffer
                                                               existed.
structure      26 constant outputs, 9 unread inputs            Fixed by the result format and the reserved
                                                               request bits; listed under ``[[allow]]`` with
                                                               the reason.
=============  ==============================================  ===============================================

Figures of this run (``runs/signoff.csv`` was first written by it): 9,057 cells at synthesis,
2,101 um2 of cells, 83.6 mW at the workload, setup slack 0 or better in both modes at every
corner. Bench, gatesim, mutants (30 of 30 and 20 of 20) and coverage passed, as did equiv, rtl,
crossings, routing, grid, macros and power.

A first attempt at the fixes also raised the flow's hold margin from 10 to 30 ps. Hold repair
after the tree then met 4,730 endpoints, inserted 5,606 buffers and stopped at the buffer limit
(``[ERROR RSZ-0060] Max buffer count reached``). The margin went back to 10 ps, and the input
minimum delay above was used instead.
