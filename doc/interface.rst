Faaborg-XBAR interface
======================

Faaborg-XBAR joins eight shader-cluster ports to four memory-channel slices. A shader sends
read and write requests of one 32-byte sector each. The block picks a slice from the address,
carries the request across a bidirectional ring, and returns read data to the shader in the
order the reads were issued.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Fabric clock, 1066.7 MHz (937.5 ps). Every shader and slice port is timed to its
       rising edge.
   * - ``reg_clk``
     - in
     - Register port clock, any rate up to 200 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Fabric reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asserted asynchronously, released through a
       synchronizer.
   * - ``test_mode``
     - in
     - Held low in functional use. High opens every clock gate and bypasses the reset
       synchronizers.
   * - ``scan_en``
     - in
     - Held low in functional use. High shifts the scan chains.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains, stitched after placement. In the RTL ``scan_out`` is low.

Shader ports
------------

Each shader port ``p`` (0 to 7) has a request channel and a read-data channel. Both use a
valid/ready handshake, in which a transfer happens on a rising edge of ``clk`` where valid and
ready are both high. The sender holds valid and the payload stable until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``sh{p}_req_valid``
     - in
     - 1
     - Request flit valid
   * - ``sh{p}_req_ready``
     - out
     - 1
     - Request flit accepted
   * - ``sh{p}_req_flit``
     - in
     - 144
     - Header flit or write beat
   * - ``sh{p}_rd_valid``
     - out
     - 1
     - Read beat valid
   * - ``sh{p}_rd_ready``
     - in
     - 1
     - Read beat accepted
   * - ``sh{p}_rd_data``
     - out
     - 128
     - Read beat

A read is one header flit. It returns one sector as two beats on ``sh{p}_rd``, beat 0
(bytes 0 to 15 of the sector) first. A write is a header flit followed by two write beats
(beat 0 then beat 1) and returns nothing. A shader may pause (drop valid) between the flits
of a write for any number of cycles. No flit of another request may come between them.

A header flit has these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [39:0]
     - address
     - Byte address. Bits [4:0] are ignored, so the request covers the aligned sector.
   * - [40]
     - write
     - 1 for a write, 0 for a read
   * - [49:41]
     - (filled in)
     - Ignored on input. The block replaces them with the source port and ROB tag.
   * - [143:50]
     - user
     - Carried to the slice unchanged

A write beat carries 16 data bytes with their byte enables. Beat 0 covers bytes 0 to 15 of the
sector, and beat 1 covers bytes 16 to 31.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [127:0]
     - data
     - Byte ``i`` in bits ``[8i+7:8i]``
   * - [143:128]
     - byte enables
     - Bit ``128+i`` enables byte ``i``

Read data comes back in the order the read headers were accepted at the port, whatever slice
served them. ``sh{p}_rd_ready`` may be held low for any time. A port has 64 reorder buffer
entries, and a read takes one from the cycle its header leaves the port's request queue until
its beat 1 is transferred on ``sh{p}_rd``. Behind the 64 reads the request queue still accepts
one more request (read or write), which waits there until an entry is free. At most 65 reads of
one port are therefore accepted and not yet fully returned, and a write behind a waiting read
waits too.

Slice selection
---------------

The slice of a request is chosen once, when its header is accepted, from the hash select in
force at that edge (register ``HASH``).

.. list-table::
   :header-rows: 1

   * - Hash select
     - Slice
   * - 0
     - ``addr[6:5]``
   * - 1
     - ``addr[13:12]``
   * - 2
     - XOR of the 2-bit groups ``addr[6:5]``, ``addr[8:7]``, ..., ``addr[38:37]``
   * - 3
     - ``addr[6:5] ^ addr[14:13]``

Slice ports
-----------

Each slice ``s`` (0 to 3) has a request channel out of the block and a response channel into
it, both valid/ready as above.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``sl{s}_req_valid``
     - out
     - 1
     - Request flit valid
   * - ``sl{s}_req_ready``
     - in
     - 1
     - Request flit accepted
   * - ``sl{s}_req_flit``
     - out
     - 144
     - Header flit or write beat
   * - ``sl{s}_rsp_valid``
     - in
     - 1
     - Read beat valid
   * - ``sl{s}_rsp_ready``
     - out
     - 1
     - Read beat accepted
   * - ``sl{s}_rsp_flit``
     - in
     - 144
     - Read beat with its tag

