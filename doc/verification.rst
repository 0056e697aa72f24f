Llama-HOU verification
======================

The testbench drives ``llama_hou`` at its ports only and checks every output
against a reference model written from the interface specification
(Llama-HOU interface). The block stands once, as ``dut``, with no parameter
override and no reference into it, so the same bench runs on the RTL and on
netlists. Inputs change shortly after each falling edge of their clock and
outputs are sampled shortly before the rising edge, so the bench never races
the design's registers.

The reference model keeps the three words of every handle, the shader
responses in request order, the invokes of each wave in acceptance order, and
every configuration that an invoke in flight may have used. A memory model
answers reads after a set latency, in or out of order, and can hold chosen
records back. Each launch packet must match the oldest outstanding invoke of
its wave, with its type, its line address and launch fields from a return of
its record. The bench also checks the hold rule on every valid output, that
readies and valids stay low during a core reset, that traversal takes one
object a cycle while both banks have free handles and reports every object by
cycle 6 after its accepting edge, and an age limit on every
invoke, request and object. A run passes when its last line is BENCH PASS.

Runs
----

The bench has twelve runs, chosen by plusargs, which is as many as the sign-off
bench check takes. Together they take about 4 s of simulation at 32 entries.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - ``test=workload``
     - The sustained workload. Traversal rate with free handles, launch rate of
       held records, latency of a held record, and the rates with a quarter of
       the waves starting on a miss (DR-4). Its activity gives the power.
   * - ``test=random +seed=1``, ``+seed=2``
     - Random traffic on every port, in phases with launch and memory stalls,
       held returns, flushes, stride writes, a base written in two halves and
       quiet windows for requests to free handles.
   * - ``test=order``
     - Wave order on mixed traffic in four waves, then an age limit of 600
       cycles with ``launch_ready`` high. Directed cases for DR-3 (one
       evictable entry hit by lane 1 while lane 0 misses, no free entry) and
       DR-5 (NONE and ERROR invokes behind a wave's fetch, with entry 0 free
       and with entry 0 held by another wave).
   * - ``test=errors``
     - Status codes, every field group, constructs, malformed requests,
       requests to freed handles, INDEX_MODIFY around an invoke (R-2), a change
       one cycle after an invoke that waits on ``launch_ready`` (DR-2), two
       invokes of one record in one cycle, same-macro pairs, returns with no
       read outstanding and the sticky error bit.
   * - ``test=flush``
     - Flushes under continuous invokes and with stalls, a flush while
       invokes wait on fetches, and the time to the acknowledge.
   * - ``test=core_reset``
     - A core reset alone in mid-traffic with fetches outstanding and
       invokes parked (DR-6), an access on every port in the first cycle
       after it, resets of one to three edges with every invoke stage full,
       and register reads across a reset.
   * - ``test=reg_reset``
     - A register reset alone during each kind of access, during a flush that
       waits on lookups, and an access in the first cycle after it.
   * - ``test=tables``
     - Every handle allocated, one bank full, every tracker entry fetching,
       more records than entries, and a long park backlog.
   * - ``test=tracker``
     - DR-1 cases (two back-to-back pairs to four new records, a stale
       victim, a candidate hit in the cycle before it is used), then a miss
       burst and the recovery of the launch rate (R-3).
   * - ``test=counterexamples``
     - The counterexamples of the tracker protocol models, replayed at the
       ports (Tracker protocol models, Counterexamples).
   * - ``test=construct_race``
     - Traversal objects and CONSTRUCTs meeting on the last one to three free
       handles: at the same edge, the CONSTRUCT one cycle ahead, streams of
       eight CONSTRUCTs, and two objects waiting in the skid behind a QUERY of
       their bank. Every object is reported by cycle 6 after its accepting
       edge, a CONSTRUCT gets NO_HANDLE exactly when the free handles are owed
       to objects accepted no later than it, and ``trav_ready`` is low while
       no handle is free for traversal.

Tracker size
------------

The tracker size is the design's parameter ``hou_pkg::TRACKER_ENTRIES``, 32 as
built and accepted from 32 to 56 (Llama-HOU interface, Memory port). The bench
never sets it. The reference model takes its ``TRACKER_ENTRIES`` from the
package, and every case that fills the tracker, leaves a set number of entries
evictable or needs more records than entries works out its counts from it. So
the bench checks the same things at every accepted size. For example, at 56
entries the case of any surviving candidate fetches 55 records before the pair
whose lane 1 must take the last evictable entry. A count of 39, written for 40
entries, would leave 17 entries evictable at 56 and would wait for ever at 32,
where no more than 32 reads can be outstanding.

