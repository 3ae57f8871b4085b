Faaborg-XBAR specification
==========================

Faaborg-XBAR joins eight shader-cluster ports to four memory-channel slices. A port's
requests pass through a local crossbar onto a bidirectional slotted ring, travel one or two
stops to the slice that the address hash picked, and leave through that slice's interface.
Read data comes back along the same path in the other direction and is put back into request
order by the port's reorder buffer (ROB), a 64x256 SRAM. The block is one flat level in ASAP7,
closed at 1066.7 MHz (937.5 ps) on the aged slow corner. Each slice serves two x16 LPDDR5X
channels at 8533 MT/s, and the fabric clock is that rate over eight, so a slice moves one 16-byte
beat per cycle in each direction, the 32 B per cycle of its two channels.

Pins, flit formats, registers and the outcome of colliding requests are specified in the
document *Faaborg-XBAR interface* and are not repeated here. The sizes named below are
parameters in ``rtl/xbar_pkg.sv``.

Block overview and data flow
----------------------------

Ports 0 to 3 form port group 0, attached to ring stop P0, and ports 4 to 7 form group 1 at P1.
Each slice has its own stop (S0 to S3).

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Unit
     - Copies
     - Job
   * - ``port_ingress``
     - 8
     - Queue of whole requests, address hash to a slice, port credits per slice, ROB tags
   * - ``local_xbar``
     - 2
     - Round-robin injection onto both ring directions, credit pools, ejection and sector
       assembly, idle-input gating
   * - ``ring_stop``
     - 6
     - Link register in each direction, slot grant, reservations, ejection
   * - ``slice_if``
     - 4
     - Request queue per ring side, packet arbitration to the slice, credit return, response
       queue per ring side
   * - ``port_rob``
     - 8
     - Write staging, ``rob_sram``, in-order read-out
   * - ``reg_block``
     - 1
     - Register port front end in ``reg_clk``, configuration registers in ``clk``
   * - wrappers
     -
     - ``rob_sram``, ``clock_gate``, ``sync_cell``, ``reset_sync``

The slice is chosen once, at the port, and the route follows from the port group and the
slice, so no stop ever looks up an address. This is source routing as in *An 800MHz
Star-Connected On-Chip Network for Application to Systems on a Chip*, Latency Minimization:
Routing Scheme. The crossbars arbitrate round robin as in *A 51mW 1.6GHz On-Chip Network for
Low Power Heterogeneous SoC Platform*, Architectural Features.

As an example we follow a read of port 5 to address 0x1040 with hash select 0.

#. ``port_ingress`` 5 accepts the header and hashes it to slice ``addr[6:5]`` = 2.
#. Once port 5 has a free ROB entry and a credit for slice 2, the header is offered to
   ``local_xbar`` 1 with the port number in bits [43:41] and the next ROB tag in bits [49:44].
#. Group 1 reaches slice 2 clockwise through S3. ``local_xbar`` 1 picks the header for its
   clockwise injection register, P1 puts it on the ring, S3 passes it on and S2 ejects it into
   the request queue of ``slice_if`` 2 for that side.
#. ``slice_if`` 2 sends the header on ``sl2_req`` and returns a credit to port 5 on the
   sideband of its anticlockwise link.
#. The slice answers with two beats tagged with port 5 and the ROB tag. ``slice_if`` 2 queues
   them for the anticlockwise side, and S2 puts them into free slots. They pass S3 and P1
   ejects them.
#. ``local_xbar`` 1 pairs the two beats into a sector and hands it to ``port_rob`` 5, which
   writes it into its SRAM at the ROB tag.
#. When this is the oldest outstanding read of port 5, ``port_rob`` 5 reads the sector out and
   sends it as two beats on ``sh5_rd``.

A write follows the same path with three flits and no response. It leaves ``port_ingress``
only once the header and both beats are in the queue, takes three credits, and its flits leave
on three consecutive cycles, so it reaches the slice as one packet whatever the shader did.

Ring
----

Stops
~~~~~

The ring has six stops. Clockwise from P0 they are:

.. list-table::
   :header-rows: 1

   * - Stop
     - Id
     - Attached unit
     - Clockwise next
     - Anticlockwise next
   * - P0
     - 0
     - ``local_xbar`` 0 (ports 0 to 3)
     - S0
     - S2
   * - S0
     - 1
     - ``slice_if`` 0
     - S1
     - P0
   * - S1
     - 2
     - ``slice_if`` 1
     - P1
     - S0
   * - P1
     - 3
     - ``local_xbar`` 1 (ports 4 to 7)
     - S3
     - S1
   * - S3
     - 4
     - ``slice_if`` 3
     - S2
     - P1
   * - S2
     - 5
     - ``slice_if`` 2
     - P0
     - S3

The two port stops must not be neighbours. Under the all-port read load the four slices send
four beats per cycle toward the port stops, and a port stop takes at most one flit per cycle
from each side, so all four links that enter P0 and P1 must be full. If P0 and P1 were
neighbours, the slices would reach the pair over only two links, which halves the aggregate.

Routes
~~~~~~

Every route is fixed by the port group and the slice and is the short way round, at most two
hops. A request goes clockwise when ``group ^ slice[1]`` is 0 and anticlockwise otherwise
(``request_dir`` in the package). A response retraces its request's path.

.. list-table::
   :header-rows: 1

   * - Group
     - Slice
     - Request direction
     - Hops
     - Request path
     - Response path
   * - 0
     - 0
     - clockwise
     - 1
     - P0, S0
     - S0, P0
   * - 0
     - 1
     - clockwise
     - 2
     - P0, S0, S1
     - S1, S0, P0
   * - 0
     - 2
     - anticlockwise
     - 1
     - P0, S2
     - S2, P0
   * - 0
     - 3
     - anticlockwise
     - 2
     - P0, S2, S3
     - S3, S2, P0
   * - 1
     - 0
     - anticlockwise
     - 2
     - P1, S1, S0
     - S0, S1, P1
   * - 1
     - 1
     - anticlockwise
     - 1
     - P1, S1
     - S1, P1
   * - 1
     - 2
     - clockwise
     - 2
     - P1, S3, S2
     - S2, S3, P1
   * - 1
     - 3
     - clockwise
     - 1
     - P1, S3
     - S3, P1

No route passes a port stop, so port stops carry no through traffic. Each slice receives one
port group on each ring side, so its request queue per side is also a queue per group. The
through traffic at a slice stop is of one kind per direction. For example S0 passes P0's
requests for S1 clockwise and S1's responses for P0 anticlockwise.

Link slot
~~~~~~~~~

Every stop has one link register in each direction, and a flit moves one stop per cycle. The
register holds a slot (``slot_t``, 154 bits), a sideband (``side_t``, 13 bits) and two marks
for the next stop, 172 bits in all.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - The slot holds a flit.
   * - ``response``
     - 1
     - Kind of the flit: 1 for a response beat, 0 for a request flit.
   * - ``head``
     - 1
     - First flit of its packet: a request header, or beat 0 of a sector.
   * - ``last``
     - 1
     - Last flit of its packet: a read header, write beat 1, or beat 1 of a sector.
   * - ``dest``
     - 3
     - Destination stop id.
   * - ``port``
     - 3
     - Source port of a request, destination port of a response.
   * - ``flit``
     - 144
     - The flit itself. The ROB tag travels in it, in header bits [49:44] of a request and in
       tag bits [136:131] of a response.
   * - ``reserve``
     - 1
     - Sideband. Asks the receiving stop to leave its next slot toward the sender empty.
   * - ``credit``
     - 4
     - Sideband. Bit ``s`` returns one flit credit from slice ``s``.
   * - ``credit_port``
     - 8
     - Sideband. Bits [2s+1:2s] give the local port (0 to 3) that the credit of slice ``s``
       belongs to.
   * - pass
     - 4
     - Four copies of one mark, set when the slot goes through the next stop.
   * - far
     - 1
     - Set when the slot has come through a stop, that is, it is on its second hop.

The sideband is valid in every cycle, whether the slot holds a flit or not.

