Interface
=========

The block is seen through two AXI4-Stream ports on ``clk``, the register ring on ``ring_clk``, two resets and the
scan ports. Inside, each partition has a sample chain input and output, a soft output stream, two status outputs
and its own ring node. This section gives what is seen at those ports and registers, cycle by cycle where it
matters.

A cycle is a ``clk`` cycle unless a ring cycle (``ring_clk``) is named. "Released" means that the reset port has
risen.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 115 MHz in mode ``func``, 25 MHz in mode ``shift``
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``s_axis_tdata``
     - 32
     - in
     - ``clk``
     - Two samples, sample 2b in bits 15:0 of beat b, I in the low byte of each
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - Beat valid
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - Last beat of a window (beat 1,023)
   * - ``s_axis_tuser``
     - 48
     - in
     - ``clk``
     - Candidate descriptor, taken from the first beat of a window
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - Ready, driven from a register
   * - ``m_axis_tdata``
     - 16
     - out
     - ``clk``
     - Two soft bits, soft bit 2i in bits 7:0 and 2i+1 in bits 15:8 of beat i
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - Beat valid
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - Last beat of a burst
   * - ``m_axis_tuser``
     - 48
     - out
     - ``clk``
     - Descriptor of the burst's window, on every beat
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - Ready from the decoder
   * - ``ring_clk``
     - 1
     - in
     -
     - Ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - Ring reset, active low
   * - ``ring_in_data``
     - 8
     - in
     - ``ring_clk``
     - Ring byte in
   * - ``ring_in_frame``
     - 1
     - in
     - ``ring_clk``
     - Frame flag in
   * - ``ring_out_data``
     - 8
     - out
     - ``ring_clk``
     - Ring byte out, from the return register
   * - ``ring_out_frame``
     - 1
     - out
     - ``ring_clk``
     - Frame flag out
   * - ``scan_en``
     - 1
     - in
     -
     - Scan shift enable
   * - ``test_mode``
     - 1
     - in
     -
     - Test mode, bypasses the reset synchronizers and opens the clock gates, 0 in function
   * - ``scan_in``
     - 8
     - in
     - ``clk``, chain 7 on ``ring_clk``
     - Scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - ``clk``, chain 7 on ``ring_clk``
     - Scan chain outputs

Partition ports
---------------

Every signal port of ``demod_part`` is registered at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk``, ``ring_clk``
     - 1
     - in
     -
     - Clocks, from the top's taps
   * - ``rst_n``, ``ring_rst_n``
     - 1
     - in
     - async
     - Resets, from the top's ports
   * - ``part_id``
     - 2
     - in
     - static
     - Strap, tied to N at ``u_partN``
   * - ``smp_in_data``
     - 32
     - in
     - ``clk``
     - Beat data, as at ``s_axis_tdata``
   * - ``smp_in_valid``
     - 1
     - in
     - ``clk``
     - Beat valid
   * - ``smp_in_last``
     - 1
     - in
     - ``clk``
     - Last beat of the window
   * - ``smp_in_dest``
     - 2
     - in
     - ``clk``
     - Partition that loads the beat
   * - ``smp_out_data``, ``smp_out_valid``, ``smp_out_last``, ``smp_out_dest``
     - 32, 1, 1, 2
     - out
     - ``clk``
     - The input register, to the next partition
   * - ``soft_data``
     - 32
     - out
     - ``clk``
     - Four soft bits, byte 0 the earliest
   * - ``soft_valid``
     - 1
     - out
     - ``clk``
     - Word valid
   * - ``soft_last``
     - 1
     - out
     - ``clk``
     - Last word of the window's result
   * - ``soft_sync``
     - 1
     - out
     - ``clk``
     - 1 on every word of a burst, 0 on a no-sync result
   * - ``soft_ready``
     - 1
     - in
     - ``clk``
     - Permission to send, from the top
   * - ``idle``
     - 1
     - out
     - ``clk``
     - 1 while the sequencer is idle and can take a window
   * - ``settings_valid``
     - 1
     - out
     - ``clk``
     - 1 while the partition's ``clk`` copy of its settings is loaded and its ring side has been loaded
   * - ``ring_in_data``, ``ring_in_frame``
     - 8, 1
     - in
     - ``ring_clk``
     - Ring in
   * - ``ring_out_data``, ``ring_out_frame``
     - 8, 1
     - out
     - ``ring_clk``
     - Ring out, one ring cycle after ring in
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 1, 1, 8
     - in
     -
     - As at the top
   * - ``scan_out``
     - 8
     - out
     -
     - As at the top

