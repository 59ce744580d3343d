Interface
=========

The unit is seen through six ports on the core clock ``clk`` and one register port on the register clock ``csr_clk``.
Every input is sampled, and every output changes, at the rising edge of its clock.
A transfer on a valid/ready port takes place at an edge where both valid and ready are high.
All multi-bit fields are little-endian: bit 0 of a bus is its least significant bit, and byte ``b`` of a 256-bit beat is bits ``8b+7`` to ``8b``.

This document describes version 1.4 of the block.
From version 1.2 a register write clears an event counter (section Registers), where version 1.1 ignores such a write, so that software can restart a count, or one that has saturated, without a core reset, which would also discard the buffer's lines and every beat in flight.
Version 1.3 differs from 1.2 only in the timing of a core reset at the ports and registers (section Resets).
Version 1.4 differs from 1.3 only in the counters after a core reset (section Resets).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``csr_clk``
     - in
     - 1
     - register clock, 10 ns, asynchronous to ``clk``
   * - ``csr_rst_n``
     - in
     - 1
     - register-domain reset, active low, asynchronous assertion
   * - ``req_valid``
     - in
     - 1
     - request beat valid
   * - ``req_ready``
     - out
     - 1
     - request beat accepted when high with ``req_valid``
   * - ``req_data``
     - in
     - 256
     - operand data of the beat
   * - ``req_mask``
     - in
     - 32
     - byte mask of the beat, one bit for each byte of ``req_data``
   * - ``req_op``
     - in
     - 4
     - operation (see `Operations`_)
   * - ``req_type``
     - in
     - 3
     - element type
   * - ``req_host``
     - in
     - 4
     - requesting host, returned in the response
   * - ``req_tag``
     - in
     - 8
     - host's tag, returned in the response
   * - ``req_addr``
     - in
     - 34
     - line address (byte address bits 39 to 6)
   * - ``req_half``
     - in
     - 1
     - half of the line that the beat operates on (0: bytes 0 to 31, 1: bytes 32 to 63)
   * - ``req_last``
     - in
     - 1
     - last beat of the request, returned in the response
   * - ``req_first``
     - in
     - 1
     - first beat of the request
   * - ``rsp_valid``
     - out
     - 1
     - response beat valid
   * - ``rsp_ready``
     - in
     - 1
     - response beat taken when high with ``rsp_valid``
   * - ``rsp_data``
     - out
     - 256
     - old values of the active elements, zero elsewhere
   * - ``rsp_host``
     - out
     - 4
     - ``req_host`` of the beat
   * - ``rsp_tag``
     - out
     - 8
     - ``req_tag`` of the beat
   * - ``rsp_status``
     - out
     - 3
     - outcome (see `Status`_)
   * - ``rsp_last``
     - out
     - 1
     - ``req_last`` of the beat
   * - ``mrq_valid``
     - out
     - 1
     - DRAM line read request valid
   * - ``mrq_ready``
     - in
     - 1
     - read request accepted
   * - ``mrq_addr``
     - out
     - 34
     - line address to read
   * - ``mrq_id``
     - out
     - 8
     - read identifier, returned with the data
   * - ``mrd_valid``
     - in
     - 1
     - DRAM read data beat valid (no back-pressure)
   * - ``mrd_data``
     - in
     - 256
     - one half of the line
   * - ``mrd_id``
     - in
     - 8
     - ``mrq_id`` of the read
   * - ``mrd_half``
     - in
     - 1
     - half of the line that the beat carries
   * - ``mwr_valid``
     - out
     - 1
     - DRAM write beat valid
   * - ``mwr_ready``
     - in
     - 1
     - write beat accepted
   * - ``mwr_addr``
     - out
     - 34
     - line address to write
   * - ``mwr_data``
     - out
     - 256
     - one half of the line
   * - ``mwr_half``
     - out
     - 1
     - half of the line that the beat carries
   * - ``mwr_last``
     - out
     - 1
     - last beat of the line write
   * - ``csr_req``
     - in
     - 1
     - register access request (four-phase)
   * - ``csr_ack``
     - out
     - 1
     - register access acknowledge
   * - ``csr_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 6
     - register word address
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_rdata``
     - out
     - 32
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 17
     - scan chain inputs, chains 0 to 15 on ``clk`` and chain 16 on ``csr_clk``
   * - ``scan_out``
     - out
     - 17
     - scan chain outputs, low in the RTL and connected by scan insertion

