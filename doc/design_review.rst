Llama-HOU design review
=======================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row below is a fault that was shown with a
failing case, the fix taken into the plan, and the test or run that covers it.
The rows from R-1 on came later: R-1 to R-4 from a second reading of the plan
and the requirements, R-9 to R-12 from a review of the redesigned bank row
that read only the requirements, the changed plan section and the macro's
abstract, and the others from the protocol models, the testbench and the flow
runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Victim candidates chosen a cycle ahead named an entry that the same
       cycle hit or allocated. A miss in the next cycle took it, so an entry in
       use was given to a new record, its tag was requested twice, and a
       parked invoke launched with another record's fields.
     - high
     - Up to four candidates, one from each group of entries; a candidate
       counts only if the registered state of that cycle still shows it FREE
       or HELD with count zero and no lane hits it (see R-5 for how the
       chooser refills).
     - Tracker assertions (allocation only of FREE or zero-count HELD
       entries, one request per PENDING entry, counts); bench cases of two
       back-to-back pairs to four new records after reset and of a re-hit
       least recently used entry; the lookup pipeline model.
   * - DR-2
     - With ``launch_ready`` low an accepted invoke waited before its index
       read while a RELEASE of its handle, accepted a cycle later, wrote the
       index word, so the invoke launched as an error.
     - high
     - Invokes are accepted only with room after the index capture, read at a
       fixed point, have priority over shader index reads, and take older
       in-flight shader index writes by forwarding.
     - Bench cases: invoke, RELEASE the next cycle with ``launch_ready`` low,
       then launch with the original record; the same with INDEX_MODIFY.
   * - DR-3
     - When lane 0 waited, lane 1 went on and launched first, or the pair
       waited for ever on candidates that lane 1's hit had used.
     - high
     - A missing lane takes any surviving candidate; a wait of lane 0 holds
       lane 1 and the pair commits nothing; lane 1 may wait alone and is
       looked up alone before the next pair.
     - Per-wave order checker in the bench; cases with one evictable entry
       hit by lane 1 while lane 0 misses and with no free entry; a
       bounded-progress assertion; the lookup pipeline model.
   * - DR-4
     - Pairs that both park filled the two-entry staging buffer, so the lookup
       advanced one pair every three cycles.
     - medium
     - The staging buffer's room is judged after the cycle's write, so double
       parks enter at one invoke a cycle. The rates and the head-of-line
       blocking of the park FIFO are stated in the specification.
     - Bench workload with a set share of first-invoke misses, reporting
       invokes accepted and launched per cycle.
   * - DR-5
     - NONE and ERROR invokes parked behind a miss had no entry, yet the drain
       waited for "their" entry to be HELD, and their launch dropped another
       invoke's count.
     - medium
     - The park word carries the type; an invoke without an entry drains on a
       free slot, reads no launch fields and changes no count.
     - Bench cases of NONE and freed-handle invokes inside a waiting wave;
       an assertion that no count goes below zero.
   * - DR-6
     - A gated register group whose enable was low during reset got no clock
       edge, so a core reset in mid-traffic left a PENDING entry and a parked
       invoke behind, and the FIFO hung.
     - medium
     - Every clock gate's enable is ORed with its domain's synchronized reset.
     - Four-state Icarus run from power-up; bench case of a core reset with
       fetches outstanding and invokes waiting, then an invoke to the same
       record in the first accepting cycle.
   * - DR-7
     - 450 fF of SRAM clock pins hung on leaf buffers after the tree was built
       pushed those leaves 33 to 64 ps late, past the insertion cap.
     - medium
     - Each macro or macro stack gets its own buffer on an ungated tap,
       balanced in the designed tree; insertion budget by tree level.
     - Clock report after the tree over every ``clk``, ``rclk`` and ``wclk``
       pin at SS and FF; check that no macro clock pin is behind a gate.
       Run r4 (``make clock-report``): no macro clock pin is behind a gate,
       but with one buffer for each index stack the stacks were clocked last,
       504 ps at SS against 381 to 439 ps. Run r6, with a buffer for each
       macro: 381 to 463 ps, the index macros still last, 82.6 ps of spread
       among the macros. Run r7, routed and extracted: no macro clock pin
       behind a gate, 91.4 ps of spread among the macros at SS and 161.0 ps
       over registers and macro pins. Run r8, clock gates on their own tree,
       placement estimates: 334.0 to 373.5 ps among the macros at SS, 61.8 ps
       of skew over registers and macro pins, insertion 373.5 ps. Run r10,
       the designed H-tree, placement estimates: 299.9 to 339.5 ps among the
       macros at SS, skew 71.6 ps and insertion 339.5 ps, within the targets
       at every corner before routing. Run r11, tap regions of equal register
       count and each macro buffer fed from the level nearest the register
       mean, placement estimates: macros within 30.7 ps of each other at SS,
       skew 37.4 ps and insertion 331.2 ps. Run r11 routed and extracted
       (``make clock-report``): no macro clock pin behind a gate, insertion
       349.7 ps and skew 61.2 ps at SS, 294.5 and 58.6 at TT, 265.8 and 58.7
       at FF, macros within 33.9 ps of each other at SS; sign-off's clock pin
       slew at TT 53.8 ps at most. Closed by run r11. Release run r14, with
       the trunk rule at widths the deck allows, routed and extracted: 330.1 ps
       and 49.9 ps at SS, 275.5 and 47.4 at TT, 247.2 and 47.7 at FF, clock
       pin slew at TT 46.8 ps at most. Release run r15: 329.6 ps and 49.7 ps
       at SS, 275.1 and 47.7 at TT, 246.8 and 48.0 at FF, clock pin slew at
       TT 46.8 ps at most.
   * - DR-8
     - With the supply pins on M6 and M7 the shader core could only reach the
       grid through its own reserved tracks, and the drop was analysed with a
       feed that cannot be built.
     - medium
     - Narrow M7 straps between the reserved tracks and M8 straps as the
       supply pins; the drop analysed with sources on the M8 pins only.
     - The block's abstract with every supply pin reachable from above; the
       static drop with sources on M8. Run r7, the sign-off run's drop at
       the workload's power, fed at the block's M8 pins: 1.65% (11.5 mV) on
       VDD and 1.74% (12.2 mV) on VSS. Release run r14, 32 tracker entries:
       1.91% (13.4 mV) on VDD and 1.95% (13.6 mV) on VSS at 86.8 mW, and
       the same in release run r15.
   * - R-1
     - The handle of a traversal object never left the block, so no shader
       could query, invoke or release it, and after 512 objects traversal
       stopped for good.
     - high
     - ``trav_handle_valid`` and ``trav_handle`` report each handle in
       acceptance order, once the object's three words are readable.
     - Bench: every run takes traversal handles only from the port; the full
       table case allocates all 512 and releases them.
   * - R-2
     - An INDEX_MODIFY wrote the whole index word, and the object's type was
       lost, so a MISS object then launched from the wrong table.
     - high
     - INDEX_MODIFY is a read-modify-write that keeps the type, and its
       forwarded write carries only the record index and flag.
     - Bench: INDEX_MODIFY then INDEX_QUERY, which must show the type kept,
       and INDEX_MODIFY before, with and after an invoke of the same handle
       (errors run); INDEX_MODIFY mixed with invokes of HIT and MISS objects
       in the random runs, where the reference model predicts each record.
       No directed case yet picks a MISS object for it.
   * - R-3
     - After a burst of misses every new invoke still parked behind its wave's
       parked invokes, so launches stayed at one a cycle for as long as
       traffic lasted.
     - medium
     - While the park head can drain, a lookup that would park only for wave
       order waits until its wave's parked count is zero.
     - Bench case of 32 waves over 8 cold records with 100-cycle memory,
       then the launch rate; the lookup pipeline model.
   * - R-4
     - Flush waited for a cycle with no lookup, which never came under
       continuous invoke traffic, so stale records stayed in use.
     - medium
     - A pending flush holds off the lookup for one cycle and takes effect in
       that cycle; the register write is acknowledged after it.
     - Bench case of a flush under continuous invokes; the lookup pipeline
       model.
   * - R-5
     - The chooser left the current candidates out of its next choice, as the
       plan fixed for DR-1. Each group then offered its oldest and second
       oldest entry in turn, so a miss could evict an entry that was not the
       least recently used, and a record still in use by later traffic was
       fetched again. The protocol model showed that the check at use alone
       keeps ownership, with or without that rule.
     - low
     - Each group keeps its offer until a lane takes or hits it, and the
       surviving candidates are ordered by age at use.
     - The bench's tracker run, which reuses held records while misses evict;
       the lookup pipeline model run with and without the rule.
   * - R-6
     - A RELEASE returned its handle to the pool after a fixed delay, while an
       older MODIFY or INDEX_MODIFY of the handle could still wait in the
       shader queue; traversal then reused the handle and the stale write
       landed on the new object.
     - high
     - A released handle rejoins its pool only when its RELEASE leaves the
       shader pipeline's data stage, after every older shader write.
     - Found by a randomized test of the front end that is not kept in the
       repository. The bench's random runs mix MODIFY, INDEX_MODIFY and
       RELEASE of live handles with traversal reuse, but no directed case
       yet places the stale write exactly.
   * - R-7
     - Only the M7 minimum width fits between two reserved tracks, so the
       plan's pair of M7 straps every 10.8 um covered 1.2% of M7, not 2%. A
       first drop estimate of that grid on a stand-in with the design's
       macros read 29 mV on VDD and 45 mV on VSS, against 17.5 mV.
     - low
     - M7 straps a pair every 6.4 um, M8 straps 1.2 um wide, and M5 straps
       at 1.08 um over the register files; the same estimate then read 9.1
       and 15.2 mV.
     - Static drop at sign-off. Run r7: 11.5 mV on VDD and 12.2 mV on VSS;
       release runs r14 and r15: 13.4 mV and 13.6 mV.
   * - R-8
     - The two bank pairs side by side made a 66 um block of macros, and a
       repair buffer placed inside it could not be legalized.
     - medium
     - A 14 um channel between the two bank pairs.
     - Every placement run (detailed placement legal, no padding violation).
       The bank row of release 1.1 abuts hit0 and ray1 again (plan, Bank
       row), which every legalization allows with its displacement limit of
       2000 x 400 um. Run r22's legalizations were legal, and one buffer moved
       31.1 um in the global route stage.
   * - R-9
     - Widening the pin channels to 21 um kept no other unit out of them: run
       r19's global placement put 448 and 555 um\ :sup:`2` of cells into the
       two channels, of which only 177 and 153 um\ :sup:`2` were their own
       bank logic, and their nets could leave only by the north mouth or over
       a macro.
     - high
     - A partial placement blockage of 30% over each pin channel.
     - Run r20's global placement: 174 and 150 um\ :sup:`2` in the channels,
       of which 90 and 21 um\ :sup:`2` from other units (``runs/r19_bank_row.rst``).
   * - R-10
     - A net joining the two pin channels crosses 66.5 um of abutted macros
       with no site for a repeater, and on run r16 such a crossing was routed
       7.5 times its length round the macros.
     - medium
     - Such a net is a placement fault, and the plan says so; the partial
       blockages keep other units' cells, which made these nets on r19, out
       of the channels.
     - Run r22 (``runs/r22_release.rst``): four placement buffer nets of 100
       to 140 um still cross the row and hold most of its 31 slew violations
       before the ECO. Open.
   * - R-11
     - The global route stage's 35% slew margin rested on a ratio of 1.45
       that is only a lower bound, since r15's estimate of that net was not
       kept; had the estimate been under 208 ps, the margin would not have
       covered it.
     - medium
     - The plan states the ratio as a lower bound and keeps the ECO's repair
       on extracted parasitics as the step that closes slew.
     - Run r22: median ratio 1.01, 95th percentile 1.19, highest 2.10 over
       26,539 pins; up to 3 on the crossing nets (``scripts/slew_ratio.tcl``).
   * - R-12
     - The plan gave the macros' control pin band as 4.3 um in one place and
       5 um in another; ``addr_in[0]`` starts at 79.44 um, 4.56 um from the top.
     - low
     - 4.56 um in both places.
     - Read from the macro's abstract.