Stream input
------------

A transfer happens in a cycle where ``s_axis_tvalid`` and ``s_axis_tready`` are both 1. A window is 1,024 beats
with TLAST on beat 1,023, and its descriptor is taken from ``s_axis_tuser`` of its first beat.

``s_axis_tready`` is driven from a register. It is 1 in every cycle inside a window, that is after the first beat
was accepted and until the last beat is, so no beat of a window waits. For the first beat of a window,
``s_axis_tready`` is 1 in cycle t exactly when these conditions all held at the end of cycle t-1, counting every
window accepted up to cycle t-1:

- a partition is free, which means that its ``PART_ENABLE`` bit is 1 in the ``clk`` copy, that it holds no window
  and that its ``idle`` is 1,
- the candidate queue has a free entry,
- the in-flight record FIFO has a free entry (at most 8 windows are in flight),
- the top's settings and all four partitions' ``settings_valid`` are valid,
- ``rst_n`` is released and its synchronizer has released the core logic.

A partition holds a window from the cycle its first beat is accepted until its result's ``soft_last`` word reaches
the top. It counts as free again at most 8 cycles after that word appears at its ``soft_data`` port. Because at most
8 windows are in flight, the candidate queue never holds more than 8 descriptors.

The first beat goes to the first free partition found from (last + 1) mod 4 upwards, where last is the partition
that took the previous window (``u_part3`` before the first window after ``rst_n``). The choice is registered one
cycle ahead, from the free partitions and the ``PART_ENABLE`` copy of the cycle before. A ``PART_ENABLE`` bit that
clears in the cycle a first beat is accepted can therefore still send that one window to the partition being
disabled.

Back-to-back windows need no idle cycle while a partition is free. In the cycle after a window's last beat,
``s_axis_tready`` is 1 when another partition was free at the end of the last beat's cycle and the other
conditions held.

Framing errors
~~~~~~~~~~~~~~

- With an early TLAST, a beat b < 1,023 with TLAST ends the window at beat b. The window is a framing error.
- With a late TLAST, beat 1,023 without TLAST ends the window at beat 1,023. The window is a framing error. The
  following beats are accepted (``s_axis_tready`` is 1) and discarded up to and including the next beat with TLAST.
  The beat after that is the first beat of a new window. Discarded beats are not counted as windows and reach no
  partition.

A framing-error window produces nothing on ``m_axis`` and its descriptor is dropped. It counts in ``WINDOWS`` and
``FRAME_ERRORS``, not in ``NOSYNC``. The top marks the error in the window's entry of the in-flight record FIFO,
which carries an error flag beside the partition, done flag, sync flag and word count.

The partition that received an error window may still return a result. The top takes that result from the
partition as usual, so the partition becomes free, and discards it. After an early TLAST the partition aborts the
window and returns a no-sync result, whose word is at ``soft_data`` at most 8 cycles after the beat with
``smp_in_last``, or as soon after as ``soft_ready`` allows. A late-TLAST window reaches its partition as a whole window and is processed
normally. Later bursts keep their order.

Stream output
-------------

``m_axis`` follows the AXI4-Stream rules. Once ``m_axis_tvalid`` is 1, TDATA, TLAST and TUSER hold until the beat is
transferred, and TVALID falls only after a transfer or by ``rst_n``.

A burst is ``burst_bits / 2`` beats, with ``burst_bits`` the value that its partition took at the start of its
window. Beat i carries soft bits 2i (bits 7:0) and 2i+1 (bits 15:8), soft bit 0 being the first payload symbol after
the start flag. TLAST is on the last beat, and TUSER carries the window's descriptor on every beat.

