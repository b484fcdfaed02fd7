Top congestion at the near slices' corners
==========================================

These runs take ``eor_top`` through global routing with the slice abstract written from the
slice's placed database (``EOR_ABSTRACT_STAGE=3_place``). That abstract has placement parasitics
and an ideal clock, so its insertion delay reads 0 ps. The top's feeds then cannot bring the near
slices' clock in early enough, and in the final run it arrives 15 to 32 ps after the mean of the
port registers. Every slack below is therefore an estimate. Congestion depends only on the LEF, which has the real pins and the full M1 to M6
obstruction.

Cause
-----

The first run with this abstract reproduced the hotspot of the scratch run, now at both near
slices. The congestion report after five extra iterations listed 26 gcells with a total overflow
of 37, all at x 130 to 131 um and 177.8 to 181.8 um, y 373.35 to 385.3 um::

    H 25 27 2 180.1200 374.4900 180.6900 375.0600   (capacity, usage, overflow, box)
    V 0 3 3 129.9600 373.3500 130.5300 373.9200     req_data_q[2..4]

Overflow reached 0 only at extra iteration 30 of 30. A second global route of the same database
in our own session ended with a total overflow of 11, so the pass was luck.

We counted the global-route guides that cross the strip at the near slices' inner edges. At
x = 180.69 um, 740 nets cross horizontally between the slice's top and the die edge. In every
0.57 um gcell row of the strip they take 7 to 9 M4 and 5 to 6 M6 tracks, against about 9 and 7
after the platform's 0.25 adjustment. About 410 of these nets join a port register to
a gate or buffer in the spine, which the pin order makes unavoidable. Another 280 or so run along
the strip itself, between a register and a gate or port buffer that sits well away from it. The
fence keeps those gates out of the register rows, and the global placer's routability mode, which
inflates cells where it sees congestion (here the strip and these corners), pushed them further.
With a 24 um strip and routability mode still on, detailed placement moved cells by up to
89.3 um. One result register's AND gate was then placed at (297.8, 6.8) um while its register
lies at the north edge, and placement timing fell to -897 ps.

A second fault stopped every run after global routing. The scan stitch moved each slice's
``scan_out`` pin onto its port's net, behind the port buffer and the placer's buffers, which left
that net with two drivers::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_slice2/scan_out[3]' and
    net 'scan_out[11]' at grid (180405, 103455): found route to 1 pins, expected 2

The same twice-driven nets were left unbuffered and gave the base run's worst paths after the
clock tree (``scan_out[3]`` at -114 ps, with a 1,056 ps slew at the port, in our own timing of
that database). Our first correction still moved the pin, now past the placer's buffers, and
both runs that used it stopped again with RSZ-0074 on ``u_slice3/scan_out[3]``.

Fix
---

- ``GPL_ROUTABILITY_DRIVEN = 0`` in the top configuration. Detailed placement then moved no cell
  more than 33.5 um, and global routing converged after five extra iterations with one overflow
  left at the fifth.
- The scan stitch keeps the RTL's path from each slice's ``scan_out`` to its port and only checks
  that it reaches the port through buffers. It now stops on any net with more than one driver.
- The strip height is a configuration variable (``EOR_NORTH_STRIP``) and stays at the planned
  20 um. A 24 um strip converged one iteration sooner, but its timing at global routing was no
  better, so it does not justify a taller die.

Soft placement blockages at the two spine corners were also tried; the global placer diverged
with GPL-0305 and they were dropped.

Results
-------

All runs use the placed-slice abstract, so slack is an estimate. Slack after the clock tree is
the clock-tree hook's report after its repair. Overflow counts are from the congestion reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip (um)
     - Routability mode
     - Extra iterations
     - Overflow at 5th
     - Clock tree WNS/TNS/hold (ps)
     - Global route WNS/TNS/hold (ps)
   * - base
     - 20
     - on
     - 30
     - 37
     - -138.2/-800.5/+10.0
     - stopped, RSZ-0074
   * - strip 24, routability on
     - 24
     - on
     - not reached
     - not reached
     - not reached (placed -897)
     - not reached
   * - strip 24
     - 24
     - off
     - 4
     - 0
     - -3.5/-3.5/+9.8
     - +0.5/0/-2.7
   * - final
     - 20
     - off
     - 5
     - 1
     - -4.6/-16.0/+10.1
     - +2.1/0/+4.0

The final run's own report at global routing::

    Total          5447960        748747           13.74%             0 /  0 /  0
    worst slack max 2.09
    tns max 0.00
    setup violation count 0
    hold violation count 0
    max slew violation count 7

Its design area is 93,372 um2 (90,242 um2 of slices).

Open
----

- The seven slew violations at global routing: the four slice clock feed buffers
  (``clkbuf_u_slice*_feed_pin``, 373 to 386 ps against 320 ps), two result registers of pipe 2
  (``res2_data[272]`` at 474 ps) and one gate.
- The crossing at the near slices' inner edges is still dense. In the final guides 723 segments
  cross at x = 130.53 um and 565 at x = 180.69 um. The slice's request pins start 1.08 um below
  its top edge, right where those wires turn down. We leave the slice's pins where they are; this
  should be watched once the routed abstract exists.
- Nothing was detailed-routed. Timing with the routed slice's abstract, flat timing and the
  sign-off run were not reached.
- The plan gives the strip as 20 um, which is unchanged.
