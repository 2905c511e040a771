Row updater specification
=========================

The row updater applies one optimizer step to embedding rows while they stream from the
gather engine to write-back. It is built in ASAP7 for a 900 MHz core clock. Four hardened
``update_partition`` instances, one per row channel, stage and update rows. A spine down
the middle of the die holds the south input stage, the dispatcher with its in-flight row
table, the output merge, the north output stage and the AHB-Lite register slave.

Channel ``c`` enters on ``rin<c>``, is updated in ``u_partition_c`` and leaves on
``rout<c>``. The gather engine shards rows by row ID, so one row ID always meets the same
partition. Ports and registers are listed in the interface description. This document
defines the behaviour exactly enough to build a bit-exact model.

Levels, clocks and parameters
-----------------------------

=====================  ==============================================================
Item                   Value
=====================  ==============================================================
Top level              ``row_updater``
Partition              ``update_partition``, instances ``u_partition_0`` to ``_3``
Core clock             ``core_clk``, 1.111 ns (partition port ``clk``)
Fabric clock           ``fabric_clk``, 2.000 ns, asynchronous, AHB only
Resets                 ``core_rst_n``, ``fabric_rst_n``, active low (partition ``rst_n``)
Modes                  ``func`` and ``shift`` (both clocks at 10 ns in ``shift``)
``LANES``              elements per cycle per partition, 1 or 2, module default
=====================  ==============================================================

Number formats
--------------

FP32 is IEEE 754 binary32. BF16 is the upper half of a binary32 word (sign, 8 exponent
bits, 7 fraction bits). A BF16 value is widened to FP32 by appending 16 zero bits.

Every arithmetic operation below is an FP32 operation with these rules.

* An input whose exponent field is zero is read as a zero of the same sign (flush to zero).
* The exact result is rounded to 24 significant bits with round to nearest, ties to even,
  as if the exponent range were unbounded. If the rounded magnitude is below 2^-126 the
  result is a zero with the sign of the exact result. If it is 2^128 or more the result is
  an infinity of that sign.
* An exact zero sum of operands of opposite sign is +0. The sum of two zeros of the same
  sign keeps that sign.
* Infinities follow IEEE 754. Any NaN input, inf - inf and 0 x inf give the canonical NaN
  ``0x7FC00000``.

``bf16(x)`` rounds an FP32 value to BF16 with round to nearest, ties to even on bit 16. A
result that overflows becomes an infinity of the same sign. A NaN becomes ``0x7FC0``.
Because inputs are already flushed, a normal value never rounds to a subnormal.

The operations are ``mul(a, b)``, ``add(a, b)`` and ``sub(a, b) = add(a, -b)``, where
``-b`` flips the sign bit (a NaN stays canonical). ``ldexp(x, n)`` multiplies by 2^n
exactly and is used only where the result stays normal.

Row formats
-----------

A row is a header beat followed by 32 data beats of four elements. Element ``i`` of a row
(0 to 127) is in data beat ``i / 4``, position ``i mod 4``.

Input header beat (``rin<c>_head`` = 1, 256 bits):

=========  ==============================================
Bits       Field
=========  ==============================================
31:0       row ID
63:32      row state (FP32)
95:64      batch tag
99:96      table (0 to 15)
255:100    reserved, ignored
=========  ==============================================

Input data beat: element ``e`` (0 to 3) takes bits ``64e+63 : 64e``, with the gradient
(BF16) in bits 15:0, the weight (FP32) in bits 47:16 and the first moment (BF16) in bits
63:48 of that field.

Output header beat (``rout<c>_head`` = 1, 192 bits):

=========  ==============================================
Bits       Field
=========  ==============================================
31:0       row ID
63:32      new row state (FP32)
95:64      batch tag
99:96      table
100        optimizer (0 Adagrad, 1 Adam)
101        hit
104:102    slot
105        configuration set
127:106    zero
159:128    step of the configuration the row used
191:160    zero
=========  ==============================================

Output data beat: element ``e`` takes bits ``48e+47 : 48e``, with the new weight (FP32)
in bits 31:0 and the new moment (BF16) in bits 47:32.

Both channels are valid/ready streams. A beat moves on a rising edge where valid and ready
are both high. Once valid is high, valid, head and data hold until the beat moves. A
stream carries whole rows, header first, and rows may follow each other without gaps.

Partition beats
---------------

The dispatcher sends each partition a rewritten header and, between rows, configuration
beats. Both have ``row_head`` = 1 and are told apart by bit 255. Data beats pass unchanged.
Bits that the tables below do not list are zero.

Partition header beat (bit 255 = 0):

=========  ==============================================
Bits       Field
=========  ==============================================
31:0       row ID
63:32      row state (FP32)
95:64      batch tag
99:96      table
100        optimizer (0 Adagrad, 1 Adam)
101        hit
104:102    slot
105        configuration set
159:128    rate (FP32)
=========  ==============================================

Configuration beat (bit 255 = 1):

=========  ==============================================
Bits       Field
=========  ==============================================
31:0       ``beta1``
63:32      ``beta2``
95:64      ``beta1_c``
127:96     ``beta2_c``
159:128    ``epsilon``
191:160    ``step``
223:192    ``bias``
224        configuration set to load
=========  ==============================================

The partition's output header and data beats on ``upd`` have the block's output formats,
and the merge passes them unchanged. The merge takes a row's slot from its header and
returns the slot's completion to the dispatcher when the row's last data beat passes.

Arithmetic of one row
---------------------

Let ``g_i``, ``w_i``, ``m_i`` be element ``i``'s gradient, weight and moment as the
partition uses them (see Staged rows for where they come from), ``v`` the old row state,
``rate`` and ``adam`` the table's learning rate and optimizer, and ``beta1``, ``beta2``,
``beta1_c``, ``beta2_c``, ``epsilon``, ``bias`` the values of the row's configuration set.
``beta1_c`` and ``beta2_c`` are the complements that software writes (normally
1 - beta1 and 1 - beta2); the block never computes them.

Reduction:

1. ``q_i = mul(g_i, g_i)``. These values are never negative.
2. Two running sums, ``E`` for even data beats and ``O`` for odd ones, each start at +0.
   For data beats 0 to 30, in order, the running sum of the beat's parity becomes
   ``fsum(R, q_4b, q_4b+1, q_4b+2, q_4b+3)``, where ``R`` is its old value.
3. For the last data beat (31), ``S = fsum(E, O, q_124, q_125, q_126, q_127)``.

The two running sums are used at every lane count, so the result does not depend on
``LANES``.

``fsum`` is the fused multi-operand adder of the reduction. Its operands are never
negative, and it rounds once.

* A NaN operand gives the canonical NaN. Otherwise an infinite operand gives +infinity.
* If every operand is zero the result is +0.
* Otherwise let ``emax`` be the largest exponent field of the non-zero operands. Each
  non-zero operand with exponent field ``e`` and 24-bit significand ``M`` (hidden bit
  included) is aligned as ``A = floor(M x 2^8 / 2^(emax - e))``. Bits shifted out below
  the eight extra bits are dropped. The exact integer sum ``T`` of the aligned operands
  stands for ``T x 2^(emax - 158)``, which is rounded to 24 significant bits with round to
  nearest, ties to even, and then takes the overflow rule of the other operations.

Row scalar:

4. Adagrad: ``c = 2^-7`` and ``P = v``. Adam: ``c = ldexp(beta2_c, -7)`` and
   ``P = mul(beta2, v)``. ``c`` is flushed to zero by the rule above if it falls below
   2^-126, keeping its sign.
5. ``Pe = add(P, epsilon)``, prepared with ``c`` and ``P`` while the row arrives.
6. ``v' = add(mul(S, c), P)`` is the new row state.
7. ``u = add(mul(S, c), Pe)``, formed beside ``v'`` rather than from it, so that the
   epsilon add is not in the latency path.
8. Adagrad: ``k = rate``. Adam: ``k = mul(rate, bias)``.
9. ``scale`` is formed from ``u`` and ``k`` as given under Reciprocal square root.

Apply, for each element:

10. Adam: ``n_i = bf16(add(mul(beta1, m_i), mul(beta1_c, g_i)))`` and ``x_i = n_i``.
    Adagrad: ``n_i = m_i`` and ``x_i = g_i``.
11. ``w'_i = sub(w_i, mul(scale, x_i))``.

The row leaves with ``v'`` in its header and ``w'_i``, ``n_i`` in its data beats.

Bias correction of Adam is applied through ``bias`` and ``epsilon``. For step ``t`` the
host writes ``bias = sqrt(1 - beta2^t) / (1 - beta1^t)`` and
``epsilon = eps x (1 - beta2^t)``, which gives the usual corrected step
``rate x m_hat / sqrt(v_hat + eps)`` with the correction folded outside the row's latency
path. The block computes neither. ``step`` itself takes no part in the arithmetic. It is
carried with the configuration set into every output header, so that write-back can tag
each row with the step that updated it.

Reciprocal square root
^^^^^^^^^^^^^^^^^^^^^^

``scale`` is ``k`` times the reciprocal square root of ``u``, formed as follows for an
FP32 ``u`` after flushing:

* NaN, or a negative non-zero value: ``scale = mul(k, NaN)``, the canonical NaN.
* +0 or -0: ``scale = mul(k, +infinity)``.
* +infinity: ``scale = mul(k, +0)``.
* Otherwise ``u = 2^e x f`` with ``f`` in [1, 2) and ``e`` the unbiased exponent.
  If ``e`` is even, ``p = 0``, ``a = f`` and ``h = e``. If ``e`` is odd, ``p = 1``,
  ``a = 2f`` and ``h = e - 1``. Then:

  1. ``y = seed(p, top seven fraction bits of u)``.
  2. ``yy = y x y``, which is exact because ``y`` has at most nine significant bits.
  3. ``z = sub(1.5, mul(ldexp(a, -1), yy))``.
  4. ``ky = mul(k, ldexp(y, -h / 2))``, formed beside ``z``. The ``ldexp`` is exact,
     because ``|h / 2|`` is at most 63.
  5. ``scale = mul(ky, z)``.

The seed table has 256 entries. Entry ``(p, j)`` covers ``a`` in
``[1 + j/128, 1 + (j+1)/128)`` for ``p = 0`` and ``[2 + j/64, 2 + (j+1)/64)`` for
``p = 1``. Its value is ``1 / sqrt(mid)``, where ``mid`` is the midpoint of that interval,
rounded to nine significant bits (round to nearest; the exact value is never a tie). The
generator in the reference model writes the table. With one Newton-Raphson step the result
is within about 2^-16 of the exact reciprocal square root, which is far finer than the
BF16 gradient that it scales.

Staged rows and the in-flight table
-----------------------------------

Each partition has eight row slots in four banks. Bank ``k`` is the pair of macros
``weight_k`` and ``grad_moment_k``. Slot ``s`` lives in bank ``s / 2`` at word offset
``64 x (s mod 2)``. Word ``j`` of a slot holds elements ``2j`` and ``2j + 1``:

=================  ======================================================
Macro word          Contents
=================  ======================================================
``weight_k``        bits 31:0 weight of element 2j, 63:32 of element 2j+1
``grad_moment_k``   15:0 gradient and 31:16 moment of element 2j,
                    47:32 gradient and 63:48 moment of element 2j+1
=================  ======================================================

Each partition also has eight row-state registers, one per slot.

The dispatcher keeps eight table entries per channel, one for each slot of that channel's
partition. An entry holds a valid bit, the table and row ID, a count of its rows still in
the partition, and an age.

* The count rises when a header is sent to the partition and falls when the merge passes
  that row's last output beat. At the ports, a header finds a row's count at 0 when it
  moves on ``rin<c>`` at a later edge than that row's last output beat moves on
  ``rout<c>``. A header that moves at the same edge or earlier may find either.
* The age counts the headers sent on the channel since the entry was last used (allocated
  or hit), saturating at 7.
* A header whose table and row ID match a valid entry is a hit. It goes to that entry's
  slot and resets the age.
* A miss may take only an entry that is invalid, or whose count is 0 and whose age is 7.
  Among those it takes, in this order of preference, an entry in a bank where no entry has
  a count above 0, then the oldest, then the lowest slot number. An invalid entry ranks by
  its own age, which core reset sets to 0 and a flush leaves unchanged. If no entry
  qualifies, the channel is held until one does. Configuration beats do not age the entries.

Because at most seven entries can have been used by the last seven headers, an entry that
qualifies always exists once the counts have drained. An entry survives the next seven
headers of its channel after its last use, and only the eighth or a later one can take it,
so a header always hits when the previous header of the same table and row ID on that
channel is at most eight headers earlier.

The gather engine must follow one rule. It may read a row from the embedding table for a
header only if the previous header of that row on the channel is at most eight headers
earlier, or if the last output beat of that previous row has left the block and its
write-back has completed. In the first case the block ignores the gathered weight, moment
and row state and uses its staged copy. A hit beyond eight headers, which happens when the
entry has not been reused, also uses the staged copy, which then equals the written-back row.
A core reset breaks the window as a flush does.

Within the partition a row is either a miss, which takes its weight, moment and row state
from the input, or a hit, which takes them from its slot and the slot's row-state register
as its predecessor (the previous row of that slot) left them. Its gradient always comes
from the input.

* Ingest writes a miss row's weight, gradient and moment. For a hit row it writes only the
  gradient fields.
* If the predecessor is still in the partition and has not yet written back word ``j``, the
  hit row's gradient word ``j`` waits in the delay buffer and goes into the predecessor's
  write-back of word ``j``, in one write with the combined bit mask. If the predecessor has
  already written back word ``j``, or has left apply, ingest writes the gradient word in its
  own write cycle. A write-back of word ``j`` also takes the hit's gradient word ``j`` that
  ingest offers in the same cycle, so that a word is never left waiting for a write-back that
  has just passed (this case arises only at two lanes).
* Apply writes back the weight and moment fields, and the gradient field where it carries a
  merged gradient.
* Row scalar writes ``v'`` into the slot's row-state register as soon as it is formed. A
  hit row reads its ``v`` there.

Rows of one ID are therefore updated in arrival order, and each reads its predecessor's
result. Ingest, row scalar and apply each take rows in arrival order.

``CTRL.FLUSH`` clears the staged copies. It travels with a commit (see Configuration). When
a channel takes a commit that carries a flush, its headers are held until every count of
the channel is 0, and then every entry of the channel is invalidated. The host flushes
before it rewrites a table outside the block.

A flush breaks the eight-header window, so the host must also follow a rule around it.
Before it writes ``CTRL.FLUSH`` it stops the gather engine and waits until every gathered
header has been sent to a partition (``ROWS<c>`` has counted it). From the flush on, the
gather engine treats every row as having no previous header within eight headers, so it
waits for the last write-back of a row before it reads that row again. The slot-protocol
model fails when either half of this rule is left out.

Partition pipeline
------------------

The row channel into a partition runs on credits. The partition's input buffer holds two
data beats and one header or configuration beat. ``row_ready`` is high for one cycle for
each beat that leaves the buffer, in arrival order. After reset the sender holds two data
credits and one header credit, and it knows which kind each returned credit is from the
order in which it sent the beats. The south input register therefore accepts a data beat
only when ingest has room for it, and at most two data beats wait between that register and
ingest.

The output channel ``upd`` runs on credits too. The merge's input buffer holds four beats of
any kind, ``upd_ready`` is high for one cycle for each beat that leaves it, and the
partition starts with four credits.

Ingest takes ``LANES`` elements a cycle. At one lane a data beat takes four cycles and the
header of the next row is taken in a free cycle, so rows follow each other with no gap.
Each running sum of the reduction is a loop of eight cycles a beat at one lane and four at
two lanes.

A bank's read port serves apply. Its write port is shared by ingest and apply. At one lane
each needs it every second cycle, and a fixed even and odd alternation serves both when they
meet in one bank. At two lanes both need it every cycle. Apply then has priority, and
ingest of a row waits while apply writes back the row before it on the channel when that
row is in the other slot of the same bank. A hit in the same slot as the row before it
does not wait for the words that it merges, and the credit limit below hides its other
waits. A hit keeps the slot of its entry, and a miss avoids the wait only when an entry
that it may take lies in a bank with no row in the partition.

The delay buffer holds 16 gradient words at one lane and 32 at two. A partition holds at most
four rows between ingest and the end of apply. Ingest waits for a gradient word while the
delay buffer is full, and for a header while four rows are in the partition. At one lane
neither happens while the output takes every beat, because a row leaves apply every 128
cycles and a new one needs 128 cycles to be ingested.

Apply of a row starts when its row scalar is done and the previous row has left apply. At
one lane apply takes exactly 128 cycles a row, so that a channel sustains a row every 128
cycles.

Configuration
-------------

Software writes the registers (see the interface description) and then ``CTRL.COMMIT``.
A commit copies the software registers into a holding set and sends the holding set to the
core by a four-phase request and acknowledge. The core keeps two complete configuration
sets, each with the 16 rates, the 16 optimizer selects, ``beta1``, ``beta2``, ``beta1_c``,
``beta2_c``, ``epsilon``, ``step``, ``bias`` and the flush flag. Each partition keeps two
sets of the global values.

* A commit written while a transfer is busy extends its data phase (``ahb_hreadyout`` low)
  until the transfer has ended, then copies and completes. The holding set therefore holds
  exactly the values present when each commit is written, and never changes while the core
  may sample it.
* The holding set is not reset. A holding-valid flag, cleared by fabric reset, is set by
  the first copy. The fabric side sends the holding set only while this flag is set.
* The core captures a set into its set that is not current, and only when every channel has
  sent the configuration beat of the previous capture. It then makes the captured set
  current. Core reset makes set 0 current, so the first capture after it loads set 1.
* After a capture, each channel holds its next header until it has sent its configuration
  beat for the new set. It sends that beat only when no row of the channel that uses the
  partition set it overwrites is still in the partition (and, for a flush, when all its
  counts are 0).
* Each header carries the set of its channel at that moment, and the rate and optimizer of
  its table from that set. Every stage of the row uses that set only, so each row uses one
  complete commit.
* The core's configuration-valid flag is cleared by core reset and set by the first
  capture. No ``rin<c>_ready`` rises before it is set.

Status and counters return to the fabric side by a second four-phase transfer, which the
core repeats continuously. Each transfer carries a snapshot of the counters and of the
configuration-valid flag. The core loads the snapshot, with the values of the cycle before,
at the edge that raises its request. The fabric side captures it, and raises the
acknowledge, at the edge after its synchronized request has risen. The core drops the
request when it sees the acknowledge, and loads the next snapshot one cycle after it has
seen the acknowledge fall.

