Tracker protocol models
=======================

The refetch tracker carries the block's main ordering rules. It coalesces
invokes onto one record, sends one tagged read for each record it fetches,
takes returns in any order, parks invokes whose record is being fetched and
launches each wave in order. We checked these rules with Rumur before
``hou_tracker`` was written, in two Murphi models at the smallest sizes at
which requests collide. Both are in ``model/`` and are run by ``make model``.

Message model
-------------

``tracker_protocol.m`` treats every step as one message between the front end,
the tracker, the park, the launch port and memory. An invoke enters the lookup
queue, is looked up alone, and then goes to the direct lanes or the park. A
miss takes any evictable entry, so the model covers every replacement order,
and puts a read on the request channel. Memory serves reads in any order and
puts each return on its own channel, and a return that finds its entry in any
state but PENDING is an error. The park head drains when its entry is HELD or
when it has no entry, unless a direct invoke of its wave is still waiting.

A flush is two steps. The request stands for software rewriting the tables, so
memory data moves to a new version and every invoke then in flight may see
either version. The second step makes every entry unmatchable, and every
invoke accepted after it must launch with data of the new version. A core
reset clears the tracker, the park, the queues and the memory channels
together, since memory shares the reset.

The model has two entries, three records, two waves, a lookup queue of two
invokes, two direct lanes, a park of two and at most four invokes in flight.
It leaves out pairs, cycle timing, the candidate register and the staging
buffer, which are the business of the pipeline model.

Pipeline model
--------------

``tracker_pipeline.m`` is the lookup pipeline of the RTL, one rule per
``core_clk`` cycle. Each cycle every decision is taken from the registered
state, and then all of the state is written. It holds these tables:

- the lookup register with two lanes;
- the entries, each FREE, PENDING or HELD, with key, count, matchable bit and
  read outstanding;
- the candidate register, which the chooser loads from registered state,
  offering no entry that a lane took or hit in the cycle of the choice;
- the two direct lanes;
- the two-entry staging buffer and the park FIFO, with the staging buffer's
  room judged after its write of the cycle;
- the parked count of each wave;
- two launch slots shared by the park head and the direct lanes, and the
  registered release of each slot, which drops its entry's count a cycle
  later.

Only the stalls and bypasses of the plan are in it. A wait of lane 0 holds
lane 1 and the pair commits nothing. Lane 1 may wait alone and is then looked
up alone. A direct invoke without a slot stalls the lookup. The park head takes
the first slot unless a direct invoke of its wave is waiting. A return makes
its entry HELD in the next cycle. A pending flush holds the lookup for one
cycle and takes effect in it. While the park head can drain, a lookup that
would park only for wave order waits until its wave's parked count is zero.

Each cycle the environment may offer a beat of one or two invokes, return any
outstanding read, raise or drop ``launch_ready`` and request a flush. The
model has two entries, three records, two waves, a park FIFO of two behind the
staging buffer of two, and at most five invokes in flight. It leaves out:

- the lookup queue and its credits, since a beat may arrive in any cycle in
  which the lookup register can take one;
- the memory request register, whose read counts as outstanding from the
  allocation and may return from the next cycle on;
- the return register stage and the park read-ahead, which only add delay;
- the output queue and the launch-field macros, replaced by a slot grant each
  cycle and by the record that each return carried;
- the age order, since a lane takes the surviving candidate of lowest entry
  number (at two entries each entry is a group of its own, which the chooser
  offers whenever it is evictable except in the cycle after a lane took or hit
  it, as the RTL chooser does);
- reset, which only returns the model to its initial state;
- every state with more than five invokes in flight, such as a full park
  with both direct lanes occupied, or with one occupied and a lane waiting in
  the lookup register.