Lines, halves and elements
--------------------------

A line is 64 bytes at line address ``req_addr``.
It is stored and transferred as two halves of 32 bytes, and every request beat operates on the half named by ``req_half``.
Within a half, 32-bit element ``i`` (0 to 7) is bytes ``4i`` to ``4i+3`` and 64-bit element ``k`` (0 to 3) is bytes ``8k`` to ``8k+7``.
An element is active in a beat when every byte of it has its ``req_mask`` bit set.
Elements that are partly masked, and all bytes of inactive elements, are left unchanged.

Operations
----------

Each request is one or two beats, offered back to back: idle cycles may come between the two beats, but no other beat.
The first beat has ``req_first`` set and the last beat has ``req_last`` set, so a one-beat request has both.
The unit treats every beat as an operation of its own on one half of one line, so a request over the whole line is two beats, one for each half.

.. list-table::
   :header-rows: 1
   :widths: 8 16 26 50

   * - ``req_op``
     - operation
     - types allowed
     - new value of each active element
   * - 0
     - fetch-add
     - INT32, INT64, FP32
     - old + operand
   * - 1
     - swap
     - INT32, INT64
     - operand
   * - 2
     - compare-swap
     - INT32, INT64
     - new value if old equals the compare value, else old
   * - 3
     - signed min
     - INT32, INT64, FP32
     - the smaller of old and operand
   * - 4
     - signed max
     - INT32, INT64, FP32
     - the larger of old and operand
   * - 5
     - unsigned min
     - INT32, INT64
     - the smaller of old and operand, as unsigned integers
   * - 6
     - unsigned max
     - INT32, INT64
     - the larger of old and operand, as unsigned integers
   * - 7
     - vector add
     - INT32, INT64, FP32, BF16
     - old + operand

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - ``req_type``
     - type
     - element and operand
   * - 0
     - INT32
     - 32-bit elements, operand at the element's own position in ``req_data``
   * - 1
     - INT64
     - 64-bit elements, operand at the element's own position
   * - 2
     - FP32
     - IEEE 754 binary32 elements, operand at the element's own position
   * - 3
     - BF16
     - binary32 elements of the line; the operand of element ``i`` is the bfloat16 value in ``req_data`` bits ``16i+15`` to ``16i``, widened to binary32 by appending 16 zero bits, and bits 255 to 128 are ignored

Every other code of ``req_op`` and ``req_type``, and every pair that the first table does not allow, is an invalid operation.

Compare-swap takes its compare value from the element's own position and its new value from the position 128 bits away (element ``i`` XOR 4 for INT32, element ``k`` XOR 2 for INT64).
Every active element of a compare-swap must therefore lie in one 16-byte half of the beat, and a compare-swap beat with mask bits set in both ``req_mask[15:0]`` and ``req_mask[31:16]`` is an invalid operation.

Integer addition wraps modulo the element width.
Binary32 addition rounds to nearest, ties to even.
A subnormal operand or old value is taken as zero of the same sign, and a subnormal sum is written as zero of its own sign.
The sum of two zeros of opposite sign is +0, and so is an exact zero sum of non-zero operands.
A sum that overflows is an infinity of its sign.
If either addend is a NaN, or the addends are infinities of opposite sign, the sum is the quiet NaN ``0x7FC00000``.
Binary32 min and max order the values as real numbers, with -0 below +0 and subnormals at their own value, and write the selected element unchanged.
If either value is a NaN the result is ``0x7FC00000``.

Responses
---------