Slot grant
~~~~~~~~~~

A stop decides in one cycle what its link register takes next, and only from registered
inputs. The upstream stop has already marked whether the incoming slot goes through this stop,
the reservation bit comes from the other direction's incoming link register, and the local
candidate waits in a register (``local_xbar``) or at the head of a queue (``slice_if``). In
each direction the stop computes::

   grant = candidate valid and not pass and not reserved
   link register <= pass ? incoming slot : candidate

Each of the four pass copies steers about a quarter (39 bits) of the 2:1 select, so no single
flop drives all of it. The pass mark for the next stop is registered with the slot, and it is
set for an injected slot whose destination is not the next stop. A slot that passes through a
stop never passes the next one as well, because no route is longer than two hops.

Through traffic therefore always has priority and a slot on the ring never waits. Only a
candidate waits. At a port stop nothing passes through, so the candidate is granted in the
cycle it appears and ``local_xbar``'s injection register is never held (asserted).

Reservations
~~~~~~~~~~~~

A response beat at a slice stop can wait as long as its upstream neighbour keeps sending flits
past it. When a slice stop's candidate in one direction has waited for the number of cycles in
its ``RESERVE`` field, the stop sets ``reserve`` on its outgoing link in the other direction,
which reaches the upstream neighbour of the waiting direction. A field of 0 asks in the first
waiting cycle. The stop asks once per wait period and then counts again, so one reservation
leaves one empty slot. Every flit that passes a stop was injected by that stop's upstream
neighbour, because no route is longer than two hops, so asking the neighbour is enough.

A slice stop that sees ``reserve`` injects nothing in the requester's direction in that cycle,
and the empty slot reaches the requester two cycles after it asked. A port stop honours a
reservation only between packets. ``local_xbar`` registers the request as pending and starts
no packet in that direction at the next packet boundary, and the empty slot reaches the
requester four cycles after it asked. This rule keeps the three flits of a write on
consecutive cycles, so a request packet always reaches its slice whole. A slice stop may honour
a reservation in any cycle, since it injects only response beats, and the two beats of a sector
may be separated on the ring.

For example, S0 holds a beat for port 6 (clockwise through S1 to P1) while P0 streams requests
for S1 through S0. With the reset value of 4 in S0's field, S0 asks after four waiting cycles.
The request reaches P0 on the anticlockwise link, ``local_xbar`` 0 starts no clockwise packet at
its next boundary, and S0 finds the empty slot and injects the beat.

Ejection
~~~~~~~~

A stop ejects every valid slot that does not carry the pass mark. The mark was set by the
upstream stop from the slot's destination. This is ejection by destination, decided one stop
early. The stop itself decodes no destination and does not look at a slot's position in its
packet. By the routes, slice stops receive only request flits and port stops only response
beats. Every stop asserts the kind and the destination of the slots it ejects.

The far mark tells the receiving unit which of its two sources on that side sent the slot. At a
port stop it selects the half-sector register of the near or the far slice, and at a slice
stop it is checked against the group's route.

Flow control
------------

Two counters guard every request flit, and both must have room before a packet leaves its
port.

Port credits
~~~~~~~~~~~~

``port_ingress`` counts the flits it has in flight to each slice. A packet may leave when that
count plus its flits (1 for a read, 3 for a write) is at most the port's limit for the slice.
The limit is the ``CREDIT_LIMIT`` field, clamped in hardware to the range 3 to
``SLICE_QUEUE_DEPTH`` (8). A limit of 0, 1 or 2 therefore cannot leave a write waiting forever,
and anything above 8 acts as 8.

The count grows by the packet's flits in the cycle after its header is taken, from a register
that holds the take, and falls by one for each returned credit. Whether the next packet fits is
registered too. Both registers keep the crossbar's late take signal away from the sums. The
port offers no header in the cycle after a take. That costs nothing at a request-queue depth of
one, because the queue is empty in that cycle anyway. The ROB tag and the ROB count are booked
the same way.

Group pools
~~~~~~~~~~~

``local_xbar`` keeps a pool of flit credits for each slice, reset to ``SLICE_QUEUE_DEPTH`` and
not writable. A packet takes its flits from the pool when it starts, and each returned credit
puts one back. The pool is what protects the slice. The request queue of slice ``s`` on the side
that faces group ``g`` holds 8 flits, only group ``g``'s flits arrive there, and a flit can be
on its way or in that queue only while it holds one of the 8 pool credits. The port limits
restrict a port further but are not needed for safety, so rewriting them in mid-traffic, or
moving credits from one port to another, can never overflow a queue.

Credit return
~~~~~~~~~~~~~

``slice_if`` returns a credit when it moves a request flit from its queue into its output
register, which it does for at most one flit per cycle. The credit waits one cycle in a register
of ``slice_if``, because the move depends on ``sl{s}_req_ready``, which arrives late. It then
travels back toward the flit's group on the sideband of the response direction. The slice stop
sets ``credit[s]`` and the port's local index in ``credit_port[s]`` on its outgoing link. A
slice stop on the way copies the incoming sideband into its link register and adds its own bit,
and the port stop at the end hands every credit to the pool and to the named port's counter.
Each slice owns one bit, so credits of different slices never collide. Because the sideband is
valid in every cycle, a credit takes no flit slot.

Keeping a waiting write's turn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each direction ``local_xbar`` runs a round robin over the ports whose head request goes that
way. If the first port from the round-robin pointer has a packet that its pool cannot cover
yet, that port keeps the pointer, and meanwhile only ports bound for the other slice of that
direction may start. Nobody else takes credits from the pool that the waiting port needs, so a
write waiting for three credits is not starved by the single-credit reads of the other ports.
The pool checks are registered, like the port's room flags.

Why no ring flit is ever refused
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring has no back-pressure, and it needs none:

* A slot on the ring is never held, because through traffic has priority at every slice stop
  and port stops carry none.
* A request flit always finds room at its slice, because the queue for its group holds 8 flits
  and at most 8 of that group's flits are between the crossbar and the end of the queue.
* A response beat always finds room at its port stop. Each side has a half-sector register for
  the near and for the far slice. A slice presents a sector's two beats back to back and they are
  queued back to back, so beat 1 always empties the register before that slice's next beat 0
  arrives. A completed sector goes to ``port_rob``. The staging there does not overflow (see
  `ROB write staging`_), and the sector's SRAM entry was allocated before its read left the
  port.
* Response beats enter the block only when ``sl{s}_rsp_ready`` allows, and that is computed
  from the response queues.

Units and pipelines
-------------------

In the pipeline tables, cycle 0 is the cycle in which the first event happens, and each later
row is one clock later.

port_ingress
~~~~~~~~~~~~

``port_ingress`` holds ``REQ_QUEUE_DEPTH`` (1) whole request. An entry has a header register,
a beat 0 register and a beat 1 register, each behind its own clock gate. The slice is hashed
from the header's address as it is accepted, using the hash select in force in that cycle, and
is kept with the entry. ``sh{p}_req_ready`` comes from a flop and is high while the queue holds
fewer than ``REQ_QUEUE_DEPTH`` complete requests.

A complete request at the head is offered to ``local_xbar`` when the port has room for its
flits toward its slice and, for a read, a free ROB entry. The offered header carries the port
number in bits [43:41] and, for a read, the next ROB tag in bits [49:44] (0 for a write). Tags
are handed out in order, modulo 64, and at most 64 reads are outstanding. ``port_rob`` frees
the oldest entry when its beat 1 leaves the port. After taking a write's header, ``local_xbar``
takes its two beats on the next two cycles without a handshake. An entry may be refilled as soon
as its header has left, because each flit position is refilled only after it has been sent.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Last flit of the request accepted into its entry
   * - 1
     - Request offered and taken by ``local_xbar``, ``sh{p}_req_ready`` low
   * - 2
     - ``sh{p}_req_ready`` high again, the next header can be accepted

``busy`` is registered from the queue, the credit counters and the ROB count. A flit's credit
comes back when it moves into a slice's output register, so each ``slice_if`` also drives a
one-hot ``holding`` vector for the port whose flit waits there, and the ``STATUS`` bit of the
port is the OR of the two.

