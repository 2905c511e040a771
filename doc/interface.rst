Row updater interface
=====================

This is what you see at the ports and registers of ``row_updater``. Formats of beats and
the arithmetic are given in the specification.

Ports
-----

=========================  =====  ========  =========================================
Port                       Dir    Clock     Function
=========================  =====  ========  =========================================
``core_clk``               in               core clock, 900 MHz
``core_rst_n``             in     async     core reset, active low
``rin<c>_valid``           in     core      input row channel ``c`` (0 to 3)
``rin<c>_head``            in     core      beat is a header
``rin<c>_data[255:0]``     in     core      beat
``rin<c>_ready``           out    core      channel ``c`` takes a beat
``rout<c>_valid``          out    core      output row channel ``c``
``rout<c>_head``           out    core      beat is a header, 0 while ``rout<c>_valid`` is 0
``rout<c>_data[191:0]``    out    core      beat
``rout<c>_ready``          in     core      write-back takes a beat
``fabric_clk``             in               AHB clock, 500 MHz
``fabric_rst_n``           in     async     fabric reset, active low
``ahb_hsel``               in     fabric    slave select
``ahb_haddr[11:0]``        in     fabric    byte address
``ahb_htrans[1:0]``        in     fabric    transfer type (NONSEQ and SEQ start a transfer)
``ahb_hwrite``             in     fabric    write
``ahb_hsize[2:0]``         in     fabric    not decoded, every access is a word access
``ahb_hwdata[31:0]``       in     fabric    write data
``ahb_hready``             in     fabric    previous transfer has ended
``ahb_hreadyout``          out    fabric    slave ends the data phase
``ahb_hresp``              out    fabric    response, OKAY (0) or ERROR (1)
``ahb_hrdata[31:0]``       out    fabric    read data
``scan_en``                in     both      scan shift enable
``test_mode``              in               test mode, bypasses the reset synchronizers
``scan_in[11:0]``          in     both      scan chain inputs
``scan_out[11:0]``         out    both      scan chain outputs
=========================  =====  ========  =========================================

The two clocks are asynchronous and need no phase relation, but the ratio of their periods
must stay within this limit: ``fabric_clk`` at most 4 times slower than ``core_clk``, and
``core_clk`` less than 2.5 times slower than ``fabric_clk``. The frequencies above keep it,
with ``fabric_clk`` 1.8 times slower. The crossings rely on the limit in the cycles after a
reset (the specification, Configuration). With a slower ``fabric_clk`` the figures for
status reads after a core reset (see Registers) no longer hold, and with a slower
``core_clk`` a commit written right after a fabric reset can be lost.

Registers
---------

Every register is 32 bits wide at a word address, ``ahb_haddr[11:2]``. The two low address
bits and ``ahb_hsize`` are not decoded. Software registers reset to 0 on ``fabric_rst_n``.

=======  ================  ====  ========================================================
Offset   Name              Acc   Contents
=======  ================  ====  ========================================================
0x000    ``CTRL``          W     bit 0 ``COMMIT``, bit 1 ``FLUSH``. Writing either bit as 1
                                 starts a commit; with ``FLUSH`` the commit also clears the
                                 staged copies. Bits 31:2 are ignored. Reads 0.
0x004    ``STATUS``        R     bit 0 ``BUSY`` (a transfer is in progress or waiting),
                                 bit 1 ``CORE_READY`` (the core is out of reset),
                                 bit 2 ``HOLDING_VALID``, bit 3 ``CONFIG_VALID`` (the core's
                                 flag, from the last status transfer). Bits 31:4 read 0.
0x008    ``BETA1``         RW    FP32
0x00C    ``BETA2``         RW    FP32
0x010    ``BETA1_C``       RW    FP32, normally 1 - ``BETA1``
0x014    ``BETA2_C``       RW    FP32, normally 1 - ``BETA2``
0x018    ``EPSILON``       RW    FP32
0x01C    ``STEP``          RW    32-bit step, copied into every output header
0x020    ``BIAS``          RW    FP32 Adam bias-correction factor
0x024    ``OPTIMIZER``     RW    bits 15:0, bit ``t`` = 1 selects Adam for table ``t``.
                                 Bits 31:16 read 0.