.. list-table:: Counts that follow the tracker size E
   :header-rows: 1
   :widths: 50 20 30

   * - case
     - run
     - records
   * - every entry fetching, then one more
     - tables
     - E, then 1
   * - more records than entries
     - tables
     - E + 20
   * - one evictable entry
     - order
     - E - 1 fetching, 1 held
   * - no free entry
     - order
     - E fetching, 3 more
   * - NONE and ERROR behind a fetch, other waves later
     - order
     - E - 2 others
   * - stale victim
     - tracker
     - E - 1 held, 1 fetching
   * - candidate hit before use, stale candidate, candidate hit in the same cycle
     - tracker, counterexamples
     - E held
   * - lane 1 behind lane 0
     - counterexamples
     - E - 1 fetching
   * - any surviving candidate
     - counterexamples
     - E held, then E - 1 fetching
   * - entryless park head, follow-up
     - counterexamples
     - E + 5

Every memory tag must also be below E. The cases' wait limits and the runs'
cycle limits do not depend on E in practice. The run that grows most with E,
``test=counterexamples``, uses 8,360 cycles at 32 entries and 8,935 at 56, of
its 20,000.

The table gives the sign-off bench check at each size. At 32 entries it is
part of the functional sign-off run on commit f53e683. At 40 and 56 it ran
alone (``--only design,bench``) on copies of that commit in which only
``TRACKER_ENTRIES`` was changed. The check's time includes the Verilator
build, and the simulation time is the eleven runs that the bench had then,
together.

.. list-table:: Bench at each accepted size (commit f53e683)
   :header-rows: 1

   * - entries
     - runs passed
     - bench check
     - simulation
     - reads outstanding at most
   * - 32
     - 11 of 11
     - 118 s
     - 3.8 s
     - 32
   * - 40
     - 11 of 11
     - 97 s
     - 4.3 s
     - 40
   * - 56
     - 11 of 11
     - 175 s
     - 10.1 s
     - 56

Assertion build
---------------

The RTL carries its own assertions. The tracker, the park and the launch unit
have immediate assertions after their ``// assertions`` label, and the
allocator, the banks, the index macros, the invoke intake, the shader pipeline
and the traversal skid have named concurrent ones. ``make bench-assert``
builds the bench with Verilator ``--binary --timing --assert`` and otherwise
the sign-off bench's flags, runs every run of the bench four at a time, and
fails on a failed assertion, a ``$error``, BENCH FAIL, a missing BENCH PASS, a
crash, a nonzero exit or a run over 120 s. A missing Verilator fails it too. A
clean build takes about a minute.

Note that the installed Verilator (5.046) evaluates assertions unless it is
given ``--no-assert``, so the sign-off bench's runs evaluate them as well. The
sign-off mutant runs do not, because the design is mutated as Yosys reads it,
without assertions. The target keeps the assertions in CI whatever the
simulator's default.

``make bench-assert-bad`` builds the same bench on a copy of the RTL whose
tracker counts a victim candidate without checking, at use, that the
registered state still shows it evictable. That is the stale-candidate fault
of DR-1. The target fails unless the build fails on the tracker's allocation
assertion. At 32 entries that assertion fires in the ``random`` (seed 1),
``order`` and ``tracker`` runs. With assertions off the same copy fails at the
ports in the same three runs, the tracker run on the case of a candidate hit
in the cycle before it is used.

On the good RTL no assertion fails at 32, 40 or 56 entries.