The interface description (Registers) bounds the age of the values that a read returns. Its
figures count edges: a two-flop synchronizer passes a change at the second or third edge of
its clock after the change, a register that acts on the synchronized level does so at the
edge after that, and a reset synchronizer releases at the second or third edge after its
reset input rises. A read returns the snapshot captured before the edge that ends its data
phase, so the oldest read ends at the capture edge of the next snapshot.

==================================================  ============  ==============
Step of the status transfer, at most                ``core_clk``  ``fabric_clk``
==================================================  ============  ==============
Values of the cycle before the snapshot edge        1
Request rises to its capture, with the acknowledge                4
Acknowledge rises to the request falling            4
Request falls to the acknowledge falling                          4
Acknowledge falls to the next snapshot and request  5
Next request rises to its capture                                 4
Oldest read outside a reset                         10            12
==================================================  ============  ==============

The core's side of the transfer is cleared by core reset: its request falls at the first
edge of the reset, and its acknowledge synchronizer reads low. Its reset is released at most
3 ``core_clk`` cycles after ``core_rst_n`` rises. The sender enters its load state at the
next edge and loads a snapshot of the counts since the reset at the edge after that, at most
5 ``core_clk`` cycles after the rise, and the capture follows within 4 ``fabric_clk``
cycles. Until then the registers keep the last snapshot that the fabric side captured, or
one whose request was on its way when the reset fell, so a value from at most 10
``core_clk`` plus 12 ``fabric_clk`` cycles before the fall. This needs the fabric side's
acknowledge of the earlier request to be low when the core first samples it, at its first
edge after the release. That edge comes at least 17 ``core_clk`` cycles after the request
fell, since a core reset lasts at least 16, and the acknowledge falls at most 4
``fabric_clk`` cycles after the request, so it holds while ``fabric_clk`` is at most 4.25
times slower than ``core_clk``. With a slower fabric clock the core could end its first
request on the earlier acknowledge, so that the update comes later than the figure, and
from 6 times slower the fabric side could capture on the earlier request at the edge at
which the core loads its new snapshot, and take bits of both.