0x040    ``RATE<t>``       RW    FP32 learning rate of table ``t``, at 0x040 + 4t, t = 0..15
0x080    ``ROWS<c>``       R     rows accepted on channel ``c``, at 0x080 + 4c
0x090    ``HITS<c>``       R     hit rows on channel ``c``, at 0x090 + 4c
=======  ================  ====  ========================================================

An access to a word address that the table does not list, and a write to a read-only
register (``STATUS``, ``ROWS<c>``, ``HITS<c>``), end with the ERROR response (see Responses).
Such a write changes no register and starts no commit, and such a read returns 0. Every
other access ends with OKAY, a read of ``CTRL`` among them, which returns 0.

``ROWS<c>`` and ``HITS<c>`` count headers sent to the partition and wrap at 2^32. They are
cleared by core reset and reach the registers by the status transfer, which the core repeats
continuously. Outside the windows after a reset given below, a read of ``ROWS<c>``,
``HITS<c>`` or ``CONFIG_VALID`` returns the core's value from at most 10 ``core_clk`` cycles
plus 12 ``fabric_clk`` cycles before the edge that ends its data phase.

* Core reset: from the fall of ``core_rst_n`` until at most 5 ``core_clk`` cycles plus 4
  ``fabric_clk`` cycles after its rise, they return a value that the core held before the
  reset, from at most 10 ``core_clk`` cycles plus 12 ``fabric_clk`` cycles before
  ``core_rst_n`` fell. A read whose data phase ends later returns the counts since the reset
  within the bound above.
* Fabric reset: they read 0 until the next status transfer, which carries the core's value
  from at most 10 ``core_clk`` cycles plus 8 ``fabric_clk`` cycles before ``fabric_rst_n``
  fell. The bound above holds again for a read whose data phase ends more than 9
  ``core_clk`` cycles plus 14 ``fabric_clk`` cycles after ``fabric_rst_n`` rises.

``BUSY`` is 1 from a commit until the core has captured its set, a core reset between them
included, and, while ``HOLDING_VALID`` is 1, from each rise of ``CORE_READY`` until the
resent set has been captured. It falls once the acknowledge of the transfer has fallen.
``CORE_READY`` reads 0 from at most 1 ``core_clk`` cycle plus 3 ``fabric_clk`` cycles after
``core_rst_n`` falls, and reads 1 again from at most 12 ``core_clk`` cycles plus 3
``fabric_clk`` cycles after ``core_rst_n`` rises.

Responses
---------

The slave samples an address phase at a rising edge of ``fabric_clk`` with ``ahb_hready``
high, ``ahb_hsel`` high and ``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY transfers, and
cycles with ``ahb_hsel`` low, start no data phase, so the slave keeps ``ahb_hreadyout``
high and ``ahb_hresp`` low in the next cycle. Connect ``ahb_hready`` to the bus's ready, which
is the slave's own ``ahb_hreadyout`` while its data phase is on the bus.

A data phase ends with one of these responses. Cycle 1 is the cycle after the edge that
samples the address phase.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Response
     - Cycle 1
     - Cycle 2
     - When
   * - OKAY
     - ``ahb_hreadyout`` 1, ``ahb_hresp`` 0
     -
     - every listed access, unless it waits
   * - OKAY after wait states
     - ``ahb_hreadyout`` 0, ``ahb_hresp`` 0, repeated while the wait lasts, then as OKAY
     -
     - any ``CTRL`` write, whatever its bits, while a transfer is busy, and any access while
       the fabric reset is asserted (see Where requests meet)
   * - ERROR
     - ``ahb_hreadyout`` 0, ``ahb_hresp`` 1
     - ``ahb_hreadyout`` 1, ``ahb_hresp`` 1
     - an unlisted word address, or a write to ``STATUS``, ``ROWS<c>`` or ``HITS<c>``