Every accepted beat gets exactly one response beat with its ``host``, ``tag`` and ``last``.
For fetch-add, swap, compare-swap, min and max with status OK, ``rsp_data`` holds the value of each active element before the operation, at the element's position, and zero in every other byte.
For vector add, and for every status other than OK, ``rsp_data`` is zero.

Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - ``rsp_status``
     - name
     - meaning
   * - 0
     - OK
     - the operation was performed
   * - 1
     - RETRY
     - the line's chain was at ``CHAIN_LIMIT``, memory unchanged
   * - 2
     - ERROR
     - invalid operation, memory unchanged
   * - 3
     - DISABLED
     - the unit was disabled when the beat was accepted, memory unchanged

Codes 4 to 7 are never sent.
Where more than one applies, DISABLED is sent before ERROR, and ERROR before RETRY.

Order
-----

Beats that name the same line are performed in the order in which the unit accepted them, whatever their host, half or operation.
Their OK responses leave in that order.
Beats of different lines are independent, and the order of their responses is free.
RETRY, ERROR and DISABLED responses and OK responses of the same line may leave in either order, and the refused responses are sent in acceptance order among themselves.

The table gives the outcome wherever beats meet on one resource.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - case
     - outcome
   * - same line, any hosts
     - performed one after the other in acceptance order; each sees the result of the one before
   * - same set, other line
     - independent; a beat that needs a way of the set while both ways hold lines in flight waits in the ingress until a way is free
   * - same bank cycle
     - the scheduler delays one of them; results are unchanged, only timing differs
   * - same request store entry
     - impossible: an entry is reused only after its beat has issued
   * - line table full
     - a beat that needs a new entry waits in the ingress until an entry is freed
   * - request store full
     - a beat waits in the ingress until an entry is freed
   * - chain at ``CHAIN_LIMIT``
     - answered RETRY and counted in ``RETRY_COUNT``
   * - invalid operation
     - answered ERROR and counted in ``ERROR_COUNT``
   * - unit disabled
     - answered DISABLED and counted in ``DISABLED_COUNT``
   * - ``mrd`` beat without an outstanding read of its id, or for a half already received
     - dropped and counted in ``DROP_COUNT``

The line table has 32 entries, one for each line in flight, and the request store holds 64 waiting beats.
A chain counts the beats of its line that have been accepted and not yet issued to the line buffer.
A beat that takes a new line table entry is never answered RETRY.
The count is taken when the beat leaves the ingress, at the earliest two cycles after it is accepted, and can still include a beat that issued in the cycle before, so a beat can be answered RETRY with one place left in its chain.

Line buffer and DRAM
--------------------

The unit keeps up to 256 lines in a two-way buffer of 128 sets, indexed by ``req_addr[6:0]``.
After a core reset every line is invalid.
A beat to a line that is not in the buffer is a miss.
The unit picks a way of the set that holds no line in flight, an invalid one first, else the least recently used.
When both ways are invalid, the fill takes the way opposite to the one that the unit's previous fill of an empty set took, starting with way 0 after a core reset, and a flush does not restart the alternation.
A line counts as used when a beat to it is accepted and not refused, and a refused beat (RETRY, ERROR or DISABLED) never fetches a line.
If that way holds a dirty line, the unit writes it back as two ``mwr`` beats, half 0 then half 1 with ``mwr_last`` set.
It then sends one ``mrq`` for the missing line, which may leave before the write-back's beats are accepted, and waits for its two ``mrd`` beats, which may come in either order and interleaved with other reads' beats, at any later cycle, at most one each cycle.
``mrq_id[4:0]`` is the line table entry and ``mrq_id[7:5]`` a generation.
The core keeps the generation through a reset of either domain alone and advances it once the first configuration copy after every core reset has arrived, before it accepts a beat.
The generation repeats after eight core resets, so the channel controller must return both beats of a read before the seventh core reset that follows its ``mrq``.
Resets of both domains that meet restart the generation (see `Resets`_), and the channel controller must then hold no read outstanding.

The channel controller must perform a read after every write to the same line that it accepted before the read.
The unit holds an ``mrq`` to a line whose write-back ``mwr`` has not been accepted in full until it has.
Every beat answered OK marks its line dirty, even when no element changes.
Lines are written back on eviction and by a flush (see `Flush`_), and a core reset discards the buffer, dirty lines too.
A core reset can cut a line write after its first beat, so the channel controller must discard a line write whose ``mwr_last`` beat it has not accepted.

