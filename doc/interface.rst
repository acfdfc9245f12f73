Cheonan-PRF interface
=====================

Cheonan-PRF holds the registers of the 32 warps of one shader sub-partition.
Each warp names 64 architectural registers (r0 to r63), and all warps share
1,024 physical registers of 16 lanes by 32 bits. A physical register is taken
when a warp first writes an architectural register and is given back after the
last read that the compiler marks with a release flag. The block renames one
instruction a cycle, returns its source operands on four read-return ports (one
a bank), and takes results on two writeback ports.

This document describes what can be seen at the ports and in the configuration
registers. It is the reference for the testbench and the reference model.

Conventions
-----------

Everything is synchronous to the rising edge of ``clk``. Every interface is
valid/ready: a transfer happens at an edge at which both are high. A valid,
once raised, must stay high with its payload unchanged until the transfer.
Readies may fall and rise freely. The block's readies are registered and do
not wait for the valid.

A physical register ``p[9:0]`` lies in bank ``p[9:8]`` at row ``p[7:0]``.
Lane ``L`` of a 512-bit data word is ``data[32*L+31:32*L]``.

In the text below, "the edge of a transfer" is the clock edge at which the
transfer happens, and cycle counts are counted between such edges.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``iss_valid``, ``iss_ready``
     - in, out
     - 1, 1
     - issue handshake
   * - ``iss_cfg``
     - in
     - 1
     - the packet is a configuration packet
   * - ``iss_warp``
     - in
     - 5
     - warp (configuration: the index)
   * - ``iss_slot``
     - in
     - 6
     - operand collector slot, returned in the response and the read-return tags
   * - ``iss_srcN_reg``, ``iss_srcN_valid``, ``iss_srcN_release`` (N = 0, 1, 2)
     - in
     - 6, 1, 1
     - source operand N, its valid flag and its release flag (configuration:
       address and write data)
   * - ``iss_dst_reg``, ``iss_dst_valid``
     - in
     - 6, 1
     - destination and its valid flag (configuration: write when set)
   * - ``iss_rsp_valid``, ``iss_rsp_ready``
     - out, in
     - 1, 1
     - response handshake
   * - ``iss_rsp_slot``
     - out
     - 6
     - slot of the packet answered
   * - ``iss_rsp_status``
     - out
     - 2
     - 0 done, 1 retry, 2 error
   * - ``iss_rsp_preg``
     - out
     - 10
     - physical register of the destination (0 when there is none)
   * - ``iss_rsp_data``
     - out
     - 16
     - configuration read data (0 otherwise)
   * - ``rrB_valid``, ``rrB_ready`` (B = 0 to 3)
     - out, in
     - 1, 1
     - read-return handshake of bank B
   * - ``rrB_data``
     - out
     - 512
     - the register's 16 lanes
   * - ``rrB_tag``
     - out
     - 8
     - ``{slot, operand index}``, the operand index in bits 1:0
   * - ``rrB_err``
     - out
     - 1
     - at least one lane had an uncorrectable error
   * - ``wbN_valid``, ``wbN_ready`` (N = 0, 1)
     - in, out
     - 1, 1
     - writeback handshake
   * - ``wbN_preg``
     - in
     - 10
     - physical register written
   * - ``wbN_data``
     - in
     - 512
     - data of all 16 lanes
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 56, 56
     - scan chains

Instructions
------------

An instruction is a packet with ``iss_cfg`` low. It names a warp, up to three
sources and at most one destination. Sources and the destination are
architectural register numbers of that warp.

Each warp has a map of 64 entries, one for each architectural register. An
entry is either unmapped or holds a physical register. After reset every
entry is unmapped.

Sources
~~~~~~~

Every valid source is looked up in the warp's map, with the effects of every
earlier instruction of the warp already applied. A mapped source produces one
read return on the port of its register's bank, with the tag
``{iss_slot, N}`` and the register's data.

A source that is unmapped returns zero data, with ``rrB_err`` low, on some
read-return port, in order with that port's other returns. It releases
nothing, whether or not its release flag is set, and changes no count. The
port is not specified (the present design uses the bank of the entry's last
mapping, and bank 0 for an entry never mapped).