Bursts leave in window order, the order of their first beats at ``s_axis``. A burst starts only once all its words
are in the soft FIFO, so from its first beat to its TLAST beat ``m_axis_tvalid`` stays 1. Windows without sync and
framing-error windows produce nothing.

125 MHz speed grade
~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps every rule of the two stream ports given above. It differs from release 1.2 in these points:

- ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` are driven from a two-entry register
  slice at the east edge. Each beat reaches the port one cycle later than in release 1.2, so the TLAST beat of a
  burst also leaves one cycle later, counted from its window's first beat at ``s_axis``. With ``m_axis_tready`` held
  at 1, a burst still leaves one beat a cycle.
- ``m_axis_tready`` is sampled only by the slice's read side, four registers. The rest of the output logic sees
  only whether the slice has a free entry, taken from a register.
- The record of a burst is released two cycles after its TLAST transfer (one cycle in release 1.2), so the next
  burst can start one cycle later. ``BURSTS`` counts one cycle after the TLAST transfer.
- ``s_axis_tready`` follows the rules of Stream input. It is still driven from a register and depends on
  ``s_axis_tvalid`` and ``s_axis_tlast`` only through that register, and window starts stay back to back. A first
  beat that waits for a free partition or record is taken when these become free in this release, which can be
  later than in release 1.2.
- The window time stays at most 4,096 cycles.

Sample chain
------------

The top's launch register drives ``u_part0``, and each partition's ``smp_out_*`` drives the next one's ``smp_in_*``.
``u_part3.smp_out_*`` is left open. In every partition ``smp_out_*`` in cycle t+1 equals ``smp_in_*`` in cycle t.
There is no back-pressure.

The chain's registers are reset by the partition's synchronized ``rst_n``. During ``rst_n`` and in the first two
cycles after its release, ``smp_out_valid`` is 0 and no beat is loaded, so a beat offered in those cycles is
dropped. The top offers none then, because ``s_axis_tready`` stays 0 until the settings reload has completed.

- ``smp_in_valid`` marks a beat. Data, last and dest are don't-care without it.
- A partition loads the beats whose ``smp_in_dest`` equals its ``part_id``.
- The first such beat after reset, or after a loaded beat with ``smp_in_last``, starts a window.
- ``smp_in_last`` marks the window's last beat, beat 1,023 or the beat with early TLAST. An early one aborts the
  window.
- The beats of a window may have gaps.

The top never sends a window to a partition that is not free, and an assertion in the partition checks it.

Soft output
-----------

Each partition sends one result per window:

- with sync, ``burst_bits / 4`` words with ``soft_sync`` = 1, ``soft_last`` on the last, soft bit 4w + i in byte i
  of word w,
- without sync or after an abort, one word with ``soft_sync`` = 0, ``soft_last`` = 1 and ``soft_data`` = 0.

``soft_valid`` marks a word, and the top takes every word marked. The top drives ``soft_ready`` separately to each
partition. It is 1 only to the partition holding the oldest window whose result has not been taken, and only while
the soft FIFO holds fewer than 240 of its 256 words. The top therefore lowers ``soft_ready`` once 16 or fewer words
are free, which leaves room for the words already sent on an earlier ``soft_ready``. It is also 0 for one cycle when a
result's ``soft_last`` word has been taken. The partition may drive ``soft_valid`` = 1 in cycle t only if its
``soft_ready`` was 1 in cycle t-2, so it sends at most 2 words after ``soft_ready`` falls.

``idle`` falls at most 3 cycles after the window's first beat is at ``smp_in_*`` and rises after the ``soft_last`` word has been
sent.

Register ring
-------------

The ring is 8 bits wide with a frame flag, on ``ring_clk``. Its nodes are, in ring order:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Node
     - Registers
   * - top node
     - 0
     - top registers
   * - ``u_part0``
     - 1
     - partition registers
   * - ``u_part1``
     - 2
     - partition registers
   * - ``u_part2``
     - 3
     - partition registers
   * - ``u_part3``
     - 4
     - partition registers
   * - top return register
     - none
     - none

A partition's node number is ``part_id + 1``. Node 7 addresses the four partitions with a write, and the top node
ignores it. Nodes 5 and 6 do not exist.

Each stage adds exactly one ring cycle. A byte presented at ``ring_in`` in ring cycle c is at ``ring_out`` in ring
cycle c + 6. Bytes with ``ring_in_frame`` = 0 pass unchanged, data included.

Frame format
~~~~~~~~~~~~

A frame is 6 bytes with the frame flag 1 on each:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - Header. Bit 7 is 1 for a write and 0 for a read, bits 2:0 are the node, bits 6:3 are sent as 0 and ignored
   * - 1
     - Register byte address
   * - 2 to 5
     - Data, least significant byte first

Every node counts the frame bytes 0 to 5. The count wraps after byte 5 and restarts at 0 in every ring cycle with the
frame flag 0. Frames may therefore follow back to back, 12 consecutive flagged bytes being two frames.

- Write. When the node matches, or at a partition when it is 7, the register at the address takes the 32-bit data
  after byte 5 has passed, if it is a writable setting of that node. Writes to read-only or unknown addresses are
  ignored. The frame passes on unchanged.
- Read. When the node matches, data bytes 2 to 5 are replaced as they pass by the register's value as held in the
  ring domain when byte 1 passed. Unknown addresses read 0. A read to node 7, 5 or 6 passes unchanged and does
  nothing.
- A frame cut short, with the flag falling before byte 5, does nothing. A read cut short may have replaced some of
  its data bytes.
- Addresses that are not listed below, unaligned ones included, are unknown.

A broadcast write reaches the partitions only, because the top's registers are a different map. A broadcast to
0x04 therefore sets every partition's ``BURST_BITS`` and cannot clear the top's ``PART_ENABLE``.

The ring keeps frame order. A read that follows a write to the same register returns the written value, because
the read's byte 1 reaches each node after the write's byte 5.

Register map
------------

Registers are 32 bits. Unused bits read 0 and ignore writes. The reset value is the value after both resets and the
settings reload.

Top, node 0:

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4E440100
     - Block identifier
   * - 0x04
     - ``PART_ENABLE``
     - RW
     - 0x0000000F
     - [3:0] partition N takes new windows when bit N is 1
   * - 0x08
     - ``STATUS``
     - RO
     - 0x000001FF
     - [3:0] ``idle`` of each partition, [7:4] ``settings_valid`` of each partition, [8] top settings valid,
       [12:9] windows in flight (0 to 8)
   * - 0x0C
     - ``WINDOWS``
     - RO
     - 0
     - Windows accepted, framing errors included, 32 bits, wraps
   * - 0x10
     - ``BURSTS``
     - RO
     - 0
     - Bursts whose TLAST beat was transferred
   * - 0x14
     - ``NOSYNC``
     - RO
     - 0
     - Windows that left without a burst for lack of sync, framing errors excluded
   * - 0x18
     - ``FRAME_ERRORS``
     - RO
     - 0
     - Framing-error windows

Partition, nodes 1 to 4:

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x50410000 + ``part_id``
     - Partition identifier
   * - 0x04
     - ``BURST_BITS``
     - RW
     - 0x00000100
     - [8:0] soft bits per burst. A write of v stores ``min(v[8:0] & ~3, 416)``, and 4 where that is 0
   * - 0x08
     - ``SYNC_THRESHOLD``
     - RW
     - 0x00010000
     - [28:0] least peak squared magnitude for sync
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] ``idle``, [1] last window had sync, [2] last polarity inverted, [15:8] last timing hypothesis h*
   * - 0x10
     - ``LAST_FREQ``
     - RO
     - 0
     - Last frequency word w, 17-bit signed, sign-extended
   * - 0x14
     - ``LAST_PEAK``
     - RO
     - 0
     - Last peak squared magnitude M(h*), 29 bits
   * - 0x18
     - ``WINDOWS``
     - RO
     - 0
     - Windows whose result this partition has sent, aborted ones included, 32 bits, wraps

The counters and status follow these rules:

- ``WINDOWS`` (top) counts when a window's first beat is accepted, and ``FRAME_ERRORS`` when the beat that makes the
  error is accepted. ``BURSTS`` counts at the TLAST transfer and ``NOSYNC`` when a no-sync record leaves the record
  FIFO. With no window in flight, ``WINDOWS`` = ``BURSTS`` + ``NOSYNC`` + ``FRAME_ERRORS`` modulo 2^32.
- A record becomes a burst only when the last word of its result has ``soft_sync`` = 1 and at least one word went
  into the soft FIFO. Otherwise it leaves as a no-sync record, so ``NOSYNC`` also counts a window whose partition
  reported sync but sent no words.
- A partition updates its status and its ``WINDOWS`` count when it sends a window's result. Every window with a search sets ``STATUS[1]``,
  ``STATUS[15:8]`` and ``LAST_PEAK``. ``STATUS[2]`` and ``LAST_FREQ`` take the window's polarity and w when it had
  sync and read 0 after a window without sync. An aborted window clears ``STATUS[1]``, ``STATUS[2]`` and ``LAST_FREQ``, and writes ``STATUS[15:8]`` and
  ``LAST_PEAK`` from its own search, which read 0 when the search had not finished.
- A read of a status register or counter returns a whole value, copied from ``clk`` at most 16 ring cycles before
  the read's byte 1 passed the node.

Settings transfer
-----------------

Each node keeps its settings in the ring domain. That master copy is what a read returns, and it is reset to the
defaults by ``ring_rst_n``. The ``clk`` copy is reset to the defaults by ``rst_n``. The node moves all its settings
together as one vector from ring to ``clk`` with a four-phase request and acknowledge handshake through
``sync_2ff`` synchronizers. The holding register of the transfer is loaded when the transfer starts and is stable
while the request is 1. It is cleared only by its own domain's reset.

- A write marks the settings dirty. A transfer starts when the node is dirty or due for a reload and the handshake
  is idle, and it carries the master copy as it is then.
- Either reset clears the handshake registers of both sides (request, acknowledge, ``loaded``, ``ring_loaded``,
  dirty and reload flags, and their synchronizers). Each side leaves that reset through a two-flop reset
  synchronizer of its own clock, bypassed by ``test_mode``. The master and holding registers keep ``ring_rst_n``,
  and the ``clk`` copy keeps ``rst_n``.
- After the release the ring side is due for a reload, so the first transfer carries the master copy as it stands
  then: the defaults after ``ring_rst_n``, with any value written since its release.
- ``settings_valid`` is ``loaded`` and the synchronized ``ring_loaded``, both 1. ``ring_loaded`` is set by the
  completion of a transfer and cleared only by a reset, so ``settings_valid`` rises with the first transfer after
  a reset and falls only when a reset is asserted. The top's own value is ``STATUS[8]``.
- A written value reaches the ``clk`` copy at most 16 ring cycles after the write frame's byte 5 passed the node,
  a transfer in flight included.
- A partition takes ``BURST_BITS`` and ``SYNC_THRESHOLD`` when a window starts (its first loaded beat). The top
  applies ``PART_ENABLE`` to each new choice of partition.

For a test, this means that a window whose first beat is accepted 24 ring cycles or more after the ring cycle in
which the write frame's last byte is presented at ``ring_in`` uses the new value. A window whose first beat was
accepted before that ring cycle uses the old value, and between the two either value may apply. The same bound holds for a cleared
``PART_ENABLE`` bit. A write taken before the release of ``rst_n``, and after the last release of ``ring_rst_n``, is
in the copy that ``settings_valid`` rises with, so the first window accepted after the release uses it at every
node.

Status moves the other way by the same handshake, repeated continuously. Its ``clk`` side (request, holding
register and acknowledge synchronizer) is reset by ``ring_rst_n`` through a two-flop reset synchronizer on ``clk``,
bypassed by ``test_mode``, and not by ``rst_n``, so the transfers go on during ``rst_n``. Its ring side and the ring
copy keep ``ring_rst_n``.

Resets
------

Both resets are asserted asynchronously and released through a two-flop ``reset_sync`` in each level and domain.
The minimum lengths, with both clocks running, are:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Reset
     - Minimum low time
     - First access after release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - A first beat is accepted once ``s_axis_tready`` is 1, after the settings reload
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - A frame whose byte 0 is at ``ring_in`` on the 4th ``ring_clk`` rising edge after release or later

Four cycles let both flops of every synchronizer of the domain, reset and handshake alike, see the reset at a clock
edge even when it asserts close to one. Bytes at ``ring_in`` before the 3rd edge write nothing. A frame whose byte 0
is at the 3rd edge may or may not be taken, depending on where the release falls against the first edge, and bytes
before the 4th edge may or may not appear at ``ring_out``. The reset ports need no order between them, and their low times may overlap in any way.

While a reset is low, no port behind it accepts a transfer:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Output
     - During ``rst_n``
     - During ``ring_rst_n``
   * - ``s_axis_tready``
     - 0
     - 0 for a first beat, 1 inside a window
   * - ``m_axis_tvalid``
     - 0
     - unaffected
   * - ``ring_out_frame``, ``ring_out_data``
     - unaffected
     - 0
   * - partition ``soft_valid``, ``settings_valid``, ``smp_out_valid``
     - 0
     - ``soft_valid`` and ``smp_out_valid`` unaffected, ``settings_valid`` 0
   * - partition ``idle``
     - 1
     - unaffected

``rst_n`` alone
~~~~~~~~~~~~~~~

Every ``clk`` register returns to its reset state. Windows in flight, the candidate queue, the record FIFO and the
soft FIFO are emptied, and a burst that was leaving stops without TLAST. The counters and the partitions' status
return to their reset values, and the status transfers carry these on, so a read returns them once its copy was
taken after the assertion (Register map). A copy taken in the ``clk`` cycle in which the reset asserts can hold
some bits from before it, because the counters clear asynchronously. The next copy, at most 16 ring cycles later,
replaces it. The ``clk`` copies of the settings return to the defaults, and the settings handshake
of every node is cleared on both sides. The ring domain keeps working. A frame in progress completes, reads return
the master copies, and writes are taken.

After release every node reloads its master copy. ``settings_valid`` rises at most 16 ring cycles after release (see
Reload time), and ``s_axis_tready`` can be 1 for a first beat within 4 cycles of the last ``settings_valid`` rising.
The first beat accepted after release starts a window, so the channelizer restarts at a window boundary. A beat
offered in the first cycle after release waits and is accepted as that first beat.

``ring_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

Every ring register returns to its reset state. The master copies become the defaults, a frame in progress is lost,
and the ring copies of the status read 0 until refreshed, at most 16 ring cycles after release. The ``clk`` side of
each status transfer is cleared too, so the first copy after release is taken after it. ``settings_valid`` falls within 4 cycles of the assertion
at every node, so no new window is accepted. Windows already accepted complete and leave normally.

After release each node transfers its defaults, or a value written since. ``settings_valid`` rises at most 16 ring
cycles after release, and traffic resumes with the defaults. A window whose first beat was accepted from 8 cycles
before to 8 cycles after ``ring_rst_n`` asserted may use, for each setting, either its value before the reset or its
default, because a transfer in flight can be abandoned while that window starts. Windows accepted earlier use their
old values, and windows accepted after the reload use the defaults.

Both resets
~~~~~~~~~~~

The block returns to its reset state with the defaults in both copies. ``settings_valid`` rises once both are
released and the defaults have been transferred, and traffic starts as after ``rst_n`` alone.

A reset in any cycle of a settings transfer abandons it, and the two copies are equal when ``settings_valid`` rises
again. After ``rst_n`` they hold the master copy, with every write taken during the reset. After ``ring_rst_n`` they
hold the defaults and any value written since its release, so a write during ``rst_n`` followed by a ``ring_rst_n``
pulse gives the defaults.

Reload time
~~~~~~~~~~~

The reload is one transfer, and ``settings_valid`` rises with its completion whatever writes arrive meanwhile.
Counted from the release of the later reset at the block's ports, with each synchronizer taking up to one cycle
more than its two flops when its input changes close to an edge:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``ring_clk`` cycles
     - ``clk`` cycles
   * - Level reset synchronizer of the released domain
     - 3
     - 3
   * - Handshake reset synchronizers of both sides
     - 3
     - 3
   * - Request raised at the next ring edge
     - 1
     -
   * - Request synchronized and acknowledged
     -
     - 4
   * - Acknowledge synchronized, transfer completed and ``ring_loaded`` set
     - 4
     -
   * - ``ring_loaded`` synchronized and ``settings_valid`` registered
     -
     - 4

The ring steps add up to 11 ring cycles after ``ring_rst_n`` (8 after ``rst_n``), and the ``clk`` steps that follow
the ring side's request to 8 ``clk`` cycles (70 ns, under 2 ring cycles). With up to one ring cycle for the phase
of the release, ``settings_valid`` rises at most 14 ring cycles after the release, and 16 are specified.

Competing requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A ring write to a setting while a transfer of it is in flight
     - The master copy takes the value at once. The holding register stays stable, and the later value is
       transferred next. Values written in between may never reach ``clk``, but the ``clk`` copy ends equal to
       the last write.
   * - Two writes to one register in back-to-back frames
     - The second value stands.
   * - A broadcast write and a read of the same register
     - Frame order decides. A read after the write returns the new value at every partition, and a read before it
       returns the old one.
   * - A status read while ``clk`` updates the value
     - The read returns one whole copy, old or new, never a mix.
   * - A write to ``BURST_BITS`` while a window loads
     - Applies from the next window that starts after the transfer.
   * - A ring write to any setting while a window runs in a partition
     - The running window keeps the ``BURST_BITS`` and ``SYNC_THRESHOLD`` it took at its first loaded beat; the
       new values apply from the next window that starts after the transfer. ``PART_ENABLE`` applies to the next
       choice of partition (see below for the cycle in which a first beat is accepted).
   * - A partition disabled while it holds a window
     - It completes the window and its result leaves in order. It gets no new window.
   * - Every partition disabled
     - No first beat is accepted until a bit is set again. Windows in flight complete.
   * - A ``PART_ENABLE`` bit clearing in the ``clk`` copy in the cycle a first beat is accepted
     - That window can still go to the partition being disabled, because the choice was registered in the cycle
       before. No later window goes there.
   * - Two windows' results ready at once
     - The collector takes them in window order. A later window's partition holds its result with
       ``soft_ready`` at 0 until the older result has been taken.
   * - Two partitions sending their last ``soft_data`` word in one cycle
     - Cannot occur. ``soft_ready`` is 1 only to the partition holding the oldest window whose result has not
       been taken, and a partition sends a word only 2 cycles after its ``soft_ready`` was 1, so results reach the
       soft FIFO one after the other in window order and the partitions become free in that order.
   * - Soft FIFO full (``m_axis_tready`` held low)
     - ``soft_ready`` falls, the partition at the collect pointer stalls its readout and stays busy, and nothing is
       lost. First beats stop once no partition is free.
   * - Candidate queue full as a first beat is offered
     - Cannot occur while the record FIFO limits the block to 8 windows in flight, since the queue then holds at
       most 8 descriptors. A free queue entry is still one of the conditions for ``s_axis_tready``, so a first
       beat offered into a full queue would wait with ``s_axis_tready`` at 0 and no descriptor would be lost.
   * - Record FIFO full (8 windows in flight)
     - No first beat is accepted until a record leaves at ``axis_out``, even while the candidate queue has room.
   * - A partition becoming free in the cycle a first beat is offered
     - The beat is not accepted in that cycle. ``s_axis_tready`` rises in the next cycle.
   * - A ring write during ``rst_n``
     - Taken in the master copy and carried by the reload, so ``settings_valid`` rises with it and the first window
       accepted after the release uses it.
   * - Broadcast write frames back to back through a reload
     - They do not delay ``settings_valid``. The reload is one transfer, and writes taken after it started follow in
       later transfers under the 24-ring-cycle rule.
   * - A write during ``rst_n``, then a ``ring_rst_n`` pulse while ``rst_n`` stays low
     - The pulse returns the master copy to the defaults, and the reload carries them.
   * - ``rst_n`` and ``ring_rst_n`` together, in any overlap
     - As both resets. Their order of release is free.
