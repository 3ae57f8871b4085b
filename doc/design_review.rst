Faaborg-XBAR design review
==========================

The specification was reviewed before design work started, with only the requirements and the
specification itself to work from. Each finding below was shown with a concrete failing case,
and the design was changed as stated. DR13 was found later, while the ROB staging depth was
derived in the specification. DR14 to DR17 came from a second reading of the specification.
Those four held for the specification as written, and the design already answered each of them.
DR18 to DR22 review a later change to the architecture, the read alternation in ``slice_if``,
and are discussed after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A lone port reads at one beat per cycle, so its SRAM has no spare edge. Both ring sides
       complete a sector for it in the same cycle and both writes go first, so the next read
       slips by two edges and two output cycles carry no beat. They are never made up.
     - serious
     - The read-out keeps every other SRAM edge, and a staged write takes it only when the
       staging holds two sectors.
     - ``test=lone_read`` (FIGURE ``lone_port_beats_per_cycle``), with slices on both ring
       sides starting sectors for one port in the same cycle
   * - DR2
     - P0 leaves an empty slot inside a write for S0's reservation. S0 puts a read beat into
       it and S1 takes the beat as write beat 1, so port 1's sector is corrupted and port 5's
       read never completes.
     - serious
     - Every slot carries its kind and head and last flags. Port stops honour reservations
       only between packets, and ``slice_if`` asserts that request packets arrive whole.
     - ``test=design_review``, reservation case (``RESERVE`` = 0 during writes), with every
       written byte checked on read-back
   * - DR3
     - A slice alternates the beats of two sectors (port 0 ROB 5, port 2 ROB 9). P0's single
       half-sector register for that side and slice holds ROB 5 beat 0 when ROB 9 beat 0
       arrives, and the ring cannot refuse it.
     - serious
     - A new interface rule makes the slice transfer a sector's two beats on consecutive
       cycles, beat 0 first. ``slice_if`` keeps ``sl{s}_rsp_ready`` high for beat 1,
       asserts the rule and keeps order per ring side.
     - ``test=design_review``, back-to-back sector case, and the ``slice_if`` assertion
   * - DR4
     - The all-port target of 64 B per cycle needs the four links into P0 and P1 full in every
       cycle. With random destinations a slice stop's response queue gains and loses at the
       same rate, so it hits empty and full, and about 1/(2(D+1)) of the entry link is lost at
       queue depth D (5.6% at 8).
     - serious
     - ``slice_if`` serves its two request queues alternately, so an in-order slice feeds both
       ring sides evenly. The queue depths are derived in the specification. The target stands
       and the measured figure is reported.
     - ``test=workload`` (FIGUREs ``all_port_read_bytes_per_cycle`` and
       ``all_port_min_beats_per_cycle``)
   * - DR5
     - Shader 0 sends a write header and beat 0, then holds valid low for 500 cycles. Beat 1 is
       missing at the slice, the head of the slice queue waits, and the other ports stop
       behind their credits for that slice.
     - serious
     - Request-queue entries are whole requests, and a request enters the crossbar only when
       it is complete.
     - ``test=design_review``, paused-write case
   * - DR6
     - With ``sl1_req_ready`` low and the slice queue full, credit limits are moved from port 0
       to port 1 with their sum unchanged. Port 1 sends three more flits toward the full queue
       on a ring that cannot stall.
     - serious
     - A credit pool per port group and slice, reset to ``SLICE_QUEUE_DEPTH`` and not
       writable. Every flit takes a pool credit as well as a port credit.
     - ``test=registers``, DR6 case, and the Murphi message model
   * - DR7
     - A write needs three credits before its header leaves. A limit of 0, 1 or 2 leaves a
       write at the head of the queue forever, with the port's reads behind it.
     - serious
     - Limits are clamped in hardware to 3 up to ``SLICE_QUEUE_DEPTH``, and a waiting write
       keeps its round-robin turn until the pool holds its three credits.
     - ``test=registers``, DR7 case (limits 0, 2 and over-depth), and ``test=design_review``,
       stalled-slice case
   * - DR8
     - An assembly register behind an idle-input clock gate holds beat 0 when ``rst_n`` is
       asserted. No beat arrives during reset, the gate never opens, and the stale half is
       paired with the first new beat after reset.
     - serious
     - Every ``clock_gate`` opens while its domain is in reset.
     - ``test=reset`` (reset in mid-traffic, then reads from the same slice) and the four-state
       reset simulation (``scripts/reset_xcheck.sh``)
   * - DR9
     - With every third M7 track reserved, each free track lies one pitch from a reserved one,
       leaving 16 nm where a double-width clock wire needs 72 nm.
     - serious
     - The double-width, double-spacing rule applies on M6 only. On M7 the trunk keeps the
       default rule. Run 08 found that the double width cannot be drawn on M6 either, because
       the deck's M6.W.3 forbids an even multiple of the minimum width and the LEF's width
       table allows 32, 160 and 288 nm. The trunk keeps double spacing at the default width,
       and the width is an open item.
     - Run 08's detailed route (Rect Only markers on the 64 nm trunk wires) and the
       clock-wire-by-layer report
   * - DR10
     - Synthesis maps flops to ``DFFHQNx1`` (0.29 um2) and the swap to ``SDFHx1`` (0.36 um2)
       adds about 1,900 um2, so a die sized at 46% from the netlist lands near 50%.
     - serious
     - The outline is computed with every flop at its scan flop's area.
     - The CI floorplan check of utilization on the placed, scan-swapped design
   * - DR11
     - A write needs three credits per port and slice, and a lone port writing at full rate
       to one slice has many flits in flight. Slice queues sized for that dominate the flop
       count, while a request-queue depth counted in flits moves little.
     - serious
     - ``SLICE_QUEUE_DEPTH`` is a separate parameter derived in the specification.
       Request-queue entries are whole requests, so ``REQ_QUEUE_DEPTH`` stays the sizing
       lever. The size estimate is corrected from the first synthesis.
     - The per-unit cell count of the first synthesis (run 01) and ``test=lone_write``
   * - DR12
     - The grade lowered every SS limit to 120 ps, and signoff checks 60 ps on clock pins at
       the typical corner only. An ``ICGx1`` driving ten flops slews about 80 ps at SS and
       51 ps at TT, and passes both.
     - serious
     - The grade sets 60 ps on clock pins in the ``SS_aged`` libraries, the SDC sets 60 ps on
       clock paths, and the tree is built to it.
     - Signoff's electrical check at ``SS_aged`` and the clock-slew figure at ``SS_aged`` from
       ``scripts/implementation_report.py``
   * - DR13
     - A staging of three sectors with write-first at two. Both ring sides complete a sector
       for one port in cycles 4, 6 and 7, with the read-out on the even edges. The staging
       holds 2, 1, 3 and then needs a fourth place in cycle 7.
     - serious
     - A staging of four sectors, which peaks at exactly four under the ring's arrival bound.
     - The ROB pipeline Murphi model, the ``port_rob`` staging assertion and ``test=lone_read``,
       held-answers case
   * - DR14
     - Two slices on one ring side interleave their beats at a port stop (S1 beat 0, S0 beat
       0, S1 beat 1, S0 beat 1), and the other side does the same, so four sectors complete in
       two cycles. If the read-out may take the SRAM edge while the staging holds N-2 sectors,
       the staging holds N and then needs N+1 places.
     - serious
     - Writes go first once the staging holds two sectors, and the staging holds four. Each
       side carries at most two partial sectors, because only two slices reach a port stop from
       one side and a slice sends a sector's beats back to back, so after two completions a
       side needs a new beat 0 first. The staging then peaks at four.
     - ``test=design_review``, staging case (16 release timings, with other ports' headers
       splitting the far slice's beats), and the ``port_rob`` staging assertion
   * - DR15
     - Ports 0 to 3 stream three-flit writes to slice 1 and fill every clockwise slot from P0.
       S0 reserves a slot that carries the second flit of a write. With six link registers
       the slot returns to P0 at the same point of the next write on every lap, so S0's reads
       never leave.
     - serious
     - A port stop keeps a reservation that arrives inside a packet and starts no packet at
       the next packet boundary, so the slot after the packet reaches the waiting stop empty.
     - ``test=design_review``, streamed-write case: four rounds of 2,000 cycles of writes to
       the slice two hops away, with reads of the passed slice held to 200 cycles
   * - DR16
     - Slice 2 has taken a read from port 0 with ROB index 0 when ``rst_n`` is pulsed alone.
       A new read of port 0 gets index 0 again and receives the old read's data. A write
       interrupted at a slice or at a shader joins the next packet's flits.
     - serious
     - The interface requires the slices to be reset with the block and to drop requests
       taken before the reset, and a shader to drop a partly sent write and start again with
       a header.
     - ``test=reset``, in-flight case: reads held at slices and in a ROB, writes cut at a
       slice and at a shader, then reads that reuse every ROB index
   * - DR17
     - A reservation that travels round the ring makes every stop on the way leave the slot
       empty, and one such slot every 64 cycles on a link into P0 costs 0.25 B per cycle of
       the 64 B target.
     - moderate
     - The reservation goes one hop upstream on the other direction's link, and only that
       neighbour leaves a slot. Routes are at most two hops, so no other stop's traffic
       passes the waiting stop.
     - ``test=workload``, measured with ``RESERVE`` at its reset value and at 15 (58.39 and
       58.19 B per cycle)
   * - DR18
     - Slice 2 answers after 100 cycles and holds 8 answers for sh4, while ports 0 to 3
       stream reads to it. Both groups owe 8 or more, so group 0's reads are held, and they
       reach ``sl2_req`` exactly every 5 cycles (0.200 reads per cycle). The specification
       allows a wait until 4 cycles after the previous read, one read in four cycles for each
       side. ``since_read`` restarts at 0 in the cycle of the move, so the wait ends in the
       fifth cycle.
     - moderate
     - ``since_read`` restarts at 1, so the wait ends on the fourth cycle as specified and a
       held side gets 0.250 reads per cycle. The workload's goal figure (``RESERVE`` at its
       reset value) is unchanged, and its second pass at FFFF reads 63.808 B per cycle
       instead of 64.000.
     - ``test=design_review``, alternation shares case (failed before the fix)
   * - DR19
     - The same slice, with sh4 sending one read in 10 cycles that the slice answers. Group
       1's reads wait behind group 0's backlog in the slice, so group 1 owes 8 or more while
       its queue in ``slice_if`` is nearly always empty. Group 0 is held and gets 0.216 reads
       per cycle against 0.500 with group 1 idle, and the slice does 0.316 of its 0.5 sectors
       per cycle. The hold alternates nothing here. With DR18's change it is 0.311.
     - moderate
     - None applied. This follows the rule as specified, which sets no target for it. A
       variant that also needs a read from the other side in the last 8 cycles, built outside
       the repository, frees group 0 while group 1's answers are only held (0.500), but not
       here (0.311). The specification now states the cost for a lightly loaded group at a
       slow slice.
     - ``test=design_review``, alternation shares case, light phase (figure only)
   * - DR20
     - Group 1 owes slice 2 exactly 7 reads (answers held) while group 0 streams reads to it.
       If the threshold were lower, group 0 would be held to one read in five cycles.
     - none
     - None needed. Group 0 gets the slice's 0.500 reads per cycle.
     - ``test=design_review``, alternation shares case, 7 owed (fails with a threshold of 4)
   * - DR21
     - Both groups owe slice 2 twelve reads when ``rst_n`` is pulsed alone. If the counts kept
       those reads, both would stay at 8 or more for good, and a lone port reading slice 2
       would be held to 0.4 beats per cycle.
     - none
     - None needed. The counts reset with the fabric, and sh0 then reads slice 2 alone at
       1.000 beats per cycle.
     - ``test=design_review``, alternation reset case (fails with the counts left out of the
       reset)
   * - DR22
     - Every port fills its reorder buffer at slice 2 with the answers held, so each side owes
       256 reads, which needs the ninth bit of ``owed``. The answers are then released under
       random ready on both slice channels with writes mixed in, and ``sl2_req_ready`` is
       later held low for 300 cycles at 60 to 100 cycles of slice latency.
     - none
     - None needed. No count wraps, every read returns its data and the traffic drains.
     - ``test=design_review``, alternation depth case (an 8-bit count fails the ``slice_if``
       assertion on the first answer)