Flow control
------------

``req_ready`` is low while the core domain is in reset and until the first configuration copy after it has reached the core, while a configuration copy is in flight, and during a flush.
A register-domain reset alone does not lower it.
A beat that cannot go on, because the request store is full, or because it needs a new line table entry and none is free or both ways of its set hold lines in flight, waits in the ingress.
The ingress takes at most four beats beyond the one that waits, and then holds ``req_ready`` low until the wait ends.
``req_ready`` may be low for other internal reasons for a few cycles at a time, and the requester must not make ``req_valid`` depend on ``req_ready``.
A beat may be changed or withdrawn until it is accepted.
``rsp_valid``, ``mrq_valid`` and ``mwr_valid``, once high, stay high with their fields unchanged until the beat is taken.
``mrd`` beats have no back-pressure: the unit sends an ``mrq`` only when its fill has a place to land.

Registers
---------

The register port uses a four-phase handshake on ``csr_clk``.
The requester drives ``csr_we``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``, holding them until it sees ``csr_ack`` high.
The unit performs the access and raises ``csr_ack``, with ``csr_rdata`` valid for a read.
The requester then lowers ``csr_req``, and the unit lowers ``csr_ack``.
A new access may start once ``csr_ack`` is low.
If ``csr_req`` is high during a register-domain reset, the access is taken after the reset has ended and acknowledged once then.
An access that was held through the reset after it had acted is therefore performed twice.
For most registers this changes nothing, because a write stores the same value again and a second write of 1 to ``FLUSH`` starts at most one more flush.
A write to a counter that is performed twice clears the counter twice, so the events counted between the two clears are lost.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 12 52

   * - address
     - register
     - access
     - reset
     - function
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``ENABLE``; other bits read 0
   * - 0x01
     - ``CHAIN_LIMIT``
     - RW
     - 0x10
     - bits 5 to 0, the longest chain; other bits read 0
   * - 0x02
     - ``STATUS``
     - RO
     - none
     - bit 0 ``CORE_RESET``: the register side sees the core domain in reset (section Resets); bit 1 ``COPY_PENDING``: the core is out of reset and a configuration copy has not yet reached it; both bits follow the state and have no reset value of their own
   * - 0x03
     - ``FLUSH``
     - RW
     - 0
     - bit 0 ``BUSY``: writing 1 starts a flush, and the bit reads 1 until the flush has ended; writing 0 has no effect; other bits read 0
   * - 0x04
     - ``RETRY_COUNT``
     - RW
     - 0
     - beats answered RETRY, saturating at 0xFFFF; a write of any value clears it
   * - 0x05
     - ``ERROR_COUNT``
     - RW
     - 0
     - beats answered ERROR, saturating at 0xFFFF; a write of any value clears it
   * - 0x06
     - ``DISABLED_COUNT``
     - RW
     - 0
     - beats answered DISABLED, saturating at 0xFFFF; a write of any value clears it
   * - 0x07
     - ``DROP_COUNT``
     - RW
     - 0
     - ``mrd`` beats dropped, saturating at 0xFFFF; a write of any value clears it

Other addresses read 0 and ignore writes, and a write to a read-only register is ignored.
The read data of a write is 0.
A write to ``CONTROL`` or ``CHAIN_LIMIT`` is acknowledged once the core holds the new value, so it applies to every beat accepted after ``csr_ack`` rises.
A beat accepted earlier that is still waiting in the ingress may be judged by either value.
While the register side sees the core in reset, such a write is acknowledged at once, and the value reaches the core after the reset ends.
A write of 1 to ``FLUSH`` is acknowledged once the core has taken the command, and a read that follows it returns ``BUSY`` set until the flush has ended.
The counters count in the core domain and are read through a snapshot of all four, so a read takes a few core and register cycles.
A counter read while the register side sees the core domain in reset returns 0.