The fabric side of the transfer is cleared by fabric reset and released at most 3
``fabric_clk`` cycles after ``fabric_rst_n`` rises. The core keeps its request and snapshot
through the reset, or, if the acknowledge had risen before the reset, drops the request and
loads a new snapshot once the cleared acknowledge has reached it. One turn of the transfer,
from a snapshot to the next, takes at most 9 ``core_clk`` plus 8 ``fabric_clk`` cycles (the
table's steps without the first and the last), so the snapshot that the core holds when the
reset falls carries values from at most 10 ``core_clk`` plus 8 ``fabric_clk`` cycles before
the fall, and the first transfer after the reset carries that snapshot or a newer one. If
the request is high at the first edge after the release, that transfer lands 3
``fabric_clk`` cycles after the release, at most 6 after the rise, and the next one, with a
fresh snapshot, at most 9 ``core_clk`` plus 8 ``fabric_clk`` cycles after it: 9 ``core_clk``
plus 14 ``fabric_clk`` cycles after the rise. If the request rises later, its snapshot was
loaded after the release and meets the bound from the start.

The configuration transfer after a fabric reset bounds the other ratio. The fabric side's
request falls at the first ``fabric_clk`` edge of the reset. The core sees the fall at the
second or third of its edges after it and drops its acknowledge at the edge after that, at
most 4 ``core_clk`` cycles after the first edge of the reset. The sender's acknowledge
synchronizer is cleared by the same reset, so the sender leaves its wait for a low
acknowledge at the first edge after the release without seeing the core's acknowledge. A
fabric reset lasts at least 8 ``fabric_clk`` cycles and is released at the second edge after
its rise at the earliest, so the first edge after the release comes at least 10
``fabric_clk`` cycles after the first edge of the reset. A ``CTRL`` write waits in the cycle
before that edge and completes at the edge after it at the earliest. The request rises one
edge later, and at the edge after that the sender takes the acknowledge from its
synchronizer. The synchronizer reads low there if the core's acknowledge fell before the
sender left its wait, because a change passes at the latest at the third edge after it. A
commit made right after a fabric reset therefore reaches the core while 4 ``core_clk``
cycles are shorter than 10 ``fabric_clk`` cycles, so while ``core_clk`` is less than 2.5
times slower than ``fabric_clk``. With a slower core clock the sender could take the
acknowledge of the transfer that the reset cut for its new request and drop the request
before the core has seen it. The commit would then be lost, and ``BUSY`` would fall without
a capture.

The two ratios give the limit on the clocks that the interface description states under
Ports, with the first rounded down to 4. At the clocks of this block ``fabric_clk`` is 1.8
times slower than ``core_clk``.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its
own domain. ``test_mode`` bypasses the synchronizers. Other registers reset synchronously.

================  ===========================  ==================================================
Reset             Minimum length               Effect
================  ===========================  ==================================================
``core_rst_n``    16 ``core_clk`` cycles       Clears the south stage, the table, every partition,
                                               the merge, the north stage, the counters, the core
                                               sets and the configuration-valid flag. Rows in the
                                               block are lost.
``fabric_rst_n``  8 ``fabric_clk`` cycles      Clears the software registers, the holding-valid
                                               flag and the fabric side of both transfers. The core
                                               keeps its configuration and rows keep flowing.
================  ===========================  ==================================================

Both clocks must run during a reset. Either reset may be asserted alone at any time, or
both together.

* ``rin<c>_ready`` is the registered ready gated by the asynchronously cleared output of
  the core reset synchronizer, so it falls as soon as ``core_rst_n`` falls.
* ``rout<c>_valid`` is low from the first ``core_clk`` edge after ``core_rst_n`` falls.
* The AHB slave captures each address phase in registers outside its synchronized reset.
  During reset and until its synchronized reset has been released it holds
  ``ahb_hreadyout`` low in any data phase. The access then completes normally: a write takes
  effect and a read returns the register's value after reset.
  These registers have no reset of their own. AHB-Lite requires the master to drive
  ``ahb_htrans`` IDLE and the interconnect to drive ``ahb_hready`` high while the bus is in
  reset, so they load an idle phase at the first ``fabric_clk`` edge of a fabric reset, and
  no data phase is pending after power-up. A bus that breaks this rule can start a data
  phase from the random state of power-up.
* A synchronized core-ready level tells the fabric side whether the core is in reset. While
  it is low the fabric side drops a pending request. When it rises again and the holding set
  is valid, the fabric side sends the holding set again. After its own reset the receiving
  side of either transfer answers a request that is already high. The sender starts from
  its wait for a low acknowledge, but its acknowledge synchronizer is cleared by the same
  reset, so the wait ends at the first edge after the release. The core's status sender
  relies on the length of a core reset for the fabric side to have dropped its acknowledge
  by then, and the fabric's configuration sender relies on the length of a fabric reset for
  the core to have dropped its acknowledge before the request of the next commit (see
  Configuration). The configuration sender sends nothing before that commit, since fabric
  reset clears the holding-valid flag.

Latency and throughput
----------------------

Latency counts from the edge that captures a row's last data beat in the south input
register to the edge that launches its first data beat from the north output register.
The latency holds for every row of a channel whose ``rout<c>_ready`` has stayed high since
the channel last held no row. After ``rout<c>_ready`` has been low, rows that follow at the
full input rate keep the delay that the stall added, because ingest and apply both take 128
cycles a row at one lane.

==========================================================================  ======
Step                                                                        Cycles
==========================================================================  ======
south input register to dispatcher register to partition input register          2
wait for ingest (at most two data beats ahead)                                   4
squares of the last beat, sums with the running totals                           4
``S x c``, then ``+ P`` (``c`` and ``P`` prepared during the row)                4
rsqrt of ``u`` beside ``k x y``, then ``scale = ky x z``                         5
first element: scale into the lanes' register, multiply and subtract             5
rest of the first output beat at one lane                                        3
beat into the partition output register                                          1
partition output register to merge register to north output register             2
total (limit 32)                                                                30
==========================================================================  ======

The workload run of the testbench measures 30 cycles (``FIGURE latency_cycles``) on every
channel, as the table gives, two under the limit. The table follows the trace of the first
row of channel 0 in that run (``make latency-trace``), which prints, edge by edge, the
handshakes and valids along the row's path. An earlier budget of 29 cycles left out the
beat's step into the partition output register. That register takes the assembled beat one
edge after its fourth element leaves the lanes. The earlier budget also gave the reciprocal
square root 6 cycles and the first element 4. The RTL takes 5 for each, because the lanes
register the scale before they multiply.

At one lane each partition ingests one row while it applies the previous one, so each
channel sustains a row every 128 cycles and the block a row every 32 cycles. The workload
run measures a row every 32 cycles across the block (``FIGURE row_interval_cycles``).

At two lanes (``make test-lanes2``) the latency is 26 cycles, and the block should give a
row every 16 cycles. The partition's input holds two data credits, and each credit takes
five cycles around its loop through the spine, so a channel sends a data beat only every 2.5
cycles and a row takes at least 80 cycles. A row that follows a row of the other slot of its
bank waits for that row's 64 write-back cycles, which adds 63 to 65 cycles. The worst rates
below hold for four channels that each repeat a rotation of ``d`` row IDs at the full input
rate with ``rout<c>_ready`` high. They come from the worst placement of the rotation's
slots, in which as many rows as possible follow the other slot of their bank, and were
measured in that placement by a scratch probe (runs, Directed tests, Two lanes).

====================================  ======================  ==========================
Rows                                  Such rows per rotation  Worst, cycles a row (block)
====================================  ======================  ==========================
hits, ``d`` = 1 (same slot)            0                       20.0
hits, ``d`` = 2                        2 of 2                  35.75
hits, ``d`` = 3                        1 of 3                  25.25
hits, ``d`` = 4, 6 or 8                ``d`` / 2 of ``d``      28.1
hits, ``d`` = 5                        2 of 5                  26.3
hits, ``d`` = 7                        3 of 7                  26.9
misses only (``d`` of 9 or more)       4 of 8                  28.1
====================================  ======================  ==========================

A stream of misses repeats its slots every eight rows, because each miss can take only the
entry that was used eight headers earlier, so at most four rows in eight follow the other
slot of their bank. No traffic is slower than a row every 143 cycles on a channel (35.75
across the block), which needs two IDs that alternate in the two slots of one bank. The
workload run gives a row every 20.7 cycles.

Floorplan
---------

Partition outline
^^^^^^^^^^^^^^^^^

The partition outline follows from its cells and macros at the 53% utilization of the
requirements (Requirements, Floorplan). The cell count and the mean cell area are estimates
until the first synthesis. The mean comes from the kit's Liberty areas for a netlist in
which one cell in five is a scan flop (the register count is under Scan and test).

=================================================  ======  ===========  ===========
Item                                               Count   Each (um^2)  Area (um^2)
=================================================  ======  ===========  ===========
Scan flops (``SDFHx1``)                             5,000        0.365        1,823
Other cells                                        19,000        0.080        1,520
Tap cells, 25 um apart in every row                 2,400        0.029           70
Macros (``fakeregfile_128x64``, 8.36 x 33.6 um)         8        280.9        2,247
Total                                                                         5,660
=================================================  ======  ===========  ===========

The other cells are mostly inverters and buffers (0.044 to 0.073 um^2) and two-input gates
(0.058 to 0.087 um^2), with AOI, XOR and full-adder cells (0.087 to 0.204 um^2) in the
arithmetic, which puts their mean near 0.080 um^2. Over all cells the mean is 0.14 um^2.

At 53% the core needs 5,660 / 0.53 = 10,680 um^2. The outline is 98.01 x 109.08 um, which
is 1,815 sites of 0.054 um by 404 rows of 0.27 um, or 10,691 um^2 at 52.9%. The core fills
the outline, because the partition has no ring and its pins sit on the edge. The aspect
ratio is 1.11. The height is set by the pin edge and the macro array, the width by the
array and the strip of standard cells beside it. The outline joins the sign-off limits at
RTL freeze and does not change after that. If the first synthesis moves the cell area by
more than a few percent, recompute the outline from this table before the freeze.

The first synthesis of the full RTL moved it well beyond that. The partition came to 48,835
cells with 8,493 registers (runs, partition synthesis and placement), against the 24,000
cells and 5,000 registers estimated here, and the scan netlist with its macros to
9,401 um^2. Until the freeze the flow therefore sizes the outline from the scan netlist at
53% with the same aspect ratio: the core is 126.25 x 140.67 um and the outline 128.41 x
142.83 um, with 1.08 um between core and pins. The macro array keeps its place against the
west edge and is centred in the taller core, so its lower-left corners move up by the
difference in height.

Outline freeze
^^^^^^^^^^^^^^

The outline is frozen with the RTL (see the README). The partition's die is 128.412 x
142.83 um, with its core 1.08 um inside on every side, an aspect ratio of 1.11, and the scan
netlist, taps and macros fill 53.2% of the core (run partition-route-2). The top's die is
331.236 x 300.24 um, with a 10.00 um channel between the north and south partitions of each
side. The outline scripts of both levels still derive the outline from the netlist, and
from the frozen netlist they give exactly these figures. The target scripts of
``make signoff`` fail if a routed database has another outline, if the partition's aspect
ratio leaves 1 to 1.5, or if a channel is wider than 12 um.

Macro array
^^^^^^^^^^^

The eight macros stand in a 2 x 4 array against the west edge, centred in height. Bank
``k`` is column ``k``, counted from the west, with ``weight_k`` above ``grad_moment_k``.
Every macro is placed MY, which turns its pin edge to the east, and a 5 um channel east of
each column carries the pin wiring.

=================  ===========  =========================
Macro              Orientation  Lower-left corner (um)
=================  ===========  =========================
``grad_moment_k``  MY           (13.36 k, 20.94)
``weight_k``       MY           (13.36 k, 54.54)
=================  ===========  =========================

The array takes 53.44 x 67.2 um, and its middle is at the height of the clock pin. It leaves
a strip 44.57 um wide along the east edge and a band 20.94 um high above and below it for
the standard cells, about 7,100 um^2 in all, which cells and taps fill to about 48%. Ingest
sits beside the input pins in the south-east, apply beside the output pins in the
north-east, and the row-scalar unit between them.

The macros block M1 to M4, so the wiring of banks 0 to 2 crosses the columns east of it on
M5 and M6. A bank has about 276 signal nets (a 64-bit read bus and a 64-bit write bus for
each macro, the addresses and enables, and three mask groups). Over column 3 that makes
about 830 nets against about 900 M6 tracks left between the supply straps over the height
of the array, so part of that wiring has to go round the array through the bands. Check the
M6 use over the array at the first global route.

Partition pins
^^^^^^^^^^^^^^

Every pin is on the east edge, which faces the spine in R0, on M4 or M6. Inputs take the
south half and outputs the north half. ``clk`` is on M4 at the edge's midpoint in height
(71.436 um from the south corner), so that it lies at the same height in every instance, and
the H-tree's M6 bar reaches it through a short stack outside the partition. Every port
except ``clk`` is registered next to its pin.

=====================================  =====  ====
Port                                   Dir    Bits
=====================================  =====  ====
``clk``, ``rst_n``                     in        2
``row_valid``, ``row_head``            in        2
``row_data[255:0]``                    in      256
``row_ready``                          out       1
``upd_valid``, ``upd_head``            out       2
``upd_data[191:0]``                    out     192
``upd_ready``                          in        1
``scan_en``, ``test_mode``             in        2
``scan_in[1:0]``                       in        2
``scan_out[1:0]``                      out       2
total                                         462
=====================================  =====  ====

Pins keep 2 um from each corner and 1 um from ``clk``, which leaves 51.5 um for each half.
M4 pins are on every fifth track (0.240 um) and M6 pins on every sixth (0.384 um), so both
pitches are whole multiples of the track pitch (0.048 um on M4, 0.064 um on M6). The M6
supply straps, which are also the supply pins, take 0.77 um of every 5.4 um, and M6 pins
use only the rest.

===============  ====  =========  =========  ====
Half             Pins  M4 places  M6 places  Use
===============  ====  =========  =========  ====
south, inputs     264        214        115   80%
north, outputs    197        214        115   60%
===============  ====  =========  =========  ====

Top level
^^^^^^^^^

With the outline of the first synthesis (see Partition outline), the die is 331.24 x
300.24 um, and the spine runs the full height between x = 130.57 and x = 200.66. The
figures below are those of the planned 98.01 x 109.08 um outline. The flow builds the same
arrangement around the partitions as they are: 2.16 um between die and core, a 70.09 um
spine, each partition origin on the 0.192 um step, and a 10.00 um channel.

The die was planned at 270.0 x 232.0 um. The spine runs the full height between x = 100 and
x = 170, and the partitions stand on either side of it, 1.99 um from the west and east edges. The channel
between the north and south partitions is 9.96 um, within the 12 um of the requirements.
It is 0.04 um short of 10 um so that the north partitions' origin falls on a multiple of
0.192 um, the common step of the M4 and M6 track pitches. Every partition origin is on that
step, so every partition pin lands on a top-level track.

=================  =====  ===========  =====================
Instance           Place  Orientation  Lower-left (um)
=================  =====  ===========  =====================
``u_partition_0``  SW     R0           (1.99, 1.92)
``u_partition_1``  NW     R0           (1.99, 120.96)
``u_partition_2``  SE     MY           (170.00, 1.92)
``u_partition_3``  NE     MY           (170.00, 120.96)
=================  =====  ===========  =====================

In R0 the spine is east of a partition. MY mirrors the east pair about the spine and turns
their pins to face west at the same heights. The spine holds the south input registers and
the dispatcher at its south end, the register slave and the crossings in the middle at the
channel, and the merge and the north output registers at its north end. It has about 12,000
registers (see Scan and test) and, with their logic, about 5,500 um^2 of cells, a third of
its 16,240 um^2. With that many registers the top will come to about 22,000 cells
(estimate) rather than the 14,000 first estimated.

The row pins must lie within the 70 um of the spine, because the top cannot route east or
west above a partition. A partition uses M1 to M6, and above it the top has only M7, which
runs north and south, and the supply layers. The west pins lie within the channel for the
same reason. Pins on the south and north edges are on M5 and M7, pins on the west edge on
M4 and M6, and each layer carries a pin on every second track.

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 8 14 10 7

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span
     - Places
     - Use
   * - south
     - ``rin0`` to ``rin3`` (4 x 259), ``core_clk``
     - 1,037
     - M5, M7
     - spine, 70 um
     - 1,226
     - 85%
   * - north
     - ``rout0`` to ``rout3`` (4 x 195)
     - 780
     - M5, M7
     - spine, 70 um
     - 1,226
     - 64%
   * - west
     - AHB (86), ``fabric_clk``, both resets, ``scan_en``, ``test_mode``, ``scan_in`` and
       ``scan_out`` (24)
     - 115
     - M4, M6
     - channel, 9.96 um
     - 170
     - 68%

On the south and north edges the channels run west to east by ``c``, each in about a
quarter of the spine's width, and ``core_clk`` is on M5 at the middle of the south edge
(x = 165.612), between ``rin1`` and ``rin2``, below the H-tree's root buffer. The places allow for the supply straps on M5 and M6. The south edge is the densest
and has 15% of its places spare.

Partitions route on M1 to M6. The top routes on M1 to M7, with the H-tree on M7 and on M6
only inside the spine, and routes nothing across a partition but its supply stacks. M8 and
M9 carry power only.

Clock tree
----------

H-tree
^^^^^^

``core_clk`` enters at the middle of the south edge. The H-tree script places a root buffer
there and a trunk on M7 up the centre of the spine to the centre point at y = 115.98,
midway between the partitions' clock pins. A buffer at the centre point drives two M7
branches, north and south, each 59.52 um long, to the heights of the clock pins
(y = 56.46 and y = 175.50). A buffer at the end of each branch drives two M6 bars, west and
east, each 35 um long, to the clock pins of the two partitions at that height. Every tap
therefore sees the same wire lengths, layers and buffers. The mirrored instances see the
same tree as the others, since MY keeps the clock pin at its height and the partition's own
tree is built once. The south branch runs beside the upper half of the trunk and keeps
three M7 tracks away from it. Each bar runs between two of the spine's M6 supply straps.

The figures below are an estimate from the kit's Liberty tables and the flow's layer RC,
with star-shaped wires of the planned lengths, not from a placed design.

======================  ==========  ==========================  ===================
Stage                   Cell        Wire                        Arrival at SS (ps)
======================  ==========  ==========================  ===================
root                    BUFx16f     trunk, 115 um of M7         55 at centre point
centre point            BUFx16f     two branches of 59.52 um    107 at branch point
branch point            BUFx12f     two bars of 35 um of M6     150 at the taps
partition, five levels  to BUFx4    leaves of about 20 flops    383 at the registers
======================  ==========  ==========================  ===================

The H-tree's slew stays under 35 ps at SS. Insertion delay comes to about 380 ps at SS and
205 ps at FF, against the limit of 600 ps. By symmetry the taps differ by under 2 ps in the
estimate, which leaves the 15 ps of the requirements for coupling and extraction.

As built, three buffers at the centre point split the trunk: one drives the south branch,
one the north branch and one the spine's centre local tree, each on a net of its own. With
a single centre buffer the one branch net fed both branch buffers, its route reached the
south one 7 ps after the north one, and the taps spread by 17.4 ps at SS (run top-route-2).

OpenROAD's global router gives every clock net one layer range, so it cannot put the H-tree
on M7 and M6 and the local trees lower. In a trial with M6 to M7 for all of the top's clock
nets, global routing overflowed, and with M4 to M7 the router laid the H-tree on M4 and M5
(run top-route-3), where the south branch and bar took longer routes through the crowded
south end of the spine and the taps spread by 15.4 ps. The H-tree's own nets therefore get
guides of their own before detailed routing (flow/scripts/top_htree_route.tcl). The trunk
and the branches run up the spine on M7, each along the column of its driving buffer, and
the bars, the centre net and the short jogs at the centre run across the spine on M6. Lower
layers are guided only in the via stacks at the pins, three routing cells wide so that a
pin at a partition's edge can be reached from outside the partition. The root buffer stands
2.3 um west of the branch buffers, so that the trunk and the south branch, which runs back
beside it, do not share a column. Repair leaves the H-tree's nets alone (they are marked do
not touch after the tree is balanced), since a repeater on the trunk made it a chain that
the three branches no longer share alike. The target script checks the routed layers of
every H-tree net and the arrival at each tap (see Running the H-tree script).

