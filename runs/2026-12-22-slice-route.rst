Slice detailed route
====================

These runs took ``eor_slice`` from synthesis through detailed routing at 8 threads. They decided
how the macros are placed against the M4 routing tracks.

Pins off their tracks
---------------------

In the first routed run every fakeram pin sat 6 nm off its M4 track, because the macros were
placed on the row grid alone. A fakeram pin is a 24 nm square inside an M4 obstruction that
covers the whole macro, so an access wire that misses the pin centre overlaps the obstruction.
Detailed routing stalled at about 320 violations after 14 iterations, all at macro pins, and the
run was stopped.

The floorplan script now raises each macro until its pin centres lie on M4 tracks and moves each
column west off any M5 track that runs through its pin column. The next run converged quickly::

    [INFO DRT-0199]   Number of violations = 4157.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 449.
    [INFO DRT-0199]   Number of violations = 327.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 7.       (iterations 4 to 17)

Stacked macros
--------------

The last seven markers did not move for 14 iterations. Each is an M4 spacing fault between the
lowest pin of a macro (``rd_out[0]``, 48 nm above its bottom edge) and the obstruction of the
macro stacked flush below it::

    violation type: Metal Spacing
      srcs: inst:u_adj_table.g_way\[3\].g_bank\[0\].u_sram.u_macro
            net:u_adj_table.g_way\[2\].g_bank\[0\].u_sram.read_data\[0\]
      bbox = (94.8340, 44.9760) - (94.8580, 45.0240) on Layer M4

Six are in the adjacency columns and one between the two encap macros. We stopped the run at
iteration 17. Stacked macros now stand 0.192 um (four M4 pitches) apart. The column of four
256x64 macros then needs 168.62 um with the track raise, more than the core's 168.21 um, so the
core margin at the north and south edges went from 2.97 to 2.70 um. The die outline, and so the
abstract that the top places, is unchanged.

=============================  ===========================  ===========================
Figure                         pins off tracks              pins on tracks, flush stack
=============================  ===========================  ===========================
Violations, iteration 3        not recorded                 15
Violations at stop             about 320 (iteration 14)     7 (iteration 17)
Global route overflow          0                            0
Setup WNS at global route      not recorded                 +1.2 ps (flow report, SS)
Hold WNS at global route       not recorded                 +3.6 ps after repair
=============================  ===========================  ===========================

Global routing used 14% of the resources on M2 to M6, so the slice is not congested.

With the gap, detailed routing converged to no violation at 6 threads::

    [INFO DRT-0199]   Number of violations = 3849.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 542.
    [INFO DRT-0199]   Number of violations = 346.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The last marker before that was an M4 spacing fault between VSS and a signal net at
(51.8, 97.2) um, which the router cleared itself. The flow's final report gives a worst setup
slack of +15.4 ps and no negative slack. The flow took 59 minutes from synthesis to GDS on a
loaded machine.

The abstract was then written one corner a session. The slice's mean register arrival, which the
top uses to drive each slice clock pin early, is:

=========  =====================
Corner     Insertion delay (ps)
=========  =====================
slow       264.8
fast       168.8
typical    203.1
=========  =====================
