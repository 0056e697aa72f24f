Llama-HOU interface
===================

Llama-HOU holds up to 512 hit objects for one shader core and turns deferred
invokes of those objects into shader launches. Traversal hands in one finished
hit object a cycle, shaders query and modify objects through a request port,
and invokes fetch shader-table records from memory and leave as launch packets.
This page gives everything that is seen at the ports and registers, which is
what the testbench and the reference model are written from.

Every port but the register port is synchronous to ``core_clk`` and is sampled
on its rising edge. A valid/ready transfer happens in a cycle where both are
high. A valid output stays high, with its data unchanged, until it is taken.
A request that has not been taken may be withdrawn or changed. Ports named
"always taken" have no ready.

Cycles are counted from an edge. Cycle n after an edge begins n edges after
it, so a register loaded at that edge shows in cycle 0, and at most n cycles
after means high by cycle n.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``core_clk``;
       ``core_clk`` must run at least five times as fast as ``reg_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low
   * - ``trav_valid``, ``trav_ready``
     - in, out
     - 1, 1
     - traversal object handshake
   * - ``trav_data``
     - in
     - 512
     - ray word in [255:0], hit word in [511:256]
   * - ``trav_handle_valid``
     - out
     - 1
     - one pulse for each accepted object, in acceptance order
   * - ``trav_handle``
     - out
     - 9
     - the handle given to that object
   * - ``shader_req_valid``, ``shader_req_ready``
     - in, out
     - 1, 1
     - shader request handshake
   * - ``shader_req_data``
     - in
     - 128
     - shader request
   * - ``shader_rsp_valid``
     - out
     - 1
     - shader response, always taken
   * - ``shader_rsp_data``
     - out
     - 128
     - shader response
   * - ``invoke_valid``
     - in
     - 2
     - one bit for each invoke lane
   * - ``invoke_ready``
     - out
     - 1
     - takes both lanes together
   * - ``invoke_data0``, ``invoke_data1``
     - in
     - 56, 56
     - invoke words of lane 0 and lane 1
   * - ``launch_valid``
     - out
     - 2
     - one bit for each launch lane
   * - ``launch_ready``
     - in
     - 1
     - takes both lanes together
   * - ``launch_data0``, ``launch_data1``
     - out
     - 160, 160
     - launch packets of lane 0 and lane 1
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - 1, 1
     - record read handshake
   * - ``mem_req_addr``
     - out
     - 64
     - byte address of a 32-byte record, bits [4:0] zero
   * - ``mem_req_tag``
     - out
     - 6
     - tag of the read: the tracker entry number, six bits for the largest
       accepted tracker of 56 entries; at 32 entries bit 5 is always zero
   * - ``mem_rsp_valid``
     - in
     - 1
     - record return, always taken
   * - ``mem_rsp_tag``, ``mem_rsp_data``
     - in
     - 6, 256
     - tag and the 32 bytes of the record, byte 0 in [7:0]
   * - ``csr_req``, ``csr_ack``
     - in, out
     - 1, 1
     - four-phase register handshake on ``reg_clk``
   * - ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 3, 32
     - register access, stable while ``csr_req`` is high
   * - ``csr_rdata``
     - out
     - 32
     - read data, valid while ``csr_ack`` is high after a read
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift; ``scan_en`` is 0 in functional use

Handles and objects
-------------------

A handle is 9 bits. A handle is either free or allocated. It is allocated by a
traversal object or a shader construct, and freed by a shader release or a core
reset. After reset every handle is free. The block chooses which free handle to
give, so the testbench must take handles from ``trav_handle`` and from construct
responses, never predict them.

Each object has a 256-bit ray word, a 256-bit hit word, and a 64-bit index word
that the block derives from the hit word.

.. list-table:: Ray word
   :header-rows: 1

   * - bits
     - field
   * - [95:0]
     - origin x, y, z (32 bits each, x lowest)
   * - [191:96]
     - direction x, y, z
   * - [223:192]
     - tmin
   * - [255:224]
     - tmax