Releases
~~~~~~~~

A mapped source with its release flag set releases its register: the map entry
becomes unmapped at once, so that the next instruction of the warp sees it
unmapped, and the warp's mapped count falls by one. The physical register
becomes free only once its bank has performed this read.

- When several sources name the same architectural register, the register is
  released if any of them carries the flag, exactly once. The release travels
  with the read of the highest-numbered of those sources.
- When a released source is also the destination, the release is dropped,
  unless the destination is moved to a new register (see below), in which
  case the old register is released after its read.

Destination
~~~~~~~~~~~

The banks used by an instruction's sources are the banks of its mapped
sources, after the releases of earlier instructions. A bank is eligible when
no source uses it. The destination is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - unmapped, an eligible bank has a free register
     - a new register is taken in an eligible bank, chosen by the policy
   * - unmapped, no eligible bank has a free register, a source bank has one
     - a new register is taken in the source bank with the most free
       registers (lowest bank number on a tie), and FALLBACK counts it
   * - unmapped, no bank has a free register
     - retry
   * - mapped, in a bank that no source uses
     - the mapping is kept
   * - mapped, in a source bank, an eligible bank has a free register
     - a new register is taken in an eligible bank (by the policy), the map
       entry points to it, and the old register is released once every read
       of it by earlier instructions and by this instruction has been
       performed
   * - mapped, in a source bank, no eligible bank has a free register
     - the mapping is kept

Two rows leave a destination in a bank that a source uses, and both are
deviations from the bank rule. The fallback is kept because without it every
warp can wait for good on one full bank, and FALLBACK counts it. A mapped
destination that cannot move keeps its register because moving it would need
a free register that does not exist, and it is not counted.

The policy (POLICY register) chooses among the eligible banks that have a free
register:

- rotating (0): a pointer names a bank and is advanced to the bank after the
  chosen one at every allocation, under either policy, moves and fallbacks
  included. It is 0 after reset. The first eligible bank with a free register
  at or after the pointer, in the order 0, 1, 2, 3, 0, is chosen.
- most free (1): the eligible bank with the most free registers is chosen,
  the lowest bank number on a tie.

Which row of the bank is given out is not specified. A released register
becomes free some time after its read. It is never free for an instruction
issued within 3 edges after the releasing instruction, and it is always free
for an instruction issued after the read-return transfer of the releasing
read. In between, the allocation may see it either way, and so may FREE, the
policy and the fallback. For a moved destination, the releasing read is the
instruction's last read of the old register's bank. Registers released in one
bank become free in the order of their reads.

Quotas
~~~~~~

Each warp has a mapped count and a quota. For each instruction the net change
is the number of new registers taken minus the number of registers released.
A moved destination counts as one taken and its old register as one
released, once, whether or not a source that names it carries the release
flag. The instruction is refused with retry when the count plus the net
change would be above the quota. A net change of zero or less is never refused
for the quota.

Retry and replay
~~~~~~~~~~~~~~~~

An instruction that is refused by its quota, or that finds no free register
for an unmapped destination, is answered with retry and has no effect: no
read return, no release, no change of map, count or free registers. Its warp
is then held in replay, and every later instruction of the warp is also
answered retry with no effect, until an instruction of the warp arrives with
the slot of the one that was retried. That instruction ends the hold and is
processed normally (it may be retried again, which starts a new hold). The
scheduler is expected to replay a warp's retried instructions in their
original order. Other warps are not affected.

Response
~~~~~~~~

Every packet, instruction or configuration, gets exactly one response, in the
order of the packets. For an instruction answered done, ``iss_rsp_preg`` is
the destination's physical register after the instruction (new or kept), or
0 without a destination. For retry it is 0. ``iss_rsp_data`` is 0. A
configuration response has ``iss_rsp_preg`` 0, and an error response
``iss_rsp_data`` 0.

Configuration packets
---------------------

