Mogote-TAG specification
========================

Mogote-TAG is a four-channel lossless trace aggregator. Each of four emulator
links delivers 128-bit words at 1 GHz. A channel partition locks onto the
frames, checks their CRC, moves them into the core clock and compresses each
frame against the one before it. The top merges the four record streams in
cycle-tag order, packs them into a ring of 512 rows of 512 bits held in eight
SRAM macros, and, when a trigger fires, drains a window of the ring to host
memory over a 256-bit AXI4 write master. The block is built in ASAP7 and runs
its core at 1.0625 GHz.

There are two levels. The channel partition ``mogote_chan`` is hardened once
and placed four times. The top ``mogote_tag`` holds the merge, the ring, the
SRAMs, the trigger, the drain and the register slave.

Ports and registers are listed in the interface description
(*Mogote-TAG interface*). This document gives the formats, the rules and the
sizes behind them.

Frames
------

A frame is four 128-bit words, 512 bits in all. Word 0 is sent first. Bit
``i`` of the frame is bit ``i mod 128`` of word ``i / 128``.

=============  ============  ==========================================
Frame bits     Field         Value
=============  ============  ==========================================
[47:0]         tag           emulator cycle of the frame
[63:48]        sync          ``16'hA55A``
[95:64] ...    sample word   sample word ``k`` (0 to 13) is
                             bits ``[64+32k+31 : 64+32k]``
=============  ============  ==========================================

Each word arrives with ``pcs_rx_valid`` high and a 32-bit check field. The
check field of a frame's last word (word 3) carries the frame's CRC. The
check field of words 0 to 2 is ignored. Words need not be back to back:
cycles with ``pcs_rx_valid`` low are skipped.

The CRC is CRC-32 as used by Ethernet and zlib: polynomial ``0x04C11DB7``,
bits taken least significant first (reflected), initial value
``0xFFFFFFFF`` and final XOR ``0xFFFFFFFF``. It is computed over the 64
bytes of the frame, byte ``b`` being frame bits ``[8b+7 : 8b]``, byte 0 first.
In Python it is ``zlib.crc32(frame.to_bytes(64, "little"))``. Bit ``i`` of
the check field is bit ``i`` of that value.

Frame lock
~~~~~~~~~~

A partition starts in hunt after its link reset. In hunt, a valid word whose
bits [63:48] equal the sync word is taken as word 0 of a candidate frame, and
the next three valid words complete it. A frame is good when its word 0
carries the sync word and its CRC matches. After a good candidate the next
valid word is taken as word 0 by position, and a second good frame locks the
channel. A bad candidate returns to hunt, which looks again from the valid
word after the candidate's word 3. The two frames that achieve lock are not
delivered, and bad candidates in hunt are not counted.

While locked, every fourth valid word is taken as word 0. A good frame is
written to the frame FIFO. A bad frame is dropped and counted
(``ev_bad_frame``). Four bad frames in a row unlock the channel and it
returns to hunt. The fourth is counted both as a bad frame and as a lock
loss (``ev_lock_loss``).

Frame FIFO and XOFF
~~~~~~~~~~~~~~~~~~~

The frame FIFO holds ``FIFO_DEPTH`` whole frames, each with one flag that
marks the first frame after lock, after a dropped frame or after a reset. An
entry keeps the tag and the fourteen sample words (496 bits) and the flag.
The sync field is checked on entry and not stored. ``FIFO_DEPTH`` is 12,
chosen at the first synthesis to bring the partition nearest its planned
24,000 cells (17,962 cells at a depth of 8 and 20,555 at 12). Its pointers are Gray coded and cross through two-flop
synchronizers. Words are written in ``clk_lnk`` and frames are read in
``clk_core``.

``pcs_xoff`` is high while the FIFO holds ``XOFF_MARK`` frames or more, as
seen from the write side, and while either side of the FIFO is in reset.
``XOFF_MARK`` is ``FIFO_DEPTH - 4``, so 8. ``pcs_xoff`` is driven from a
register and rises two link clocks after the write that brings the FIFO to
the mark, within the limit of four link clocks. Those four link clocks count
from the ``clk_lnk`` edge that writes the FIFO entry bringing the write
side's count to the mark (edge 1 below) to the first rising edge of
``clk_lnk`` at which ``pcsN_xoff`` is high at the top's port, where the PCS
samples it (edge 4).