Three entries at four invokes in flight gave 2.1 million states in 291 s, too
close to the five-minute limit, so the model runs at two entries.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - property
     - message model
     - pipeline model
   * - No two matchable entries hold one record.
     - invariant
     - invariant
   * - Each PENDING entry has exactly one read, and no tag has two.
     - invariant, assertion
     - invariant, assertion
   * - An entry is allocated only when FREE or HELD with count zero and not
       hit in the same cycle.
     - rule guard
     - assertion
   * - Each count equals the invokes that name the entry plus the launches
       whose drop is still registered, and never goes below zero.
     - invariant, assertion
     - invariant, assertion
   * - Each wave's parked count equals its parked invokes.
     - invariant
     - invariant
   * - A return arrives only for a PENDING entry.
     - error
     - error
   * - A launch comes from a HELD entry and carries its own record's fields.
     - assertion
     - assertion
   * - An invoke accepted after a flush has taken effect launches with new data.
     - assertion
     -
   * - Each wave launches in acceptance order, lane 0 before lane 1.
     - assertion
     - assertion
   * - A lane waits for staging room only while the park FIFO is full.
     -
     - assertion
   * - A pending flush takes effect within two cycles.
     -
     - assertion
   * - Every invoke can still launch.
     - liveness
     - liveness

Rumur's liveness check asks that from every reachable state a state with no
invoke in flight can be reached. A reset reaches such a state at once, so the
message model is also run with reset switched off, and that run is the one
that checks deadlock.

Results
-------

Runs used three threads. Times are wall time on the project machine, with
other work running.

.. list-table::
   :header-rows: 1
   :widths: 40 20 12 28

   * - run
     - states
     - time (s)
     - result
   * - message model
     - 336,170
     - 9
     - no error
   * - message model, no reset
     - 336,170
     - 9
     - no error
   * - pipeline model
     - 1,802,036
     - 262
     - no error

``run.sh variants`` then clears each rule in turn and injects a few faults, and
each of those runs must fail with its own message.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - variant
     - failure
     - states
   * - pipeline, no check of candidate state at use
     - allocation of an entry in use
     - 173,096
   * - pipeline, no check of candidate hits at use
     - allocation of an entry hit in the same cycle
     - 125,612
   * - pipeline, candidates assigned by position, plan's chooser
     - liveness
     - 1,069,264
   * - pipeline, lane 1 goes on when lane 0 waits
     - launch out of wave order
     - 409
   * - pipeline, staging room judged before the write
     - park path held below one invoke a cycle
     - 3,429
   * - pipeline, entry number used for invokes without a record
     - count below zero, or count not equal to its invokes
     - 98,429
   * - pipeline, flush waits for a cycle with no lookup
     - flush held off by lookups
     - 1,490
   * - message, entry number used for invokes without a record
     - count below zero, or count not equal to its invokes
     - 18,323
   * - message, flush leaves entries matchable
     - launch with fields from before a flush
     - 11,104
   * - message, a miss ignores a matchable entry
     - one matchable entry per record
     - 53
   * - message, flush frees PENDING entries
     - one read for each pending entry
     - 139
   * - message, returns of unmatchable entries dropped
     - liveness
     - 332,342
   * - pipeline, a lane parks only for wave order
     - launch from an entry that is not held
     - 23,880
   * - pipeline, lane 1 coalesces onto any new entry
     - launch with another record's fields
     - 88,800
   * - pipeline, one parked count lost
     - parked count equals the parked invokes
     - 46

A failing run stops at its first error, so its state count depends on how the
three threads happened to share the search and changes from run to run.

The whole set, including the three passing runs, took 8 min 56 s. Each rule
and the trace that failed without it are in the next section.

Two rules could be cleared without any failure. Without the wait for wave
order no property fails, since it is a rate rule, and with it in place the
liveness check shows that it cannot deadlock. The plan's chooser leaves out
the current candidates, and the model passes with that rule as well
(1,088,514 states, 136 s), because the check at use is what keeps ownership.
In the RTL that rule made each group offer its oldest and its second-oldest
entry in turn, so a miss in every other cycle evicted a younger record than
the least recently used one. The top-level testbench showed it as a held
record being evicted and fetched again while an older one stayed. The chooser
now keeps a group's offer until a lane takes or hits it, and only then offers
the group's next choice.

Counterexamples
---------------

Each trace below is one that Rumur found, retold with records A, B and C and
waves 0 and 1. Each became a directed test.

