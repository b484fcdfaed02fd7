Second pass on the sign-off misses
==================================

This pass took the misses of the first whole sign-off runs (slice-signoff-2, top-signoff-1)
one by one, at commits 5ffff15 to c16033a. Each fix follows from a report line; no target was
relaxed.

Slice route 5
-------------

Three changes went into the slice flow (commit 5ffff15), and the slice was routed again from
the floorplan:

- The encap column stands 0.236 um west of adjacency bank 0, off the M5 tracks. The router
  had used that slot as a channel and left the only marker of slice-route-4 in it
  (``Metal_Spacing/M4`` at 78.107, 93.228 um). The slot is now blocked on M1 to M4::

      [INFO FLW-0917] floorplan.tcl: 0.236 um between encap and adjacency columns blocked on M1 to M4

- Setup is repaired to 30 ps (``SETUP_SLACK_MARGIN``). At global route the clock-gate enable of
  the adjacency buffer had been repaired to +0.07 ps, and sign-off's extraction put it at
  -22.1 ps.
- The tree hook splits a clock leaf whose registers lie more than 10 um apart across a gap.
  It split one leaf, but not the one behind the clock-slew miss, because a dummy load of the
  clock builder sat on that leaf and the hook took the net for a branch. Commit c16033a fixes
  the hook; it has not run on a slice yet.

Routing ended with 0 violations after 36 minutes at 8 threads. The slice's insertion delay
rose to 283.1 ps slow, 184.2 ps fast and 219.6 ps typical (265.1, 168.6 and 203.0 before).
The LEF is the same as before, byte for byte.

Sign-off of that database (slice-signoff-3, whole run):

=========================  ====================  ====================
Item                       slice-signoff-2       slice-signoff-3
=========================  ====================  ====================
routing markers            1                     0
setup, func SS             -22.1 ps              +1.0 ps
hold, func FF              +0.7 ps               -6.8 ps (3 endpoints)
slew, SS                   0 pins over           2 pins over, 346.5 ps
clock-pin slew, TT         116.3 ps, 6 pins      87.4 ps, 6 pins
port skew, SS              40.3 ps               57.9 ps (limit 47.2)
IR drop                    0.38%                 passes
verdict                    FAIL                  FAIL
=========================  ====================  ====================

The three hold misses are scan paths (``taken_7`` to ``u_encap_buffer.data[2]/SI``), and the
slew miss is one inverter that drives 34 fF of wire from (52, 111) to (58, 43) um.

ECO stage on the routed slice
-----------------------------

The first ECO script added hold and slew buffers, rerouted with ``global_route -start_incremental``
and ``-end_incremental`` and ran the detailed router again. The router's first pass reached::

    Completing 80% with 468821 violations.

and we stopped it. Two other faults showed on the way: extraction fills one corner only, so
the fast corner ran without wires (hold WNS -34.6 ps) until the SPEF was written and read back
for both corners; and the script first mixed nanoseconds into an SDC in picoseconds, which
swapped 10,092 cells in a run that was thrown away.

The stage that stands (``flow/scripts/eor_eco.tcl``, ``make slice-final``) swaps LVT and RVT
twins, which share outline and pins, so every wire stays. On the extracted slice it found::

    [INFO FLW-0971] eor_eco.tcl: taken_7$_DFF_P_ to SDFHx1_ASAP7_75t_R for u_entry_tables.u_encap_buffer.data[2]$_DFF_P_/SI
    [INFO FLW-0971] eor_eco.tcl: u_intake.nhid[6]$_DFF_P_ to SDFHx1_ASAP7_75t_R for ttl_6[1]$_DFF_P_/SI
    [INFO FLW-0973] eor_eco.tcl: _09203_ to INVx2_ASAP7_75t_L, 346.5 ps on u_entry_tables.encap_codeword[2]
    [INFO FLW-0974] eor_eco.tcl: 6 cells swapped
    worst slack min -4.48

The path from ``u_entry_tables.encap_bypass`` to ``encap_bypass_codeword[43]/SI`` holds only
RVT cells already, so no swap helps it. Global route's own hold repair had already left it at
-16.6 ps (estimate).

The database that this first swap run wrote failed lvs (``gds/wires``: three M2 wires of the
database missing from the GDS, at 26.796 118.845, 9.114 133.497 and 9.114 137.277 um, with
KLayout joining short-edged M2 paths at the same places). It had been written after
``extract_parasitics``, which drops the router's patches. The stage now writes its swaps to
``5_4_eco_swaps.tcl``, and ``flow/scripts/eor_eco_apply.tcl`` applies them to a fresh read of
the router's database (commit f146e3a). Sign-off of the result (slice-signoff-4, whole run,
recorded in ``runs/signoff.csv``):

=========================  ====================  ====================
Item                       slice-signoff-3       slice-signoff-4
=========================  ====================  ====================
slew, SS                   2 pins, 346.5 ps      0 pins over
hold, func FF              -6.8 ps, 3 endpoints  -6.1 ps, 1 endpoint
setup, func SS             +1.0 ps               +1.0 ps
clock-pin slew, TT         87.4 ps, 6 pins       87.4 ps, 6 pins
port skew, SS              57.9 ps               57.9 ps (limit 47.2)
IR drop, VDD and VSS       passes                0.34%, 0.39%
lvs, drc                   pass                  pass
=========================  ====================  ====================

Its verdict was ``SIGNOFF FAIL`` with 24 checks passed; routing failed only on the stale
pending row of the old marker, which is now removed, and slack and clocks stay open.