The PCS must stop within eight words of sampling ``pcs_xoff`` high: after the
first rising edge of ``clk_lnk`` at which it sees ``pcs_xoff`` high, it may
present at most eight more valid words until it sees ``pcs_xoff`` low. The
mark is derived from that figure. Word 3 of the frame that reaches the mark
is captured at the pins at edge 0, the frame is stored at edge 1, the write
pointer moves at edge 2 and ``pcs_xoff`` is high after edge 3. The PCS
samples it at edge 4. Four words were already on their way (captured at
edges 1 to 4), and at most eight more follow, so twelve words complete at
most three more frames. The FIFO has four free entries at the mark, one more
than needed, for every depth from 6 to 12. A frame that completes while
the FIFO is full is dropped and counted (``ev_overflow``). That happens only
when the PCS breaks the rule above.

The core side reports each frame that reaches the FIFO with a one-cycle
pulse on ``ev_frame``: the pulse follows each move of the synchronized write
pointer, two synchronizer stages and one register after it, so within eight
core cycles of the pointer's move in ``clk_lnk``. A flush that clears the
pointers may pulse it too. The merge's Tail rule counts its quiet time from
these pulses.

Delta compressor
----------------

The compressor takes one frame per core cycle from the FIFO. It keeps the
previous frame's fourteen sample words. For each frame it forms the XOR of
each sample word with the previous frame's, and sends one of two records:

- A key record, which carries the fourteen raw sample words and a mask of all
  ones.
- A delta record, which carries only the nonzero XOR words, lowest word
  first, and a mask whose bit ``k`` is set when XOR word ``k`` is nonzero.

A key record is sent for the first frame after lock, after a dropped frame or
after a reset (the FIFO flag), while ``cfg_rekey`` is high, when the frame
count since the last key record reaches ``cfg_key_interval`` (so at most
``cfg_key_interval - 1`` delta records follow a key record, and a value of 0
acts as 1), and when all fourteen XOR words are nonzero. The previous frame
is updated by every frame, key or delta. While ``cfg_enable`` is low, frames
are read from the FIFO and discarded, and the first frame after
``cfg_enable`` rises is a key record.

Records
-------

A record is 2 to 16 32-bit words. Words 0 and 1 are the header.

==============  ===========  ==============================================
Record bits     Field        Value
==============  ===========  ==============================================
[47:0]          tag          the frame's tag
[61:48]         mask         presence mask; all ones marks a key record
[63:62]         channel      channel number, written by the top
[64+32j+31:     word j       the j-th packed sample or XOR word
64+32j]
==============  ===========  ==============================================

The record length in words is ``2 + popcount(mask)``. On the ``rec_``
interface the record is ``rec_data[511:0]`` with its length in ``rec_len``.
Bits above the record's length are don't care. The partition drives the
channel field as 0, and the top's channel queue writes its own number into it.

Decoding a channel: a key record gives the samples. A delta record gives the
samples as the previous samples of that channel XOR the words in the mask's
positions, zero elsewhere.

Merge
-----

The merge is the serialization point of the four streams. Each top channel
queue holds two records (head and skid). Its ready to the partition is
registered, counts the pop of the same cycle, and is used directly by the
partition's output register, so a channel can deliver one record per core
cycle.

A channel takes part while it is enabled (``CHAN_EN``), locked
(``sts_locked``) and has not left by stall. The merge pops only when every
taking-part channel that is not silent (Tail) has a head, and while a
channel is silent only if the merge is quiet or the head it pops is a tail
record. It pops the
head with the lowest
(tag, channel): tags are compared as the signed 13-bit difference of their
low 13 bits, and equal tags go to the lower channel. The compare is exact
while heads lie within 4,095 cycles of each other. Channels stay within
2,048 cycles of each other: the tags of every record in the block at one
time, from the frame FIFOs to the last merged record, lie within 2,048
cycles. So a channel's tag never steps by more than 2,048 from one frame to
the next, even when every channel steps together. Outside this the order is
not kept and the merge can stop for good. Within it the merged stream is in
nondecreasing (tag, channel) order. One record is merged per core cycle at most.

Each merged record's full (tag, channel) is compared with the previous one a
cycle later, using the sign of the 48-bit modular tag difference so that tag
wrap is not an error. A pair that is not strictly after the one before (an
inversion or a repeat) sets the sticky ``ORDER_FAULT`` status.