A write of any value to a counter clears that counter and no other, and is acknowledged once the core has cleared it.
A read that starts after ``csr_ack`` rises therefore returns only events counted after the clear.
An event at the core edge that clears the counter is counted after the clear, so the counter then reads 1.
After a clear the counter counts and saturates as before.
``csr_ack`` rises two to three ``csr_clk`` periods after the clearing edge.
While the register side sees the core domain in reset, such a write is acknowledged at once, because the reset clears the counters.
A register-domain reset alone never clears a counter, whether or not it cuts an access.
The clear crosses to the core as a request level that falls with its answer, as the ``FLUSH`` command does, so a register-domain reset that cuts a clear leaves no request behind.

Flush
-----

A flush writes every dirty line back to DRAM and leaves every line invalid, so that the channel controller can then read and write those lines directly.
From the edge at which the core takes the command, ``req_ready`` stays low.
A beat accepted at that edge counts as accepted before the flush, and every beat accepted before the flush is performed and answered before the flush writes anything back.
Every dirty line is then written back as two ``mwr`` beats, half 0 then half 1 with ``mwr_last`` set, in any order of lines, and every line is made invalid.
An eviction write-back that ``mwr_ready`` still holds back when the flush starts is waited for.
The flush ends when every ``mwr`` beat, its own and the eviction's, has been accepted, and ``req_ready`` then rises.
``BUSY`` reads 0 from three ``csr_clk`` periods after the end of the flush.
A beat accepted after the flush to a line that it wrote back is a miss and reads the line with ``mrq``.
Software must run a flush before a planned core reset, and before the channel controller reads or writes a line that an atomic has updated.

Whether a write of 1 to ``FLUSH.BUSY`` starts a flush is decided at the edge at which the core takes its command.
If a flush is running then, the write is acknowledged and has no further effect, because that flush writes back every dirty line.
If the core's flush has already ended, the write starts a new flush, even while ``BUSY`` still reads 1 in the three ``csr_clk`` periods of the crossing.
``csr_ack`` rises two to three ``csr_clk`` periods after the core takes the command, so a write acknowledged just after the end of a flush can also have had no effect.
While the register side sees the core in reset, such a write is acknowledged at once and starts no flush, because the reset discards every line.
A core reset ends a flush, and ``BUSY`` reads 0 once the register side has seen the reset.
A register-domain reset alone does not stop a flush, and once it has ended, ``BUSY`` again reads 1 until the flush has ended.

Resets
------

A core reset alone clears the line table, the valid and dirty bits of every line, the counters and every beat in flight, whose responses are lost.
``req_ready``, ``rsp_valid``, ``mrq_valid`` and ``mwr_valid`` fall with ``rst_n`` and stay low until at least the fourth rising ``clk`` edge after it rises, and ``rsp_valid``, ``mrq_valid`` and ``mwr_valid`` rise after that only for beats that the unit takes after the reset.
``mrd`` beats are dropped without being counted during the reset and at the first three rising ``clk`` edges after ``rst_n`` rises, and counted from the fourth.
Once it ends, ``req_ready`` rises after the first copy of ``ENABLE`` and ``CHAIN_LIMIT`` has reached the core.
This holds for a core reset of any length, including a pulse that holds no rising edge of either clock.
With the register port idle, ``req_ready`` rises within eight ``csr_clk`` periods of the end of the core reset.

The register side sees ``rst_n`` through a two-flop synchronizer on ``csr_clk``.
``STATUS.CORE_RESET`` rises at the second rising ``csr_clk`` edge after ``rst_n`` falls and falls at the second after it rises, so a core reset that holds no rising ``csr_clk`` edge can leave it at 0.
``COPY_PENDING`` is then 1 from at most three ``csr_clk`` periods after the end of the reset until the first copy has reached the core.
The rules of section Registers and section Flush for a core reset apply while the register side sees it.
A core reset can cut a request after its first beat.
From the end of a core reset, the unit accepts and drops, without a response or a count, every beat with ``req_first`` low until it accepts a beat with ``req_first`` high, which it takes as usual, as it does every beat after it.
The generation in ``mrq_id`` then advances, so a beat of a read sent before the reset is dropped and counted.
A register-domain reset before or after the core reset that does not meet it (see below) leaves the generation in the core, even when it ends before the first copy.