local_xbar
~~~~~~~~~~

Injection is done per ring direction. The ports whose head request goes that way take part in
a round robin, the chosen port's head is taken in the same cycle, and its flit goes into the
direction's injection register with its destination stop, source port and head and last flags.
A write then keeps the direction for two more cycles while its beats follow. The choice and the
credit checks are made a cycle ahead of the slot grant, so the grant itself contains none of
this logic.

Inputs that are not selected are forced to zero ahead of the select, and the injection
register's clock is gated off when no packet starts, so an idle port toggles no crossbar wire.
This is the input gating of *A 51mW 1.6GHz On-Chip Network for Low Power Heterogeneous SoC
Platform*, Crossbar Partial Activation.

Ejection is done per ring side. Beat 0 from the near slice and beat 0 from the far slice each
have a 128-bit half-sector register. Beat 1 completes the sector, which is registered with its
ROB index and a valid bit for the port named in its tag. A port can receive one sector from
each side in the same cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Injection
     - Ejection
   * - 0
     - Packet chosen, head taken, credits taken
     - Beat 0 ejected into its half-sector register
   * - 1
     - Injection register, granted by the port stop
     - Beat 1 ejected (earliest), sector register loads
   * - 2
     - Flit in the port stop's link register
     - Sector valid at ``port_rob``

ring_stop
~~~~~~~~~

A ring stop is one pipeline stage in each direction, the link register with its slot,
sideband, pass and far marks. Its grant and select are described under `Slot grant`_. The
link data is clocked through a gate that opens when the register loads a flit. Its only other
state is the wait counter for reservations.

slice_if
~~~~~~~~

Each ring side has a request queue of ``SLICE_QUEUE_DEPTH`` (8) flits, stored with their head
and last flags and the local port. The packet arbiter serves the two queues in turn whenever
both hold a packet, and once it starts a packet it stays with that queue until the packet's
last flit. A flit moves from the queue head to the output register (``sl{s}_req_valid``,
``sl{s}_req_flit``) when that register is empty or being accepted, and that move returns the
flit's credit. Packets arrive whole and on consecutive cycles, so the flits of a write wait
only for ``sl{s}_req_ready``. ``slice_if`` asserts that each request packet arrives whole, from
the group expected on that side and over the short route.

Reads are also kept alternating when the slice is shared. ``slice_if`` counts, for each side,
the reads it has sent to the slice and not yet had answered (a read counts from its move into
the output register to the acceptance of its beat 1). While both counts are 8 or more, a read
from the side that sent the last read waits if the other queue holds no packet, until
``ALTERNATION_WAIT`` (4) cycles have passed since the last read. A read from the other side
ends the wait at once, and so does the fourth cycle, so every side still gets at least one read
in four cycles, its half of the slice. A write is never held, and a side whose group owes the
slice fewer than 8 reads never makes the other side wait. For example, port 0 streaming reads
to slice 2 alone is never held, whatever the slice's latency, because group 1 owes slice 2
nothing. A write behind a held read in the same queue waits with it.

The rule has a cost when a slow slice is shared unevenly (design review DR19). A group that
sends a read only every 10 cycles still comes to owe 8 or more reads while its reads queue
behind the other group's backlog in the slice, so the busy group is held to about one read in
four cycles whenever the light group's queue is empty. With a slice latency of 100 cycles the
busy group then sends 0.311 reads per cycle, against 0.5 with the light group idle
(``test=design_review``, RTL of 31688c7). No target covers this case.

Response beats from ``sl{s}_rsp`` are registered in an input register and pushed into the
response queue of the ring side that leads to the group of the tag's port. Each queue holds
``RSP_QUEUE_DEPTH`` (4) beats and its head is the stop's candidate in that direction.
``sl{s}_rsp_ready`` is registered. It is held high in the cycle after a beat 0 is accepted, so
that beat 1 can follow at once, and otherwise it rises only while each side holds at most three
beats, counting the input register. ``slice_if`` asserts the consecutive-beat rule of the
interface.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Request
     - Response
   * - 0
     - Flit ejected into its queue
     - Beat accepted on ``sl{s}_rsp``
   * - 1
     - Flit moves to the output register, credit into the credit register
     - Input register, pushed into its side's queue
   * - 2
     - ``sl{s}_req_valid``, credit on the sideband
     - Candidate at the queue head, granted if the slot is free
   * - 3
     -
     - Beat in the slice stop's link register

port_rob
~~~~~~~~

Completed sectors, up to one from each ring side per cycle, go into a write staging of
``ROB_STAGING_DEPTH`` (4) sectors, each with its ROB index. The single SRAM port does one access
per cycle. The read-out owns every other edge. A staged sector takes the read-out's edge only
when the staging holds at least ``ROB_WRITE_FIRST`` (2) sectors, and otherwise uses the edges
that the read-out leaves. The read-out may also take an edge that no staged sector needs. A
written bit per entry and the head pointer tell when the head entry can be read.

The sector read last stays in the SRAM output. Two spare sector registers take it over when the
next read comes before both of its beats have left, and a read is started only when the spares
can take it. The beat register drives ``sh{p}_rd_valid`` and ``sh{p}_rd_data``, and
``rob_release`` pulses to ``port_ingress`` when beat 1 is accepted. ``port_rob`` asserts that
the staging never overflows, that no entry is written twice and that no sector arrives for an
entry that already holds one.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Sector valid, loaded into the staging
   * - 1
     - SRAM write
   * - 2
     - SRAM read of the head entry
   * - 3
     - SRAM output, beat 0 loaded into the beat register
   * - 4
     - Beat 0 on ``sh{p}_rd``
   * - 5
     - Beat 1 on ``sh{p}_rd``

reg_block
~~~~~~~~~

The front end runs on ``reg_clk``. A new access (``reg_req`` high while the front end is idle
and the returning acknowledge is low) loads a held copy of ``reg_write``, ``reg_addr`` and
``reg_wdata[15:0]`` and raises a request level. No register field is wider than 16 bits, so the
upper half of the write data is not held. The fabric side synchronizes the level, performs the
access once (a write, or a read into its read-data register) and raises an acknowledge level.
That level is synchronized back into ``reg_clk``, where it loads ``reg_rdata`` and raises
``reg_ack``. When the master drops ``reg_req`` both levels fall in turn, and the front end starts
a new access only after the returning acknowledge has fallen, so a stale acknowledge can never
answer a new request.

The configuration registers are in ``clk`` and reset with the fabric only, so the fabric reads
them without a crossing. The register map is in the interface document.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Wrapper
     - Contents
     - Use
   * - ``rob_sram``
     - One ``fakeram7_64x256``. Read data is valid in the cycle after a read and holds until
       the next read.
     - One per ``port_rob``
   * - ``clock_gate``
     - ``ICGx1_ASAP7_75t_L`` with ``SE`` tied to ``test_mode``
     - Every clock gate in the block
   * - ``sync_cell``
     - Two flops, synchronous reset to 0
     - The register port's request and acknowledge levels
   * - ``reset_sync``
     - Two flops with asynchronous reset, released on the second clock edge, bypassed in
       ``test_mode``
     - One per clock domain, and one for each shader and slice pin group
   * - ``reset_stage``
     - One plain flop that delays the synchronized fabric reset by a cycle, bypassed in
       ``test_mode``
     - One per unit instance and per pin group (41)

Sizes and margins
-----------------

Request queue depth
~~~~~~~~~~~~~~~~~~~

``REQ_QUEUE_DEPTH`` counts whole requests, and the acceptable range is 1 to 3. A lone port
writing at full rate shows what each depth buys.

At depth 1, the cycle after a request's last flit has ``sh{p}_req_ready`` low, because ready is
registered from the queue count. ``local_xbar`` takes the header in that cycle and ready rises
in the next, so a write takes 4 cycles for its 3 flits. The entry is freed when the header
leaves. If it were freed only after the last beat had left, the rate would halve to 3 flits in
6 cycles. Reads at depth 1 come one every 2 cycles, which is exactly the one beat per cycle
that a lone reading port needs, with no slack for a lost cycle.