Records in the queue of a channel that does not take part are discarded and
counted.

Start
~~~~~

After core reset the merge does not pop until every enabled channel is
locked, or until ``STALL_LIMIT`` core cycles have passed while some enabled
channel was locked. This keeps the first frames of channels that lock a
little later. The count restarts while no enabled channel is locked, and the
merge stays started until the next core reset. A ``STALL_LIMIT`` of 0 acts
as 1.

Join
~~~~

A channel that starts taking part (enable, lock, or a record after a stall)
joins, and every channel joins after core reset. The top holds a channel's
``cfg_rekey`` high whenever it is not in step (joining, left by stall,
disabled or unlocked), and the partition acts on it a cycle later. While a
channel joins, the merge waits for it like any other taking-part channel.
Each of its heads whose (tag, channel) is not after the last merged
(tag, channel), by the sign of the 48-bit modular difference with ties broken
by channel, is discarded and counted. An equal pair is a frame repeated after
a relock, so it goes too. So is a head that is a delta record, which was made
before ``cfg_rekey`` took effect. When nothing has been merged since core
reset, nothing is behind. The first key record that is after the last merged
pair is merged normally, ``cfg_rekey`` drops and the channel is in step. A
discard pops only the joining channel's head in that cycle.

Stall
~~~~~

A taking-part channel leaves the merge and is counted as stalled when its
stall timer reaches ``STALL_LIMIT`` (register, reset value 4,096). The timer
counts the cycles in which the channel has no head while another
taking-part channel has a head and reports ``sts_backlog`` (its frame FIFO
at or over the mark as seen from the core side). It holds its count in
other cycles, and restarts from zero when the channel has a head or stops
taking part. So a pause that all links share removes no channel, since no
FIFO backs up, as long as the arrival skew was inside the line-rate figure
(Sizes) when the pause began. With a larger skew the leading channels report
backlog at the mark, and a common pause longer than ``STALL_LIMIT`` removes
the lagging channel. It joins again when its records come, and those behind
the last merged pair are discarded and counted. A channel that left by stall joins again when a record
reaches its queue, and that record is judged by the join rule. The timer
runs only after the start.

Tail
~~~~

When the links stop, the last records of some channels would wait for a
channel that has nothing more to send. The Tail rule merges them without
breaking the order when the links resume.

The quiet time is ``STALL_LIMIT`` or 4,096 cycles, whichever is larger, plus
64. An active cycle is one in which an enabled channel's partition reports a
frame at its FIFO (``ev_frame``), a channel's ``CHAN_EN`` bit rises, or a
taking-part channel reports ``sts_backlog``. The rise counts because a
partition keeps a frame that it reads just after ``cfg_enable`` rises, while
the merge may have seen that frame's pulse a cycle or two before the enable. Records that reach a queue, or wait behind a full one, make
no cycle active. The merge is quiet in each cycle after the start that comes
at least a quiet time after the last active cycle. While it is quiet, every
record in a channel queue is a tail record, and a record stays a tail record
until it leaves its queue. A taking-part channel is silent in a cycle when
its queue is empty and was empty in each of the 16 cycles before. The merge
pops the lowest head of the taking-part channels that are not silent, as
Merge says, when no channel is silent, when the merge is quiet, or when that
head is a tail record. So while the merge is quiet every record is merged
without waiting for the silent channels, and once a frame reaches a FIFO
again, every record that is not a tail record waits for every taking-part
channel. A silent channel stays in step, and its next record is merged
normally.

The order is kept at any time the links stop and resume, with the ring full
or not, for any arrival skew under ``STALL_LIMIT`` core cycles. A record
passes a silent channel only while the merge is quiet or once it is a tail
record. Either way, every frame then in the block, in a queue, in a
partition's compressor or in a frame FIFO, reached its FIFO before an active
cycle at least a quiet time before the pass, so its record reached the pins
earlier still. A silent channel's queue has been empty for 16 cycles, so
nothing was ready for it in its partition, and its next record reaches the
pins no earlier than 16 cycles plus the partition's latency, at most 48 core
cycles in all, before the pass. The two frames are then more than
``STALL_LIMIT`` core cycles apart, so within the arrival skew the silent
channel's record has the later tag. A partition that holds records behind a
full queue changes nothing in this, since the quiet time counts from the
frames at the FIFOs and not from the records at the queues. Frames held back
by XOFF keep the FIFO at the mark, which is backlog, so the quiet time starts
only after they could come.