The ERROR response takes exactly two cycles and has no wait state of its own. The read data
of an ERROR read are 0 in both cycles. ``ahb_hwdata`` of an ERROR write is not used.

Programming
-----------

You set the block up from the fabric side and then commit. Nothing that you write reaches
the rows before the commit, and rows use each committed set whole.

1. Read ``STATUS`` until ``BUSY`` is 0, so that your commit does not wait for an earlier one.
2. Write ``RATE<t>`` for every table in use and ``OPTIMIZER``, with bit ``t`` set for each
   Adam table.
3. Write ``BETA1`` and ``BETA2``, and write ``BETA1_C`` and ``BETA2_C`` as 1 - beta1 and
   1 - beta2 rounded to FP32. The block uses the complements as you write them.
4. For Adam at step ``t``, write ``STEP`` = t, ``BIAS`` = sqrt(1 - beta2^t) / (1 - beta1^t)
   and ``EPSILON`` = eps x (1 - beta2^t). If every table is Adagrad, write ``EPSILON`` = eps.
   Adagrad rows do not use ``BIAS``.
5. Write ``CTRL`` = 1 to commit, or ``CTRL`` = 3 to commit and flush the staged copies.
6. Read ``STATUS`` until ``BUSY`` is 0. The core then holds the new set, and every row that
   enters after that read uses it. A row that entered just before may use either set, and
   the ``STEP`` in its output header shows which.

``EPSILON`` is one value for all tables. When Adagrad and Adam tables are in use together,
the Adagrad rows also add eps x (1 - beta2^t). Flush (step 5) before you rewrite a table
in memory outside the block. After a fabric reset every software register reads 0 and
``HOLDING_VALID`` is 0, so write every register and commit again, with ``FLUSH`` if a flush
may not have reached the core.

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one address or resource,
or says that the order is free. Unless a case says otherwise, every row leaves with the
result that the specification's arithmetic gives for the inputs that it names, and only
the timing at the ports changes.

Rows and staged copies
^^^^^^^^^^^^^^^^^^^^^^

A hit row is one whose table and row ID match a valid entry of its channel. The entry's
state when the hit's header is sent decides how its gradient reaches the slot.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Ingest and apply write-back in one bank, one lane
     - They alternate on even and odd cycles of the bank's write port. Neither waits, and
       the channel keeps a row every 128 cycles. Which of them takes the even cycles is free.
   * - Ingest and apply write-back in one bank, two lanes
     - Apply writes and ingest waits for the cycle. Ingest of a row waits for every write-back
       cycle of the row before it on the channel when that row is in the other slot of the
       same bank, whether either row is a hit or a miss. ``rin<c>_ready`` falls for the
       cycles lost, so the channel runs below two elements a cycle. The worst rates are in
       the specification, Latency and throughput. The data do not change.
   * - Hit, the previous row of the slot is queued (in the partition, not yet in apply)
     - Each gradient word waits in the delay buffer and is written in the previous row's
       write-back of that word. If the buffer fills, which happens only while apply is held
       by ``rout<c>_ready``, ingest stalls and ``rin<c>_ready`` falls.
   * - Hit, the previous row is in apply
     - Words that the previous row has not written back yet wait and merge as above. Words
       that it has written back are written by ingest directly. At one lane this uses
       ingest's own cycle of the write port and costs nothing. At two lanes apply keeps its
       priority, so ingest can wait and the channel's rate falls for that row.
   * - Hit, the previous row has left apply and its last output beat has not passed the
       merge
     - Ingest writes every gradient word directly.
   * - Hit on a staged copy (count 0)
     - Ingest writes every gradient word directly.
   * - Every hit
     - The row is updated from the weight, moment and row state that the previous row of its
       slot left, and the weight, moment and row state that came with it are ignored. Its
       output header has hit = 1 and the entry's slot, the entry's age returns to 0, and
       both ``ROWS<c>`` and ``HITS<c>`` count it.
   * - Miss with no entry that it may take
     - The channel holds the header until an entry is invalid or has count 0 and age 7.
       ``rin<c>_ready`` falls as soon as the beats behind the header fill the south stage.
       The south stage holds the header and one data beat.
   * - Header of a miss and the last output beat of a row whose entry it may take
     - A header finds the row's count at 0 when it moves on ``rin<c>`` at a later edge than
       the row's last output beat moves on ``rout<c>``. A header that moves at the same edge
       or earlier may find either, and the slot that it takes may differ, but not its data.
   * - Miss that takes a staged copy
     - The copy is gone. The next header of that row is a miss and uses its gathered weight,
       moment and row state.
   * - Read and write of one macro word in one cycle
     - The read returns the old word. The design never reads and writes one word in the same
       cycle, so nothing at the ports depends on it.
   * - ``FLUSH`` with rows in flight
     - Rows whose headers were sent before the channel took the commit finish normally, hits
       included. The channel then holds its next header until every count of the channel is
       0, invalidates every entry and sends its configuration beat. The first row of each ID
       after that is a miss (hit = 0) and uses its gathered weight, moment and row state.

