Run 14: all-port read bandwidth
===============================

The bench's ``test=workload`` measured 58.39 B per cycle (least port 0.456 beats) on the RTL of
ffd75ba against the goal of 64 B and 0.5. The per-unit reset stages of 6ffa902 moved that to
58.90 B per cycle at ``RESERVE`` 4444 and to 50.59 B (least 0.394) in the second pass at FFFF,
which fails the bench's 90% floor. The workload is deterministic (hash select 0, consecutive
sectors, slices at a fixed latency of 8), and all four links into the port stops must run full,
so every empty slot on them is a loss that the design makes.

Loss budget
-----------

``scripts/link_budget.sh`` builds the top-level testbench with Verilator inside a monitor
(``tb/link_budget.sv``) that reads the design hierarchically and runs ``test=workload``. In each
of the bench's two windows of 8,000 cycles it looks at the four entry links (S2 to P0, S0 to P0,
S1 to P1 and S3 to P1) and gives each empty slot one cause. An empty slot was decided in the
cycle before by the near slice stop, whose response queue for that side must have been empty,
and two cycles before by the far slice stop, whose beat would have passed through. The causes
are tried in this order:

#. The far slice had a beat for the link and did not get its slot, because of a reservation or
   because a request for the near slice passed through its stop.
#. The near slice accepted no beat for the link's group on ``sl{s}_rsp`` two cycles earlier,
   because its ready was low (held by its other side), split by whether its waiting sector was
   for the other group or for this link's, or because it had no sector to send.
#. The same for the far slice, one cycle further back.
#. Both slices were sending beats for the other group.

The monitor checks that the near queue was empty at every empty slot, counts the beats that
reached the port stops but not yet the pins, and fails when a slot is left without a cause or
a source is missing (seen with ``--rtl`` naming an empty folder). Baseline figures:

.. list-table::
   :header-rows: 1

   * - Empty entry slots
     - 6ffa902, 4444
     - 6ffa902, FFFF
     - ffd75ba, 4444
     - ffd75ba, FFFF
   * - Far beat held for a reservation
     - 0
     - 0
     - 1
     - 0
   * - Far beat behind a passing request
     - 540
     - 420
     - 474
     - 576
   * - Near slice held, next sector for the other group
     - 6
     - 112
     - 21
     - 13
   * - Near slice held, next sector for this link
     - 26
     - 121
     - 50
     - 54
   * - Near slice had no sector to send
     - 0
     - 9
     - 0
     - 0
   * - Far slice held, next sector for the other group
     - 121
     - 2,219
     - 346
     - 309
   * - Far slice held, next sector for this link
     - 621
     - 1,440
     - 645
     - 681
   * - Far slice had no sector to send
     - 0
     - 0
     - 0
     - 0
   * - Both slices sending the other group
     - 962
     - 2,170
     - 1,143
     - 1,174
   * - Empty entry slots
     - 2,276
     - 6,491
     - 2,680
     - 2,807
   * - Beats past the port stops, not yet at the pins
     - 272
     - 215
     - 123
     - 99
   * - Shortfall at the pins (32,000 beats less those delivered)
     - 2,548
     - 6,706
     - 2,803
     - 2,906
   * - Bench figure (B per cycle, least port)
     - 58.904, 0.460
     - 50.588, 0.394
     - 58.394, 0.456
     - 58.188, 0.454

The ffd75ba columns come from the same monitor on that commit's RTL. The beats past the port
stops are sectors that arrived out of order and wait in the ROBs for an older one, a change of
ROB occupancy over the window rather than a loss. From the report of 6ffa902 at 4444::

    BUDGET window 1: 29452 beats at the shader ports (58.904 B per cycle), shortfall 2548 beats, 2276 empty entry slots
    BUDGET both slices sending the other group              258       221       218       265       962
    BUDGET read headers to the slice                       3682      3683      3683      3680
    BUDGET of which the other queue was empty              3289      3262      3222      3258
    BUDGET of which same group as the last                  927      1023      1025       897
    BUDGET reads waiting in the slice model, mean         105.2      86.5     107.6     118.3
    BUDGET cycles with a read pool empty: group 0 0, group 1 0