.. list-table:: Assertions that cover the review items (Llama-HOU design review)
   :header-rows: 1
   :widths: 8 16 46 30

   * - item
     - module
     - condition
     - meaning
   * - DR-1
     - ``hou_tracker``
     - ``!allocate[entry] | (evictable[entry] & (decrement[entry] == 2'd0) & (release_count[entry] == 2'd0))``
     - An entry is allocated only when FREE or HELD with count zero, with no
       count drop on its way.
   * - DR-1
     - ``hou_tracker``
     - ``!allocate[entry] | ~(match[0][entry] | match[1][entry])``
     - No lane hits an entry in the cycle it is allocated.
   * - DR-1
     - ``hou_tracker``
     - ``reads[entry] == (entry_pending[entry] ? 2'd1 : 2'd0)``
     - A PENDING entry has exactly one read, waiting, on the port or
       outstanding, and any other entry has none.
   * - DR-1
     - ``hou_tracker``
     - ``entry_count[entry] >= COUNT_BITS'(direct_users[entry])``
     - A count is at least the direct invokes that name its entry.
   * - DR-1
     - ``hou_tracker``
     - the loop over ``other``, that no matchable entry holds the key written
       by an allocation
     - No two matchable entries hold one record.
   * - DR-3
     - ``hou_tracker``
     - ``stall_cycles < 8'(PROGRESS_BOUND)``
     - A lookup advances within 200 cycles while the launch slots have room,
       no entry is PENDING and no flush waits.
   * - DR-3
     - ``hou_tracker``
     - ``lookup_valid != 2'b10``, ``!(|(direct_valid & ~direct_take & go & ~parks))``
     - Lane 1 never arrives without lane 0, and no invoke enters a direct lane
       that still holds one.
   * - DR-3
     - ``hou_launch``
     - ``!(direct_take[1] & direct_valid[0] & ~direct_take[0])``,
       ``slot_valid != 2'b10``, ``launch_valid != 2'b10``
     - Direct lane 1 is never taken ahead of a waiting lane 0, and lane 1
       never launches alone.
   * - DR-5
     - ``hou_tracker``
     - ``stored_count[entry] >= COUNT_BITS'(decrement[entry])``,
       ``entry_count[entry] >= COUNT_BITS'(release_count[entry])``,
       ``(decrement[entry] == 2'd0) | ~count_zero[entry]``
     - No count goes below zero.
   * - DR-5
     - ``hou_tracker``
     - ``(release_count[entry] == 2'd0) | entry_held[entry]``,
       ``(decrement[entry] == 2'd0) | entry_held[entry]``
     - Only a HELD entry is released or has its count dropped.
   * - DR-5
     - ``hou_park``
     - ``!((wave_count[wave] == '0) & drain & (head_wave == WAVE_BITS'(wave)))``,
       ``parked_total == stored_total``
     - No wave's parked count goes below zero, and the counts add up to the
       invokes in the park.

Mutants
-------

The functional sign-off run at 32 entries on commit f53e683 caught 28 of the
30 mutants drawn over all modules and 20 of the 20 in control logic, and the
runs covered 99.3% of lines and 99.0% of branches. The two survivors are the
ones of the last run at 40 entries, drawn again under the same numbers. We
show below that neither changes any output, so no check at the ports can
catch them.

**Mutant 4** (``hou_addr`` of lane 1, ``second_valid`` loses its reset). In
the lane 1 address slot ``second_valid`` then loads ``first_valid`` during a
core reset instead of zero. ``first_valid`` is itself
reset, so the two differ only at the first reset edge, and only if lane 1's
first stage held an invoke. If the synchronized reset lasts two cycles or
more, the second reset edge clears ``second_valid`` again and nothing is left.
If it lasts exactly one cycle, ``lookup_valid[1]`` rises for one cycle after
the reset while ``lookup_valid[0]``, whose slot was reset properly, is low.
The tracker reads lane 1 of a beat only together with lane 0. A beat enters
only when ``lookup_valid[0]`` is high. Only then does a lookup queue slot load,
and only then does the lookup register take the lanes from the address
stages. Otherwise it takes the queue's head or, with the queue empty as it is
after a reset, no lanes at all. So the stray valid is dropped, and no state or
output differs. With assertions on, the stray valid trips the tracker's
``lookup_valid != 2'b10``. That assertion is the only trace of the mutant.

**Mutant 22** (``hou_tracker``, ``candidate_free[0]`` stuck at 0 in the test
``candidate_free[slot] != candidate_free[other]`` of the candidate order). The
stuck value stands in one place only, where slot 0 is ordered against slot 3. There the
original puts slot 0 ahead of slot 3 when slot 0 is free and slot 3 is not,
and when both are free (slot 0 has the lower number). It puts slot 0 behind
when slot 3 is free and slot 0 is not, and uses the age order when neither is
free. The mutant tests ``candidate_free[3]`` alone. If slot 3 is free it
returns ``candidate_free[0]``, which puts slot 0 ahead exactly when both are
free. If slot 3 is not free it falls through to the next test, which puts
slot 0 ahead when it is free and uses the age order otherwise. All four cases
agree, so ``candidate_ahead[0][3]`` is the same for every input, and no
register or output changes. The sign-off proof ran out of time on the whole
design before it could show this.

We also ran both mutants on hand-made copies of the RTL at 32 and 40 entries,
which are not kept. With assertions off every run passes. With assertions on,
mutant 22 passes every run and mutant 4 fails ``test=core_reset`` on
``lookup_valid != 2'b10``, in a reset of one edge.

Weaknesses
----------

- DR-1 asks for an assertion that each count equals the invokes in flight
  that name its entry. The RTL checks only that a count is at least the
  direct invokes naming it. A count left one too high only keeps its entry
  from being evicted, which the bench sees only in a case that needs every
  entry, such as every entry fetching in the tables run.
- The progress assertion of DR-3 is reset while any entry is PENDING, while
  the launch slots are full and while a flush waits, so it says nothing during
  a fetch. Progress then rests on the bench's age limit, 600 cycles in the
  order run and 4,000 elsewhere.
- The DR-1 cases rely on the order in which the RTL hands out free entries
  (group 0 first) and ages held ones. That order is not part of the interface,
  so a change in it would leave those cases passing while they test less.
- The stale-candidate fault of ``make bench-assert-bad`` is caught at the
  ports by the random run (seed 1), the order run and the case of a candidate
  hit before use, and by none of the other DR-1 cases.
- The bench runs at 40 and 56 entries are not part of CI, which checks the
  size as built.
