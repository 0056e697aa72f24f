Llama-HOU plan
==============

Llama-HOU is the hit-object and deferred-invoke unit of one shader core. It
stores up to 512 hit objects, lets shaders query, modify, construct and release
them, and turns deferred invokes into shader launches by fetching each
invoke's shader-table record once and sharing it between invokes. It is one
flat block, ``llama_hou``, implemented on ASAP7 at 900 MHz at the SS corner,
with about 50,000 placed standard cells and 11 SRAM macros. What is seen at
the ports is specified in the interface document; this page is the design
behind it, with its floorplan, clocking and the sizes and margins that follow.

Data flow
---------

Traversal delivers one hit object a cycle. The allocator gives it a free
handle, and the object's ray and hit words are written into the two 256x256
macros of the handle's bank (``h[0]``) while its 64-bit index word goes into
one of four 128x64 index macros (``h[1:0]``, address ``h[8:2]``). The handle
is reported on ``trav_handle`` once all three words are readable.

Shaders reach objects through a request pipeline that reads a word, merges the
request's field group into it and writes it back, since the 256x256 macros
have no write mask. The pipeline touches one bank and one index macro in any
cycle, and the allocator places traversal objects in the other bank, so
traversal is never slowed by shader traffic.

Invokes arrive in pairs. Each invoke reads its index word at a fixed point
after acceptance, takes any older shader index write that is still in flight
by forwarding, and computes its record address in three stages. The refetch
tracker looks both lanes up in one cycle against every entry, coalesces
invokes to one record, and sends misses to memory with the entry number as
tag. Invokes whose record is being fetched, and later invokes of their wave,
wait in a park FIFO held in a 128x64 macro. Launches leave two a cycle with
64 bits of launch fields read from two 64x64 macros, one per launch lane,
which every return writes together.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``hou_trav_in``
     - two-entry skid on the traversal port
   * - ``hou_alloc``
     - four free pools by ``h[1:0]``, allocated state, delayed return of released handles
   * - ``hou_bank`` (2)
     - ray and hit macros of one bank, write-data select, read capture
   * - ``hou_index``
     - the four index macros
   * - ``hou_shader``
     - the shader request pipeline and its in-order responses
   * - ``hou_invoke``
     - pair intake, same-macro split, index read, forwarding, lookup credits
   * - ``hou_addr`` (2)
     - record index and address in three stages
   * - ``hou_tracker``
     - lookup queue, the one-cycle lookup, entries, victim choice, memory requests and returns
   * - ``hou_park``
     - the park FIFO macro, its staging buffer and the parked count of each wave
   * - ``hou_launch``
     - launch slots, launch-field macros, packet build, output skid
   * - ``hou_csr``, ``hou_cfg``
     - register port in the ``reg_clk`` domain, the crossing, configuration in the core domain

The wrappers ``hou_sram_256x256``, ``hou_rf_128x64``, ``hou_rf_64x64``,
``hou_clock_gate``, ``hou_sync`` and ``hou_reset_sync`` hold every macro,
clock gate and synchronizer cell. The two-port macros have their write masks
tied on and both clock pins on ``core_clk``.

Operation
---------

Traversal and allocation
~~~~~~~~~~~~~~~~~~~~~~~~

An accepted object waits in the two-entry skid for one cycle at most while a
handle is free. The allocator keeps a prefetched next handle for each of its
four pools and picks a pool in the bank that the shader pipeline's next
request will not use, so the object's ray and hit words go into its bank and
its index word into its index macro in cycle 0 after the accepting edge.
``trav_handle_valid`` is high in cycle 1, when all three words are
readable. A traversal handle counts as allocated for requests and invokes
accepted in its report cycle and later, so an invoke of a handle that
traversal has taken but not yet reported is an ERROR. ``trav_ready`` is low
while the pools hold no more handles than the objects already waiting, and a
CONSTRUCT being accepted counts as one more object, since it takes its handle
in the next cycle. In its decide stage a CONSTRUCT takes a pool handle only
while the pools hold more handles than the objects in the skid, else a
released handle that has not yet rejoined its pool, else it gets NO_HANDLE.
So with one handle free, an object accepted at the same edge as a CONSTRUCT
gets it. When
only one bank has free handles and an object waits, the shader pipeline holds
back requests that would touch that bank. When a CONSTRUCT takes the last
handle of a pool, traversal waits a cycle, which is why the report bound is
6 cycles and not 4.

