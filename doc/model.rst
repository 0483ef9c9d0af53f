Model checking of the ordering protocol
=======================================

The ordered window and the check-line directory pair data lines with check
lines that the scheduler returns tagged and out of order, while the write
path changes check lines under them. We checked this protocol in Murphi
before writing the RTL of ``ordered_window`` and ``check_line_directory``.
There are two models in ``model/``: a message model of the protocol
(``messages.m``) and a cycle model of the request, return and retire
pipeline (``pipeline.m``). ``make model`` generates each verifier with
rumur, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it on four
threads. Results go to ``build/model/``. A run that reports an error, does
not print "No error found." or takes more than five minutes fails the
target. The models are not part of CI.

Both models check the same four properties:

- ownership: a check slot is never reallocated while an entry holds it or
  while its fetch is outstanding, its count always equals the number of
  entries that hold it, and no tag has two returns in flight;
- data: the check copy used by every retired line saw exactly the writes
  to that line that its data saw;
- order: lines retire in request order;
- deadlock: rumur's stuttering deadlock check, and a liveness property that
  an idle block can always be reached from every state.

A return that the receiving state does not expect is an error in both
models. The block drops and counts such a beat, but with a scheduler that
follows the integration rules it must never occur.

Message model
-------------

The message model has no clock. Each step is one message or one decision:
a request accepted into the window, a directory lookup (hit, or miss with
allocation of any free slot), a fetch taken by the scheduler, a write
started by the write path, the ``chk_inv`` handshake, a scheduler command
executed, a data or check line returned, and the head retired. Nothing
forces a step to happen, so every stall of ``chk_req_ready``, every delay in
the scheduler and every order of returns is covered.

The scheduler holds one queue per address (two data lines and two check
lines). It executes only the oldest command of a queue, which is its
same-address order, and any queue may go first. A read captures how many
writes its address has seen, and the block compares the two counts at
retire. The two data lines either share one check line or use two, chosen
at the start of the run.

.. list-table::
   :header-rows: 1

   * - Size
     - Main run
     - Second run
   * - Window entries
     - 2
     - 3
   * - Check slots
     - 2
     - 3
   * - Data lines, check lines
     - 2, 2
     - 2, 2
   * - Writes in a run
     - 2
     - 1
   * - Requests in a run
     - unbounded
     - unbounded

The six rule choices at the top of ``messages.m`` are true in the checked
model. Each one set to false gives a counterexample, listed under the
findings below.

The message model leaves out beats, cycles and the core reset, which are in
the pipeline model. It has no unprotected lines. It does not check fairness,
so it cannot show that a stream of requests never starves a waiting
invalidation. The three-entry run allows only one write, and the
two-write run has two entries, because three entries with two writes took
16 minutes (22.4 million states, most of the time in the liveness proof).

Pipeline model
--------------

The pipeline model has one rule per core_clk edge. Its ruleset picks the
inputs of the cycle: a request and its line, ``chk_req_ready``, the start of
a return by the scheduler, the start of a write, and ``axi_rready``. A
second rule is the core reset. Registered outputs (``req_ready``,
``chk_req_valid``, ``chk_inv_ready``) are computed at the edge from the next
state, as the port budgets force. The model follows the plan cycle by cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Request side
     - Return side
     - Retire side
   * - t
     - request accepted, window slot reserved, data read ordered
     - beat sampled into the capture register
     - head complete, beat issued if the FIFO credit allows
   * - t + 1
     - first tracker stage
     - beat presented with the beat count, accepted or an error
     - stage A
   * - t + 2
     - directory lookup and allocation in one cycle, fetch queued
     - buffer write and beat count at the edge of t + 1, present and four
       beats visible
     - stage U
   * - later
     - entry information written, issue registers loaded one edge after
     -
     - S, C, then the R FIFO, credit counted over stages and FIFO