While the links stay stopped, the merge is quiet from a quiet time after the
last frame's pulse, some 16 core cycles after the frame at the pins, and
stays quiet. Every head may then be merged. Each queue holds two records and
each partition at most 12 more below the mark (the 11 frames of Sizes and one
in the compressor), which reach the queue one a cycle, and a channel that
empties holds the merge for the 16 cycles until it is silent. So while the
ring takes records, every record that reached the block before its links
stopped is merged within ``STALL_LIMIT`` or 4,096 cycles, whichever is
larger, + 512 core cycles of the last frame at the pins, and a window closed
after that holds it. When a link stopped so far ahead of the others that
their frame FIFOs reached the mark, that link's channel leaves by stall
first, and the bound grows by ``STALL_LIMIT``. A pause of every link that is
longer than the quiet time loses nothing.

Ring
----

The ring is 512 rows of 512 bits. Row ``r`` is in bank ``r mod 2`` at
address ``r / 2``. Each bank is four ``ram_256x128`` macros side by side;
macro ``k`` holds row bits ``[128k+127 : 128k]``. Row word ``w`` (0 to 15)
is row bits ``[32w+31 : 32w]``.

Packing
~~~~~~~

Records are packed back to back, from word 0 of row 0 after core reset. A
record that does not fit in the rest of a row continues at word 0 of the
next row. Since a record is at most 16 words, every row holds the start of a
record. A row is written to its bank when it is full, and also when a window closes
(see below). A partial row written at a close has zeros in its unused words,
and the same row is written again in full once the records after the close
fill it. So the drain may read either copy of a window's last row, and only
the words that WIN_LAST reports as used belong to the window. Writes have
priority over drain reads on the same bank.

Checkpoints
~~~~~~~~~~~

For every sixteenth row (``r mod 16 == 0``, 32 checkpoints) the ring keeps
the word offset of the first record header in that row, and a key
checkpoint. The key checkpoint is the oldest checkpoint at which some
taking-part channel's last key record started, taken when the checkpoint row
is begun. A window that starts at the key checkpoint therefore holds a key
record of every channel before the checkpoint row, and so before any later
requested start.

History and protection
~~~~~~~~~~~~~~~~~~~~~~

Outside a window the ring overwrites its oldest rows, which keep the
pre-trigger history. A row that belongs to a window is protected from the
freeze until the drain has read it, whether the window is still open or has
closed. When the next row to be written is protected, the ring is full: the
merge stops popping, the queues and FIFOs fill and XOFF throttles the links,
so nothing in the window is lost. Rows are freed as the drain reads them, so
a window may be longer than the ring.

Trigger and window
------------------

The trigger is armed by ``CTRL.ARM``. While armed, it fires when
``(trig_in & TRIG_MASK) == (TRIG_MATCH & TRIG_MASK)`` with ``TRIG_MASK``
nonzero, sampled on ``clk_core``, or on a write of ``CTRL.SW_TRIG``. Firing
disarms it. A trigger that comes while a window is open or draining is
ignored.

When the trigger fires, the trigger row ``T`` is the row being filled. The
requested start is ``R = T - PRE_ROWS``. The window starts at the checkpoint
``C = R / 16`` (rounded down), moved back to C's key checkpoint. If that
checkpoint is no longer in the ring, or the ring has not yet written it since
reset, the window starts at the oldest checkpoint that is, and
``STATUS.REF_INCOMPLETE`` is set. A checkpoint row counts as in the ring
when it has been written since core reset and at most 480 rows lie between
it and the trigger row, which leaves room for the rows written before the
freeze takes hold. The ring protects the window's rows from its first row on
within four core cycles of the trigger input. The four cycles count from the
``clk_core`` edge that samples a matching ``trig_in``, or the edge at which
the write of ``CTRL.SW_TRIG`` is first registered in ``clk_core``, to the
first edge at which the ring already holds the window's first row (its
window state has left the lookup with the first row and the count of held
rows loaded), so that from that edge on a write to the row is refused.