A RELEASE returns its handle to the pool only when it leaves the shader
pipeline's data stage, after every older shader write of that handle. A
CONSTRUCT may take the handle from the release's decide cycle on, because its
own writes follow the release in the same in-order pipeline.

Shader pipeline
~~~~~~~~~~~~~~~

A request is decided in the cycle after acceptance (status, allocation
change, construct handle), waits in a short queue while its bank or a modify
of the same handle is busy, then reads its bank or index macro, merges and
writes back, and responds in cycle 4 after the accepting edge when nothing
waits.
INDEX_MODIFY reads the index word through the index read port and writes back
the word with the explicit record index and flag, so the object type is kept.
A shader index read that finds its index macro busy with an invoke read holds
``invoke_ready`` low until it has read, at most three cycles.

Invoke intake
~~~~~~~~~~~~~

A pair is accepted only when the front end holds credits for its beats in the
ten-beat lookup queue, so nothing after acceptance waits. Both lanes read
their index macros in the cycle after acceptance, except lane 1 of a pair that
shares a macro, which reads a cycle later. Both lanes fix their allocated state
and forwarded writes in the cycle after acceptance. Shader index writes
accepted no later than the invoke but not yet readable are matched by handle
over the six shader stages that can hold them and merged over the macro word
in the capture cycle. An ERROR invoke carries a zero index word.

Record address
~~~~~~~~~~~~~~

``hou_addr`` takes the bases and strides at its first stage, forms the record
index with a hand-written adder tree, multiplies it by the 11-bit stride in
two partial-product stages and adds the base in the third. The key is
``base[63:5] + stride[15:5] * record_index``. The default adder mapping gave
ripple carries 454 ps too slow, so the trees are written out.

Tracker, park and launch
~~~~~~~~~~~~~~~~~~~~~~~~

A beat enters the lookup queue, or the lookup register directly when the queue
is empty. Each lane's key is compared with every entry key as the beat enters
the lookup register, and the results are held in one flop for each lane and
entry, corrected for an entry whose key is written in that cycle. In the
lookup cycle the lanes are compared with each other, hits and victims are
chosen, allocations, keys and states are written, and each invoke goes to a
direct lane or the staging buffer of the park FIFO. The count increments of
the lookup, and the parks of each wave, are stored and added a cycle later,
and every test of a count reads the count plus its stored increment, so the
adders stay off the lookup path. A launch's drop of the count is stored in the
same way and applied with the next increment, so an entry can look busy for one
cycle more after its last launch but never idle too early. The whole beat waits on a flush cycle, an occupied direct lane, lane
0 having no victim, no staging room, or lane 0 waiting for its wave's backlog.
Lane 1 may wait alone and is then looked up alone.

The victim comes from a candidate register of four offers, one from each
group of entries with the same two low bits of their number. A group keeps its offer until a lane takes or hits it, and at use a
candidate counts only if that cycle's registered state still shows it FREE, or
HELD with count zero, and no lane hits it. Surviving candidates are ordered by
age. A miss allocates an entry, which is picked for a memory read in the next
cycle and raises ``mem_req_valid`` the cycle after. A return is registered,
checked against the outstanding reads in the next cycle (a return with no read
outstanding is dropped and raises ``return_error``), written into both
launch-field macros, and its entry is HELD from the cycle after.