An entry is freed, and its slot count dropped, at the edge of its beat 3
issue. A slot count takes the sum of a hit and a release in the same
cycle. A slot can be allocated when its count is zero and no fetch is
outstanding. ``chk_inv_ready`` is loaded with "no request in the tracker
and no fetch queued" after the edge. ``req_ready`` is low in the cycle
after ``chk_inv_valid`` is seen without a handshake, so that a waiting
invalidation cannot be starved. After a core reset the block drains for
``DRAIN_CYCLES``. Reads that the scheduler held at the reset may come back
within the drain, in any order or not at all, and a line that has started
returning finishes. Beats sampled while draining are dropped at the capture
register.

The four rule choices at the top of ``pipeline.m`` work as in the message
model. Allocation takes the lowest-numbered free slot here, where the
message model tries every free slot.

Besides the four common properties the model checks:

- a staging or check-line word is never read on the edge at which it is
  written, nor before it was written;
- a staging word is never overwritten before it was read, so no window
  slot is reused while its beats are unread;
- the beat count of the return path stays in step with the PHY, and no beat
  of a command from before the reset reaches the window;
- the R FIFO never overflows.

Four cover points must be reached, or the run fails: a hit and a release
of one slot in one cycle, a pre-reset beat in the last drain cycle, a
request in the first cycle after the drain, and a lookup that misses while
a stale copy of its line is still being fetched.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Window entries, check slots
     - 2, 2
     - 64 (40 to 64), 64
   * - Data lines, check lines
     - 2, 2 (shared or not)
     -
   * - Tracker stages
     - 2
     - the depth that gives ``H(n) >= A(n) + 8``
   * - Retire stages ahead of the FIFO, FIFO depth
     - 4, 8
     - 4, at least 8
   * - Drain
     - 8 cycles
     - ``RESET_DRAIN_CYCLES`` (64)
   * - Writes, core resets in a run
     - 1, 1
     -

The pipeline model leaves out:

- gaps between the beats of one line (the scheduler sends four beats back
  to back);
- unprotected and unmapped lines, data values and the decoder;
- the lite domain, the table and ``TABLE_EN``, which is taken as set;
- the reset synchronizer (the reset is taken and released at one edge);
- the liveness property, so it checks deadlock only with rumur's stuttering
  check. Its liveness proof over 4.7 million states ran for more than ten
  minutes. Livelock is checked in the message model only;
- throughput and retire latency, which the testbench measures.

Findings
--------

Each finding states the rule that the specification takes from it. M1 to
M6 are the message model's counterexamples and P1 to P4 the pipeline
model's. The rules marked "new" are not
yet in the interface note, and its section on invalidation should take
them.

.. list-table::
   :header-rows: 1

   * - Finding
     - Rule choice set false
     - Decision
   * - M1
     - ``INV_MARKS_PENDING``
     - An invalidation marks every valid slot of its address stale, present
       or still being fetched (already in the plan).
   * - M2
     - ``INV_WAITS_FOR_FETCH``
     - ``chk_inv_ready`` stays low until every earlier request has passed
       the directory and had its fetch accepted, whatever its address
       (already in the plan).
   * - M3
     - ``WRITE_AFTER_HANDSHAKE``
     - New: the write path's data write, not only its check-line update,
       enters the scheduler after the ``chk_inv`` handshake.
   * - M4
     - ``UPDATE_AT_HANDSHAKE``
     - New: the check-line update must be ordered in the scheduler ahead of
       every fetch accepted after the handshake. "Only after the handshake"
       is not enough, because a request accepted in the next cycle can have
       its fetch overtake a late update.
   * - M5
     - ``READ_AT_ACCEPT``
     - New: a request's data read is ordered in the scheduler against writes
       to its line as its acceptance cycle is ordered against their
       handshakes. A front end that passes the data read on later can put it
       behind a write that the block already treats as later.
   * - M6
     - ``SCHEDULER_KEEPS_ORDER``
     - The scheduler keeps same-address order, between a data read and a
       data write and between a fetch and a check-line update (already in
       the plan).