At depth 2, one request fills while the one ahead of it is sent, so a flit is accepted in every
cycle. Because a port offers no header in the cycle after a take, reads still leave at one in 2
cycles at any depth. Depth 3 adds no rate, only a request of slack against credit and
arbitration stalls. The cell counts in the table come from the first synthesis (run 01).

.. list-table::
   :header-rows: 1

   * - ``REQ_QUEUE_DEPTH``
     - Lone-port write rate
     - Lone-port read requests
     - Queue flops, 8 ports
     - Synthesized cells, whole block
   * - 1
     - 3 flits in 4 cycles (0.75 per cycle)
     - 1 in 2 cycles
     - 3,480
     - 142,245
   * - 2
     - 1 flit per cycle
     - 1 in 2 cycles
     - 6,960
     - 151,314
   * - 3
     - 1 flit per cycle
     - 1 in 2 cycles
     - 10,440
     -

An entry is 3 x 144 flit bits plus a write bit and two slice bits, 435 flops, so each step of
depth costs 8 x 435 = 3,480 flops, about 1,270 um2 at scan flop size, and about 9,000 cells
after synthesis. We use 1. It gives the lone reading port exactly its one beat per cycle, and the
write rate of three quarters has no target, so the second entry would buy nothing that is
required.

Slice queue depth and the credit round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool for a (group, slice) pair is as large as the slice queue, so the queue depth also sets
how many flits a group can have in flight to one slice. We count the credit round trip on a
two-hop route with the slice accepting at once, from the cycle in which a packet starts.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the first flit or its credit is
   * - 0
     - Packet starts in ``local_xbar``, pool and port credits taken
   * - 1
     - Injection register
   * - 2
     - Port stop's link register
   * - 3
     - Middle stop's link register, ejected into the slice's request queue
   * - 4
     - Queue head moves to the output register, credit into the slice's credit register
   * - 5
     - Credit set on the slice stop's sideband
   * - 6
     - Credit in the slice stop's link register
   * - 7
     - Credit in the middle stop's link register, taken in by the pool and the port counter
   * - 8
     - Pool and room flags updated, the credit can be used again

The round trip is 8 cycles on two hops and 6 cycles on one. A flit that starts in cycle ``T``
can lend its credit to a packet starting in ``T + 8``. The credit register in ``slice_if`` costs
one cycle of it. It is there because the pop follows ``sl{s}_req_ready``, which arrives 470 ps
into the cycle, too late to reach the sideband as well (run 03).

For single-flit packets (reads), a group needs 8 credits to keep one flit per cycle flowing to a
two-hop slice, and 8 cover it exactly. A write takes its 3 credits at once, and the credits of
its beats come back 1 and 2 cycles after its header's. When a group streams writes to one
two-hop slice, a write can start only once 3 credits are back, so writes start at cycles 0, 3,
8, 11, 16 and so on, two writes in 8 cycles (0.75 flits per cycle). Full rate would need 10
credits. To a one-hop slice, 8 credits keep one flit per cycle.

A lone port is never held by its credits. With a request queue of one it starts a write at most
every 4 cycles, and when write ``k`` starts on two hops, write ``k-1`` holds 3 credits and write
``k-2`` holds 2, so 3 + 2 + 3 = 8 are enough even if every write goes to the same far slice.

Two more entries in every slice queue would cost 2 x 2 x 4 x 148 = 2,368 flops (about 860 um2)
for the one case of a group streaming writes to a single far slice. We keep 8, which also keeps the
queue pointers at 3 bits and equals the upper clamp of the credit limit. The slice queues hold
2 x 8 x 148 x 4 = 9,472 flops.

Response queue depth
~~~~~~~~~~~~~~~~~~~~

A response queue must take a whole sector once beat 0 has been accepted, because beat 1 follows
in the next cycle and the interface does not let the block refuse it. It must also keep a
backlog. Under the all-port load the slice serves its two request queues in turn, so its
sectors alternate between the ring sides, and each side receives two beats in two cycles and
then nothing for two cycles. It drains at one beat every two cycles on average, in the slots
that its upstream neighbour's through traffic leaves free. A side that is one sector behind
when the next sector comes holds 2 + 2 = 4 beats, and ``RSP_QUEUE_DEPTH`` is 4. The ready rule
(at most three beats on either side before a new sector) lets the slice keep streaming as long
as neither side is more than one sector behind, so ``sl{s}_rsp_ready`` drops only when a side
has fallen further back.

ROB write staging
~~~~~~~~~~~~~~~~~

The staging must absorb the worst burst of completed sectors that the ring can deliver. A ring
side carries at most one beat per cycle. To complete ``c`` sectors in a window of ``w`` cycles it
needs ``c`` beat 1s in the window and at least ``c - 2`` beat 0s, since only the two half-sector
registers of that side (near and far slice) can hold a beat 0 from before the window. So
``2c - 2 <= w``, and a side completes at most ``floor(w/2) + 1`` sectors in any ``w`` cycles. Both
sides can deliver to one port, so up to ``2 floor(w/2) + 2`` sectors arrive in ``w`` cycles. The
read-out owns every other SRAM edge, and a write takes the read-out's edge once the staging
holds ``ROB_WRITE_FIRST`` = 2 sectors.

The staging starts empty, so whenever it holds two or more sectors there is a last earlier cycle
``t0`` in which it held fewer, say ``s0``. In every cycle from ``t0 + 1`` to ``t0 + w - 1`` it
holds two or more and a write leaves, and in cycle ``t0`` a write leaves unless that edge
belongs to the read-out. After the arrivals of cycle ``t0 + w - 1`` the staging holds at most::

   s0 - write(t0) + (2 floor(w/2) + 2) - (w - 1)

For even ``w`` this is ``s0 - write(t0) + 3`` and for odd ``w`` it is ``s0 - write(t0) + 2``. The
largest value, 4, needs ``s0`` = 1 on a read-out edge with no write, followed by an even burst at
the full arrival bound. Here is such a case, where both sides complete a sector in cycles 4, 6
and 7 and the read-out owns the even edges:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Edge
     - Staged before
     - Write
     - Arrivals
     - Staged after
   * - 4
     - read-out
     - 0
     - no
     - 2
     - 2
   * - 5
     - free
     - 2
     - yes
     - 0
     - 1
   * - 6
     - read-out
     - 1
     - no
     - 2
     - 3
   * - 7
     - free
     - 3
     - yes
     - 2
     - 4

Each side's arrivals (4, 6, 7) meet the bound, with 3 in the 4 cycles from 4 to 7 and 2 in the
2 cycles from 6 to 7. A staging of three sectors with write-first at two overflows in cycle 7,
and a staging of four peaks at exactly four, so ``ROB_STAGING_DEPTH`` is 4. Write-first at three
would need five. An exhaustive search over all arrival patterns that meet the bound gives the
same peaks, and the ROB pipeline model checks the staging of four (see `Protocol checks`_).

ROB entries and the read round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry is held from the cycle its read leaves ``port_ingress`` until the cycle after its beat
1 leaves the port. Without contention that is 5 cycles to ``sl{s}_req`` on two hops, the
slice's own latency ``L`` from request transfer to beat 0 transfer, 11 cycles of read latency
(see `Latency`_) and one cycle to free the entry, 17 + ``L`` cycles in all. A lone port reading
at one beat per cycle starts a read every 2 cycles, so 64 entries would keep it at full rate
while (17 + ``L``) / 2 <= 64, that is ``L`` <= 111 cycles. The hop count sets the real bound. A
port of group 0 reading consecutive sectors (hash select 0) goes one hop and then two in turn,
and at ``L`` = 111 it gets 7,938 beats in 8,000 cycles, since its round trip is one entry short
about once in 129 cycles. A lone port therefore keeps one beat per cycle up to ``L`` = 110
cycles (103 ns), whichever group it is in.

