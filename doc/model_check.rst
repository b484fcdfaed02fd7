Sabalan-EOR model checking
==========================

Two Murphi models, checked with rumur, cover the protocols whose corner cases simulation is
unlikely to reach. ``model/murphi/epoch.m`` runs our epoch controller against a small fabric
of correct chips. ``model/murphi/table_write.m`` runs the table-write engine, the write
buffers and the front of the lookup pipeline cycle by cycle, with a core reset possible at
every edge. Each model has two forms. The written form follows the first version of the
interface specification (Sabalan-EOR interface). The amended form adds the fixes proposed in
this note, which the specification has since taken over. The written protocol fails both
models and the amended protocol passes them.

Running the models
------------------

The models need rumur (Debian package ``rumur``) and gcc. ``make model`` (or
``make -C model/murphi``) checks the amended protocol and ``make -C model/murphi
PROTOCOL=written`` reproduces the counterexamples of the first version. Each run copies its
model into ``build/murphi/<protocol>/``, sets the constants of its configuration, generates
the checker with rumur, compiles it with ``gcc -O2 -mcx16`` and runs it on 4 threads
(``THREADS``). One verdict line is printed per run, with a closing line
``murphi: N passed, N failed``, and the command fails if any run fails. A run passes only when
no invariant, assertion or liveness property fails and every cover statement has been hit, so
a model that no longer reaches its cases fails as well. The checker output, with the
counterexample trace, is kept in ``<run>.log`` beside the generated files.

We measured these results with rumur 2025.02.02 on the 15-core machine, which was shared with
other jobs. A written run that fails on an unexpected message stops at whichever such message
a thread reaches first.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Run
     - Size
     - Written protocol
     - Amended protocol
   * - ``epoch``
     - 2 other chips, 3 messages in flight from each, epochs mod 4, attempts mod 3
     - fails at the first unexpected message, under 300 states, under 1 s
     - passes, 2,874,682 states, 36 to 40 s
   * - ``epoch_wide``
     - 3 other chips, 2 messages in flight from each, no liveness pass
     - fails at the first unexpected message, under 500 states, under 1 s
     - passes, 41,068,526 states, 122 to 136 s
   * - ``table_write``
     - 2 slices, 2 addresses of one macro plus the other bank, take limit 3, word versions
       mod 3
     - fails on ``slices agree with software once settled`` after 0.5 to 1.7 million states,
       4 to 34 s
     - passes, 2,787,624 states, 33 to 36 s

The times are from at least two runs of each set. The three amended runs take 3 min 14 s to
4 min 3 s together, the longer times on a loaded machine. The liveness pass of ``epoch`` at the size of
``epoch_wide`` took a further 8 minutes on its own (594 s for the whole run, which passed), so
``epoch_wide`` keeps only the deadlock check.

Epoch model
-----------