.. list-table:: Hit word
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - hit distance
   * - [63:32], [95:64]
     - barycentrics u, v
   * - [127:96]
     - primitive index
   * - [151:128]
     - instance index
   * - [175:152]
     - instance ID
   * - [183:176]
     - hit kind
   * - [185:184]
     - object type: 0 NONE, 1 HIT, 2 MISS (3 is taken as NONE)
   * - [207:186]
     - geometry index (22 bits)
   * - [231:208]
     - instance contribution to the hit group index (24 bits)
   * - [235:232]
     - ray contribution to the hit group index (4 bits)
   * - [239:236]
     - geometry multiplier (4 bits)
   * - [255:240]
     - miss index (16 bits)

The data of the object type, geometry index, contributions, multiplier and miss
index is copied into the index word when the object is written, and cannot be
changed afterwards by a modify. The object type of a traversal object with
type 3 is stored as NONE, in the hit word too.

Record index
------------

Each allocated object selects one shader-table record. Its record index is:

- for a HIT, ``instance_contribution + ray_contribution + multiplier * geometry_index``,
  computed modulo 2\ :sup:`32`;
- for a MISS, the miss index;
- for any object on which an index modify has set an explicit record index,
  that index, until the handle is freed.

The record address is ``base + stride * record_index`` modulo 2\ :sup:`64`, with
the hit table's base and stride for a HIT and the miss table's for a MISS. Bases
are 32-byte aligned and strides are multiples of 32 bytes, so the record's line
address is ``address[63:5]``. Objects of type NONE have no record.

Traversal port
--------------

An object is accepted in a cycle where ``trav_valid`` and ``trav_ready`` are
high. The block gives it a free handle and writes its ray, hit and index words.
Once all three are readable, ``trav_handle_valid`` is high for one cycle with
``trav_handle``. Handles come out in acceptance order, exactly one for each
accepted object. An object accepted while a handle is free for it is reported
at most 6 cycles after acceptance. ``trav_ready`` is low while
no handle is free for traversal, and while the core is in reset. A handle
owed to an accepted object is not free for anything else. A CONSTRUCT takes
its handle in the cycle after the edge that accepted it, so ``trav_ready`` is
also low in that cycle unless a handle is free for both. With at least three
free handles, spread over both banks, the port takes one object every cycle.
A released handle is free for traversal from the cycle of the RELEASE's
response. A CONSTRUCT may take it earlier.

From the cycle in which its handle is reported, an object can be queried,
modified, invoked and released. Traversal and a shader construct may allocate
in the same cycle. They never get the same handle.

Shader port
-----------

A request is accepted in a cycle where ``shader_req_valid`` and
``shader_req_ready`` are high. Every accepted request gets exactly one
response, and responses come in request order. ``shader_rsp_valid`` is high
for one cycle for each response.

.. list-table:: Shader request
   :header-rows: 1

   * - bits
     - field
   * - [2:0]
     - operation: 0 QUERY, 1 MODIFY, 2 CONSTRUCT, 3 RELEASE, 4 INDEX_QUERY, 5 INDEX_MODIFY
   * - [5:3]
     - field group, for QUERY and MODIFY
   * - [14:6]
     - handle (not used by CONSTRUCT)
   * - [29:15]
     - tag, returned in the response
   * - [31:30]
     - type for CONSTRUCT: 0 NONE, 2 MISS
   * - [127:32]
     - data: the group's bits for MODIFY (lowest bit at [32]), the miss index in
       [47:32] for CONSTRUCT, the record index in [63:32] for INDEX_MODIFY