Running the H-tree script
^^^^^^^^^^^^^^^^^^^^^^^^^

The core clock's H-tree is built by three hook scripts in the top's flow. Each takes the
tree's geometry from the placed design, so the same scripts serve any outline on which
top_partitions.tcl can place the four partitions. Run ``htree-outline-1`` built the tree on
a die 10 um wider than the frozen one and held the taps within 1.0 ps with placement
parasitics (runs/htree_outline.rst).

=========================  ========================  ========================================
Script                     Setting in config.mk      Runs
=========================  ========================  ========================================
``top_htree.tcl``          ``PRE_CTS_TCL``           in the clock-tree step, before the tree
                                                     builder
``top_post_cts.tcl``       ``POST_CTS_TCL``          in the clock-tree step, after the tree
                                                     builder, then repairs setup and hold
``top_htree_route.tcl``    ``PRE_DETAIL_ROUTE_TCL``  after global routing, before detailed
                                                     routing
=========================  ========================  ========================================

The first two run with ``make top-cts``, the third with ``make top-final``. Add
``SKIP_PARTITION=1`` to take the partition's views as they stand.

Inputs
""""""

The scripts read these from the design.

=================================  ==========================================================
Input                              Use
=================================  ==========================================================
``clk`` pin of each partition      The spine centre lies midway between the pins of
                                   ``u_partition_0`` and ``u_partition_2``. The south and
                                   north branch points are at the heights of the pins of
                                   ``u_partition_0`` and ``u_partition_1``, and the centre
                                   point midway between them.
core area                          The root buffer stands 1 um above the core's south edge.
``core_clk`` and ``fabric_clk``    Every sink is taken off the ``core_clk`` net. The
                                   ``fabric_clk`` net is handed to the tree builder.
places of registers and gates      Each clock gate moves to the centre of its registers. Each
                                   spine sink goes to the local tree at the nearest of the
                                   three heights.
global-routing grid, pin layers    The guides follow whole grid cells, and each pin gets a
                                   via stack from its lowest layer.
=================================  ==========================================================

From config.mk they take ``CTS_BUF_LIST`` for the tree builder, ``FLOW_SDC``, which is read
again once the tree is built, and ``TOP_PARTITION_LATENCY_PS`` (240), the partitions' own
latency that their group is padded against. The following are written in the scripts. If
you change the kit, the partition's names or the layer plan, edit them there.

==========================  ================================================================
Script                      Settings
==========================  ================================================================
``top_htree.tcl``           ``BUFx16f_ASAP7_75t_L`` for the root, the three centre buffers
                            and the two branch buffers, ``BUFx8_ASAP7_75t_L`` for the
                            three local roots. Clock wire estimated on M5. Root 2.3 um west
                            of the spine centre, centre buffers 1 um south and north of the
                            centre point, the centre branch's buffer 4 um west and each local
                            root 2 um east. Names ``core_clk``, ``fabric_clk``,
                            ``update_partition``, ``clk``, ``ICG*`` and the roles of
                            ``u_partition_0`` to ``2`` above. Tree builder options
                            ``-sink_clustering_enable -repair_clock_nets``.
``top_post_cts.tcl``        ``BUFx4_ASAP7_75t_L`` pads, 30 ps a pad in the first round and
                            no less than 18 ps after it, at most four rounds, group means at
                            SS for ``core_clk``. Partition group ``u_partition_0`` to ``3``.
                            ``htree_*`` nets marked do not touch, ``HB*xp67`` cells allowed
                            for hold, repair buffers up to 40% of the instances.
``top_htree_route.tcl``     The six ``htree_*`` nets, the trunk and both branches along M7,
                            the bars and the centre branch across on M6, jogs on the other
                            of the two, via stacks three grid cells wide from M1 to M7.
==========================  ================================================================

The script stops with ``FLW-950`` if it does not find exactly four partition clock pins, and
the route script with ``FLW-960`` if an ``htree_*`` net is missing.

Output
""""""

``top_htree.tcl`` prints the geometry it derived and the split of the spine's sinks. From
run ``htree-outline-1``:

.. code-block:: text

   H-tree: 97 clock gates moved to the centres of their registers
   H-tree: root at (170.61, 3.16), centre at 150.16, branches at 73.74 and 226.57 um, bars 80.13 um long
   H-tree: 370 spine sinks on spine_clk_centre
   H-tree: 444 spine sinks on spine_clk_south
   H-tree: 68 spine sinks on spine_clk_north
   H-tree: the tree builder completes 3 local trees, 97 gated nets and fabric_clk

The root printed is the spine centre, and the root buffer stands 2.3 um west of it. The bar
length is the span between the west and east pins, 70.14 um on the frozen outline. Compare
the root, the branch heights and the bar length with the outline you expect before you go
on.

``top_post_cts.tcl`` prints the group means before and after each round of padding. The
partitions are one group, so every partition pin gets the same number of pads:

.. code-block:: text

   Clock tree: 75 groups, means 282.2 to 494.2 ps, target 494.2 ps
   Clock tree: round 1 put 5 pads ahead of spine_root_centre
   Clock tree: round 1 padded 73 groups by 203 buffer stages in all; means 443.3 to 490.8 ps
   Clock tree: round 2 padded 45 groups by 46 buffer stages in all; means 471.6 to 497.2 ps
   Clock tree: group partitions, 4 sinks, mean 491.1 ps

``top_htree_route.tcl`` prints the guided length of each net by layer. A bar with no M6
run, or a trunk or branch with no M7 run, means a buffer has left its column or row. These
lines come from the CTS database of run ``htree-outline-1``, over a grid laid like the
global router's, since that run stopped at the clock tree:

.. code-block:: text

   H-tree: htree_trunk guided 28 boxes, runs M7 148.77 M6 7.41 um
   H-tree: htree_branch_south guided 14 boxes, runs M7 75.81 M6 1.14 um
   H-tree: htree_bar_south guided 24 boxes, runs M6 77.52 M7 11.97 um