The request side never held the slices short. No read pool ran empty, a slice without a sector
to send caused 9 empty slots in one window and none in the others, and every port spent more
than half of each window with a complete request waiting behind 64 ROB entries in use. So the
backlog of this load sits in the slice model (31 to 120 reads waiting at a slice on average),
not in ``slice_if``, whose request queues are nearly always empty. The turn-taking of
``slice_if`` serves two queues only when both hold a packet, which was the case for only 8 to
13% of read headers. The slice therefore answered in
arrival order, and 23 to 42% of its sectors went to the same group as the one before. The
largest cause, both slices of a pair sending the other group at once, is this order directly.
The held-slice causes follow from it. A run of sectors for one group fills that side's queue of
four beats, ``sl{s}_rsp_ready`` drops while either side lacks room, and the other side's link
runs empty, even when the waiting sector is for that side (the rows "next sector for this
link"). Reservations cost nothing measurable.

The phase effect is the same mechanism. The group order at a slice follows the arrival times of
the two groups' reads, and those follow the ports' ROB releases about 240 cycles earlier, so the
pattern feeds back on itself and settles into a different steady state for a different start.
The ROB read edge alternates from reset in all eight ports, independently of traffic, and the
one-edge delay of 6ffa902 moved it by a cycle against the bench's traffic. At FFFF on 6ffa902
about 41% of sectors repeated the previous group against 29 to 30% on ffd75ba, and the empty
slots rose from 2,807 to 6,491. We did not isolate the ROB edge from the other alternating
states (ring slot timing, the crossbars' round robin) by experiment.

Attempts
--------

All three attempts change only ``slice_if``, so that a slice with a backlog takes reads from the
two groups in turn and, answering in order, sends its sectors to the two sides in turn. A read
from the side that sent the last read waits while the other request queue is empty, under the
conditions below. A write is never held. Every attempt gave no empty entry slot in either
window, so its loss budget is zero in every row.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Wait condition
     - Longest wait
     - ``slice_if`` unit synthesis
   * - 1
     - e7e50b1
     - Slice owes at least 8 reads, and the other side owes at least 1
     - 8 cycles of waiting
     - +221 cells, +26 flops
   * - 2
     - 330b169
     - Slice owes at least 8 reads (one count)
     - until 6 cycles after the last read
     - +107 cells, +14 flops
   * - 3
     - 08e918e
     - Each side owes at least 8 reads
     - until 4 cycles after the last read
     - +168 cells, +22 flops

The unit figures come from a Yosys run of ``slice_if`` alone against 6ffa902's (LVT libraries,
ABC mapping), 9,197 cells and 3,848 flops before. Bench figures, each from ``signoff run
signoff/faaborg_xbar.toml --only lock,design,bench -j 3``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6ffa902
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - All-port read, RESERVE 4444 (B per cycle, least port)
     - 58.904, 0.460
     - 63.998, 0.500
     - 63.998, 0.500
     - 63.998, 0.500
   * - All-port read, RESERVE FFFF
     - 50.588, 0.394
     - 63.998, 0.500
     - 63.998, 0.500
     - 64.000, 0.500
   * - Lone port (beats per cycle)
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - Request and read latency (cycles)
     - 6, 11
     - 6, 11
     - 6, 11
     - 6, 11
   * - Bench runs passed
     - 11 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12

The one beat short of 64 B is a sector whose beat 1 was still in the port at the end of the
window (the monitor shows no empty slot). On ffd75ba's reset phase, with ``slice_if`` and the
package of attempts 2 and 3 copied into that commit's RTL, the monitor measured 64.000 B per
cycle and least 0.500 at both settings. Attempt 1 was not measured on that phase.

Attempt 2 was a cheaper form of attempt 1, but a single count of reads owed cannot tell a
backlog from a long slice latency. A probe wrapper around the bench (not committed) ran port 0
alone, reading slice 2 only at a slice latency of 40 cycles. It received 1.000 beats per cycle
on 6ffa902 and 0.363 with attempt 2, because every read repeated its side and waited six cycles.
Attempt 3 waits only while both groups owe the slice 8 reads, so one group alone is never held,
and the probe read 1.000. Its wait ends 4 cycles after the last read, so each side keeps at least
its half of the slice. The same probe with port 4 also reading slice 2, after a random gap of 1
to ``G`` cycles before each read, gave:

.. list-table::
   :header-rows: 1

   * - Slice 2 (beats per cycle)
     - G = 8
     - G = 16
   * - 6ffa902
     - 1.000
     - 1.000
   * - Attempt 3, wait ending 6 cycles after the last read
     - 0.931
     - 0.992
   * - Attempt 3 as committed (4 cycles)
     - 0.975
     - 1.000

With ``G`` at 0, 4 or 30 both forms delivered 1.000 (0.124 to 0.500 of it to port 4).

Attempt 3 is the best. Whole-block synthesis (``make synth NUM_CORES=3``, counted by
``scripts/unit_cells.py``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - ``slice_if``, four copies
   * - 6ffa902
     - 151,383
     - 38,415
     - 46,849 cells, 15,320 flops
   * - Attempt 3 (08e918e)
     - 151,577
     - 38,503
     - 47,043 cells, 15,408 flops

Note that 6ffa902 itself is already 1,383 cells over the ceiling of 150,000 in this synthesis
(the frozen RTL had 149,320 in run 04's flow), and attempt 3 adds 194. The assertion added after 08e918e (a
sector returned for a side that owes no read) has no cells.

What was not run
----------------

The Murphi models were not changed or run again. Coverage, mutants, gate-level simulation,
equivalence and timing were not run on any attempt, so the new path from the request-queue
heads through the wait to the output register's load has not been timed. The bench has no case
of one slice shared unevenly by the two groups, so the losses of the probe table are not
checked by any committed test.