In the slot cycle the park head and the direct lanes take the two launch
slots. The park head goes first unless a direct invoke of its wave waits. A
slot with an entry reads its lane's launch-field macro and registers the
entry's release, which drops the count in the next cycle, and a drained park
invoke drops its wave's parked count. Packets enter
a three-beat output queue, since ``launch_ready`` only moves that queue and the
slot is two cycles ahead of it.

While the park head can drain, a lookup whose record is held but whose wave
has parked invokes waits until the wave's parked count is zero. The backlog
then empties, and direct launches return to two a cycle. A flush request holds
the lookup for one cycle, in which every entry becomes unmatchable, and
``flush_done`` follows a cycle later. A HELD entry that is unmatchable with count
zero becomes FREE a cycle later. After a flush, a record whose read is still
outstanding is read again under a new tag.

Register port
~~~~~~~~~~~~~

``hou_csr`` answers STATUS in the ``reg_clk`` domain from synchronized status
bits, and carries every other access to ``hou_cfg`` as a level request through
a two-flop synchronizer, with the address and data held stable by the
handshake. ``hou_cfg`` answers with a level acknowledge that returns through
another synchronizer. The crossing needs ``core_clk`` to run at least five
times as fast as ``reg_clk`` (9 times as built). A register reset can drop the
request for a single ``reg_clk`` cycle, and an acknowledge that ``hou_cfg``
raised before it saw the drop stays high for up to four core cycles (two
synchronizer flops, the sampling edge and its own register). It must be low
again before ``hou_csr`` samples it for the next access one ``reg_clk`` cycle
later, else that access takes the abandoned one's acknowledge. The fifth cycle
is margin for the synchronizer. After a core reset ``hou_cfg`` serves nothing until it has seen the
request low, and ``hou_csr`` retries an access while STATUS shows the core in
reset, because a reset could change read data while the register side samples
it. STATUS bit 1 can therefore stay set for a few ``reg_clk`` cycles after a
reset that met an access in flight, and idle reads 0 during a core reset.

Sizes and margins
-----------------

Area
~~~~

The macros take 13,045 um\ :sup:`2`:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um\ :sup:`2`)
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 4
     - 11,172
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 5
     - 1,404
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - 468

The plan's estimate of the standard cells was 13,000 flip-flops at
0.36 um\ :sup:`2` and 37,000 other cells at 0.09 um\ :sup:`2`, about 8,000
um\ :sup:`2` and 50,000 placed instances. The first full synthesis (run r2,
40 tracker entries) had the planned 14,065 flip-flops but 96,861 cells in all.
Three things account for the difference. Every ASAP7 flip-flop with a scan twin
has only an inverted output, which adds about 8,600 inverters. Synthesis adds
about 10,800 buffers. The tracker takes about 900 cells an entry, against the
estimate's few hundred.

``TRACKER_ENTRIES`` is therefore set to 32, the end of the accepted range (32 to
56) nearest the planned size. The tracker keeps every function, and only the
number of records in flight changes. The planned size is corrected to the
measured count at 32 entries: 89,982 standard cells after synthesis (run r11),
of which the tracker takes 37,077. ``make check-layout`` holds the placed
standard cells to this count with 10% for the clock tree and the port, slew,
setup and hold buffers, that is at most 98,980. Run r8 grew by 7.0% from
synthesis to global route, 4,600 cells of it hold buffers. The original
estimate of about 50,000 stands beside the measured count in the README.