Beyond that the lone port gets about 128 / (17 + ``L``) beats per cycle. Under the all-port
load each port starts a read every 4 cycles and the round trip is two cycles longer than
17 + ``L``, so 64 entries keep the block at 64 B per cycle up to ``L`` = 237 cycles (222 ns).
At 238 cycles it delivers 63.03 to 63.99 B per cycle, depending on the phase at which the ports
start.

The read-out needs two spare sectors behind the SRAM output. The read-out uses every other
edge to keep one beat per cycle flowing, and a write-first can take one of those edges. With
spares, the read-out takes free edges early whenever the head entry is written, and a read edge
that is lost later costs no output beat.

Latency
~~~~~~~

The request latency is counted from the cycle in which the last flit of a request is accepted
on ``sh{p}_req`` to the first cycle in which its header is valid on ``sl{s}_req``, without
contention. On a two-hop route:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Last flit accepted into the ``port_ingress`` queue
   * - 1
     - Request taken by ``local_xbar``
   * - 2
     - Injection register, granted by the port stop
   * - 3
     - Port stop's link register (first hop)
   * - 4
     - Middle stop's link register (second hop), ejected into the slice queue
   * - 5
     - Queue head moves to the output register
   * - 6
     - Header valid on ``sl{s}_req``

The request latency is 6 cycles on two hops and 5 on one, against a target of 9.

The read latency is counted from the cycle in which beat 0 of a sector is accepted on
``sl{s}_rsp`` to the cycle in which its beat 1 is accepted on ``sh{p}_rd``, for the port's
oldest read. On a two-hop route:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Beat 0
     - Beat 1
   * - 0
     - Accepted on ``sl{s}_rsp``
     -
   * - 1
     - Input register, pushed into the response queue
     - Accepted on ``sl{s}_rsp``
   * - 2
     - Queue head, granted
     - Input register, pushed
   * - 3
     - Slice stop's link register (first hop)
     - Queue head, granted
   * - 4
     - Middle stop's link register (second hop), ejected into the half-sector register
     - Slice stop's link register
   * - 5
     -
     - Middle stop's link register, ejected, sector register loads
   * - 6
     - Sector valid at ``port_rob``, staged
     -
   * - 7
     - SRAM write
     -
   * - 8
     - SRAM read
     -
   * - 9
     - SRAM output, beat register loads
     -
   * - 10
     - Beat 0 accepted on ``sh{p}_rd``
     -
   * - 11
     -
     - Beat 1 accepted on ``sh{p}_rd``

The read latency is 11 cycles on two hops and 10 on one, against a target of 13. A beat that
waits at its slice stop for a free slot, a write-first that delays the SRAM read, or a
reservation adds cycles only under contention.

Throughput
~~~~~~~~~~

A lone port receives one beat per cycle. Each sector costs the SRAM one write and one read, two
edges for two beats, so the single port is fully used. The read-out keeps every other edge, and
writes take the rest, which is why a write goes first only when the staging is one sector short
of full. A lone port reading consecutive sectors spreads its reads over the four slices and both
ring sides, and each entry link carries at most one beat per cycle, so the ring is not the limit.

With all eight ports reading, each slice delivers one beat (16 B) per cycle, 64 B per cycle in
all, and each port receives half a beat per cycle. Every slice sends half of its beats to each
group. The link from S0 into P0 carries S0's and S1's beats for group 0, 0.5 + 0.5 = 1 beat per
cycle, and the same holds for the links from S2 into P0, from S1 into P1 and from S3 into P1.
All four entry links of the port stops run at 100%, so any slot lost there is lost for good.

At S0 the anticlockwise link is shared with S1's beats for P0, which pass through S0 with
priority, so S0 can inject only in the half of the slots that S1 leaves. Its response queue for
that side must have a beat ready whenever such a slot comes by. The alternating service in
``slice_if`` is there for this. When the slice serves the two request queues in turn and answers
in order, its sectors alternate between the two ring sides, and each side's response queue is
fed two beats every four cycles, the rate of its free slots. Without the alternation a run of
sectors for one side would fill that side's queue, stop ``sl{s}_rsp_ready``, and leave slots on
the other side's link empty. Reservations bound how long a slice stop can be shut out, to its
``RESERVE`` wait plus the few cycles a reservation takes to arrive.

Note that the backlog of this load sits in the slice, not in ``slice_if``. Each port keeps its
64 ROB entries in use, so about a hundred reads wait in each slice while the request queues in
``slice_if`` are mostly empty. Taking turns between two queues then alternates almost nothing,
and the slice answers in whatever order the two groups' reads happened to arrive. Without the
wait described under `slice_if`_, about a third of the empty entry slots in run 14 came from
both slices of a pair answering the same group at once, and most of the rest from a slice whose
ready was low because its other side's queue was full. With the wait, both groups owe every
slice far more than 8 reads under this load, and the reads alternate exactly. Run 14 measured
the all-port read rate at both phases of the ROB read edge against the traffic.

.. list-table::
   :header-rows: 1

   * - ``RESERVE``
     - Without the wait (B per cycle)
     - With the wait (B per cycle)
   * - 4444
     - 58.4 to 58.9
     - 64, no empty entry slot
   * - FFFF
     - 50.6 to 58.2
     - 64, no empty entry slot

This figure has no margin. The testbench measures it over the steady-state window given in the
interface document, against the targets stated there.

Link lengths
~~~~~~~~~~~~

Each link is one register-to-register path, from a stop's link register across the wire to the
next stop's 2:1 select and link register. On the first-cut outline (290 by 182 um, see
`Floorplan`_), the port stops sit at the north end of their cluster's channel (x = 72.5 and
217.5 um, y = 126 um) and each slice stop in the middle of its slice's quarter of the north band
(x = 36, 109, 181 and 254 um, y = 154 um). The Manhattan lengths are:

.. list-table::
   :header-rows: 1

   * - Link
     - Length (um)
   * - P0 to S0
     - 64
   * - S0 to S1
     - 73
   * - S1 to P1
     - 137
   * - P1 to S3
     - 64
   * - S3 to S2
     - 73
   * - S2 to P0
     - 137

The two long links, S1 to P1 and S2 to P0, cross the gap between the SRAM clusters. Both
directions of a link run side by side. The lengths scale with the outline.

Area and outline estimate
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze from the synthesized netlist by ``flow/floorplan.py``.
Synthesis maps flops to ``DFFHQNx1`` (0.29 um2), and they are swapped for ``SDFHx1``
(0.36 um2) only after floorplan, so the area is taken with every flop at its scan flop's size.
With ``C`` um2 of cells and 12,450 um2 of SRAM (8 x 33.25 x 46.8 um) at 46% utilization and
1.6:1::

   height = sqrt((C + 12,450) / (0.46 x 1.6)),  width = 1.6 x height

The first estimate, 26,000 flops at 0.36 um2 and about 12,000 um2 of cells in all, gives
(12,000 + 12,450) / 0.46 = 53,150 um2, about 290 by 182 um. This is an estimate, to be replaced
by the synthesized figures.

Counting the registers in the RTL gives more flops than that estimate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops each
     - Copies
     - Flops
   * - ``port_ingress``
     - 483
     - 8
     - 3,864
   * - ``port_rob``
     - 1,777
     - 8
     - 14,216
   * - ``local_xbar``
     - 1,394
     - 2
     - 2,788
   * - ``ring_stop``
     - 344 to 352
     - 6
     - 2,096
   * - ``slice_if``
     - 3,882
     - 4
     - 15,528
   * - ``reg_block``, reset synchronizers and reset stages
     -
     -
     - 287
   * - Total
     -
     -
     - 38,779

At 0.36 um2 these flops alone take 14,090 um2, so the outline is well above the first
estimate. The synthesized netlist of run 04 (commit 6b75e3c) has 149,718 cells, of which
15,484 are buffers and ties, and 38,374 flops. With every flop at its scan flop's size, its cells,
taps and SRAMs take about 36,000 um2, which at 46% needs a core of 77,900 um2, so
``flow/floorplan.py`` gives a die of 356.0 by 222.5 um (core 353.8 by 220.3 um). The floorplan
check measures 46.22% utilization on the scan-swapped design, and 47.46% after placement and
setup repair, with 164,982 instances including 8,820 taps. The band heights in `Floorplan`_
follow from this outline.