.. list-table:: Shader response
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - status: 0 OK, 1 NOT_ALLOCATED, 2 NO_HANDLE, 3 BAD_REQUEST
   * - [4:2]
     - operation of the request
   * - [7:5]
     - field group of the request
   * - [16:8]
     - handle: the request's, or for CONSTRUCT the handle given (0 on NO_HANDLE)
   * - [31:17]
     - tag of the request
   * - [127:32]
     - data: the group's bits for QUERY (lowest bit at [32], zero above the
       group), the index word in [95:32] for INDEX_QUERY, zero otherwise, and
       on every status but OK

.. list-table:: Field groups
   :header-rows: 1

   * - group
     - word and bits
     - modifiable
   * - 0
     - ray [95:0], origin
     - yes
   * - 1
     - ray [191:96], direction
     - yes
   * - 2
     - ray [255:192], tmin and tmax
     - yes
   * - 3
     - hit [95:0], distance and barycentrics
     - yes
   * - 4
     - hit [183:96], primitive index, instance index, instance ID, hit kind
     - yes
   * - 5
     - hit [255:184], type and the fields of the index word
     - no

Operations:

QUERY
  Returns the group's bits of the object.

MODIFY
  Replaces the group's bits with the request data. The rest of the word is
  unchanged.

CONSTRUCT
  Allocates a handle and writes a new object: ray word zero, hit word zero but
  for its type and, for a MISS, its miss index. The response gives the handle.
  With no free handle the status is NO_HANDLE and nothing changes. A handle
  owed to an accepted traversal object is not free for a CONSTRUCT.

RELEASE
  Frees the handle.

INDEX_QUERY
  Returns the index word (see below).

INDEX_MODIFY
  Sets an explicit record index for the object. Its type is unchanged.

A request that names a free handle (all but CONSTRUCT) gets NOT_ALLOCATED and
changes nothing. Operations 6 and 7, groups 6 and 7 on a QUERY or MODIFY, a
MODIFY of group 5, and a CONSTRUCT of type 1 or 3 get BAD_REQUEST and change
nothing. BAD_REQUEST is checked first, then NOT_ALLOCATED.

Requests take effect in order. A request sees the effect of every request
accepted before it, so a QUERY after a MODIFY of the same handle returns the
new bits, and a QUERY after a RELEASE gets NOT_ALLOCATED. ``shader_req_ready``
may drop for a few cycles while a modify of the same handle is in progress.

The index word is:

.. list-table:: Index word
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - type: 0 NONE, 1 HIT, 2 MISS
   * - [2]
     - explicit record index set
   * - [34:3]
     - with [2] set: the explicit record index
   * - [26:3], [48:27], [52:49], [56:53]
     - with [2] clear and a HIT: instance contribution, geometry index, ray
       contribution, multiplier
   * - [18:3]
     - with [2] clear and a MISS: miss index
   * - other bits
     - zero

Invoke port
-----------

An invoke word holds the handle in [8:0], the wave in [13:9] and a payload in
[55:14]. A cycle where ``invoke_ready`` is high and ``invoke_valid`` is not zero
accepts every valid lane. Lane 0 is older than lane 1. Either lane may be valid
alone.

Two invokes whose handles have equal bits [1:0] share an index macro. Such a
pair is accepted, and ``invoke_ready`` is then low for at least the next cycle.
A pair in different index macros can be taken every cycle.

Each accepted invoke takes its object as it is after every shader request
accepted no later than the invoke (a shader request accepted in the same cycle
counts as earlier), and after no later one. In particular:

- an invoke of a handle that is free by that rule has type ERROR;
- an invoke of a NONE object has type NONE;
- an INDEX_MODIFY accepted after the invoke does not change its record, and a
  RELEASE accepted after the invoke does not make it an error;
- a MODIFY of the ray or hit word has no effect on a launch.

An invoke of type HIT or MISS takes the table base and stride that are in force
at its first address stage, a few cycles after its acceptance (see Registers).
Every accepted invoke gives exactly one launch packet.

Launch port
-----------

A cycle where ``launch_ready`` is high takes every valid lane.