.. list-table:: Cells by unit after synthesis (run r11, 32 tracker entries)
   :header-rows: 1

   * - unit
     - cells
   * - ``hou_tracker``
     - 37,077
   * - ``hou_alloc``
     - 10,965
   * - ``hou_launch``
     - 6,377
   * - ``hou_shader``
     - 6,019
   * - ``hou_trav_in``
     - 5,618
   * - ``hou_park``
     - 4,333
   * - ``hou_addr`` (each of 2)
     - 3,766 and 3,791
   * - ``hou_invoke``
     - 3,723
   * - ``hou_bank`` (each of 2)
     - 2,302
   * - ``hou_index``
     - 2,231
   * - ``hou_cfg``
     - 998
   * - ``hou_csr``
     - 386

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the commit that the README names. Its synthesis (run r11)
has 11,241 um\ :sup:`2` of standard cells, and the macros take 13,045
um\ :sup:`2`. The outline is sized on the floorplan database, where the scan
flops have replaced the plain ones, since that is where utilization is
measured. At 256 x 192 um the floorplan came to 54.2% of the core, outside the
52% +- 2 that ``make check-floorplan`` allows, so the die is 260 x 195 um (4:3,
long east-west, 50,700 um\ :sup:`2`) with a 2.16 um margin for the pins and a
255.7 x 190.7 um core. Utilization at the floorplan is 52.6%.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - length (um)
     - pitch (um)
   * - west
     - ``trav_``
     - 524
     - 191
     - 0.36
   * - north
     - ``shader_``, ``invoke_``, ``launch_``
     - 697
     - 256
     - 0.37
   * - east
     - ``mem_``
     - 335
     - 191
     - 0.57
   * - southwest corner
     - ``csr_``, clocks, resets
     - 74
     - about 40
     - 0.5
   * - south, near the southwest corner
     - ``scan_``
     - 17
     - about 10
     - 0.6

Every edge has several times the pins it needs on its two pin layers, so the
pins are placed in bit order along each interface.

Timing
~~~~~~

The core clock period is 1111 ps. Setup uncertainty takes 30 ps and the 5%
derate about 50 ps on a full-cycle path, which leaves about 1030 ps for
clock-to-output, logic, wire and setup. An LVT gate at SS costs 20 to 40 ps with
its wire, so a stage holds 20 to 25 gate levels. A macro read costs 218 ps of
clock-to-output and a macro input 50 ps of setup, so a cycle that starts at a
macro output holds about 15 gate levels.

Port budgets count from the mean clock arrival at the registers, so the clock
insertion delay is not part of them. With a 550 ps launch budget a launch
output has about 480 ps for clock-to-output, the output buffer and the wire to
the north edge, and a memory request output about 420 ps for the 610 ps budget,
which is why both leave flops of drive 2 or more placed at their pins. Inputs
go through at most a few gates before their first register.

A held-record invoke takes these cycles from the accepting edge:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - accepted into the intake register
   * - 1
     - index macro read; allocated state and forwarded shader writes resolved
   * - 2
     - index capture and forwarding merge
   * - 3, 4, 5
     - address stages
   * - 6
     - lookup (the lookup queue is bypassed when empty)
   * - 7
     - launch slot, launch-field read, entry count drop
   * - 8
     - fields leave the macro, packet built into the output queue
   * - 9
     - ``launch_valid``

That is 9 cycles against the 12 allowed, and the bench measures it as
``held_launch_cycles``.

Hold is repaired at global route with a margin of 6 ps on top of the SDC's
8 ps hold uncertainty and the 5% derates, which the flow already times. The
margin covers the global-route estimate's error. On run r7, a fresh global
route of its database against the sign-off extraction at FF gave a hold error
on scan links within one clock leaf of -0.2 ps on average, -3.2 ps at the
first percentile and -5.5 ps at worst, so 6 ps covers it. Links within one leaf
have at least 14.6 ps of slack on run r10's tree (clock-to-output about 32 ps,
scan-in hold about 6 ps, no skew), so they need no buffer. On paths between
leaves the estimate's error is larger (first percentile -32.6 ps, worst -73 ps,
from clock arrivals that differ by 9 ps per flop after routing), and no flat
margin covers that. Those endpoints are repaired after detailed routing, on the
extracted parasitics. The flow used 20 ps before, and with 8 ps of uncertainty
that is more than a short link's own delay, so 1,683 links on r10's tree needed
a buffer even with no skew.