The window closes when the trigger row and the ``POST_ROWS`` rows after it
are full, or when the host writes ``CTRL.CLOSE``. At close the packer writes
the partial row, which holds only whole records. The packer then goes on
filling that same row, and writes it again in full when it fills, so zero
padding never stays in the ring between the records of a later window. A
window closed by ``POST_ROWS`` ends in the partial row ``T + POST_ROWS + 1``,
or in row ``T + POST_ROWS`` when the last record ends with that row and the
partial row is empty. For example, a trigger in row 61 with ``POST_ROWS`` 12
gives a window whose last row is 74. A window closed by ``CTRL.CLOSE`` ends in
its partial row, or in the row before it, with 16 words used, when the
partial row is empty. The registers then report the first
row, the word offset of its first header, the last row, the words used in
that row and the window's length in rows. The drain moves every row of the
window to the host buffer, in order, and the window is drained when the last
row's write response has come back.

Host buffer and drain
---------------------

The host buffer is a circular buffer at ``HOST_BASE`` of ``HOST_SIZE``
bytes, both multiples of 512. The drain writes each row as two 256-bit beats
at ``HOST_BASE + HOST_HEAD``, row bits [255:0] first, in INCR bursts of up
to 16 beats that never cross a 512-byte boundary. ``HOST_HEAD`` advances by
64 bytes per row when the burst's write response returns, and wraps at
``HOST_SIZE``. The host advances ``HOST_TAIL`` as it consumes rows. The drain
writes only while at least one row stays free, so ``HOST_HEAD`` never catches
``HOST_TAIL``. An error response sets the sticky ``STATUS.AXI_ERROR``, is
counted, and the drain goes on.

A write of ``HOST_SIZE`` restarts the host buffer: ``HOST_HEAD`` and the
drain's next row go to offset 0, and while ``HOST_SIZE`` is 0 the drain
waits. ``HOST_BASE_LO``, ``HOST_BASE_HI`` and ``HOST_SIZE`` are written only
while ``STATUS.WIN_STATE`` is idle. A write in any other state (armed, open
or draining) is refused: it is answered SLVERR, the register keeps its value
and nothing reaches the drain. While a window is open or draining, bursts
are open or can be planned, and a restart would let their responses move
``HOST_HEAD`` past rows that they did not write. While armed, a trigger can
open a window in any core cycle, so the host could not tell whether a write
had acted before the window's first burst. The host therefore disarms
before it changes the host buffer, and sets ``HOST_SIZE`` before it arms,
since a window that opens with ``HOST_SIZE`` 0 waits until a core reset. A
core reset ends any window and disarms the trigger.
The *Mogote-TAG interface*, section Host buffer writes, gives the outcome
cycle by cycle.

Release 1.0 accepts these writes in every state, and its specification
leaves a write outside idle undefined.

Clocks, resets and modes
------------------------

============  ===================================  ==========
Clock         Reaches                              Period
============  ===================================  ==========
clk_lnk0-3    partition link logic                 1.000 ns
clk_core      top datapath, SRAMs, partition core  0.94118 ns
clk_cfg       AXI4-Lite registers                  1.88236 ns
scan_clk      every flop, scan shift only          10 ns
============  ===================================  ==========

Link clocks are asynchronous to everything. ``clk_cfg`` is ``clk_core``
divided by two outside the block and phase aligned with it. Paths between
them are timed as synchronous and registered on both sides. Every crossing
between a link clock and ``clk_core`` goes through the frame FIFO or a
``sync_2ff``.

Resets are active low and asynchronous at the pins. They act synchronously,
and only on control and valid flops, since the kit's scan flops have no reset
pin. Data registers are qualified by their valid bits.

================  =============  ==============================================
Reset             Minimum        What it does alone
================  =============  ==============================================
rst_core_n        16 clk_core    Clears the top's queues, merge, packer, ring,
                                 window, drain and counters, and every
                                 partition's core side. The ring holds no
                                 history afterwards. ``m_axi_aresetn`` goes
                                 low, and the host bridge drops any unfinished
                                 burst. Each frame FIFO is flushed by
                                 handshake and ``pcs_xoff`` is high until the
                                 FIFO is out of reset. Lock is kept. The
                                 registers keep their values.
