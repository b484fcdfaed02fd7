Top route with the routed slice
===============================

These runs took ``eor_top`` to GDS on the abstract of the routed slice (the slice's second
route, insertion delay 264.8 ps slow and 168.8 ps fast), with the placement fixes of the
congestion record. The GDS holds the four placed copies of the final slice.

Clock feeds of the slices
-------------------------

Each slice clock pin gets its own buffered feed from the clock port at the south edge. Fed
straight from the port, the near slices' registers still arrive far after the top's port
registers, because their pins lie some 200 um further north than the far pair's::

    fed from the port, u_slice0 143.4 ps slow, 81.4 ps fast from the top's port registers
    fed from the port, u_slice1 21.9 ps slow, 3.1 ps fast from the top's port registers

The first run (top-route-1, commit 4562fb8) delayed the top's tree by the mean lateness of the
four slices. That left both near slices 64 ps late at SS, beyond the 40 ps allowed between the
levels, and we stopped it in detailed routing. The tree now starts later until the latest slice
is within 30 ps at both corners, and the far slices are delayed on their feeds (top-route-2,
commit 3596c9e)::

    repaired, u_slice0 36.5 ps slow, 21.2 ps fast from the top's port registers
    repaired, u_slice1 3.7 ps slow, -6.3 ps fast from the top's port registers
    repaired, u_slice2 8.1 ps slow, -4.7 ps fast from the top's port registers
    repaired, u_slice3 33.1 ps slow, 18.7 ps fast from the top's port registers
    repaired, top port register mean 557.5 ps slow, 343.2 ps fast

The top's port registers thus arrive 28 ps later than before (557.5 against 529.6 ps at SS).

Routing
-------

Global routing converged with no overflow (13.8% of the resources used, M2 to M7). Detailed
routing at 6 threads took 83 minutes on a loaded machine::

    violations by iteration: 7849 1560 1634 468 161 38 29 11 11 1 1 1 1 1 9 2 2 2 0

==============================  ===================  ===================
Figure (flow reports, SS)       top-route-1          top-route-2
==============================  ===================  ===================
Near slices after the top       64.4 ps              36.5 ps
Setup WNS after the tree        -4.8 ps              -4.8 ps
Setup WNS at global route       not recorded         +1.2 ps
Hold WNS at global route        not recorded         +10.1 ps
Global route overflow           0                    0
Detailed route violations       stopped              0
Setup WNS, final report         not reached          -23.2 ps (TNS -130.0 ps)
==============================  ===================  ===================

The worst path of the final report is a core-to-APB crossing (``u_core_regs.chan_rdata`` to
``u_apb_if.prdata``) against its 943 ps maximum delay, which runs from the core logic to the
south strip. Sign-off's figures for the same database are in the top sign-off record.

Not checked
-----------

The flow's own final report reads one SPEF for both corners. The sign-off figures are the ones
that count.
