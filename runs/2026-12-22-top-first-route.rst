Top first route
===============

These runs of ``eor_top`` used the scratch slice abstract, because the routed slice's abstract did not exist yet. They test the scan, clock-tree and repair hooks. Their timing is not a sign-off figure.

Scan
----

We swap every DFFHQN to SDFH after the floorplan and stitch after global placement. The 16 core chains hold 201 to 205 top flops each, followed by their slice chain. The APB chain holds 360 flops. The two reset synchronizers keep their four asynchronous flops off the chains, because no scan flop has an asynchronous reset. The scan flush script then traces and flushes all 17 chains on the placed netlists with no wrong bit, but fails its coverage item on those four flops.

Clock tree
----------

Each slice clock pin is taken off the clock before the tree is built. After it, the pin gets its own buffered feed from the tree, and buffers are trimmed until the slice's insertion delay plus its pin arrival lies on the mean of the top's port registers. The feed was tested with an insertion delay chosen only to exercise the code:

======  ===========  ===========
Slice   Slow (ps)    Fast (ps)
======  ===========  ===========
0       +2.3         -26.0
1       -0.4         -15.4
2       -7.6         -21.7
3       +6.1         -26.6
======  ===========  ===========

The top's port registers had a mean arrival of 434 ps slow and 275 ps fast.

Global route
------------

Global routing stopped with GRT-0116 and a total overflow of 36. All 21 hotspots lie at x 129 to 138 um and y 372 to 380 um, where the north-west slice's corner meets the north strip beside the north-edge pins.

Open
----

- The real slice abstract, the detailed route, fill, GDS and the whole sign-off run were not reached.
- The corner hotspot needs a blockage or a wider gap at the slice corner before the next global route.
- An early sign-off run on the tree database passed lock, placement, constrained, exceptions and sdc.