Planned size
~~~~~~~~~~~~

The first plan of about 50,000 instances assumed 26,000 flops. At the queue depths derived
above the units need about 38,400 flops, and synthesis gives close to four cells a flop, so the
planned size is corrected to about 150,000 synthesized cells. The size check of the sign-off
allows half as much again, which leaves room for the clock tree, the hold buffers and the
repair of the layout. Synthesis of 6ffa902 (run 14, ``make unit-cells``) gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Flops
     - Area (um2)
   * - ``port_ingress``
     - 8
     - 14,571
     - 3,800
     - 2,076.6
   * - ``port_rob``
     - 8
     - 65,826
     - 14,216
     - 20,944.3
   * - ``local_xbar``
     - 2
     - 11,924
     - 2,778
     - 1,576.0
   * - ``ring_stop``
     - 6
     - 10,728
     - 2,020
     - 1,235.9
   * - ``slice_if``
     - 4
     - 46,849
     - 15,320
     - 7,106.7
   * - ``reg_block``
     - 1
     - 1,237
     - 212
     - 153.8
   * - Reset synchronizers and stages, top-level gates
     - 55
     - 248
     - 69
     - 37.9
   * - Total
     -
     - 151,383
     - 38,415
     - 33,131.2

The ROB staging and the slice interfaces' side queues hold three quarters of the flops. The
area column counts the SRAMs with their ROBs.

RTL freeze
~~~~~~~~~~

The RTL is frozen, and the outline with it. The frozen RTL differs from run 04's only in
``port_rob``, where the spare sector is named before its beat is selected so that Icarus can
elaborate it. Its synthesized netlist has 149,320 cells and 38,374 flops. With 23,410 um2 of
cells at scan-flop size and 12,449 um2 of SRAM at 46.00% and 1.6:1, ``flow/floorplan.py`` gives
the same die as run 04:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 355.968
     - 222.480
     - 79,196
   * - Core
     - 353.808
     - 220.320
     - 77,951

A later RTL change needs a reason from a report, a review finding or a failing test, and is
listed with that reason in the run records. The outline stays as above through every such
change, and ``flow/floorplan.py`` keeps it.

Five changes came after the first freeze (1818264), and the RTL of f0f24c3 is the frozen RTL
from then on:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 6ffa902
     - A ``reset_stage`` per unit and pin group (`Resets`_)
     - Run 12 read -37.1 ps at ``SS_aged`` on 155 endpoints from the fabric synchronizer
       across the die into slice 1's clock-gate enables
   * - 08f6cb5
     - Read alternation in ``slice_if``
     - The bench's all-port read read 58.39 B per cycle against 64, and its loss budget
       (run 14) put the empty entry-link slots on the slice answering one group in a row
   * - 31688c7
     - The alternation wait ends on the fourth cycle
     - Design review DR18
   * - 9ec233c
     - ``fabric_rdata`` without reset, ``STATUS`` counts a flit in a slice's output
       register, and the slice response checks hold only while the slice pins' reset gate
       is high
     - Failing bench cases: a read acknowledged just after a fabric reset returned 0,
       ``STATUS`` read idle while a write's last beat waited at a slice port, and a legal
       reset between a sector's two beats fired a check
   * - f0f24c3
     - The register port's request synchronizer and acknowledge stay out of the fabric reset
       (`Clock domain crossing`_)
     - A read acknowledged across a short fabric reset was performed again after it, and the
       second load of ``fabric_rdata`` fell 1 to 13 ps from the ``reg_clk`` edge that took the
       word (bench case ``test=reset``, reg_clk phase sweep)

Run 15 rebuilt the RTL of 31688c7 from committed files, and its floorplan keeps the die above at
46.20% starting utilization.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Source
   * - ``clk``
     - 0.9375 ns
     - 10 ns
     - West edge
   * - ``reg_clk``
     - 5.0 ns
     - 10 ns
     - West edge, asynchronous to ``clk``

Setup is checked at ``SS_aged`` with 28 ps of uncertainty and 5% on-chip variation, hold at
``SS_aged`` and ``FF`` with 10 ps. The aging derate alone costs a full-period path 5% of
937.5 ps, about 47 ps. Every output is driven from a flop, through at most the reset gating,
and every input reaches a flop through a few gates, to fit the port budgets (380 ps of
external delay at the shader ports, 470 ps at the slices and 2.0 ns at the register port).

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a ``reset_sync``
in their own domain. The two flops of each ``reset_sync`` are the only flops in the block with
an asynchronous reset. Every other flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. Control state is reset and wide data registers are not. The register
port's request synchronizer and acknowledge in ``clk`` are the exception, since they must keep
an access that is still crossing through a fabric reset (`Clock domain crossing`_).

The synchronized fabric reset does not go to the units directly. Each unit instance
(``reg_block``, every ``port_ingress``, ``port_rob`` and ``ring_stop``, every ``local_xbar`` and
``slice_if``) and each shader and slice pin group takes it through a ``reset_stage`` of its own,
one plain flop that is placed among the flops it resets. The synchronizer's output therefore
crosses the die only to 41 flops, in a cycle of its own, and each unit's reset tree stays
inside the unit. In run 12 the single synchronizer output drove the slice request queues'
clock-gate enables across the die in the same cycle and read -37.1 ps at ``SS_aged``. With the
stages, run 18 meets setup and hold at every corner in both modes, at worst +7.3 ps and +4.7 ps
(``signoff`` slack).
Every stage has the same depth, so all units leave reset on the same edge and the phase of the
ROB's read edge is unchanged. The stage adds one cycle at both ends. The units take the reset
on the second edge after ``rst_n`` falls, and leave it one edge after the synchronizer
releases, on the third edge after ``rst_n`` rises. ``test_mode`` bypasses each stage as it
does the synchronizers.

A pin group's gate is the AND of its own ``reset_sync`` (asserted with ``rst_n``) and its own
``reset_stage`` (released with the units). Its outputs therefore drop at once and rise no
earlier than the units leave reset, even when the two synchronizers resolve the release on
different edges.

While the fabric is in reset no shader or slice port accepts a transfer, and the register port
does not acknowledge. The handshake outputs of the shader and slice ports are gated by the
synchronized reset, which asserts at once, so they drop with ``rst_n`` itself rather than at
the next clock edge. A fabric reset discards all traffic and returns the configuration to its
reset values. A register-port reset alone returns only the front end to idle and drops
``reg_ack``, leaving the configuration and the traffic untouched. The pin-level behaviour,
including the cycles after release and the outcome for an access in progress, is in the Reset
section of the interface document.

Clock gating
~~~~~~~~~~~~

Registers of about 16 or more flops that share an enable are clocked through ``clock_gate``.
The RTL has 216 gates, mostly one per queue entry. Every gate of a register with a reset opens
while its domain is in reset (its enable is ORed with the inverted synchronized reset), so a
gated register always takes its synchronous reset. The gate of the fabric's read data stays
shut in reset, because that register has no reset. ``test_mode`` opens every gate through the cell's ``SE`` pin.

One gate is deliberately not opened by reset. The front end's held copy of the register access
has no reset, and its gate stays closed during a register-port reset, because the fabric side
may still be reading it.