The scan chains are stitched again once the tree is built, so that neighbours
on a chain share a clock leaf wherever they can. Stitched by placement alone,
94% of r10's 14,151 links crossed a leaf, and 34% joined the clock gate tree
to the register tree, which share only the trunk. The 5% derate on the clock
path that two flops do not share, 11 to 22 ps at FF, then fails their hold.
By leaf, 874 links cross one, and 78 of them are within 6 ps on r10's tree.

Clock insertion
~~~~~~~~~~~~~~~

``core_clk`` enters at the southwest corner and must reach every sink within
350 ps with at most 80 ps of skew. The budget is 120 ps for the trunk from the
corner to the die centre on M6 and M7, 80 ps for the H-tree to the register
groups, 120 ps for the clock gate and leaf buffers, and 30 ps of margin. Each
macro, or each stack of two-port macros, has its own buffer on an ungated tap,
sized for its 25 to 50 fF of clock pins and balanced with the register leaves.

IR drop
~~~~~~~

The limit is 2.5% of the supply on each rail, measured with the sources on the
block's M8 supply pins, which is where the shader core's grid lands. The
block's own share of the shader core's drop is the whole 2.5%. The macros
draw 2.5 mW each for the four 256x256 and 0.8 mW for each smaller one, 15.6 mW
in all, on top of the standard cells' power from the workload run.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - southwest strip
     - register port logic, the crossing, reset synchronizers, clock root, scan ports
   * - south band
     - two bank pairs: ray0 (MY), pin channel, hit0 (R0), then ray1 (MY), pin
       channel, hit1 (R0), each pair's pins facing a 21 um channel that holds its
       bank logic; hit0 and ray1 abut at their pinless faces
   * - south-east
     - the four index macros in two stacks of two, back to back with hit1, pins
       facing one channel
   * - north band, west
     - traversal intake and allocator under the west pins, shader pipeline under the shader pins
   * - north band, centre
     - invoke intake, address stages, tracker
   * - north band, east
     - park and launch logic; the park macro and both launch-field macros in a
       column with pins west; the memory interface in a 16 um strip between
       them and the east edge

Macro pins are all on M4 at each macro's left edge (the right edge when mirrored). The read data pins of a
256x256 macro are its lower 37 um and its address and control pins the top
4.56 um, next to the north band. Signals may cross macros on M5 to M7.

Bank row
~~~~~~~~

Each 256x256 macro is 33.25 x 84 um and has 523 signal pins on M4 on one face:
``rd_out`` at a 0.144 um pitch from 0.05 to 36.8 um, ``wd_in`` at the same
pitch from 39.7 to 76.5 um, and address, write enable, chip enable and clock in
its top 4.56 um (from 79.44 um). It blocks M1 to M4, so over a macro a signal
can run north and south on M5 and M7 but east and west only on M6, which also
carries the supply straps and the clock trunk.

In release 1.0 the row was ray0, channel, hit0, channel, ray1, channel, hit1,
each channel 14 um. The two pin channels took both facing macros' pins, 1,046
in each, and the middle channel had no pin on either face. Its 14 x 84 um held
cells whose nets could leave only across a macro or by its north mouth, up to
84 um away. On release run r15 the worst slew nets ran from there. One
connection of 36 um between a buffer in the middle channel and one at hit0's
pins crossed ``banks[0].hit_macro`` and was routed 273 um round it (run r16).

The row is now ray0 (MY), pin channel, hit0 (R0), ray1 (MY), pin channel, hit1
(R0). hit0 and ray1 abut at their pinless faces, so the middle channel is gone,
and its 14 um widen the two pin channels from 14 to 21 um. The outline and the
west strip (22 um) stay, and the index stacks still abut hit1. Each pin channel
has to hold the following.

- Pins. 1,046 on M4, two for every three M4 tracks over the data pins, so the
  M4 tracks near both faces go to pin escapes and the channel's cells reach
  their pins from M2, M3 and M5.
- Logic. The bank logic (``banks[i].bank``) has 2,302 cells and 221
  um\ :sup:`2` with 9 flops at synthesis. The registers that its nets serve
  stand in the shader pipeline and the traversal intake in the north band, so
  its nets leave by the channel's north mouth or climb to M5 and M7 over the
  macros beside it.