A packet with ``iss_cfg`` high reads or writes one configuration register. It
reuses the instruction's fields.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - field
     - meaning
   * - ``iss_src0_reg``
     - register address
   * - ``iss_warp``
     - index: the warp for QUOTA and MAPPED, the bank (bits 1:0) for FREE,
       CORRECTED, UNCORRECTABLE and INJECT
   * - ``iss_dst_valid``
     - 1 write, 0 read
   * - ``{iss_src2_reg, iss_src1_reg}``
     - write data (12 bits, ``iss_src1_reg`` in bits 5:0)
   * - ``iss_slot``
     - slot of the response

The other fields are ignored. A configuration packet never changes the replay
hold and is never answered retry. Its effect takes place in packet order: an
instruction issued after it sees the new value, and one issued before it does
not. The error counts are the exception, because reads are counted when the
bank performs them. A read or clear of CORRECTED or UNCORRECTABLE sees every
read whose read return transferred before the packet's issue, and reads still
in flight may fall on either side of it. A read issued after the packet is
never seen by it.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 12 52

   * - addr
     - register
     - access
     - reset
     - meaning
   * - 0
     - QUOTA
     - read, write
     - 31
     - bits 10:0, quota of the warp. The new quota is the 12-bit write data.
       A write is answered error, with no effect, when the new quota is below
       the warp's mapped count or when the quotas of all warps would add up
       to more than 1,023.
   * - 1
     - MAPPED
     - read
     - 0
     - bits 10:0, mapped count of the warp
   * - 2
     - POLICY
     - read, write
     - 0
     - bit 0, allocation policy: 0 rotating, 1 most free
   * - 3
     - FREE
     - read
     - 256
     - bits 8:0, free registers of the bank
   * - 4
     - FALLBACK
     - read, write clears
     - 0
     - bits 15:0, allocations that used the fallback, saturating at 65,535
   * - 5
     - CORRECTED
     - read, write clears
     - 0
     - bits 15:0, reads of the bank with at least one corrected lane and no
       uncorrectable one, saturating
   * - 6
     - UNCORRECTABLE
     - read, write clears
     - 0
     - bits 15:0, reads of the bank with at least one uncorrectable lane,
       saturating
   * - 7
     - INJECT
     - read, write
     - 0
     - bits 3:0 lane, bit 4 double, as last written. A write arms a single
       error injection into a later write of the bank (see below).

A read of any register returns done with the value in ``iss_rsp_data`` (upper
bits 0). A write returns done and ``iss_rsp_data`` 0, unless the QUOTA rule
above refuses it. A write to MAPPED or FREE, and any packet with an address
above 7, is answered error with no effect.

The sum of the quotas is limited to 1,023 so that, when every warp is at its
quota, at least one register is free or about to be freed by a pending read.
An instruction that takes one register and releases another can then always
complete. Provided that each warp's quota is at least the largest number of
registers its program holds mapped at once, the file cannot deadlock with all
warps in replay. A warp whose program needs more than its quota is answered
retry for good, with MAPPED equal to QUOTA, and the other warps go on.

Read returns
------------

Each bank returns its reads on its own port in the order in which the bank
received them. Reads of one bank are received in the order of the
instructions, and within an instruction in operand order. Nothing is
specified about the order between ports.

``rrB_valid`` stays high with its payload until ``rrB_ready`` takes it. When
``rrB_ready`` is low, the bank stops, and so eventually does renaming (through
the request queues) and the other banks. Holding ``rrB_ready`` low never loses
or reorders data.

Writeback
---------

A writeback writes all 16 lanes of one physical register. The block does not
check that the register is allocated, which is the scheduler's job. The
scheduler must also keep the usual write-after-write order: a writeback must
transfer before the issue of any later instruction of the same warp that
writes the same architectural register. Otherwise a late writeback can land in
a register that a moved destination has already given back.

Both ports may transfer in the same cycle. When both target one bank, one of
them goes ahead and the other waits, and the two ports take turns on such
collisions (port 0 goes first after reset). A port whose writeback waits drops
its ready, so no data is lost. When both ports write one bank in every cycle,
each port transfers at least once in every two cycles.

A read whose issue transfer is at least one edge after the writeback's
transfer returns the written data. A read issued at the same edge as the
writeback, or earlier, may return the old or the new data.