Registers and commits
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Commit while a transfer is busy
     - The data phase of the ``CTRL`` write is extended (``ahb_hreadyout`` low) until the
       transfer has ended. The commit then copies the software registers into the holding
       set and completes with OKAY. A transfer is busy from the edge that ends a commit's
       data phase, so a commit written in the next cycle waits and the core captures both
       sets in order, with the flush of either. While ``HOLDING_VALID`` is 1 a transfer is
       also busy from the cycle in which ``CORE_READY`` rises until the resent set has been
       captured. A transfer ends only after the core has captured the set and the
       acknowledge has fallen, and the core captures only once every channel has sent the
       configuration beat of the previous capture. While write-back holds ``rout<c>_ready``
       low the wait can therefore last as long as the back-pressure. Read ``BUSY`` before
       you commit to avoid it.
   * - Register write right after a commit
     - The write changes only the software register. The holding set keeps the values that
       were present when the commit was written, so the core captures exactly those. The new
       value reaches the rows with the next commit, and a read returns it at once.
   * - Commit while the core is in reset (``CORE_READY`` = 0)
     - The fabric side has dropped its request, so no transfer is in progress and the commit
       completes without wait states. The holding set is sent when the core leaves reset.
   * - Headers of different channels around a capture
     - Each channel moves to the new set at its own row boundary, when it has sent its
       configuration beat. The order between channels is free. The next capture waits for
       all four channels.
   * - Write to ``STATUS``, ``ROWS<c>`` or ``HITS<c>``
     - The write changes nothing and ends with the ERROR response.
   * - Read of ``CTRL``
     - The read returns 0 and completes with OKAY.
   * - Access to an unlisted word address
     - A write changes no register and starts no commit, a read returns 0, and either ends
       with the ERROR response. An unlisted address never waits for a busy transfer.
   * - Address phase in cycle 1 of an ERROR response
     - ``ahb_hready`` is low, so the slave does not sample it. The master holds it into
       cycle 2 or, as AHB-Lite allows once it sees ``ahb_hresp`` high, changes it to IDLE
       there.
   * - Address phase in cycle 2 of an ERROR response
     - The slave samples it at the edge that ends the ERROR response. A NONSEQ or SEQ
       transfer then has its own data phase and response, so two ERROR accesses in a row
       take four cycles. An IDLE transfer, the cancelled one among them, starts nothing.