Another outline
"""""""""""""""

top_outline.tcl derives the frozen outline from the partitions. To build the tree on an
outline of your own, give ``DIE_AREA`` and ``CORE_AREA`` to ORFS in a work folder of your
own, because ``FLOW_SETTINGS`` splits its value at spaces. Copy the top's synthesis results
(``1_*`` and ``clock_period.txt``) into that folder's results with times later than the RTL,
the SDC and the partition's views, so that make starts at the floorplan. Then run the flow
to the clock tree, here for a die 10 um wider than the frozen one:

.. code-block:: text

   PROJECT_ROOT=$PWD make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/row_updater/config.mk \
     WORK_HOME=<folder> PROJECT_ROOT=$PWD NUM_CORES=4 \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*' \
     DIE_AREA="0 0 341.236 300.24" CORE_AREA="2.16 2.16 339.076 298.08" cts

The log must begin with ``Running floorplan.tcl, stage 2_1_floorplan``. The floorplan
snaps the core's edges to the 0.054 um site (339.066 um here).
top_partitions.tcl places the partitions against the core's west and east edges and stops
with ``FLW-932`` if the channel between north and south would exceed 12 um. From the
floorplan to the clock tree this takes about 15 minutes with 4 threads.

Checking the taps
"""""""""""""""""

The target script times a rising edge at each partition's ``clk`` pin at SS and checks that
the four arrivals lie within the 15 ps of Local trees and skew. Run the partition's check
first, since the top's insertion and skew checks take the partition's latency from it:

.. code-block:: text

   make targets-partition TARGETS_HOME=<folder>/targets SKIP_PARTITION=1
   make targets-top TARGETS_HOME=<folder>/targets SKIP_PARTITION=1 \
     TARGETS_TOP_ODB=<folder>/results/asap7/row_updater/base/4_cts.odb TARGETS_TOP_SPEF=

With ``TARGETS_TOP_SPEF`` empty the script estimates parasitics from placement. Without
these settings it reads the routed database and the SPEF beside it. The result reads:

.. code-block:: text

   Tap arrivals at SS (WC libraries), parasitics placement estimate
     u_partition_0/clk    core_clk      328.3 ps
     u_partition_1/clk    core_clk      328.8 ps
     u_partition_2/clk    core_clk      327.8 ps
     u_partition_3/clk    core_clk      328.2 ps
   PASS tap_spread: 1.0 ps at SS (u_partition_0/clk 328.3, u_partition_1/clk 328.8, u_partition_2/clk 327.8, u_partition_3/clk 328.2; placement estimate), limit 15 ps

A pin that is not timed, or a database without a tree or parasitics, makes the check fail.
``make targets-bad`` moves ``htree_north`` 40 um north and requires it to fail. On a CTS
database ``htree_layers`` and ``htree_spef`` fail for want of wires and a SPEF, and the
outline check fails on any die but the frozen one.

The placement estimate is only a first check. On the frozen outline it gave about 1 ps,
while the routed taps spread by 17.4 ps in run ``top-route-2`` and 15.4 ps in run
``top-route-3``. The tap spread that counts is the one on the routed and extracted top.

Local trees and skew
^^^^^^^^^^^^^^^^^^^^

The spine's registers hang on local trees rooted at the centre point and at the two branch
points. CTS builds each one with the arrival time of the partitions' registers as its
target (about 380 ps from ``core_clk`` at SS), so a tree rooted at the centre point gets
about 45 ps more delay than one at a branch point. The registers on the spine's side of the
partition ports meet that target within 20 ps at FF (see Hold between levels).

Skew is at most 100 ps over all registers of all levels, and it is shared out as follows.

======================================================  =================
Part                                                    Spread
======================================================  =================
four taps                                               15 ps
inside a partition                                      40 ps
spine local trees against the partitions' mean arrival  20 ps either way
inside a spine local tree                               30 ps
all registers of all levels                             70 ps
======================================================  =================

``fabric_clk`` enters on the west edge at the channel, runs through the channel on M6 and
has its own small tree in the middle of the spine for the register slave and the fabric
side of the crossings (about 1,800 registers). It has no latency target, because it is
asynchronous to ``core_clk``.

Partition tree and macros
^^^^^^^^^^^^^^^^^^^^^^^^^

Inside a partition CTS builds the tree from ``clk``. The 60 ps clock slew limit is met at
SS. A BUFx4 leaf with 22 registers already reaches 57 ps at SS, so leaves drive about 20
registers each.

The macros' clock pins are joined after CTS. Each macro gets its own BUFx16f, driven from
the level above the register leaves, which drives both 25 fF clock pins (``rclk`` and
``wclk``). In the estimate the macro clock pins see 45 ps of slew at SS and 30 ps at the
typical corner, and a macro is clocked about 35 ps ahead of the registers at SS and 17 ps
ahead at FF. The advance helps to meet the macro's hold of 50 ps on every input. A register
that drives a macro input directly keeps about 10 ps of hold slack at FF with 5% OCV, so
hold buffers are needed only where placement adds skew. A BUFx12f would give 55 ps of slew
at SS, too close to the limit.

Hold between levels
^^^^^^^^^^^^^^^^^^^

Each of the 461 port bits of a partition besides ``clk`` is a hold path between two
branches of the tree, with a partition register at one end and a spine register at the
other. Their clocks share the path down to the branch point. Below it each clock path takes
about 110 ps at FF, and 5% OCV on both costs 0.05 x (110 + 110) = 11 ps.

===========================================================================  ======
Item at FF                                                                   ps
===========================================================================  ======
shortest crossing, clock to output of SDFHx1 (36) and the pin buffer (18)    54
OCV on the two uncommon clock paths                                          -11
hold uncertainty                                                             -10
hold time of the capturing SDFHx1, at most                                   -9
left for the nominal skew between the two registers                          24
===========================================================================  ======

The minimum delay of 0 at both ends of the port budget of release 1.0 makes each level meet
hold at its own ports against the mean arrival, so that neither level relies on hold buffers
at the other. Release 1.1 replaces it at the update outputs with a minimum clock-to-output
that the partition promises, because the merge's registers are clocked after the mean
(Timing budgets, Budgets of release 1.1). A port
register whose clock arrives more than 20 ps from the mean at FF gets a hold buffer on its
own side, from the 3% of cell area that is kept for them.

Power grid
----------

Each partition has M1 and M2 rails on every row, M5 straps 0.12 um wide and M6 straps
0.288 um wide, both every 5.4 um for each supply, and a macro grid over each macro. The M6
straps are the partition's supply pins. The top has the same rails and straps in the spine
and the channel, and an M8 and M9 mesh fed from the bump positions, which reaches the
partitions' M6 pins and the spine's M6 straps through stacked vias.

Static IR drop may be 1.0% inside a partition and 2.0% at the top, 3% in all, since the two
add. At the typical corner (0.70 V) that is 7.0 mV and 14.0 mV. Each macro is taken at
2 mW. The logic is taken at 0.5 uW a cell at 900 MHz. A clocked scan flop takes about
0.9 uW and the other cells far less, so the figure keeps a margin for the clock tree and
for activity. A partition therefore draws 12 mW + 8 x 2 mW = 28 mW, or 40 mA at 0.70 V,
and its standard cells 2.4 uA per square um.

The drops below use the flow's layer and via resistances, with one cut per via. The macro
draws its 2.9 mA through 44 M4 bars for each supply.

================================  ==============  ===================  =====================
Drop (mV)                         Standard cells  Macro, one M5 strap  Macro, four M5 straps
================================  ==============  ===================  =====================
M1 and M2 rails, or M4 bars       0.13            1.36                 0.02
vias from the rails or bars       0.33            0.77                 0.19
M5 strap                          0.18            1.20                 0.30
V5 to the M6 strap                0.83            5.42                 1.35
total                             1.5             8.7                  1.9
================================  ==============  ===================  =====================

Over the standard cells the 5.4 um pitch gives 1.5 mV, and the pitch could grow to about
11.5 um before the drop reached 7.0 mV. The macros set the grid. With the core straps alone
a single M5 strap can cross a macro and carry all of its current, and its V5 cuts would then
drop 5.4 mV. The macro grid therefore adds four M5 straps for each supply across every
macro, about 2 um apart, which brings the worst macro to 1.9 mV (0.27%). The core grid
stays at 5.4 um, since a wider pitch would save little and the straps take under 15% of the
M5 and M6 tracks.

The whole block draws about 176 mA, four partitions and about 11 mW in the spine. The mesh
has M8 and M9 straps 1.6 um wide every 10.8 um for each supply, with VDD and VSS alternating
every 5.4 um. Until the package is known, the plan takes VDD bumps on a 45 um square grid
and VSS bumps on the same grid moved by half a pitch in both directions. The flow gives no
RC for M8 and M9, so they are taken at the 0.40 ohm per square of M7.

========================================================  ========
Top-level drop                                            mV
========================================================  ========
mesh, midway between bumps                                4.0
along a partition's M6 straps between stacks (macro)      1.1
stacked vias from M9 to M6                                0.1
total, against 14.0                                       5.2
========================================================  ========

Added to the worst macro's 1.9 mV, the deepest point of a partition sits about 7 mV (1.0%)
below its bump. The stacks in the spine keep clear of the M7 tracks of the trunk and the
branches.