**Candidate state at use (DR-1).** Wave 1 misses record A and then record B,
and both invokes park, A in entry 0 and B in entry 1. A pair (wave 1 A, wave 1
C) follows. In the cycle in which A's parked invoke drains, the pair waits,
since lane 0 would park only for wave order while the head can drain. In the
next cycle B returns, lane 0 hits entry 0 and parks behind B, and lane 1 (C)
finds no candidate and waits alone. The chooser reads the registered state of
that cycle, in which entry 0 still has count zero, and offers it. Without the
check, lane 1 took entry 0 in the following cycle while the parked A still
counted on it. The fix is the check at use against that cycle's registered
state.

**Candidate hit at use (DR-1).** A pair (wave 1 A, wave 1 B) takes both entries
and parks. The next pair (wave 1 C, wave 1 A) waits for a victim while both
records return and the parked A drains. Entry 0 becomes a candidate, and in
the same cycle lane 0 (C) misses and lane 1 (A) hits entry 0. Without the
hit test lane 0 took entry 0 from under lane 1. The fix is that a candidate
hit by either lane does not survive.

**Lane 1 overtaking lane 0 (DR-3).** The first pair after reset is wave 1 A,
which misses, and wave 1 NONE. The candidate register is still empty, so lane
0 waits. Without the rule lane 1 went direct and launched ahead of lane 0. The
fix is that any wait of lane 0 holds lane 1.

**A lane tied to one candidate (DR-3).** With candidates assigned by position
(lane 0 the first, lane 1 the second) and the plan's chooser, a lane 1 looked
up alone can only use the second candidate. When one entry is evictable, that
chooser offers it in every other cycle and always as the first candidate, so
lane 1 waited for ever and the liveness check failed. With the RTL's chooser
the model finds no livelock at two entries, but such a lane still waits for a
second candidate that it does not need. The fix is that a missing lane takes
any surviving candidate.

**Staging room judged before the write (DR-4).** A pair (wave 1 A, wave 1 A)
misses, coalesces and parks both invokes, which fills the staging buffer. One
more wave 1 A follows. The buffer writes a word into the FIFO in that cycle,
yet with its room judged before the write the lookup waited with the FIFO not
full. The fix is to judge the room after the write.

**Entry number of invokes without a record (DR-5).** A pair (wave 1 A, wave 1
NONE) parks both, the NONE behind A's miss with entry 0 in its park word. A
pair (wave 1 A, wave 1 A) hits entry 0 and parks, and A returns. A's first
invoke drains, and then the NONE drains and drops entry 0's count as well,
while another invoke is still parked on it. The fix is the type in the park
word. An invoke without a record drains on any free slot and changes no
count. The message model shows the same fault as a count below zero.

**Flush waiting for a cycle with no lookup.** A pair waits in the lookup
register behind a direct lane that ``launch_ready`` holds. A flush that waits
for a cycle with no lookup is still pending two cycles later, and under
continuous traffic it never takes effect. The fix is that a pending flush
holds the lookup for one cycle and takes effect in it.

Decisions
---------

These choices were made while writing the models and hold in the RTL.

- An invoke of type NONE or ERROR is treated like one whose record is HELD. It
  parks only for wave order, and the wait for wave order applies to it too.
- A HELD entry that is unmatchable with count zero is freed one cycle later.
  Until then it is evictable, so it behaves exactly as FREE.
- After a flush, a record whose read is still outstanding for an unmatchable
  entry is read again for the new entry, as the FLUSH section of the interface
  specification requires. Two reads of one record can then be outstanding
  under two tags, so the rule of its Memory port section, one read of a record
  while an entry for it is in use, holds between flushes only.
- A lookup that waits holds the whole beat, including lanes that would park,
  so that the direct lanes stay in lookup order.
- The candidates are ordered at use, from that cycle's age order, rather than
  when they are chosen, since a kept offer may have aged meanwhile.

Running the models
------------------

.. code-block:: sh

   model/run.sh            # the three runs that must pass
   model/run.sh variants   # also each rule cleared and each fault injected

The script builds into ``build/model/`` with ``rumur --threads 3`` and
``gcc -std=gnu11 -O2 -mcx16``, stops each run after 300 s, and prints a PASS
or FAIL line for each run and ``MODEL PASS`` or ``MODEL FAIL`` at the end. A
timed-out run counts as a failure.