Chip 0 is ours and applies the controller table of the specification (section Epoch messages)
row by row. Every other chip is a participant and can coordinate an epoch. A coordinator sends
PREPARE(E, a). Each participant, the coordinator included, broadcasts ACK(E, a) once it is
ready. The coordinator sends COMMIT(E, a) when it holds every ACK of that attempt, ours
included, or at any earlier time sends ABORT(E, a) followed by PREPARE(E, a') with a new
attempt. Any of the other chips can start the next epoch. Messages to our controller pass
through one FIFO per sending chip, so messages from one chip stay in order and those from
different chips interleave freely.

Our software arms through the core channel, which is modelled as one ARM write in flight that
lands at some later step. Software arms high + 1 unless it has already armed that epoch with no
ABORT of it since, and it arms high + 2 once our ACK of the pending epoch has gone out.

The model checks the following:

* Agreement. A COMMIT that our controller applies moves ``high`` forward by exactly one epoch
  and carries the epoch and attempt that the fabric committed. Our window never lags the
  fabric by more than one epoch.
* Data. After a COMMIT our ``high`` equals the fabric's committed epoch.
* Order. Our ACK(E) goes out only on an arm that software issued after the last ABORT of E
  reached our controller.
* Progress. From every reachable state our window can still move (a liveness property). One
  rule puts the fabric into a calm mode in which no coordinator aborts again, so the window
  must also be able to move without the help of an ABORT. Stuck states fail the deadlock
  check.
* Unexpected messages. Every peer is correct, so a message that the table calls unexpected
  was legitimately sent. The model stops with an error that names the case.

Cover statements make sure that these cases are reached: an ACK ahead of its PREPARE, an
acknowledge set kept at PREPARE and one restarted by an ACK of another attempt, a COMMIT with
an incomplete acknowledge set, a COMMIT while an arm of the next epoch is held (which must
survive it), an early PREPARE held, applied after COMMIT and dropped on its ABORT, an ARM
landing after an ABORT of its epoch, and the three kinds of stale ACK that the amended table
drops.

The model leaves out the following:

* Core reset, window loading and rejoin. The bench covers these.
* The participant mask and chip ID, messages from outside the mask and invalid types. The
  window is kept as ``high`` alone, since ``low`` follows from it.
* The values of ``UNEXPECTED_COUNT`` and ``MISMATCH_COUNT``.
* Backpressure on ``epoch_out``. Our ACK reaches the fabric when it is sent. A late ACK looks
  the same as a coordinator that waits longer.
* Delays between the other chips, which see each other's messages at once. Only the paths to
  our controller are delayed, and there without bound.
* A change of coordinator within an epoch. The coordinator retries its own epoch, and the ABORT
  and the new PREPARE leave together.
* Aliasing of the small numbers. A coordinator takes the next attempt number that no message or
  register still refers to, because the real field has 16 values. A COMMIT waits until no
  message two epochs old is in flight, because with 4 epoch numbers such a message would look
  two epochs ahead, where the real field has 256.

Epoch findings
--------------

The written table fails in three ways. The controller RTL (``eor_epoch_ctrl``) was first
written to that table, so each of them applied to it. It now follows the amended table of the
interface specification, with the ignored ACK rows, the ABORT row for a held early PREPARE and
the abort count.

**E1, stale and early ACKs counted as unexpected (low).** A correct fabric sends ACKs that the
table has no row for. They change no state, but each one counts in ``UNEXPECTED_COUNT``, so
the counter no longer tells a faulty peer from normal traffic. The model found three cases:

* A late ACK of a committed epoch. The coordinator receives chip 2's ACK(1, 0) before we do,
  sends COMMIT(1, 0), and its COMMIT reaches us first. Chip 2's ACK(1, 0) then arrives with
  ``high`` = 1. This is the COMMIT-before-the-last-ACK case of finding R2, and the ACK can
  also arrive after we have moved on by a further epoch.
* An ACK of another attempt while pending. We hold PREPARE(1, 0) from chip 1. Chip 1 aborts
  and retries with attempt 1, chip 2 sees the retry at once and its ACK(1, 1) reaches us ahead
  of ABORT(1, 0). The reverse also occurs, with the aborted attempt's ACK arriving after the
  retry's PREPARE (the case of finding L1).
* An ACK of ``high`` + 2. Chip 1 commits epoch 1 and chip 2 starts epoch 2. Chip 2's
  ACK(2, 0) reaches us before COMMIT(1, 0) from chip 1.

The proposed rows ignore these ACKs without counting them. They are an ACK of ``high`` or of
an earlier epoch (serial compare), an ACK of ``high + 1`` with another attempt while pending,
and an ACK of ``high + 2`` while pending. They still change nothing, so the fix of finding L1
stands. With them the amended model shows that a correct fabric never produces an unexpected
message. Note that ``MISMATCH_COUNT`` still counts in
normal operation, because a COMMIT can overtake the last ACK. It is a statistic, not an error
flag.

**E2, ABORT of a held early PREPARE (high).** The table clears the early PREPARE only on an
ABORT of the pending epoch, and the model shows that such an ABORT never arrives while an
early PREPARE is held, because the next epoch's PREPARE is sent only after COMMIT. The ABORT
that does arrive is the one for the early PREPARE's own attempt, and the table calls it
unexpected. The shortest trace to that ABORT, continued as in the liveness counterexample:

#. We are pending epoch 1 with our ACK(1, 0) sent. Chip 1 commits and COMMIT(1, 0) is on its
   way to us.
#. Chip 2 starts epoch 2. Its PREPARE(2, 0) reaches us first and is held as the early PREPARE.
#. Chip 2 aborts attempt 0 and sends ABORT(2, 0) and PREPARE(2, 1). The ABORT is unexpected
   and the early PREPARE stays. PREPARE(2, 1) is unexpected because one is already held.
#. COMMIT(1, 0) arrives. ``high`` becomes 1 and the held PREPARE makes epoch 2 pending with
   attempt 0, which the fabric has already aborted.
#. From then on every ABORT and PREPARE of epoch 2 is unexpected, and chip 2 ignores our
   ACK(2, 0). The liveness check fails because our window can never move again. We expect
   the design, with 16 attempt numbers, to recover only when chip 2's attempts wrap back to
   0, and even then our old ACK may be taken for the new attempt 0. This part is reasoned,
   not modelled.

The proposed row is ABORT(``high + 2``, a) while pending, with an early PREPARE held and
a = ``EA``. It drops the early PREPARE and disarms if ``Q`` = ``high + 2``. This row alone,
with the E3 fix, makes the amended model pass without the E1 rows (we checked this with the
unexpected-message check switched off).

**E3, an ARM that crosses an ABORT (medium, high if a retry needs new entries).** ABORT(E)
disarms a ready epoch of E, but an ARM(E) that software issued before the ABORT and that is
still in the core channel lands after it and arms the retry. The shortest trace:

#. Software writes ARM(1).
#. PREPARE(1, 0) arrives, chip 1 aborts, and ABORT(1, 0) and PREPARE(1, 1) arrive.
#. The ARM(1) lands. Epoch 1 is pending with attempt 1 and armed, so we send ACK(1, 1) on an
   arm made before the abort, which is the hazard of finding R3.

Software cannot avoid this, because it cannot tell whether its ARM landed before or after the
ABORT. The model's fix (``REFUSE_STALE_ARM``) refuses exactly the arms issued before an ABORT
of their epoch, and software arms again after the refusal. We propose an abort count in
``EPOCH_STATUS`` (4 bits, stepped by every applied ABORT) that software reads before it
writes an epoch's entries and repeats in ``ARM``. An ARM whose count differs ends with
PSLVERR and does not arm. This refuses every ARM that crosses any ABORT, a superset of the
model's rule that costs software a retry. Another fix is an ARM that carries the attempt, so
that software arms only after PREPARE. The specification took the abort count. Note that the
amended model still checks ``REFUSE_STALE_ARM`` and not the count itself, and the count is
covered by the bench (case E3 below).

Epoch decisions
---------------

* The table does not say what ``AA`` holds while an epoch is pending. COMMIT and ABORT clear
  the set, so nothing can be observed, and the model lets ``AA`` follow the attempt of the
  bits in the set.
* There is a single ready epoch, so an arm of E + 1 replaces an arm of E that has not yet sent
  its ACK, and ACK(E) then waits until software arms E again. The model's software arms
  E + 1 only after ``EPOCH_STATUS`` shows ``ack_sent`` for E. The software rules of the
  specification now say so.
* The ABORT row that clears the early PREPARE with the pending epoch is never used by a
  correct fabric. It is harmless and can stay.

Table-write model
-----------------

The model holds two slices with different traffic and one macro of one table group. The
macro holds addresses 0 and 1, and every other request (an empty slot, a read of the other
bank, or for the interface and encap groups an outcome already decided by rules 1 to 6) is a
request that needs no word of the macro. Each edge takes any request in each slice.

The engine accepts a waiting ``TW_CMD`` when it is idle and loads its output register. The
write reaches a slice input register one edge later and the write buffer another edge later
(edge B). The RTL has no such input register and loads the buffers straight from the slice's
ports, so the model gives a write one edge more to reach the buffers than the RTL does. It drains in a cycle whose lookup needs no word of the macro or reads the
buffered address. A write still buffered ``TAKE`` cycles after B takes the next cycle, and
the lookup that needed the macro is recirculated. ``TAKE`` is 3 in place of 64. Each slice
registers ``tw_busy`` from its input register and its buffer. The engine ignores ``tw_busy``
for ``BLIND`` = 2 edges after it accepts a write, and then waits until both slices show idle.

The lookup is modelled from the top request register (edge R) and the slice input register
(R + 1) to the macro read at R + 2. The buffered codeword is captured with the macro address
at R + 2, so the word a lookup uses is fixed on that edge, and the read register at R + 3 adds
nothing to check.

A core reset can occur at any edge. It clears the engine and the channel at once, and the
slices keep running until their own reset, ``SLICE_RESET`` (3) edges later as in the RTL. At
that edge each buffer that holds a write drains into its macro, the lookup of that edge is
dropped and the slices are cleared. No request is taken from the reset on. The reset sets
``lost`` if the engine was busy or a ``TW_CMD`` was waiting. The waiting access ends with
PSLVERR, and an accepted access whose answer had not yet been given ends with OKAY or
PSLVERR. Software issues writes one at a time. Whenever ``lost`` is set it may look at
``STATUS``, and it always does after a PSLVERR. It then applies the rule of the
specification (section Software rules): clear ``lost``, then repeat in order every write that
ended with PSLVERR.

The model checks the following:

* Data. A lookup uses exactly the word of the last write loaded by edge R + 1, and the two
  slices use the same word for requests captured on the same edge. Every copy, buffer or
  macro, holds the word of the last load, also across core resets.
* Reset. No write that the engine has sent is still short of the buffers when the slices'
  reset comes.
* Order. The engine never accepts while a slice holds a write in its input register or buffer,
  a buffer is never loaded while busy, and the macro is never read and written in one cycle.
* Bounded completion. Every write drains within ``TAKE`` + 1 cycles of B.
* No deadlock. The core channel is free again within ``TAKE`` + 5 cycles of accepting a write.
  The bound is exact, and one cycle less fails. With the take limit of 64 this engine frees
  the channel within 69 cycles. The RTL's figure follows from its own pipeline and settle
  count.
* Recovery. Once software is idle, ``lost`` is clear and no write is in flight, both slices
  hold what software last wrote at every address.

Covers make sure that the model reaches a lookup that takes the buffered word, a take, slices
that drain on different edges, a core reset between the drains of the two slices, a core
reset with one write draining and another waiting, a write issued while ``lost`` is set, a
drain by the slices' reset, a core reset right after the engine sent a write, a PSLVERR for a
write that was sent, and a ``TW_CMD`` issued ahead of a repeat.

The model leaves out the following:

* Four slices, three groups, the ways and the second bank's own buffer. Two slices at
  different edges already give every drain order, and the groups share one channel.
* Clock-domain crossing. An APB access reaches the engine with no delay, and its answer is
  given in a step of its own after the engine accepts it.
* The three ignored edges after the core reset is released, and the counters.
* Words are atomic values, so a mix of two words cannot be represented. The code and the
  mask are not modelled.
* The take limit of 64, which is scaled to 3. We also ran limits of 1, 2 and 4 in the amended
  form, which passed with 1,418,229, 2,132,649 and 3,561,489 states in 16 s, 23 s and 43 s.

Table-write findings
--------------------

**T1, a repeat that puts back an older word (high).** Software repeats a write that ended
with PSLVERR once it sees ``lost``. A software thread that did not see that PSLVERR can issue
a newer write to the same entry first, and the repeat then overwrites it. The trace of the
written form:

#. ``TW_CMD`` W1 to address 0 waits for the channel when a core reset arrives. It ends with
   PSLVERR and sets ``lost``.
#. Software, which has not read ``STATUS``, issues W2 to address 0 once the reset is over. The
   engine accepts it, a second core reset follows, and W2 ends with OKAY. Both slices drain
   W2 at their reset.
#. Software sees ``lost`` and repeats W1, which the engine accepts.
#. Both slices then hold W1 at address 0, while software's last write there was W2.

We propose that ``TW_CMD`` ends with PSLVERR, without a transfer, while ``STATUS.lost`` is
set. W2 is then refused as well and repeated after W1, in order. A reset during the repeats
sets the bit again and they start over. The amended model (``LOST_INTERLOCK``) passes with
this rule, which the specification and the RTL have taken over. A software rule alone (read
``STATUS`` before each ``TW_CMD``) still leaves a reset between that read and the command, and
we did not model it.

**T2, the engine looking at tw_busy too early.** This counterexample was hit while the model
was being written. With ``BLIND`` = 1 the engine samples ``tw_busy`` before the write has
reached it, goes idle while both slices still hold the write and can send the next write
into a busy slice. The engine must ignore ``tw_busy`` for as many edges as the write takes from
the engine's register to the first ``tw_busy`` sample that includes it. This is 2 in the model.
The RTL has its own count (``SETTLE_CYCLES`` in ``eor_table_writer``, 4 edges), which must
cover its own path.

Sanity runs
-----------

Each check was seen to fail on a broken model, so none of them holds by construction:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Result
   * - COMMIT(E) disarms any arm, also one of E + 1
     - deadlock once the fabric is calm, 24,381 states
   * - PREPARE(``high + 2``) is never held
     - deadlock once the fabric is calm, 4,321 states
   * - written table with the unexpected-message check off
     - liveness fails (E2), and with E3 open the order assertion fails
   * - channel bound ``TAKE`` + 4 instead of ``TAKE`` + 5
     - ``core channel busy too long``, 91,211 states
   * - ``BLIND`` = 1
     - T2, ``engine issued while a slice was busy``, 11,233 states
   * - ``SLICE_RESET`` = 2, the slices' reset one edge earlier
     - ``write cut before the slices loaded it``, 2,263 states
   * - the core reset clears the buffers instead of draining them
     - ``every copy holds the word of the last load``, 10,725 states

Bench cases
-----------

Each counterexample is replayed at the ports by ``+test=model_cex``. The expected results are
those of the amended protocol.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Replay
   * - E1
     - COMMIT(E) from chip 1 ahead of ACK(E) from chip 2, then ACK(E + 2) from chip 2 ahead of
       chip 1's COMMIT(E + 1), and ACK(E + 2, 1) from chip 2 ahead of ABORT(E + 2, 0) from
       chip 1. Each window moves as committed and ``UNEXPECTED_COUNT`` stays 0.
   * - E2
     - Pending E with our ACK sent. PREPARE(E + 1, 0), ABORT(E + 1, 0) and PREPARE(E + 1, 1)
       from chip 2, then COMMIT(E, 0) from chip 1. ``EPOCH_STATUS`` shows E + 1 pending with
       attempt 1, and ACK(E + 1, 1) follows the arm.
   * - E3
     - An ARM(E) write whose crossing spans PREPARE(E, 0), ABORT(E, 0) and PREPARE(E, 1) on
       ``epoch_in``. The ARM ends with PSLVERR and no ACK(E, 1) is sent until E is armed
       again.
   * - T1
     - ``TW_CMD`` to an adjacency set, a core reset after slice 0 has drained while reads of
       another set of that bank hold off the other slices, then a ``TW_CMD`` to another set
       before ``STATUS`` is read. That command ends with PSLVERR, and after the rewrite rule
       all four pipes return the same entry.
   * - T2
     - A sweep of core resets, one per run, over every core edge from the start of a
       ``TW_CMD`` access until ``STATUS.busy`` falls. ``STATUS.lost`` is set in every run whose
       reset came before the write had drained in all four slices, and the four pipes agree
       after the rewrite rule.