Top power grid
--------------

The top's drop (3.17% VDD, 2.70% VSS against 2.4%) was worked on the floorplan database with
sign-off's own solver script and feed points, with the top's cells unplaced, so that only the
slices draw current. The baseline reproduced the whole run's figures exactly. The solver's
current map showed two causes: each slice's current enters at the middle of every M6 pin, and
some 3 mA per pin ran 1.5 um of M6 to the nearest M7 strap of its rail; and the 1.6 um M8 and
M9 straps carried up to 4 mA each next to the feed points.

=======  =========================  =================================  ======  ======
Variant  M8 and M9                  M7                                 VDD     VSS
=======  =========================  =================================  ======  ======
base     1.6 um at 10 um            0.544 um at 10.8 um                3.17%   2.70%
m7p54    1.6 um at 10 um            0.544 um at 5.4 um                 2.83%   2.81%
m7w      1.6 um at 10 um            1.088 um at 10.8 um                2.82%   2.20%
w2       2.0 um at 10 um            0.544 um at 10.8 um                2.88%   2.38%
p7       2.0 um at 50/7 um          0.544 um at 10.8 um                2.65%   2.48%
p9       2.0 um at 50/9 um          0.544 um at 10.8 um                2.54%   2.38%
p9m7w    2.0 um at 50/9 um          1.088 um at 10.8 um                2.35%   2.18%
pairC    1.6 um at 10 um            VDD/VSS pairs on slice centres     2.54%   2.55%
pairA    2.0 um at 50/9 um          VDD/VSS pairs on slice centres     1.64%   1.67%
pairB    2.0 um at 50/9 um          pairs of 1.088 um straps           1.41%   1.37%
=======  =========================  =================================  ======  ======

2 um is the layers' maximum width (``PDN-0107``). A pitch of 5 um put the VSS feed points on
VDD straps (``PSM-0069``); a ninth of the bump pitch keeps both rails' bump lines midway between
two of their own straps. pairA went into ``flow/eor_top/pdn.tcl``: the M7 pitch of 10.5586 um
divides the 179.496 um between the west and east slice centre lines. These figures leave out
the top's own cells; the whole run gives the figure that counts.

Top route 3
-----------

Changes (commit 5ffff15): the grid above; core scan chains run slice first and end in the top
segment, so that ``scan_out[c]`` no longer follows the slice's late clock across the die; a
port buffer at ``scan_in[16]``; nets buffered at least every 100 um before repair after the
tree (``repair_design -max_wire_length 100``, 1,006 buffers on 851 nets); setup repaired to
30 ps and slew to a 20% margin.

=============================  ===================  ===================
Figure (flow, SS)              top-route-2          top-route-3
=============================  ===================  ===================
Near slices after the top      36.5 ps              48.2 ps
Setup WNS after repair (tree)  -4.8 ps              +14.4 ps
Hold WNS after repair (tree)   not recorded         +9.3 ps
Setup WNS at global route      +1.2 ps              -0.3 ps at a 30 ps margin
Hold WNS at global route       +10.1 ps             +10.0 ps
Global route overflow          0                    0
=============================  ===================  ===================

The near slices now arrive 48 ps after the top's port registers at SS, beyond the 40 ps
allowed between the levels: the slice's insertion delay grew by 18 ps, and the near slices'
feeds cannot start earlier.

Detailed routing of top-route-3 did not converge. The markers by iteration were::

    8432 2153 1959 536 449 422 398 392 387 387 285 227 227 226

and we stopped it after the 14th pass. In the report of the tenth pass, 270 of the markers
(shorts, end-of-line keep-outs and cut spacing on M2 to M4) lie in one 5 um box at x 95 to
100 um, y 390 to 395 um, in the north strip. That box holds 94 ``res0_data`` pins, 470 cells
(216 BUFx2 and 210 INVx1 of the result ports) and the M7 pair at x 97.13 and 97.93 um, whose
M2-to-M7 via stacks now sit side by side in a 1.2 um band where the old pattern spread them
5.4 um apart. Two ways out for the next run: pairs over the slices only, with the alternating
pattern over the spine and the strips (not tried), or the pair's straps 2.7 um apart around
the centre line, which on the same floorplan database gives 2.10% VDD and 2.12% VSS with the
slices' current only, against 1.64% and 1.67% for the close pair.

Slice route 6: the leaf split
-----------------------------

With the hook fixed (commit c16033a), the slice was routed again from the tree in a separate
build folder (slice-route-6), through the ECO stage. The hook split 18 leaves, among them the
one behind the clock-slew miss::

    [INFO FLW-0958] eor_cts_post.tcl: 6 of 7 registers on clknet_3_0_0_u_adj_table.u_buffer.load_clk moved to clkbuf_split_17 across a 24.6 um gap
    [INFO FLW-0959] eor_cts_post.tcl: 18 leaf nets split

Detailed routing ended with 0 violations (5797 1060 784 31 6 6 0). Only the clocks and slack
checks were run on it (``--only clocks,slack``, slice-signoff-5). Every clock item passed,
clock-pin slew and port skew at every corner included, so the pending row for clocks had
nothing under it. Slack has two misses: setup -9.8 ps at SS from ``tw_table[1]`` into the
interface buffer's clock-gate enable, and hold -2.5 ps at FF on one scan path. This database
has not had a whole run, and the main build and the top's views are still those of slice
route 5.