- Room. A 21 um channel has 1,764 um\ :sup:`2` of sites, so that repair and
  hold buffers on the bank nets find sites beside their pins.

Width alone does not keep other units out. Run r19 (this row without any
blockage, stopped after global placement) put 448 um\ :sup:`2` of cells into
channel 0 and 555 um\ :sup:`2` into channel 1, and only 177 and
153 um\ :sup:`2` of them were the channel's own bank logic. Channel 0 also held
150 um\ :sup:`2` of the shader pipeline and 46 um\ :sup:`2` of bank 1's
logic, and channel 1 held 326 um\ :sup:`2` of the second record address
slot. Each pin channel therefore carries a partial placement blockage of 30%.
At the placement density of 0.55 that leaves global placement about
290 um\ :sup:`2` in each channel, which is the bank logic with a third to
spare. Detailed placement does not read the blockage, so the repairs can still
put buffers beside the pins.

A net that joins the two pin channels crosses 66.5 um of macros on M6 with no
site for a repeater on the way, and the router may send it round the macros as
it did on r16. Such a net is a fault of the placement, not a figure to accept.

Run r22 built this row to the ECO. Its global route had no overflow from the
first route on (r15: 44), and its detailed route had 31 slew violations before
the ECO against r15's 64. The ones left are on a few placement buffers whose
nets still cross the row east and west, 100 to 140 um long, with bank 1's
logic partly in channel 0 and the west strip. Placement regions that would
hold each bank's logic on its own side stopped global placement with
GPL-0305 in both forms tried, so keeping those nets short is still open.

Slew margin of the global route stage. The stage's ``repair_design`` works on
the global route's estimate. On release run r15 a net that it had left within
its 25% margin, at 240 ps or less, read 349.1 ps extracted at SS
(``banks[1].bank/_2320_/B1``, behind a placement buffer), so its ratio of
extracted to estimated slew was at least 1.45. Run r7's extracted slews were up
to 115 ps over the 320 ps limit where the estimate read under it, a ratio of
at least 1.36. To keep 1.45 times the estimate within 320 ps the estimate must
stay under 220 ps, a margin of 31%, and the stage uses 35%. Both ratios are
lower bounds, since r15's estimate of that net was not kept, and a net that
the router sends round a macro has a ratio that no fixed margin covers. The
margin therefore only limits what the ECO's repair on extracted parasitics has
to do, and that repair stays the step that closes slew.
``scripts/slew_ratio.tcl`` lists the slews of 100 ps and more on the global
route's estimate and on the extracted detailed route, and
``scripts/slew_ratio.py`` gives the ratio pin by pin. On run r22 the median
ratio over the 26,539 pins at 150 ps or more on the estimate was 1.01, the
95th percentile 1.19 and the highest 2.10, which the 35% margin covers; the
pins over the limit after extraction were on the crossing nets above, at
ratios up to 3.

Wire length limit of the global route stage. Read on r22's extracted detailed
route (commit 8f9b42e), every net over the slew limit had 120 um of routed
wire or more, and the two worst (``addr[1].slot/net19024``, 12 loads, and
``banks[1].bank/net15630``, 16 loads) ran 139 and 120 um of their 161 and 146
um on M2 and M3 along the top of the bank row, where the estimate had put
them higher. By routed length the worst extracted load slew at SS was:

=====================  ======  ==================  ==================
routed wire (um)       nets    worst slew (ps)     nets over 250 ps
=====================  ======  ==================  ==================
40 to 60               2,879   249                 0
60 to 80               1,776   258                 1
80 to 100              1,136   276                 3
100 to 120               652   268                 2
120 to 150               552   356                 32
150 to 200               117   361                 28
=====================  ======  ==================  ==================