A register-domain reset alone returns ``CONTROL`` and ``CHAIN_LIMIT`` to their reset values, and ``csr_ack`` falls at the first ``csr_clk`` edge of the reset (for a pulse between two ``csr_clk`` edges, the first edge after it) and stays low during it.
The counters, which live in the core domain, keep their values, and a write to a counter that the reset cuts has cleared it at most once before the reset.
The core keeps working with the values that it holds until the register side, once its reset has ended, copies the reset values to it, within eight ``csr_clk`` periods of the end of its reset with the register port idle.
``req_ready`` is low while that copy is in flight.
A register-domain reset that starts after a core reset has ended, but before the first copy has reached the core, can let the core take the values of the last copy made before the core reset and accept beats with them during the register reset, until the reset values are copied once it has ended.

Resets of both domains meet when one reset pin is asserted while the other is asserted, as at power-on.
Every rule of a core reset and of a register-domain reset then holds, and ``req_ready`` rises after the first configuration copy that follows the end of both, with the register port idle within eight ``csr_clk`` periods of the end of the later reset.
The generation in ``mrq_id`` restarts at 1, because neither domain then holds a known value of it.
The channel controller must therefore discard every read outstanding at such a reset, as it does when it is reset together with the unit.
The register side sees both pins through synchronizers on ``csr_clk``, so a ``csr_rst_n`` asserted before the second rising ``csr_clk`` edge after ``rst_n`` has risen also counts as meeting the core reset, and an ``rst_n`` asserted in the last two ``csr_clk`` periods before ``csr_rst_n`` rises, a core reset that holds no rising ``csr_clk`` edge, or a core reset that ends before the second rising ``csr_clk`` edge after ``csr_rst_n`` falls can count as not meeting it.
In those cases the generation restarts at 1 or advances, and the core can take the values of the last copy made before the core reset and accept beats with them during the register reset.
The channel controller must discard its reads as well.

Each domain takes its reset asynchronously and leaves it on its own clock.
The first access after a reset ends, in either domain, may start in the first cycle after the reset pin rises, and is held off by ``req_ready`` or ``csr_ack`` until the domain can take it.

Performance
-----------

Each figure is measured by the bench's workload run on a unit whose lines are already in the buffer, with ``rsp_ready`` held high and a new beat offered in every cycle.
A cycle count runs from the edge at which a beat is accepted to the edge at which its response is taken.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - figure
     - stream and window
     - bound
   * - ``hit_latency_cycles``
     - single INT32 fetch-adds to resident lines on an idle unit, the largest count
     - at most 9
   * - ``scalar_ops_per_cycle``
     - INT32 fetch-adds, one beat each, to 512 beats over resident lines of consecutive sets, loaded in order, so that ways alternate; responses taken per cycle between the 64th and the 448th response
     - at least 1.0
   * - ``hot_line_cycles_per_op``
     - 128 INT32 fetch-adds to one element of one resident line, offered whenever fewer than eight of them are waiting for a response; cycles per response between the 16th and the 112th response, measured with the first beat on each cycle parity, and the larger of the two
     - at most 4.0
   * - ``reduce_bytes_per_lane_cycle``
     - FP32 vector adds of whole lines (two beats, all bytes masked) to 128 resident lines of consecutive sets; bytes of the line updated per lane per cycle between the 32nd and the 224th response, with the lane count ``LANES`` of the package ``amu_pkg``
     - at least 4.0

   * - ``evict_stream_ops_per_cycle``
     - the scalar stream, 1,024 beats long, in which beat 128 goes to a line that misses in a set whose victim is dirty; responses taken per cycle between the 256th and the 960th response
     - at least 1.0
   * - ``stride_two_ops_per_cycle``
     - the scalar stream over the 64 lines at line addresses 0, 2, 4 to 126, loaded in that order after a core reset
     - at least 1.0

Lines of random way are measured by the same scalar stream over resident lines whose ways follow a pseudo-random sequence, and its rate is printed but not bounded.
A hot line in either way keeps 4.0 cycles per op whatever the cycle of its first beat, and returns to that rate after fill rows or a beat of another line have moved it by one cycle.