As built, a partition draws 72 mW at the typical corner on the workload (its own sign-off
run), not 28 mW, and the whole block about 300 mW. Sign-off feeds each supply over the
block's M9 pins, the 15 or 30 straps of each net, since the block is one of many under the
embedding unit's grid. It loads each of a partition's supply pins at a single point on the
partition's vertical centre line, with the partition's power. Over each partition the top
therefore has M7 straps 0.576 um wide every 5.4 um for each supply, placed so that a VDD
and a VSS strap lie either side of that line, and the M8 and M9 mesh is at the planned
10.8 um pitch. With M7 straps every 10.8 um and the mesh every 21.6 um the drop read 4.9%
on VDD and 5.3% on VSS (top-route-2). The new grid was analysed on that routed database in
a scratch run before the top was built again.

=======================================================  =========  =========
Drop analysis on the top-route-2 database                VDD (%)    VSS (%)
=======================================================  =========  =========
grid of top-route-2, fed over the M9 pins                4.94       5.33
M8 and M9 every 10.8 um, M7 0.288 um every 5.4 um        1.78       2.27
the same with M7 0.576 um wide (the built grid)          1.19       1.03
the built grid, fed by 16 um pads on 45 um bumps         3.09       2.96
=======================================================  =========  =========

Sign-off of the top built with this grid (run top-route-3) reads 1.19% on VDD and 1.03% on
VSS, as the analysis gave.

Fed from bumps on the 45 um grid that this plan assumed, the built grid drops 3.1%, over the
top's 2% share. The package is not known, and sign-off judges the block at its pins, so this
stays a note for integration. M8 at a 5.4 um pitch brought it to 2.2% in the same analysis.

Scan and test
-------------

The design has full scan with clock gating. Registers use synchronous resets, since no
ASAP7 scan flop has an asynchronous reset. Only the reset synchronizers clear
asynchronously. They use ``DFFASRHQNx1``, which has no scan input, and ``test_mode``
bypasses them, so that the tester drives the resets directly. Each clock gate is an ICG
whose test enable is ``scan_en``, so every gated register shifts. Clock gates,
synchronizers and macros sit behind wrappers.

Each partition has two chains and the top four of its own, three in ``core_clk`` and one in
``fabric_clk``. Every chain stays in one clock domain. The two stages of a synchronizer are
stitched in order, so that the first stage drives nothing but its second stage, and no
chain ends on a first stage. Shift runs at 100 MHz (both clocks at 10 ns in ``shift``), and
``scan_en`` is a timed input in that mode.

The chain lengths follow from the register counts, which are estimates until the first
synthesis.

================================================================  =========
Partition registers at one lane                                   Registers
================================================================  =========
input buffer (two data beats and one header or configuration)          740
ingest (squares and sums, running sums, write staging)                 500
delay buffer (16 words of 32 gradient bits and a word index)           610
headers of the rows in the partition (three of 138 bits)               410
row-state registers (8 x 32)                                           256
configuration sets (2 x 7 x 32)                                        450
row-scalar pipeline                                                    800
apply (read data, moment and weight pipelines, write-back)             700
output beat and partition output register                              390
control and credits                                                    150
total                                                                5,000
================================================================  =========

================================================================  =========
Spine registers                                                   Registers
================================================================  =========
south input registers (4 x 258)                                      1,032
dispatcher registers (4 x 258)                                       1,032
in-flight table (32 entries of 43 bits)                              1,376
core configuration sets (2 x 753)                                    1,506
merge input buffers (4 channels x 4 beats x 194)                     3,104
merge and north output registers (4 x 2 x 194)                       1,552
counters, status and crossings, core side                              600
total in ``core_clk``                                               10,200
software registers, holding set, status and AHB (``fabric_clk``)     1,800
================================================================  =========

==============================  ==============  ================  =============  ==========
Chain                           Clock           ``scan_in`` bit   Registers      Shift load
==============================  ==============  ================  =============  ==========
``u_partition_c``, two chains   ``core_clk``    2c and 2c + 1     2,500 each     25 us
top, three chains               ``core_clk``    8, 9 and 10       3,400 each     34 us
top, one chain                  ``fabric_clk``  11                1,800          18 us
==============================  ==============  ================  =============  ==========

Each chain's ``scan_out`` bit has the number of its ``scan_in`` bit. A full load takes
34 us, set by the top's ``core_clk`` chains.

The partition's area budget keeps about 3% of its cell area for hold buffers, about
100 um^2 or 1,400 BUFx2, mostly at the 1,152 macro inputs and on the scan paths. The limit
is 10%.

Timing budgets
--------------

Every partition port is registered inside the partition. In release 1.0 its budget is
0.667 ns outside and the rest, 0.444 ns, inside, with a minimum delay of 0 at both ends.
Release 1.1 keeps that split for most ports and moves it where the built layouts showed it
wrong (Budgets of release 1.1 below). Budgets count from the
mean clock arrival at the registers on port paths. That takes the insertion delay out of
them, which is right because the spine's registers are clocked at the partitions' arrival
time.

The split comes from the spine's wiring. A 70 um hop of M4 driven by a BUFx4 takes about
68 ps at SS (estimate). The longest runs in the spine, from the dispatcher to the input pins
of a north partition and from the output pins of a south partition to the merge, are about
190 um, or three hops. Inside, every port register sits next to its pin. The table gives
each side at SS, with the 35 ps setup uncertainty taken off what is available.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 12

   * - Path at SS
     - Needed (ps)
     - Available (ps)
     - Margin (ps)
   * - input, outside (spine register clock to output 85, three hops 205, OCV 12)
     - 302
     - 632
     - 330
   * - input, inside (pin buffer and wire 40, setup 40, OCV 12)
     - 92
     - 409
     - 317
   * - output, inside (clock to output 85, pin buffer 40, OCV 12)
     - 137
     - 409
     - 272
   * - output, outside (three hops 205, setup 40, OCV 12)
     - 257
     - 632
     - 375

Both sides keep about 300 ps. An even split would leave the outside about 210 ps and the
inside about 380 ps. The minimum of 0 at both ends is set for hold, as derived under Hold
between levels.

Budgets of release 1.1
^^^^^^^^^^^^^^^^^^^^^^

The flat timing of release-1 showed that the split above is not met on its own sides at
the update outputs and the scan ports, although every whole path meets its slack. Release
1.1 keeps both layouts and moves the split, so that each side meets its share with the clock
uncertainty on the capturing side, at SS and FF, in both modes. The partition's sign-off
reads these budgets from its sign-off constraints (``update_partition.func.signoff.sdc`` and
``update_partition.shift.signoff.sdc``), and the flow keeps those of release 1.0, from which
the partition was built. All figures below are from the flat timing of release-1 (top-eco-9
with the partition of partition-route-2), worst of the four instances.

==============================  ======  ============  ===========  ==========================
Ports                           Mode    Outside (ps)  Inside (ps)  Minimum delay (ps)
==============================  ======  ============  ===========  ==========================
row inputs, upd_ready, rst_n    both    667           the rest     0
row_ready                       both    667           the rest     0
upd_valid, upd_head, upd_data   both    667           the rest     -44 at SS, -20 at TT and FF
scan_in                         func    800           311          15
scan_out                        func    850           261          0
scan_in                         shift   6,500         3,500        15
scan_out, scan_en               shift   6,500         3,500        0
==============================  ======  ============  ===========  ==========================

A negative minimum delay on an output is a minimum clock-to-output that the partition
promises and the spine's hold counts on.

Update outputs. The merge's registers that capture ``upd`` are clocked after the
partitions' mean arrival, so their hold needs the data 37.9 ps after the mean at SS and
22.3 ps at FF (u_partition_2). The partition's fastest update output leaves 51.1 ps after
the mean at SS and 20.2 ps at FF (u_partition_3). At SS the promise of 44 ps leaves 6.1 ps
to the spine and 7.1 ps to the partition. At FF no single figure serves both sides. The
partition promises the 20 ps that it keeps, and the spine's side stays 2.3 ps short, while
every whole path keeps at least 8.9 ps. Closing that gap takes a hold buffer on the spine's
side or a slower update output, both changes of a layout. The typical corner takes the FF
figure, because the flat timing has no typical run. In the partition's own sign-off the
promise leaves an output hold slack of 37.9 ps at SS, 29.9 ps at TT and 12.5 ps at FF.

Scan ports in functional mode. The top times its scan pins with 500 ps outside the die in
this mode. The spine's scan routes from those pins to a partition take up to 262.7 ps at SS
for ``scan_in`` and 292.2 ps for ``scan_out``. Inside, the first scan flop needs 271 ps with
its setup and the 35 ps uncertainty, and the last scan flop reaches ``scan_out`` in 196 ps.
That leaves 77 ps of the 1,111 ps period for ``scan_in`` and 123 ps for ``scan_out``, and
each is split evenly: 800 / 311 with 37.3 ps and 40.0 ps of margin, and 850 / 261 with
57.8 ps and 65.0 ps.

Scan shift. The tester takes 3,000 ps at each of the top's scan pins (the specification's
limit), which leaves 7,000 ps of the 10 ns shift period to the die. It is split evenly, so
the spine gets 3,500 ps on top of the tester's 3,000 ps, and the partition 3,500 ps. The
longest spine path is ``scan_en``, which reaches u_partition_2 through a chain of about 60
buffers in 3,068.7 ps at SS and keeps 431.3 ps. Inside, ``scan_en`` reaches every scan flop
and clock gate within 670 ps at SS.