The DR15 case cannot form on this design as it is built. A port group's pool lets writes to
a slice two hops away use at most 0.75 of the link (0.665 measured), so the waiting stop
always finds free slots, and a port stop that forgot a reservation arriving inside a packet
would still pass the test. A port stop that ignores reservations altogether fails it.

The four-state reset simulation of DR8 now runs (``scripts/reset_xcheck.sh``) and sees no
unknown control output. The clock-slew figure of DR12 was measured on run 05's tree before
routing, at 121.3 ps against 60 ps, so DR12's fix is not met yet. The routed run of DR9 and the
whole signoff run do not exist yet. The other cases are in the testbench, in the Murphi models,
in the first synthesis and in the CI floorplan check.

DR18 to DR22 were found from the requirements, the specification, the interface document and
the change to ``slice_if`` and the package, with the rest of the RTL read for context. The run
record of the change and its loss budget testbench were not read. We also worked the following
cases through and found that they follow the specification. A lone group is never held,
because the other side owes nothing. In this run of the testbench the lone port still reads
1.000 beats per cycle, with request and read latencies of 6 and 11 cycles. A hold needs an empty
queue on the other side and ends after a fixed count of cycles, so it cannot deadlock. No side
is held for longer than four cycles after DR18's fix (five before it). The hold delays only the
move into the output register, and the pools, the credit return, the ring slots and the
reservations are unchanged apart from that delay. No pin changed, and the order between groups
was already free. Note that a write is never held at the head of its queue, but a write behind
a held read waits with it. The order within a side is kept, and the readback in DR22 checks
it. The variants named under
"Covered by" were built outside the repository to show that each passing check fails on bad
RTL, and were not kept. The Murphi models were not run again.