Error correction and injection
------------------------------

Each lane is stored as a (39,32) SEC-DED codeword. A single-bit error in a
lane is corrected, and the lane's data is returned correct. A double-bit
error in a lane is detected: the lane is returned as stored, uncorrected, and
``rrB_err`` is high. Each read counts at most once in CORRECTED or
UNCORRECTABLE of its bank.

A write to INJECT arms the bank named by the index. The first writeback to
that bank whose transfer comes after the response to the INJECT packet is
stored with an error in its lane ``lane``: data bit
0 of that lane inverted (single), or data bits 0 and 1 inverted (double). A
writeback to the bank that transfers after the packet's issue edge and no
later than its response may take the error instead. The injection is then
disarmed. A read of that register returns the written data
with CORRECTED counting one (single), or the data with bits 0 and 1 of the
lane inverted, ``rrB_err`` high and UNCORRECTABLE counting one (double). The
stored error stays until the register is written again. A second write to
INJECT before the first is used replaces it.

Reset
-----

The block has one clock and one reset. ``rst_n`` is sampled at every edge.

- From the first edge at which ``rst_n`` is sampled low, every ready and
  every valid driven by the block is low, and stays low while ``rst_n`` is
  low. Packets and writebacks in flight are discarded, including any that
  transferred at that edge, and get no response or read return. A response or
  read return that is valid before that edge transfers at it when its ready is
  high. One edge with ``rst_n`` low is a full reset.
- After ``rst_n`` is sampled high again, ``wb0_ready`` and ``wb1_ready``
  rise within 8 cycles.
- The map is cleared by writing all 32 warps' rows, which takes 32 cycles.
  ``iss_ready`` rises once that is done, within 48 cycles after ``rst_n``
  rises. A packet may transfer at the first edge at which ``iss_ready`` is
  high and is processed normally.
- Reset returns every register above to its reset value, every map entry to
  unmapped, every count to 0 and every physical register to free, and ends
  every replay hold and armed injection. The contents of the banks are not
  cleared.

Scan shift mode (``scan_en`` high, 100 MHz) changes the state of every
register. Functional mode is entered again through a reset.

Contention and ordering
-----------------------

The cases below are where requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - same row read and written in a bank
     - ordered by the rule under Writeback: a read issued at least one edge
       after the writeback's transfer returns the new data
   * - read of a register whose write is still buffered in the bank
     - returns the buffered (new) data
   * - two writebacks to one bank at one edge
     - one waits a cycle, the ports take turns, both are written
   * - two writebacks to one register
     - the later transfer wins; at one edge the register ends with one of the
       two, and which one is not specified
   * - back-to-back renames of one warp
     - the second sees every mapping, release and bank choice of the first
       (and of every earlier instruction)
   * - a register named by several sources with release
     - released exactly once, with the last read that names it
   * - a released source that is also the destination
     - release dropped, mapping kept, unless the destination moves
   * - a released source that is unmapped
     - zero data, nothing released
   * - retry and replay of a warp
     - the retried instruction and every later one of the warp have no
       effect until the retried slot is issued again
   * - quotas netted against releases
     - refused only for a net rise above the quota
   * - quota writes against the cap
     - error when the sum would exceed 1,023 or the quota would fall below
       the mapped count
   * - no eligible bank has a free register
     - fallback to the source bank with the most free registers, counted
   * - reset in mid-traffic
     - everything in flight discarded, no transfer accepted during reset
   * - first cycle after reset
     - a packet at the first edge with ``iss_ready`` high is processed
   * - map clearing after reset
     - ``iss_ready`` stays low until it is done

Throughput and latency
----------------------

With no bank conflicts and all readies high, the block takes one instruction
in every cycle and performs four bank accesses (three reads and one write, or
any mix that gives each bank one access) in every cycle.

The operand latency of a source is the number of edges from the issue
transfer to the read-return transfer of that operand, with the read-return
ready held high. Without bank conflicts it is at most 12, and the present
design gives 10. An instruction's reads may come back in any order across
ports.