The request channel carries the shader's flits unchanged, except that a header has the source
port in bits [43:41] and, for a read, the ROB tag in bits [49:44] (0 for a write). The flits of
one request come in order with no flit of another request between them. Valid may drop
between them. ``sl{s}_req_ready`` may be held low for any time.

A response flit carries 128 data bits in [127:0] and a tag in [143:128].

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [130:128]
     - Port, copied from the request header bits [43:41]
   * - [136:131]
     - ROB tag, copied from the request header bits [49:44]
   * - [137]
     - Beat (0 for bytes 0 to 15, 1 for bytes 16 to 31)
   * - [143:138]
     - Ignored

A slice must keep the following rules, which the block asserts in simulation:

* It returns exactly one sector (two beats) for each read header it accepted, and nothing for
  a write.
* A sector's two beats are transferred on consecutive cycles, beat 0 first. To make this
  possible the block keeps ``sl{s}_rsp_ready`` high in the cycle after it accepts a beat 0,
  and the slice must present beat 1 in that cycle, unless ``rst_n`` falls before that edge.
  A slice reset with the block then drops beat 1.
* Sectors may be returned in any order, for any mix of ports.
* The slice handles requests to one address in the order it accepts them, so a read accepted
  after a write to the same sector returns the written bytes.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase handshake. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block performs the
access in the fabric clock domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid
while ``reg_ack`` is high. The master then drops ``reg_req`` and the block drops ``reg_ack``.
The master raises ``reg_req`` again only after ``reg_ack`` is low. An access takes a few cycles
of each clock, about 30 ns with ``reg_clk`` at 200 MHz.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Access request
   * - ``reg_ack``
     - out
     - 1
     - Access done
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - Register index
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - Read data

Registers
~~~~~~~~~

Addresses are register indices. An unmapped address reads as 0 and ignores writes.
Configuration registers are reset by ``rst_n`` only.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x46415842
     - Block identifier
   * - 0x01
     - ``HASH``
     - RW
     - 0x0
     - [1:0] hash select. Other bits read 0.
   * - 0x02
     - ``RESERVE``
     - RW
     - 0x4444
     - [4s+3:4s] reservation wait of slice stop ``s`` in cycles. Other bits read 0.
   * - 0x03
     - ``STATUS``
     - RO
     -
     - [7:0] port ``p`` busy, [8] idle (no port busy), as at one ``clk`` edge between the
       rise of ``reg_req`` and the rise of ``reg_ack``, at most one cycle late
   * - 0x08 + ``p``
     - ``CREDIT_LIMIT{p}``
     - RW
     - 0x8888
     - [4s+3:4s] flit credit limit of port ``p`` for slice ``s``. Other bits read 0.

A port is busy while it holds a request that has not left for the ring, while any of its flits
has not yet left the block at a slice port, or while any of its reads has not returned both
beats to the shader.

``RESERVE`` sets how long a response may wait at a slice stop behind passing traffic before
the stop asks its upstream neighbour to leave it an empty slot. A value of 0 asks at once.

``CREDIT_LIMIT{p}`` limits the flits of port ``p`` that may be in flight to slice ``s`` at
once. A flit is in flight from when it leaves the port's queue until it moves into the block's
output register for the slice, so one more flit, the one held in that register, may also be
waiting for ``sl{s}_req_ready``. The value written is read back unchanged, but the block uses
it clamped to the range 3 to 8, so a write (three flits) can always be sent. Independently of
these registers, each group of four ports (ports 0 to 3, ports 4 to 7) has at most 8 flits in
flight to any one slice, again with one more in the output register.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - One port, one address, a write then a read
     - The read returns the written bytes (both go to the same slice in order), as long as
       the hash select did not change between the two headers.
   * - One port, one address, a read then a write
     - The read returns the bytes from before the write.
   * - Two ports, one address
     - The order is free. A read returns the bytes from either before or after the other
       port's write.
   * - Two ports, one slice
     - The ports of a group are served round robin for each ring direction, and the turn
       passes on once the port holding it has sent. While that port waits for the group's
       flit credits for its slice, the turn stays and only requests for the other slice of
       the direction may go. A waiting request therefore leaves after at most one request of
       each of the other three ports of its group, apart from those that go while the port
       holding the turn waits for credits, which come back as the slices take flits. The
       order between ports is free.
   * - Reads of both port groups for one slice
     - The order between the groups is free. While each group has 8 or more reads sent to the
       slice and not yet answered, the block sends the two groups' reads to the slice in turn
       where it can. A read then waits for one of the other group at most until 4 cycles after
       the previous read was sent, so that a slice answering in order returns its sectors to
       the two groups in turn.
   * - Register write in mid-traffic
     - Takes effect before ``reg_ack`` rises. The register is written on the fabric edge that
       raises the acknowledge, which then crosses to ``reg_clk``, and the ports read the
       register directly. A credit limit applies to flits that leave after that edge, and a
       slice queue never overflows whatever the limits are or when they change. A lowered limit stalls the port until its flits
       in flight drop below the new limit.
   * - Hash select changed with requests in flight
     - Requests whose header was accepted before the change use the old hash, later ones the
       new. Requests from one port to one address that straddle the change may reach
       different slices, so their order is free. Software that needs order waits for
       ``STATUS`` idle before changing the hash.
   * - Two reads from one port to different slices
     - Data is returned in issue order, whatever order the slices answer in.