.. list-table:: Launch packet
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - launch fields: bytes 0 to 7 of the record (``mem_rsp_data[63:0]`` of its return)
   * - [105:64]
     - payload of the invoke
   * - [110:106]
     - wave
   * - [119:111]
     - handle
   * - [121:120]
     - type: 0 NONE, 1 HIT, 2 MISS, 3 ERROR
   * - [159:122]
     - record line address bits ``address[42:5]``

A NONE or ERROR packet has zero launch fields and a zero line address.

Order. Packets of one wave leave in invoke acceptance order: a later cycle
after an earlier one, and in one cycle lane 0 before lane 1. The order between
waves is free.

Rate. Invokes of records that are already held, in waves with no invoke
waiting on a fetch, launch at two a cycle. An invoke whose record is being
fetched waits, and so does every later invoke of its wave. Waiting invokes
leave at one a cycle, so a wave behind a waiting invoke of another wave can be
held up too. Once the waiting invokes
have left, launches return to two a cycle.

Latency. With ``launch_ready`` high and its record held, an invoke gives
``launch_valid`` at most 12 cycles after the edge that accepted it, unless an
invoke ahead of it in acceptance order waits in that time.

Memory port
-----------

The block asks for a record that no tracker entry holds or is fetching, with
the record's byte address and a tag. Between two flushes it asks at most once
for a record while an entry for it is in use. A flush makes every entry
unmatchable, so a record may be read again after a flush while its earlier read
is still outstanding, under another tag. The block never has two reads with one
tag outstanding. Returns may come in any order, at least one cycle after their
request was taken. A return whose tag has no read outstanding is dropped and
sets the sticky error bit of STATUS.

The tracker has ``TRACKER_ENTRIES`` entries, a parameter of the design that is
32 as built and may be set from 32 to 56. It bounds the number of records in
flight, not the rate. At most ``TRACKER_ENTRIES`` reads are outstanding, and
every tag is below ``TRACKER_ENTRIES``. A miss while every entry is being
fetched or is still named by an invoke that has been looked up and not yet
launched stalls the lookup, and later invokes wait behind it, until an entry is
released. Which entry a miss takes is free. It may evict a held record that no
invoke that has been looked up and not yet launched names, also while other
entries are free. An invoke is looked up in cycle 6 after its accepting edge at
the earliest, and lane 1 of a pair that shares an index macro a cycle later, so
an invoke accepted shortly after a miss can find its record evicted and read
again.

Registers
---------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable,
the block raises ``csr_ack`` (with ``csr_rdata`` valid for a read), the
requester drops ``csr_req``, and the block drops ``csr_ack``. A new request may
start once ``csr_ack`` is low.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - contents
   * - 0
     - HIT_BASE_LOW
     - hit table base [31:5]; [4:0] read as zero
   * - 1
     - HIT_BASE_HIGH
     - hit table base [63:32]
   * - 2
     - MISS_BASE_LOW
     - miss table base [31:5]
   * - 3
     - MISS_BASE_HIGH
     - miss table base [63:32]
   * - 4
     - HIT_STRIDE
     - hit record stride in bytes, [15:5]; other bits read as zero
   * - 5
     - MISS_STRIDE
     - miss record stride in bytes, [15:5]
   * - 6
     - FLUSH
     - write: flush the tracker; read: zero
   * - 7
     - STATUS
     - read: [0] idle, [1] core in reset, [2] unexpected return (sticky);
       write 1 to [2] to clear it; other bits zero

A write to a LOW half is held until the write of its HIGH half, which puts both
halves in force in the same core cycle. A HIGH write puts in force the last
LOW half written, which is the one in force if none was written since the last
HIGH. Reads return the values in force. An
invoke takes the base and stride in force at its first address stage, about
three cycles after its acceptance, so an invoke accepted while a base is being
written uses either the whole old base or the whole new one. All configuration
registers are zero after a core reset.