Resets
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - AHB access in the first cycle after fabric reset
     - The slave captures the address phase and holds ``ahb_hreadyout`` low in its data
       phase until its synchronized reset has been released, two or three ``fabric_clk``
       edges after ``fabric_rst_n`` rises. The access then completes normally, with OKAY or,
       for an access of the ERROR kind, with the two cycles of the ERROR response. A write
       takes effect, and a read returns the value after reset. The software registers read 0, and
       ``ROWS<c>``, ``HITS<c>`` and ``CONFIG_VALID`` read 0 until the next status transfer (see
       Registers).
       ``CORE_READY`` reads 0 until the core's ready level has passed its synchronizer again,
       two ``fabric_clk`` edges after the release. In the first cycle after the release
       ``BUSY`` reads 1 and a ``CTRL`` write waits, while the sender checks that the
       acknowledge is low.
   * - Fabric reset asserted in cycle 1 of an ERROR response
     - ``ahb_hresp`` falls with the reset, so the edge that ends cycle 1 sees a wait state
       with OKAY. The access then waits as any access in reset does, and once the reset has
       been released the ERROR response starts again from cycle 1 and takes both cycles.
   * - Fabric reset asserted in cycle 2 of an ERROR response
     - Cycle 2 is not affected, so the ERROR response completes at its edge. An address
       phase sampled at that edge waits until the reset has been released.
   * - Core reset in either cycle of an ERROR response
     - The response is not affected, because the register slave and its address decode are
       in the fabric domain.
   * - AHB access in the first cycle after core reset
     - The slave is in the fabric domain and completes the access without extra wait
       states, with OKAY or ERROR as in any other cycle. ``CORE_READY`` reads 1 again from
       at most 12 ``core_clk`` cycles plus 3 ``fabric_clk`` cycles after ``core_rst_n``
       rises (see Registers). ``ROWS<c>``, ``HITS<c>`` and ``CONFIG_VALID`` return values from
       before the reset for the time that Registers gives.
   * - Row beat offered in the first cycle after core reset
     - It is not taken. ``rin<c>_ready`` stays low until the core has captured its first
       set, which the fabric side sends once it sees ``CORE_READY``. If no commit has been
       made since the last fabric reset, ``rin<c>_ready`` stays low until software commits.
       ``rout<c>_valid`` stays low until a row has been updated.
   * - Core reset while a row is crossing a port
     - ``rin<c>_ready`` falls with ``core_rst_n``, and ``rout<c>_valid`` falls at the first
       ``core_clk`` edge after it. Rows in the block are lost, so write-back can see a row
       cut short, and the first beat on ``rout<c>`` after the reset is a header. The gather
       engine starts again with a header.
   * - Core reset during a commit transfer
     - The fabric side drops its request when ``CORE_READY`` falls and sends the whole
       holding set again when the core is out of reset. The core captures it as its first
       set. A commit that was waiting for the transfer completes when the request is
       dropped.
   * - Core reset during a status transfer
     - The core's request falls at the first ``core_clk`` edge of the reset, and its
       synchronized copy of the acknowledge is cleared. At the second ``core_clk`` edge after
       its reset has been released the core takes a new snapshot and requests again. Within
       the limit on the clocks given under Ports the fabric side has seen the request fall
       and dropped its acknowledge by then, because a core reset lasts at least 16
       ``core_clk`` cycles, so that transfer lands and carries the counts since the reset.
       Until it lands the registers keep the last snapshot that the fabric side captured, or
       one whose request was already on its way (see Registers).
   * - Fabric reset during a commit transfer
     - The request falls with the reset, and the software registers and ``HOLDING_VALID``
       clear. The core has either captured the holding set or not. Because the holding set
       is not reset, a capture always takes the complete set. Which of the two sets the core
       keeps is free, and rows keep flowing with it. The core captures the set of the
       next commit.
   * - Fabric reset during a status transfer
     - The core's request stays high through the reset, or, if the core had already seen
       the acknowledge, rises again once the core sees the acknowledge cleared by the reset.
       The fabric side answers it once its own reset has been released. ``ROWS<c>``, ``HITS<c>`` and ``CONFIG_VALID`` read 0 until that
       transfer lands. It can carry a snapshot taken before the reset, and the transfer after
       it a fresh one (see Registers).
   * - Both resets together
     - Each side behaves as for its own reset. ``HOLDING_VALID`` is 0 afterwards, so
       ``rin<c>_ready`` stays low until software commits.