Hold of ``scan_in``. The first scan flop's hold needs ``scan_in`` 8.8 ps after the mean at SS
(u_partition_1), and the spine delivers it at least 22.2 ps after the mean at FF. A minimum
delay of 15 ps leaves 7.2 ps to the spine and 7.4 ps to the partition at FF. Sign-off's
port limits for the partition allow a minimum input delay of up to 15 ps on ``scan_in``.

With these budgets every side meets its share except the spine's hold at the update outputs
at FF, which the budget tables list with its reason.

The top's own ports have the budgets of the requirements (Requirements, Targets).

===========  =============  ===============  ===========  ==========================================
Ports        Outside (ps)   Available (ps)   Needed (ps)  Inside path
===========  =============  ===============  ===========  ==========================================
``rin<c>``   445 in         631              80           input buffer and south input register
``rout<c>``  500 out        576              125          north output register and output buffer
AHB          1,000 in, out  965              250          about 120 um to or from the register slave
===========  =============  ===============  ===========  ==========================================

The request, acknowledge and core-ready level each cross through a two-flop synchronizer.
The holding set and the status snapshot stay unchanged from before their request rises
until the acknowledge, so their paths are bounded at one period of the receiving clock
(1.111 ns into the core, 2.000 ns into the fabric side). Every bit has then settled before
the receiver can see the synchronized request. After a core reset the status snapshot keeps
this while ``fabric_clk`` is less than 6 times slower than ``core_clk``, which the limit on
the clocks covers (see Configuration).

Spare cells
-----------

Release 1.2 places spare cells in the base layers of both levels, so that a small fix after
tape-out can be made in metal alone. The spares are added by a scripted stage on each
released database (``make spares-partition`` and ``make spares-top``), which moves no cell
of the release and changes no function. A metal-only change then joins spares to the
design with wires and vias, and leaves every cell, the fill included, where it is.

Kinds
^^^^^

The kinds follow from the fixes that the design has needed and is likely to need. The
ERROR response ECO of release 1.1 used 11 decode gates (OA21, AO21, AOI21, NOR2, OR3, OR4,
NAND2, INV and BUF), 6 response gates, two ``SDFHx1`` scan flops and an output buffer. Each
of those gates can be built from NAND2, NOR2, INV, AOI21 and OAI21. A fix in the partition's
datapath needs XOR2 or XNOR2 for arithmetic, AOI22 or OAI22 for a two-input mux, and a
stronger buffer for a long net. Every cluster therefore holds the same 16 cells.

=========================  =====  ==========  ===========  ====================================
Cell                       Count  Threshold   Area (um^2)  Use
=========================  =====  ==========  ===========  ====================================
``SDFHx1``                     1  LVT              0.3645  register, scan flop of the design's family
``XOR2x1``, ``XNOR2x1``      1+1  SLVT             0.3499  arithmetic, compare
``AOI22x1``, ``OAI22x1``     1+1  SLVT             0.2916  two-input mux, and-or terms
``AOI21x1``, ``OAI21x1``     1+1  SLVT             0.2333  decode, and-or terms
``BUFx4``                      1  SLVT             0.1021  long net, output or fan-out
``NAND2x1``                    2  SLVT             0.1750  decode, any function
``NOR2x1``                     2  SLVT             0.1750  decode, any function
``INVx1``                      2  SLVT             0.0875  polarity
``TIEHIx1``, ``TIELOx1``     1+1  LVT              0.0875  ties of the cluster's inputs
total                         16                   1.8662
=========================  =====  ==========  ===========  ====================================

Every cell is outside the flow's dont-use list. The gates are SLVT, because a fix that lands
on a near-critical path must not make it slower than the logic it replaces, and the
threshold cannot be changed in metal. SLVT leaks about ten times as much as LVT (5 nW for a
NAND2x1 at the typical corner), which over all spares of a level is a few microwatts. Each
level's SLVT share stays far below the 25% limit, since the spares add 2% to the cell count
at most. The flop is LVT like every register of the design, and the tie cells are LVT.

Amount and grid
^^^^^^^^^^^^^^^

The clusters stand on a regular grid over each level's standard-cell area.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid (um)
     - Clusters
     - Cells
     - Area (um^2)
     - Cell area
   * - partition
     - 9 x 8 points, 13.392 x 17.5 apart, from (11.956, 10.165)
     - 72
     - 1,152
     - 134.4
     - 1.73%
   * - top
     - 4 x 16 points, 17.52 x 18.5 apart, from (139.34, 11.37), and a row of 11 points,
       30 apart, from (16.16, 150.135)
     - 75
     - 1,200
     - 140.0
     - 1.65%

The share is of each level's standard-cell area without taps and spares (7,749 um^2 in the
partition and 8,484 um^2 at the top). In the partition the columns stand in the channels
east of the four macro columns and on their 13.392 um pitch, so that the cells in those
channels have spares in them, and the other five columns continue the pitch eastward. At
the top the four columns cover the spine, whose cells hold every unit (south inputs,
dispatcher and row table, merge, north outputs, crossings and the register slave by the
channel's west end). A row of 11 clusters across the die at the channel's middle height of
150.135 um covers the cells in the channel between the north and south partitions, four on
each side of the spine, and puts three more in the middle of the spine, by the register
slave and the crossings.

The bound is 25 um (Manhattan) from every standard cell to the nearest spare of each kind.
A fix with a spare at that distance routes up to 50 um of M2 and M3 to it and back, about
8.5 fF and 2 kOhm with the flow's layer figures. At SS a ``NAND2x1`` (SLVT) takes about
4.3 ps more for each femtofarad, so the detour costs it about 45 ps, or 4% of the core
clock's period, of which 8.5 ps is the wire itself. Driven by the cluster's ``BUFx4`` the
same detour costs about 20 ps. A fix on a path with less slack than that takes a closer
cluster. The grid's half pitches (6.7 and 8.75 um in the partition, 8.76 and 9.25 um at the
top) leave room for the spread of a cluster around its point.

Placement
^^^^^^^^^

Each cell of a cluster takes the legal site, in a gap of the fill, whose cost is least. The
cost is the Manhattan distance of the cell's centre from the cluster's point, plus 8 um for
each net whose wire must be taken off for the cell. A wire must come off when it comes
within reach of the cell's pins or obstructions on M1 or M2 (the larger of the layer's
spacing and two pitches), or when it blocks the last free M2 track over one of the cell's
pins, since the tie net reaches an M1 pin only through M2. A clock net is never displaced,
and the largest cells are placed first. Two sites stay free on each side of a spare,
because a flop or an XOR2 has M2 obstructions within 16 nm of its edge, and the tie nets
could not reach the pins of a cell that abutted one. The fill under the spares is taken out
and the gaps are filled again.

A cell may go at most 18 um from its point in the partition and 12 um at the top. In the
partition's narrow channels between the macro columns a flop found no room within 12 um. In
the top's spine a flop went 24.9 um from its point when 25 um was allowed, and left cells
28.8 um from the nearest spare flop. Trials on the partition settled the other figures. With
a cost of 4 um the clusters displaced 185 nets. Without the M2 track over each pin, a batch
of 16 clusters routed with 30 violations left after five passes, at held wires over the
pins. Without the padding the router left shorts at the obstructions of the flops.

These are the placement step's figures, which set the stage's targets before it routes.

=========  ============================  ==============  ===========================
Level      Farthest cell (um)            Displaced nets  Nets to route
=========  ============================  ==============  ===========================
partition  16.69 (``spare_x025_y080``)   39              183 (with the 144 tie nets)
top        11.97 (``spare_x157_y067``)   27              177 (with the 150 tie nets)
=========  ============================  ==============  ===========================

The nets are routed in batches, each from one grid entry and with the displaced nets of
its clusters, each on the result of the one before. The router's memory grows with the
clusters of a batch and with its threads, and every batch spends about two minutes on the
pin access of every cell of the level. The partition's spares are routed beside the top's
flow in a release, in three batches of 24 clusters at 8 threads (about 24 GB at most). The
top's are routed while nothing else runs, in two batches of 32 clusters for the spine and
one for the channel's row, at 12 threads. In trials, all of the partition's spares at once
took the router past 40 GB, and the top's 64 spine clusters at 15 threads reached 41 GB.

Connection
^^^^^^^^^^

The inputs of every spare are tied to the tie cells of its own cluster, never to a supply
rail. NAND2, AOI21 and AOI22 inputs go to the tie-high net, and the others, with the flop's
D, SI, SE and CLK, to the tie-low net, so that every spare holds a known output. Every
output is left open. Spares and their tie nets are ``dont_touch``, so that no repair or
buffering step takes them up, and they are not in any scan chain, whose lengths stay those
of release 1.1. Sign-off's frozen check counts each spare flop as a register added to the
logic and a sink added to the clock tree, although its clock is tied low, so the stage's
sign-off keeps pins, pin order, outline and placement, and not the clock tree and logic.

Names follow the cluster's point in whole micrometres. Cluster ``spare_x139_y011`` contains
the instances ``spare_x139_y011_<kind>``, with kind one of ``flop``, ``xor2``, ``xnor2``,
``aoi22``, ``oai22``, ``aoi21``, ``oai21``, ``buf``, ``nand2_0``, ``nand2_1``, ``nor2_0``,
``nor2_1``, ``inv_0``, ``inv_1``, ``tiehi`` and ``tielo``, and the tie nets
``spare_x139_y011_one`` and ``spare_x139_y011_zero``. An ECO's ``except`` list finds them
all as ``spare_*``.