A write to FLUSH is acknowledged once every record that the tracker holds or is
fetching can no longer be matched. From then on every invoke accepted after the
acknowledge fetches its record again. Invokes that were waiting on an entry
that was fetching still launch with that fetch's fields. A flush takes effect
within a few cycles even while invokes arrive every cycle.

A STATUS read is answered from the ``reg_clk`` domain at once, also during a
core reset. A STATUS write waits like the other accesses. Idle means that no
object, request, invoke or launch is in progress and no read is outstanding,
and idle reads 0 while the core is in reset. Every access but a STATUS read
waits while the core is in reset and completes after it ends.

Resets
------

Each reset pin is asynchronous to its clock. The block synchronizes it, so a
reset takes effect two or three cycles after the pin falls and ends two or three
cycles after it rises. The clock must run while its reset is low.

A core reset (``core_rst_n`` low) frees every handle, empties every pipeline,
the tracker and the waiting invokes, and clears the configuration registers and
the sticky error bit. Objects, invokes and requests in progress are dropped and
give no handle, launch or response. While the core is in reset, and for a few
cycles after ``core_rst_n`` rises, ``trav_ready``, ``shader_req_ready`` and
``invoke_ready`` are low, and ``trav_handle_valid``, ``shader_rsp_valid``,
``launch_valid`` and ``mem_req_valid`` are low. Returns that arrive then are
dropped. The memory system shares the core reset, so no return for a read of
before the reset arrives after it. The first accepted transfer after a core
reset is handled as on a new block.

A register reset (``reg_rst_n`` low) alone drops ``csr_ack`` and abandons the
access in progress. A write abandoned that way may or may not take effect. The
core keeps running and keeps its configuration. A LOW half that waits for its
HIGH stays waiting. A request still high when a register reset ends starts a
new access. Once ``reg_rst_n`` is high
again, a new access completes normally.

Both resets together act as a power-on reset.

Outcomes left open
------------------

A request or invoke that names a handle before the block has reported it, on
``trav_handle`` or in a CONSTRUCT response, may find the handle free or find
the new object, and an invoke then launches as ERROR or with the new object's
record. A CONSTRUCT that gets BAD_REQUEST responds with handle 0. The group
field of every response echoes request bits [5:3]. A write to a configuration
register that is in flight when a core reset starts may or may not take
effect, a read caught by the reset returns the old value or zero, and a LOW
half written before a core reset is lost. Whether a return in the first cycles
after a core reset sets the sticky error bit is not defined. A launch with
only ``launch_valid[1]`` high is allowed.

Resources shared by requests
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an INDEX_MODIFY and an invoke of one handle
     - the invoke uses the explicit index if the modify was accepted no later than it, else the old record
   * - a RELEASE and an older invoke of the handle
     - the invoke launches with the object's record, with no error
   * - a RELEASE and a later invoke
     - the invoke launches as ERROR
   * - two invokes to one record in one cycle
     - one read; both launch with its fields, lane 0 first if they share a wave
   * - a same-macro pair
     - both accepted; ``invoke_ready`` is low for the next cycle
   * - a return and a lookup of the same entry in one cycle
     - the invoke waits and launches after the return with its fields
   * - a flush with records being fetched and invokes waiting on them
     - the waiting invokes launch with the fetched fields; later invokes fetch again
   * - a base written in two halves while invokes are in flight
     - each invoke uses the old or the new 64-bit base, never a mix
   * - traversal and CONSTRUCT in the same cycle
     - both allocate, with different handles; with one handle free, the object
       gets it and the CONSTRUCT gets NO_HANDLE
   * - traversal and a shader request to the same bank
     - both proceed; traversal is not slowed
   * - a QUERY or MODIFY in the cycle after a traversal handle is reported
     - sees the traversal object
   * - a core reset in mid-traffic
     - as in Resets; the first transfer after it is served normally
   * - a register reset in mid-access
     - as in Resets