Scan
~~~~

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` holds both at 1 and
shifts both clocks at 100 MHz. ``test_mode`` also bypasses both ``reset_sync`` units, so the
reset pins control every reset during test.

Flops are mapped to plain cells in synthesis and swapped for mux-D scan flops (``SDFHx*``) by
script after floorplan, so that placement already sees the scan flops' area. There are 16 chains,
stitched by placement after global placement. Chains 0 to 14 take the ``clk`` flops in bands
from south to north and chain 15 takes the ``reg_clk`` flops, so no chain mixes clock domains.
The first stage of each synchronizer stays a plain flop outside the chains, so no chain passes
through or ends on it, and the ``reset_sync`` flops keep their asynchronous reset cells.
``SDFH`` has only an inverted output, so every stage of a chain inverts. A ``clk`` chain holds
about 2,600 flops, 26 us per load at 100 MHz. The chains' ports are ``scan_in[15:0]`` and
``scan_out[15:0]``, declared in the RTL with ``scan_out`` tied low until stitching.

Clock domain crossing
---------------------

The only crossing is the register port. The request level goes from a ``reg_clk`` flop through
a ``sync_cell`` into ``clk``, and the acknowledge level from a ``clk`` flop through a
``sync_cell`` into ``reg_clk``. The held access (write bit, address, write data) and the fabric's
read data cross without synchronizers, because the handshake keeps them still while the other
side samples them. The held access is loaded in the same ``reg_clk`` edge that raises the
request level, and the fabric uses it at the earliest two ``clk`` edges later, after the level has
passed both synchronizer stages. The read data is loaded in the same ``clk`` edge that raises
the acknowledge level and is sampled at least two ``reg_clk`` edges later.

The read data register ``fabric_rdata`` has no reset and loads only on an access, on the edge
that raises the acknowledge. The request synchronizer and the acknowledge flop are kept out of
the fabric reset, no access starts while the fabric is in reset, and a raised acknowledge stays
high until the synchronized request falls. The fabric therefore never performs an answered
request again, and ``fabric_rdata`` stays still from the edge that raises the acknowledge until
the request level falls, across a fabric reset as well. Without this, a reset that cleared the
acknowledge while it was still crossing made the fabric perform the held request a second time
after the reset, and the second load of ``fabric_rdata`` could land within a few picoseconds of
the ``reg_clk`` edge that took the word. The two flops come out of power-up unknown and read 0
three ``clk`` edges after the request level does, which ``reg_rst_n`` clears before ``rst_n`` is
first released (integration notes, section "Resets").

Every path between the two clocks is bounded by ``set_max_delay -ignore_clock_latency`` of one
fabric period (937.5 ps) with ``set_false_path -hold``, which keeps each held value settled a
full fabric cycle before it can be used. The clocks are never declared as clock groups, so any
unintended crossing path still shows up in timing. The reset pins are bounded the same way (one
fabric period for ``rst_n``, one register period for ``reg_rst_n``), since each is released
through its own synchronizer.

Floorplan
---------

Outline and bands
~~~~~~~~~~~~~~~~~

The die is a 1.6:1 rectangle at 46% utilization, SRAMs included, sized as in `Area and outline
estimate`_. The data flow runs from south to north. Shader ports enter at the south edge, the
ROBs and crossbars sit in the middle, and the slices leave at the north edge.

.. list-table::
   :header-rows: 1

   * - Band (y from south, first cut)
     - Band (y from south, run 04)
     - Contents
   * - 0 to 32 um
     - 0 to 47.1 um
     - Eight ``port_ingress`` units and the ROB output registers, each under its own pins
   * - 32 to 126 um
     - 47.1 to 140.7 um
     - Two SRAM clusters with the ``port_rob`` datapaths in their channels
   * - North end of each channel
     - North end of each channel
     - ``local_xbar`` and its port stop
   * - 126 to 182 um
     - 140.7 to 222.5 um
     - Four ``slice_if`` units and their stops, each under its own pins

The SRAM band is two SRAM heights and a gap, 2 x 46.8 + 0.288 = 93.888 um. The height beside
it is shared between the south and north bands in the ratio 32 to 56. In run 04 the SRAM
columns stand at x = 35.7, 108.9, 213.7 and 286.9 um, so each cluster's channel is exactly 40 um
wide.

SRAM clusters
~~~~~~~~~~~~~

Each cluster is a 2x2 block of SRAMs, one cluster centred in each half of the die, ports 0 to 3
in the west cluster and 4 to 7 in the east. The left column is mirrored, so that all pins face a
40 um centre channel that holds the four ``port_rob`` datapaths. A cluster is
2 x 33.25 + 40 = 106.5 um wide. The SRAMs of a column stand 0.288 um (six M4 tracks) apart,
inside their halos, so no row lies between them and no row shorter than 14 um lies beside them.
Abutted, the upper SRAM's lowest M4 pin sits 48 nm from the lower one's obstruction, and M4
needs 72 nm beside wide metal (run 08's four router markers).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Order
   * - South
     - ``sh{p}_*``, 276 per port, 2,208 in all
     - M5
     - Port 0 at the west end, each port in its own eighth of the edge
   * - North
     - ``sl{s}_*``, 292 per slice, 1,168 in all
     - M5
     - Slice 0 at the west end, each slice in its own quarter of the edge
   * - West
     - Register port, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - M4, clocks on M6
     - Scan and test low, clocks and resets in the middle, register port above

Pins of one interface stay together and in bit order. At the M5 pitch of 48 nm, one port's pins
need 13 um of the 36 um that each port has on the south edge.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

Every third M7 track is kept free over the whole block for the routes of the top level. The
floorplan script blocks them with routing obstructions built from the M7 track grid, and the
abstract leaves them open. A third of the vertical capacity on M7 is gone, which the ring links
and the clock trunk must share with what remains.

Layers and power grid
---------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch
     - Use
   * - M1, M2
     - vertical, horizontal
     - 36 nm
     - Cell connections, signals, followpin supply rails
   * - M3
     - vertical
     - 36 nm
     - Signals
   * - M4
     - horizontal
     - 48 nm
     - Signals, SRAM supply pins, west-edge pins
   * - M5
     - vertical
     - 48 nm
     - Signals, south and north pins, power straps 0.12 um wide
   * - M6
     - horizontal
     - 64 nm
     - Signals, clock trunk with double spacing at the default width
   * - M7
     - vertical
     - 64 nm
     - Signals on two tracks in three, clock trunk with the default rule
   * - M8
     - horizontal
     - 80 nm
     - Power straps
   * - M9
     - vertical
     - 80 nm
     - Power straps, supply pins of the block

Signals route on M1 to M7 only. The grid has M1 and M2 rails along the cell rows, straps on M5
that take the rails up, and straps on M8 and M9, fed at the block's M9 pins. The M5 straps are
0.12 um wide, a VDD and VSS pair every 10.75 um, and they alone have via stacks down to the rails,
so that stacks through M3 and M4 stand under about 2% of the block's width. The M8 straps, a pair
every 40 rows, meet the M5 straps by stacks whose single M7 cut lies on the track after a
reserved one, and the M9 straps meet M8 alone. The SRAMs' M4 supply pins join the M5 straps that
cross them.

Static IR drop is held to 3% of the supply on each rail. Signoff adds 3 mW per SRAM, 24 mW in
all, on top of what the SRAM's Liberty view gives, which has no leakage and a fixed energy per
access. The power of run 18 is 121.2 mW on ``test=workload`` (``signoff`` power).

Clock tree
----------

The clock enters on the west edge on M6. Above the leaf buffers the clock nets route on M6 and
M7 only, and the ring links take the remaining upper tracks. On M6 the trunk is drawn at the
default width of 32 nm with double spacing (the ``clock_trunk`` rule). Double width was planned
as well, but the kit's deck forbids an M6 width that is an even multiple of the minimum
(M6.W.3), and the technology LEF's width table allows only 32, 160 and 288 nm. A 64 nm trunk
left rule violations in run 08, and a 160 nm one would take five tracks a wire, so double
spacing at the default width is the clock rule of this block. On M7 the trunk keeps the default
rule, because with every third track reserved each free track lies one pitch from a reserved one
and has no room for a wider wire.

Every clock net, including the gate outputs and the SRAM clock pins, is held to 60 ps of slew at
``SS_aged``. That allows about eight flops directly on an ``ICGx1``, and every gate in the block
drives more. Before the tree is built, each gate is therefore copied once for every group of at
most 16 nearby flops within 30 um of half-perimeter, as an ``ICGx4`` placed at the group's
centre. The copies share the gate's enable and test pins and are the leaf drivers. The nets
above the leaf level therefore belong to the main tree alone, and no gate has a subtree beside
the SRAM columns. About 95% of the flops are gated,
and the 216 gates of the RTL become about 3,100 copies.

The registers behind a copy arrive one gate delay after the free-running registers on the same
leaf net. After the tree is built, every branch is compared with a common target near the latest
register group, and a branch that is early gets a chain of buffers at its input, placed as high
in the tree as it can go without making another register late. The SRAM clock pins join the
flops' tree and are balanced with it, with no separate macro tree. In run 18's final database
the ``clk`` registers see 437.4 to 527.7 ps of latency at ``SS_aged`` (mean 494.8 ps), and the
worst clock slew is 56.6 ps (``implementation_report.py`` in ``make signoff``).

After balancing, every clock net is read against 50 ps rather than 60 ps, which leaves 10 ps for
the routed wire. A slow net's driver is upsized a step at a time up to ``BUFx16f``, and if it
still slews too much, its loads more than 40 um away are split into groups of four behind
repeaters half way. The repair after the tree then works to margins that cover the gap between
placement estimates and the routed, extracted layout of run 09.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin of the repair after the tree
     - Seen on the routed layout of run 09
   * - Slew
     - 20% under the 120 ps limit
     - Routed pins reached about 220 ps
   * - Setup
     - 10 ps
     - 29 ps lost on the reset path
   * - Hold
     - 10 ps (15 ps up to run 14)
     - 14 ps lost on SRAM write data at ``FF``

With the 10 ps hold margin the tree stage of run 18 left 16,345 hold buffers (run 15: 17,833 in
196,075 instances), against 38,130 hold buffers in 215,863 instances at 15 ps in run 14.

Repair after routing
--------------------

What the routed wire adds is repaired on the routed database, in a stage of its own between
detailed routing and the final stage (``flow/eco.tcl``, ``make eco``). It starts from the routed
database each time. The routed wires are extracted with OpenRCX and the platform's rules, in an
openroad process of its own, because an extraction in the session that then routes made the
detailed router stop with DRT-0206 on the platform's gcd. One extraction serves both corners of
the flow. When setup, hold and slew are met on it, the routed database passes on unchanged.

Otherwise a clock gate whose flop clock pins slew over 55 ps is stepped up one drive at a time
(``ICGx4`` to ``ICGx5``, ``ICGx6p67DC`` and then ``ICGx8DC``), and so is a clock buffer whose
loads slew over 55 ps (``BUFx8`` to ``BUFx12f`` and then ``BUFx16f``). Slew is then repaired to
5% under the limit with the test enables free, setup to 10 ps and hold to 5 ps of margin. Only
new and changed cells are legalized, each new cell with one free site on either side so that it
abuts no cell whose wires stay, and the cells around them stay where they are. Only the nets on
new, resized or moved cells lose their wires and are routed again, globally and in detail, and
every other wire is kept. The result is extracted again and read.

Repair judges a net it has just made by wire load models, so when misses remain, the stage runs a
second round in a new session, in which those nets carry extracted wire. That round changes only
what misses: clock cells are stepped at the limit (60 ps), repair has no margin, and a clock cell
first takes a faster threshold flavour of the same footprint (R to L to SL), which keeps every
wire, so that a round without other changes writes the database without routing.

Libraries and grade
-------------------

The grade is applied to the installed kit at build time and only tightens it.
``scripts/grade_libs.py`` copies the kit's SS Liberty files (LVT, SLVT and RVT), scales their
delay and transition tables by 1.05 and lowers the transition limits to 120 ps on data pins and
60 ps on clock pins. These copies are the ``SS_aged`` corner, so it is never faster or looser
than the kit. The SDC sets the same two limits, since signoff checks clock slew against 60 ps
only at the typical corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Checks
   * - ``SS_aged``
     - Graded SS, 0.63 V, 100 C
     - Setup, hold, slew, capacitance, fanout
   * - ``TT``
     - Kit typical
     - Clock slew against 60 ps
   * - ``FF``
     - Kit fast
     - Hold

The SRAM has a typical view only, so its timing is an estimate and carries a 10% derate
against 5% for the cells. LVT is the main flavour. SLVT is held to 25% of instances, and RVT is
allowed for leakage recovery.

Protocol checks
---------------

Ordering and flow control are a main job of this block, so they are model-checked with rumur
in two small Murphi models in ``model/murphi/``. The models run with ``make model``, outside CI.

The message model (``messages.m``) covers two ports of group 0 at P0, slices 0 and 1 (one and
two hops clockwise), two ROB entries per port and slice queues of four flits. It has request
packets of one and three flits, response beats, port credits, pools, reservations and
credit-limit changes at any time, and a message that a state does not expect is an error. It
checks read order, that a read from a port is served after that port's earlier write, ownership
of ROB entries, conservation of port credits and pools under register changes, that no slice
queue overflows, and freedom from deadlock and from starvation of a waiting write. Two ports of
one group are the smallest size at which requests collide, since they share the round robin, the
injection register and the pools. The model leaves out group 1 except one response source at S0,
the request queue beyond its head, stages that only add latency and address bits beyond the
slice. The read alternation of ``slice_if`` is not modelled either. It delays a read at most
four cycles, changes no order within a side and touches no credit, so neither model's
properties depend on it, and neither model has been run again since it was added.

The ROB pipeline model (``rob_pipeline.m``) follows one port's issue and ROB pipeline cycle by
cycle, with eight ROB entries instead of 64. Sectors complete on the two ring sides in any order
within the arrival bound of `ROB write staging`_, and pass through a staging of four with
write-first at two, the single-port SRAM, the two spare sectors and the beat register. It checks
that the staging never overflows, that reads leave in order, that no entry is written twice, and
that the pipeline always drains. Data bits, SRAM contents and the slice side are left out.

Both models pass, each run on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States explored
     - Time (s)
   * - Message model
     - 2,426,304
     - 167
   * - ROB pipeline model
     - 3,438,728
     - 208

A fuller message model (4.86 million states) passed in 320 s, over the five-minute limit, so it
was cut down to the size above. The cut also leaves out writes to slice 0, writes by port 1,
back-pressure at slice 0, reservation weights other than 0 and limit writes other than port 1's
for slice 1. Rumur's liveness check was too slow at this size, so freedom from deadlock is
checked as progress. In every reachable state with work outstanding, one cycle with ready slices
and no new traffic must move some work forward.

Building the models made us decide the points below, which the RTL follows.

* A write whose port credits are available and whose pool is short holds that pool until it
  leaves, even if a register write later takes its port credits away. Other ports may still send
  to other slices, and each other port takes at most one packet from the held pool.
* A reservation that reaches a port stop during a write is kept, one bit per direction, and
  honoured in the first cycle between packets by starting no packet. Several reservations before
  then give one empty slot.
* Port and pool credits for all flits of a packet are taken when its header enters the injection
  register, and one credit returns for each flit popped at the slice.
* The ROB's read edge alternates every cycle counted from reset. The read-out takes a write edge
  only when the staging is empty. A read is issued only while the buffered sectors and the read
  in flight number fewer than two, which is the least that sustains one beat per cycle without a
  bypass.

Each counterexample that the models found while they were built is a case of the testbench.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Bench case
   * - A staging of three overflows when both ring sides complete sectors at t, t+2 and t+3
     - ``test=lone_read``, where slices on both sides start sectors for one port in the same
       cycle, with the staging assertion in ``port_rob``
   * - Without pools, limits moved between ports overflow a slice queue held by back-pressure
     - ``test=registers``, DR6 case
   * - Without the keep-your-turn rule, a waiting write starves behind reads of another port
     - ``test=registers``, DR7 case, and ``test=design_review``
   * - A reservation honoured inside a write splits it at the slice
     - ``test=design_review``, DR2 case with ``RESERVE`` at 0
   * - A credit limit below three stops a write forever
     - ``test=registers``, DR7 case

The model's bound that a response beat waits at most four cycles at a slice stop with
``RESERVE`` at 0 is not visible at the pins, so the bench does not check it.