rst_cfg_n         8 clk_cfg      Returns every register to its reset value,
                                 which disables every channel and disarms the
                                 trigger. It is the reset of the AXI4-Lite
                                 port, so the host's master is reset with it
                                 and a transfer in progress is abandoned on
                                 both sides. The slave accepts no transfer
                                 during reset.
rst_lnkN_n        16 clk_lnkN    Returns channel N to hunt and flushes its
                                 frame FIFO by handshake. The channel stops
                                 taking part, and joins again after it locks.
                                 The other channels carry on.
================  =============  ==============================================

``pcsN_xoff`` is high within 9 link cycles of ``rst_core_n`` falling and
within 3 of ``rst_lnkN_n`` falling. ``m_axi_aresetn`` falls within 3
``clk_core`` edges of ``rst_core_n``, and the AXI4-Lite ready outputs within
3 ``clk_cfg`` edges of ``rst_cfg_n``. ``s_axil_bvalid`` and
``s_axil_rvalid`` are low while ``rst_cfg_n`` is low.

The frame FIFO's reset is a handshake, so that the core side never reads a
stale entry. The side in reset raises a request, which crosses to the other
side. The core side stops reading, clears its read pointer and
acknowledges, and reports no backlog until it reads again. The link side
clears its write pointer only after the acknowledge, and drops its request
only after its cleared pointer has had time to cross. The core side reads again only after the request has dropped.
``pcs_xoff`` stays high and ``sts_locked`` low until the handshake ends,
within 24 cycles of the slower clock after the reset pin rises.

No port accepts a transfer while the logic behind it is in reset:
``rec_ready`` and the AXI4-Lite ready outputs are low, ``pcs_xoff`` is high,
and the AXI4 master drives no valid.

The modes are ``func`` and ``shift``. In ``shift`` one 100 MHz clock, named
``scan_clk``, is applied on every clock port and ``scan_en`` is high. Each
scan chain stays within one clock tree (link, core or cfg). Every
``pcsN_xoff`` is high while ``scan_en`` is, so the links pause through the
shift and the link registers shifting inside the partitions never reach the
PCS.

Sizes
-----

==============================  ====================  ================================================
Figure                          Value                 From
==============================  ====================  ================================================
Merge load                      94%                   1.0 frame/ns from four links, 1.0625 records/ns
Ring fill at 4:1                0.235 rows a cycle    128-bit records at 1 frame/ns into 512-bit rows
Drain rate                      0.5 rows a cycle      two 256-bit beats a row
Arrival skew at line rate       24 link cycles        11 frames held below the mark, less the 4
                                                      that a channel holds at zero skew, less
                                                      the clock phases
Tag distance kept in order      2,048 cycles          the 13-bit pick compare is exact to 4,095
==============================  ====================  ================================================

Behind a stopped merge a channel holds 11 frames below the mark: 7 in the
frame FIFO, 2 in the partition's output and skid registers and 2 in the top's
channel queue. The 12th frame brings the FIFO to the mark and raises
``pcs_xoff``. The compressor's four stage registers are not counted. They
advance only while the skid register is empty, so they stop with whatever they
hold when it fills. That is nothing for frames that arrive apart and one frame
at most at line rate.

Even at zero skew a channel holds about 4 of those frames. A frame is merged
13 to 16 link cycles after its last word is captured, which covers the FIFO
write, the pointer synchronizer, the compressor's four registers, the output
register and the queue, plus up to three core cycles behind the lower
channels' records of the same tag. The 7 frames that remain give about 28
link cycles of skew, and the phases of the asynchronous link clocks take up
to four of them.

Line rate holds while the channels' frames arrive within 24 link cycles of
each other (grade 2: 23), whichever link lags, from the start of traffic or
after a pause. The skew is measured at the pins, between word 3 of the same
tag on two links. ``make skew-probe`` measures the line rate at one set of
clock phases, with each link lagging in turn, late from the start of
traffic and paused in mid-traffic. Its figures (28 link cycles, and up to 35
for a pause of link 3) hold at those phases only.

A larger arrival skew keeps order and loses nothing while it stays under
``STALL_LIMIT`` core cycles (4,096 by default, about 3.9 us). XOFF then
throttles the leading links. A link that lags further leaves by stall
(Stall), so ``STALL_LIMIT`` must exceed the largest arrival skew between the
links. The 2,048 cycles of the table are the tag distance that the pick keeps
in order (Merge).
