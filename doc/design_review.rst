Sabalan-EOR design review
=========================

The plan was reviewed before any design work began, by reviewers who had no part in it and read
only the requirements and the plan. Each finding below is a case that they worked through the
plan and showed to fail. The plan was then fixed, and the Sabalan-EOR plan and the interface
specification (Sabalan-EOR interface) hold the fixed version. Findings L1 to L6 were raised by
a later review and are settled in the interface specification. Findings D1 to D3 are faults at
the resets of release 1.0, found after its sign-off, and C1 to C4 were raised by a review of
their fix that read only the requirements and the changed plan.

Bench runs are runs of the top-level testbench, and run
``+test=NAME`` is its task ``test_NAME``. The Murphi models are run by ``make model``. The
table names what covers each finding, not its result. The bench runs, sign-off runs and our
own scripts named below were last run in full in rebuild-17, the clean build of commit 0d0792d.
Its results are in the README and in the run record of the fifteenth pass.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - At full rate a pipe reads the single interface macro every cycle, and a heavy next-hop
       can keep one adjacency or encap bank busy in the same way. A one-entry write buffer then
       never drains, the next write never starts, the ready epoch is never armed and the epoch
       stalls for all chips.
     - high
     - The buffer drains in any cycle whose lookup needs no word from its macro. A write still
       buffered 64 cycles after its load takes the next cycle of the macro, and the lookup that
       lost it returns RECIRCULATE and is counted. A write completes within 65 cycles.
     - ``+test=workload``, ``+test=writes``, ``model/murphi/table_write.m``
   * - R2
     - Messages from different chips are not ordered, so ACK(E) can arrive before PREPARE(E)
       and COMMIT(E) before the last ACK(E). Refusing such a COMMIT leaves E pending, every
       later PREPARE is refused and this chip's window freezes while the fabric moves on.
     - high
     - COMMIT of the pending epoch is applied once our own ACK has been sent, and an incomplete
       acknowledge set is counted and kept. ACKs of high + 1 are recorded in any state. Only
       COMMIT and ABORT clear the set.
     - ``model/murphi/epoch.m``, ``+test=epoch`` (ACK before PREPARE, COMMIT before the last
       ACK)
   * - R3
     - After ABORT(E), a ready epoch still at E answers the retried PREPARE(E) with ACK(E) at
       once, before software has rewritten the entries, and COMMIT(E) can open the window on the
       aborted entries. A ready epoch written behind a queued table write could also overtake it.
     - high
     - The ready epoch is an arm that COMMIT and ABORT clear (see L4), and it travels through
       the core channel behind the table writes.
     - ``+test=epoch`` (no ACK after ABORT until re-armed), ``+test=model_cex`` (ACK after an
       arm written right behind a table write), ``model/murphi/epoch.m``
   * - R4
     - A core reset alone returns the window to its reset value. Requests tagged with the
       fabric's current epoch then recirculate, and PREPARE(high + 1) never matches again, so
       the chip cannot rejoin.
     - high
     - Software loads the window over APB while no epoch is pending. After a core reset the
       window is not loaded, all requests recirculate and all epoch messages are unexpected
       until software loads it.
     - ``+test=core_reset`` (reset at a non-zero epoch, requests in the first cycle after it,
       reload, rejoin at the next epoch)
   * - R5
     - A core reset alone clears a write buffer that has not drained. The write is lost while
       the APB side shows idle, and all four copies keep forwarding with the old entry.
     - high
     - A core reset drains the write buffers into their macros when the slices enter reset,
       so a write whose ``TW_CMD`` ended with OKAY is never lost (finding D3). A sticky status
       bit in the APB domain (``STATUS.lost``) is set when a core reset arrives while a write
       is draining or waiting, and software repeats each write that ended with PSLVERR.
     - ``+test=core_reset``, ``model/murphi/table_write.m``
   * - R6
     - A column of four 256x64 macros is 168 um tall and does not fit the planned 165 um slice.
       Making the slice taller at 150 um width drops it below 54% utilization.
     - high
     - The slice is about 142 x 174 um, the same area, so 54% stands. The die is about
       335 x 395 um. With the cells of first synthesis the flow's slice is 129.546 x
       174.150 um (plan, section Slice outline).
     - ``scripts/check_floorplan.py`` on the slice's placement, a step of ``make check``
   * - R7
     - The port budgets shared the whole period between the levels. With 100 ps of offset
       between the levels' clocks and OCV on the unshared clock paths, the far request path
       misses flat timing by about 98 ps while each level meets its own budget.
     - medium
     - Uncertainty (30 ps), the offset between the levels (40 ps) and clock OCV (30 ps) come out
       first, which leaves 843 ps. The slice keeps 394 ps inside (519 ps of input and output
       delay in its SDC) and the top gets 449 ps.
     - ``scripts/flat_timing.py`` across both levels at SS and FF with extracted parasitics,
       on all four placements; run on the routed levels, which still miss (run record of the
       top route)
   * - R8
     - The 100 ps skew limit at port registers went wholly to the offset between the levels.
       With each level's own spread added, the total reaches 160 ps.
     - medium
     - Each level's port registers lie within 30 ps of its own mean, and the two means within
       40 ps at both corners. Each slice's clock pin is driven early by its insertion delay
       from the routed slice's views.
     - ``scripts/port_skew.py`` at port registers across both levels, at both corners ; on the
       routed levels the means meet (20.8 ps SS) but the slice's own spread and the total miss
   * - R9
     - SRAM power alone is 1.9 W/mm2 in a slice. With each 50 um bump fed at a single point,
       the top's drop scales to about 3.1%, above its share and above the whole 3%.
     - medium
     - Each bump is fed as points along its M9 straps under a 16 um pad, with each rail's bumps
       at most 50 um apart. The limit is split into 0.6% in the slice and 2.4% at the top.
       Logic power is estimated from the workload at first placement, and the pitch is
       tightened if needed.
     - the sign-off command's ``ir`` check at both levels: slice 0.38%, top 3.17% VDD, so the
       top's bump pitch still needs tightening (first whole runs); no estimate at placement
   * - L1
     - After ABORT(E) and a retried PREPARE(E), a late ACK(E) of the aborted attempt looks like
       an ACK of the retry. It can be counted towards the retry, and E can be committed before
       its entries are rewritten.
     - high
     - Each message carries the attempt number that its PREPARE set. While an epoch is pending,
       an ACK, COMMIT or ABORT of another attempt is unexpected and changes nothing.
     - ``+test=epoch``, ``model/murphi/epoch.m``
   * - L2
     - An entry that software leaves at version v trails the tag only while the tag is 1 to 127
       ahead of v. From v + 128 on, serial arithmetic no longer sees it as trailing, and the
       stale entry forwards again.
     - medium
     - None in hardware, because an 8-bit serial compare cannot tell a version 128 epochs old
       from a current one. Software invalidates or rewrites each entry of version E - 128
       before it arms E.
     - ``tests/test_model.py`` (an entry at distances 127 and 128 from the tag),
       ``+test=rewrite`` (the same entry at all four pipes)
   * - L3
     - A core reset arrives while one write is draining in the slices and the next
       ``TW_CMD`` waits behind it. With writes of different groups in flight together, software
       cannot tell which were lost, and the waiting command can be dropped without notice.
     - high
     - The core channel carries one write at a time and stays busy until all four slices have
       drained it. The reset drains the buffered write, ends the waiting access with PSLVERR
       and sets ``STATUS.lost``. Software repeats each write that ended with PSLVERR, and
       ``TW_CMD`` is refused while the bit is set.
     - ``+test=core_reset``, ``model/murphi/table_write.m``
   * - L4
     - Software arms E + 1 after its writes while E is still pending and our ACK(E) has been
       sent. COMMIT(E) clears the arm, no ACK(E + 1) goes out, and the next epoch stalls for all
       chips until software arms again.
     - high
     - COMMIT(E) and ABORT(E) disarm only when the ready epoch equals E.
     - ``+test=epoch``, ``model/murphi/epoch.m``
   * - L5
     - PREPARE(E + 1) from one chip overtakes COMMIT(E) from another. With E still pending the
       PREPARE is unexpected and dropped, so after COMMIT(E) this chip never acknowledges
       E + 1 and the fabric stalls.
     - high
     - One PREPARE(high + 2) that arrives while high + 1 is pending is held and applied after
       COMMIT(high + 1). ABORT clears it.
     - ``+test=epoch``, ``model/murphi/epoch.m``
   * - L6
     - Requests must recirculate until the window is loaded, but the slice received only
       ``win_low`` and ``win_high``. After a core reset the slices judged tags against the
       window's reset value and could forward a packet whose tag fell inside it.
     - high
     - The slice has a ``win_valid`` input, broadcast on the same edges as the window, and
       forces RECIRCULATE while it is low.
     - ``+test=core_reset`` (requests in the first cycle after reset, before and after the
       window is loaded)
   * - D1
     - A core reset pulse that no rising edge of ``core_clk`` samples holds the synchronized
       reset low for two edges, and the slices, two registers further on, keep running for
       two more. The top's result valid and counters left reset first, took the output of a
       dropped request, and sent an all-zero FORWARD on every pipe, counted.
     - high
     - The request valid and every top register that takes a slice output are held in reset by
       ``slices_run`` until the slices have entered theirs.
     - ``+test=core_reset`` (four pulses between two edges and two over one or two edges,
       after full-rate traffic: no result and every counter 0 until the next request)
   * - D2
     - A core reset just after the core answered an access cleared the answer registers while
       the APB side was taking them. The access ended with OKAY and zero data, or with OKAY for
       a write that the core had refused.
     - high
     - The answer registers have no reset and are loaded only when the core executes an access.
     - ``+test=core_reset`` (a reset at 64 times over a ``PARTICIPANTS`` read and over a
       refused ``WINDOW`` write)
   * - D3
     - A core reset cleared a write still buffered in some slices and already drained in others.
       Its only report, ``STATUS.lost``, lives in the APB domain, so an APB reset after the core
       reset or with it cleared it or kept it from being set, and the copies stayed different
       with nothing to tell software.
     - high
     - A core reset drains the write buffers into their macros at the first edge of the slices'
       reset, so a write whose ``TW_CMD`` ended with OKAY is in all four copies.
     - ``+test=apb_reset`` (interface and encap writes held in three slices, a core reset,
       then an APB reset 12 cycles later or with it, the power-up steps and one request in
       all four pipes), ``model/murphi/table_write.m``
   * - C1
     - The changed plan held only the registers that take a slice output, so a request captured
       at the first edge after the top left reset would reach a slice still in reset and be
       lost.
     - high
     - The request valid register was already held by ``slices_run``. The plan now says so.
     - ``+test=core_reset`` (requests at each of the first edges after the release)
   * - C2
     - After a short core reset the core channel could take the APB request that was still
       raised as a new access and reload the answer while the APB side sampled it.
     - medium
     - The channel holds ``core_ready`` low for 15 cycles after a core reset and then until it
       sees the request low, so it takes no access twice. The plan now says so.
     - ``+test=core_reset`` (the same sweep over a ``PARTICIPANTS`` read, each access
       followed by a read of ``STATUS`` and the next access)
   * - C3
     - A core reset pulse shorter than one ``apb_pclk`` period can pass between two APB edges,
       so the APB side would never see it, set no ``STATUS.lost`` and answer no PSLVERR.
     - medium
     - The same 15-cycle hold of ``core_ready`` (about three ``apb_pclk`` periods) makes every
       core reset visible to the APB side.
     - None: no bench run measures what the APB side sees of a pulse shorter than one
       ``apb_pclk`` period. The hold is in ``eor_core_regs``.
   * - C4
     - The assertion of the core reset is asynchronous, so the channel's acknowledge register
       and the engine's send register can see it one edge apart. An acknowledged write could
       then go unsent, and its ``TW_CMD`` end with OKAY.
     - medium
     - The send register has no reset, so a write goes out whenever the channel reached the
       edge that acknowledges it, and the slices load it before their own reset drains it.
     - None by simulation: the race needs the assertion inside a register's setup window,
       which the RTL and gate-level benches do not model. The fix rests on the reasoning in
       the plan, section Table writes.