.. list-table::
   :header-rows: 1

   * - Finding
     - Rule choice set false
     - Decision
   * - P1
     - ``DROP_AT_CAPTURE``
     - The drain drops a beat when it is sampled, not when it is presented
       a cycle later. Otherwise a pre-reset beat in the last drain cycle
       reaches the window after the drain, where it is counted as a
       protocol error or written for the first new request, and the beat
       count of ``phy_return`` goes out of step. ``phy_return`` qualifies
       its capture register with ``draining`` and holds its beat count at 0
       while draining.
   * - P2
     - ``INV_READY_FROM_NEXT_STATE``
     - ``chk_inv_ready`` is a register, so it is loaded from the state after
       the edge: a request accepted in the cycle before, and a fetch queued
       at that edge, keep it low. A register loaded from the current tracker
       contents lets a request accepted in cycle A meet a handshake in
       cycle A + 1.
   * - P3
     - ``PRESENT_REGISTERED``
     - No bypass of present: a slot is present, and its entry can complete,
       only in the cycle after the write edge of its last beat. The bypass
       reads the check-line buffer on the edge at which the beat is written.
   * - P4
     - ``COUNT_BOTH_WAYS``
     - The next slot count is the count plus a hit minus a release, so both
       in one cycle leave it unchanged. A priority between the two loses one
       of them.

Further decisions came from writing the pipeline model rather than from a
counterexample:

- ``req_ready`` is held low while an invalidation waits (*Interface of
  iecc_checker*, Invalidation, gives its cycles). The safety checks hold
  with or without this, but without it a steady stream of requests can hold
  off an invalidation.
- The integration rule on pre-reset returns needs the earliest end of the
  drain as well as the latest, so the interface note gives both, and the
  testbench ends every pre-reset return by the earliest.
- An entry can issue only one cycle after the directory has written its
  slot, because the issue registers are loaded one cycle ahead. The
  interface term ``A(n) + 8`` must cover this with the real tracker depth.

Two further results hold in both models and need no change:

- With ``CHECK_SLOTS`` equal to ``WINDOW_DEPTH`` a miss always finds a free
  slot, even in the cycle in which another slot is released, since an entry
  holds at most one slot and a slot with a fetch outstanding is always
  held. A smaller directory would need a stall that
  the plan does not have.
- Fetches queued on ``chk_req`` never exceed ``CHECK_SLOTS``, because each
  queued fetch owns a distinct slot. The plan gives no depth for the fetch
  queue. We modelled it at ``CHECK_SLOTS`` entries with no stall. A shorter
  queue is correct only with a directory stall on a full queue, which the
  plan would have to add.

Testbench cases
---------------

Each counterexample is written below as a directed case for
``+test=model_cases``. In every case the scheduler model of the testbench
follows the integration rules above, a write changes both the data of the
line and its field in the check line, and all lines are in one plain
region. L is a line, C its check line and L2 a second line of C. The pass
condition of every case is the same unless stated: lines leave in request
order with the data that DRAM held at the point where the scheduler
ordered their read, RRESP is OKAY on every beat, and ``CE_COUNT``,
``UE_COUNT`` and ``PROT_COUNT`` stay 0.

M1, invalidation of a pending copy:

#. Request R0 to L is accepted. Its fetch of C (tag ``{1, k}``) is accepted
   and its return is held back.
#. ``chk_inv`` for C completes in cycle I. The write to L is ordered in the
   scheduler at I.
#. Request R1 to L is accepted after I. The block must issue a new fetch of
   C with a tag other than ``{1, k}``.
#. Return R0's data, R1's data, then check slot k, then R1's check line.
#. R0 returns the old data and R1 the new data.

M2, invalidation waits for an earlier fetch:

#. ``chk_req_ready`` is held low. Request R0 to L is accepted and
   ``chk_inv_valid`` for C is raised in the same cycle.
#. ``chk_inv_ready`` must stay low for at least 20 cycles, while the fetch
   waits.
#. ``chk_req_ready`` rises. The handshake may happen only after the fetch
   handshake. The write to L is ordered at the invalidation handshake.
#. Returns in any order. R0 returns the old data.
#. Repeat with the invalidation for the check line of another region, to
   check that the wait does not depend on the address.

M3, data write held until the handshake:

#. Request R0 to L is accepted, then ``chk_inv_valid`` for C is raised while
   ``chk_req_ready`` is low, so the invalidation waits.
#. Request R1 to L is accepted while the invalidation waits.
#. ``chk_req_ready`` rises, the fetch and then the invalidation complete.
   The write's data and check update are ordered at the handshake.
#. R0 and R1 both return the old data.

M4, request right after an invalidation:

#. With the block idle, ``chk_inv`` for C completes in cycle I, and the
   write to L is ordered at I.
#. Request R0 to L is accepted in cycle I, and again in a second run in
   cycle I + 1. Its fetch is accepted as soon as it is presented.
#. R0 returns the new data.

M5, invalidation right after a request:

#. Request R0 to L is accepted in cycle A, its data read ordered at A. Its
   fetch is accepted at once.
#. ``chk_inv_valid`` for C is raised in cycle A + 1 and held until the
   handshake. The write to L is ordered at the handshake.
#. R0 returns the old data.

M6, shared fetch returned long after the invalidation:

#. Requests R0 and R1 to L are accepted. They share one fetch of C, which
   is accepted.
#. ``chk_inv`` for C completes in cycle I, and the write to L is ordered at
   I, behind the fetch.
#. Both data lines return before I. The check line returns at I + 30.
#. R0 and R1 return the old data, and the check line is the old one.

P1, pre-reset beat in the last drain cycle:

#. Requests R0 (to L) and R1 are accepted, with R0 in window slot 0. R0's
   data return is held back.
#. ``core_rst_n`` is pulsed low. During the drain software writes the table
   and sets ``CTRL.TABLE_EN``.
#. The scheduler model returns R0's four beats (tag 0) so that the last one
   falls in the last cycle of the drain. Run once for each cycle from
   ``RESET_DRAIN_CYCLES - 4`` to ``RESET_DRAIN_CYCLES`` after the rise of
   ``core_rst_n``.
#. Request R2 is accepted in the first cycle in which ``req_ready`` is high,
   so it takes slot 0, and its data and check line return at once.
#. R2 returns its own data, and ``PROT_COUNT`` stays 0.

P2, invalidation one cycle after a request:

#. Request R0 to L is accepted in cycle A with ``chk_req_ready`` high.
#. ``chk_inv_valid`` for C is high from cycle A + 1 (second run: from cycle
   A). ``chk_inv_ready`` must stay low until R0's fetch handshake.
#. The write to L is ordered at the invalidation handshake.
#. R0 returns the old data.

P3, check line last, at minimum latency:

#. Request R0 is accepted, and its data line returns at once.
#. Its fetch is accepted, and the check line returns with its four beats
   back to back, the last in cycle K, with ``axi_rready`` high.
#. With ``K + 2`` the largest term of ``H(R0)``, the first R beat is in
   cycle K + 7 (latency 5), with clean data and no events. Repeat for a packed line whose field is 3, 7
   or 10.

P4, hit in the cycle of a release:

#. Request R0 to L retires while ``axi_rready`` is high. Request R1 to L2,
   a line of the same check line, is accepted in each cycle from 10 cycles
   before R0's first R beat to 4 cycles after it, one run each.
#. After R1, requests to 70 distinct check lines follow, so that every
   check slot is allocated again.
#. Every line returns clean, no request hangs, and ``STATUS.IDLE`` is read
   as 1 at the end.

Run results
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``, 2 entries, 2 writes
     - 556,674
     - 2,111,560
     - 15 s
     - No error found
   * - ``messages_depth3``, 3 entries, 1 write
     - 2,958,444
     - 12,538,540
     - 111 s
     - No error found
   * - ``pipeline``
     - 4,745,380
     - 26,920,817
     - 185 s
     - No error found, all four covers reached

These are the figures of one ``make model`` run with four threads, which
took 5 min 35 s in all. Each counterexample run (one rule choice set false)
stopped within one second and 5,500 states.

The message model's findings were written into this note before the
pipeline model was finished, so that the RTL of the window and directory
could start from them. The pipeline model added P1 to P4 and changed none
of M1 to M6.