No margin on the estimate covers such a net, since the layers that it ends up
on are the detailed router's choice. Both design repairs of the stage therefore
keep each net's wire within 80 um of its driver (``repair_design
-max_wire_length``): on r22's placement about 1,450 nets spanned more, and a
piece of 80 um by the estimate was routed to 100 um or so, where the worst
slew above was 276 ps. The stage run on r22's clock-tree database with the
limit added 1,981 buffers on 1,576 nets before the first route and 884 on 796
nets in the repair after it, routed without overflow, and ended at +0.26 ps of
setup and +6.05 ps of hold slack (r22: +0.10 and +5.60 ps), with 26,592 um2
of cells against r22's 26,192.

Clocking, scan and power
------------------------

Each clock domain has a two-flop reset synchronizer. The raw reset reaches
nothing else, and every other flip-flop resets synchronously because ASAP7's
scan flip-flops have no asynchronous reset. Every clock gate's enable is ORed
with its domain's synchronized reset, so a gated group is clocked throughout
reset.

The ``core_clk`` tree is designed: a hand-placed trunk on M6 and M7 with a
routing rule of its own from the root buffer to a branch point at
the die centre, an H-tree to taps over each register group, then the tool's
leaf clusters. Clock gates sit at the leaf level. ``reg_clk`` has its own small
tree in the southwest strip.

In the flow (``flow/clock_tree.tcl``, ``flow/clock_balance.tcl``) the root is a
BUFx24 beside the ``core_clk`` pin and the branch point another BUFx24 at the
die centre, joined by a 230 um trunk under that rule: 0.16 um wide with 0.072 um spacing on
M6, which runs east-west and has no reserved track, and the minimum 0.032 um
width with double spacing on M7, where a wider wire would come within 0.072 um
of a reserved track. The deck forbids widths that are an even multiple of the
minimum, which the double width of run r11 broke in 13 places; release run
r14's and r15's sign-off found none with this rule. A router session that
reads the routed trunk back, as the ECO's does, sees each segment at the default
width and keeps only 0.032 um from it, so the ECO lays a patch of the rule's
width over each wide segment before it routes. Below the branch
buffer the tree builder grows the H-tree to leaf buffers of up to 24 registers
within 40 um. A clock gate with more than 20 registers is cloned, one clone for
each group of nearby registers, so that every gate drives its registers
directly. The gates and the macros leave the tree while it is built and then
join the net that feeds the nearest ungated leaf buffer: a gate stands in for a
leaf buffer, and each macro gets a BUFx8 there. Every clock net above the
leaf buffers and gates is routed on M6 and M7 only, by the global router's
layer range for clock nets that clock no register.

Full scan uses chains 0 to 6 on ``core_clk`` and chain 7 on ``reg_clk``,
stitched by placement. No chain crosses clocks or ends on a synchronizer's
first stage. In the ``shift`` mode both clock ports carry the 100 MHz shift
clock and ``scan_en`` is 1.

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, narrow M7
straps between the reserved tracks, and M8 straps 1.2 um wide, a pair every
10.8 um, which are the block's supply pins. M9 carries nothing. Only the M7
minimum width fits between two reserved tracks, so the M7 straps sit on the
second and fourth track of a group of four, a pair every 6.4 um, which is 2%
of the M7 tracks. The plan's pair every 10.8 um would have been 1.2%. The
register-file macros are only 8.36 um wide and showed the worst drop in a
first estimate, so they get their own M5 straps at a 1.08 um pitch. Signals use M1 to M7, and one
M7 track in four is blocked across the block by routing obstructions. Cells
with six or more signal pins get one site of padding on each side, set before
every legalization.

Trunk pin access
~~~~~~~~~~~~~~~~

The trunk nets are the ungated clock nets whose loads are all buffers or
inverters. Their wires belong on M6 and M7, but every pin they reach is on M1
(a buffer pin) or M4 (a clock port), so each connection drops through a via
stack to its pin. A wire or patch below M6 counts as pin access, and not as
trunk wire, when all of the following hold:

- its piece of the net below M6 joins exactly one pin, of a cell or a port,
  to the net's M6 wire
- it is no longer than the bound of its layer
- it lies inside the pin's outline grown by the reach of its layer, which is
  the sum of the bounds from M1 up to that layer, those of the horizontal
  layers along x and those of the vertical layers along y

Anything else below M6 is trunk wire and fails the rule, including a piece
that joins two pins or two points of the M6 wire, and a long wire that happens
to lie over a wide cell. Vias carry no length and may use any layer.

A shape in a stack runs from the via below it to the via above it. The upper
via lands on a track of the next layer, at most half that layer's pitch away,
and the metal of both vias reaches past their centres by the via definition's
enclosure. A shorter shape must still meet its layer's minimum area, which is
37 nm of minimum-width wire on M1 to M3 (0.000666 um2 at 18 nm) and 83 nm on M4
and M5 (0.002 um2 at 24 nm). The bound is the larger of the two. For M1 the
pin takes the place of the lower via. The figures come from the kit's
technology LEF, and the compliance report derives them from the database in
the same way and prints them.

.. list-table:: Pin access bound per layer (nm)
   :header-rows: 1

   * - layer
     - half pitch above
     - via metal past the centres
     - offset total
     - minimum area length
     - bound
     - reach x
     - reach y
   * - M1 (vertical)
     - 18 (M2)
     - 11 (VIA12)
     - 29
     - 37
     - 37
     - 0
     - 37
   * - M2 (horizontal)
     - 18 (M3)
     - 14 + 14 (VIA12, VIA23)
     - 46
     - 37
     - 46
     - 46
     - 37
   * - M3 (vertical)
     - 24 (M4)
     - 14 + 17 (VIA23, VIA34)
     - 55
     - 37
     - 55
     - 46
     - 92
   * - M4 (horizontal)
     - 24 (M5)
     - 20 + 23 (VIA34, VIA45)
     - 67
     - 83
     - 83
     - 129
     - 92
   * - M5 (vertical)
     - 32 (M6)
     - 23 + 27 (VIA45, VIA56)
     - 82
     - 83
     - 83
     - 129
     - 175

For example, the M5 shape of a stack under a BUFx8 input pin may be 83 nm
long, which covers the climb from its M4 track to the nearest M6 track. In
run r7 the input pin of ``clkbuf_leaf_58_clock_branch_net`` lies under an M6
strap pair, and its M5 runs 0.896 um up to the first free M6 track, so it is
trunk wire.

A stack stays within the bound only if an M5 track and an M6 track over the
pin are free of the supply straps, which are wide metal and keep 72 nm from
anything on their layer. Before its first route, the global route stage moves
every cell with a pin on a trunk net to the nearest site where each such pin
has both tracks clear, fixes it there and legalizes the other cells around it
(``flow/trunk_place.tcl``). The stack ends on M6, so the reserved M7 tracks do
not constrain it. The clock ports must sit on an M4 track whose M6 track is
clear in the same way.

The global route still gives a trunk net every layer from M1 to M5 over the
whole routing cell of each of its pins, a square of 0.57 um, and the detailed
router runs the last stretch of the net into that cell on M2 or M4 as readily
as on M6 (run r17). Before it writes its database, the global route stage
therefore cuts each guide of a trunk net below M6 to the outline of the net's
pins inside it, grown by the reach of the guide's layer from the table above
and 60 nm more for the via metal (``flow/trunk_guides.tcl``). The router may
still leave a guide where it finds that cheaper, so this lowers the trunk
wire off M6 and M7 without removing it: on the flow's detailed route from
167.962 um in run r17 to 141.433 um in run r18. The ECO stage cuts the guides
in the same way before its own route sessions, since on release run r15 its
routes added about 47 um.

The ``core_clk`` port at 3.0 um from the die's south edge lay under the first
M6 strap pair (2.673 to 3.345 um), so its stack had to run up to the first
free M6 track, past the bound. The clock and reset ports now start at 3.6 um.