Reset
-----

While ``rst_n`` is low, and for the first three rising edges of ``clk`` after it rises,
``sh{p}_req_ready``, ``sh{p}_rd_valid``, ``sl{s}_req_valid`` and ``sl{s}_rsp_ready`` are low,
so no shader or slice transfer happens, and the register port does not acknowledge a new
access. The ready outputs rise no later than five cycles after ``rst_n`` rises. A reset of
any length is taken, because the synchronized reset stays low for two edges after ``rst_n``
rises. A request presented in the first cycle after ``rst_n`` rises is held by the shader and
accepted when ready rises.

A fabric reset (``rst_n`` alone) in mid-traffic discards every request, flit and response in
the block, and returns the configuration registers to their reset values. Reads outstanding
at the reset never return data. A write packet that was partly transferred on ``sl{s}_req``
stays partial, so the slices must be reset together with the block, and a slice must not
present a response to a request accepted before the reset. A shader whose write packet was
partly accepted on ``sh{p}_req`` drops the rest of that packet and, after the reset, starts
again with a header. A register access whose handshake spans a fabric reset is performed
exactly once. If the fabric had performed it before the reset, it is not performed again: the
write is undone by the reset, and the read returns the value from before the reset. Otherwise
it is performed after the reset ends: the write lands on the reset value, and the read returns
the value from after the reset. In both cases the read data is still when the ``reg_clk`` edge
that raises ``reg_ack`` takes it. An access whose ``reg_ack`` rises before ``rst_n`` falls, or
within three ``reg_clk`` cycles after it, may have been performed before the reset, because
its acknowledge may already be in the ``reg_clk`` synchronizer when the reset falls. A later
``reg_ack`` means that the access was performed after the reset.

A register port reset (``reg_rst_n`` alone) returns the register front end to idle and drops
``reg_ack`` at the next rising edge of ``reg_clk``. The configuration registers and all traffic
are untouched. An access in progress may or may not have been performed. The master restarts it
after the reset, and a ``reg_req`` held high through the reset is taken as a new access after
it. A request raised
in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is performed normally.

Performance
-----------

The figures below assume no contention, ``sh{p}_rd_ready`` and ``sl{s}_req_ready`` high, and
slices that answer at one beat per cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Target
   * - Request latency
     - Cycles from the cycle in which the last flit of a request is transferred on
       ``sh{p}_req`` to the first cycle in which its header is valid on ``sl{s}_req``
     - at most 9
   * - Read latency
     - Cycles from the cycle in which beat 0 of a sector is transferred on ``sl{s}_rsp`` to
       the cycle in which its beat 1 is transferred on ``sh{p}_rd``, for the oldest read of
       the port
     - at most 13
   * - Lone port reading
     - Beats per cycle delivered to one port that keeps reading consecutive sectors while the
       others are idle
     - 1.0
   * - All ports reading
     - Bytes per cycle delivered in total, and the least beats per cycle of any port, while
       all eight ports keep reading consecutive sectors of their own regions (hash select 0,
       so each port's reads visit slices 0 to 3 in turn)
     - 64 B and 0.5 beat

The throughput figures are measured over a steady-state window of 8,000 cycles that starts
1,000 cycles after the first request.
