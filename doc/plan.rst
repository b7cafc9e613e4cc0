Mogote-TAG design plan
======================

Mogote-TAG is built as two levels. The channel partition ``mogote_chan``
locks onto one link's frames, checks their CRC, moves them into the core
clock and compresses each frame against the one before it. It is hardened
once and placed four times. The top ``mogote_tag`` merges the four record
streams in tag order, packs them into a ring of eight SRAM macros, and
drains trigger windows to host memory. The rules are in the *Mogote-TAG
specification*, and this plan derives the sizes, the floorplan and the
clocks that carry them.

Units
-----

=========  =====================  ==============  ==========================================
Level      Unit                   Clock           Job
=========  =====================  ==============  ==========================================
partition  link input             clk_lnk         registers the PCS word, check field and
                                                  valid at the pins
partition  frame lock and CRC     clk_lnk         hunts for the sync word, checks CRC-32 at
                                                  128 bits a cycle, locks and unlocks
partition  frame FIFO             clk_lnk and     eight whole frames with their flags, Gray
                                  clk_core        pointers, XOFF at the mark, reset handshake
partition  delta compressor       clk_core        XOR with the previous frame, zero-word
                                                  detection and packing, one frame a cycle
partition  record output          clk_core        output register with valid and ready
top        channel queues         clk_core        two records a channel, registered ready
top        merge                  clk_core        pick and pop, join, stall timers, start wait
                                                  and the order check
top        record select          clk_core        registered 4:1 select of the 512-bit record
top        packer                 clk_core        rotates a record to the row's word offset
                                                  and fills rows
top        ring                   clk_core        bank interleave, write priority,
                                                  checkpoints and row protection
top        trigger and window     clk_core        mask and match, window start and close
top        drain and AXI4 master  clk_core        reads window rows and writes them as
                                                  256-bit beats in INCR bursts
top        registers              clk_cfg         AXI4-Lite slave, retimed to and from
                                                  clk_core
top        counters               clk_core        event counters, read through the retiming
                                                  registers
=========  =====================  ==============  ==========================================

Each level synchronizes its own resets. The top synchronizes ``rst_core_n``
and ``rst_cfg_n`` and sends the synchronized core reset to each partition
through one retiming register, and each partition synchronizes its own
``rst_lnk_n``. SRAMs, clock gates and synchronizers sit behind the wrappers
``ram_256x128``, ``clk_gate`` and ``sync_2ff``. Wide registers that load
rarely (FIFO entries, frame assembly, previous frame, channel queues and the
row accumulator) are clock gated rather than built with hold muxes.

Data flow
---------

A PCS word enters the partition on its west edge and is registered at the
pins. Frame lock and the CRC run on every valid word, and a good frame is
written into the FIFO as one 513-bit entry. On the core side, the compressor
takes one frame a cycle, compares it with the previous frame of that channel
and leaves a record of 2 to 16 words in the output register, from where it
crosses to the top on the ``rec_`` port.

At the top each record waits in its channel's queue. The merge pops the
lowest (tag, channel) among the heads once every taking-part channel has
one, the record select registers it, and the packer rotates it into the row
being filled. Full rows are written alternately into the two banks. When a
trigger fires, the drain reads the window's rows in order, and each row goes
out as two 256-bit beats on the AXI4 master.

Sizes and margins
-----------------

Rates
~~~~~

A link at line rate sends one four-word frame every 4 ns, so four links give
1.0 frame per ns. The merge takes at most one record per core cycle, which is
1.0625 records per ns, so it runs at 94% load. The remaining 6% covers the
ppm offset between the link clocks and the core clock and the gaps in the
tag stream. The compressor also takes one frame a cycle, so a backlog in one
channel drains at the merge's full rate.

At 4:1 compression a 512-bit frame becomes a 128-bit record on average. Four
links then write 128 bits per ns into the ring, which is 120.5 bits per core
cycle, or 0.235 rows of 512 bits. The drain moves a row as two beats, one
beat a cycle, so it reads 0.5 rows per cycle, a little more than twice the
fill rate, and a window drains while the links run. In host terms the ring
fills at 16 GB/s and the drain peaks at 34 GB/s.

The ring holds 512 rows of 16 words, about 2,048 records at four words each.
That is 512 frames per link, or about 2 us of trace at line rate.

Windows
~~~~~~~

With the default ``KEY_INTERVAL`` of 32, each channel sends a key record at
least every 32 frames. At 4:1 the four channels fill 32 rows in that time, so
the key checkpoint lies at most about 32 rows, plus the 16-row rounding,
before the requested checkpoint. A default window (64 rows before and 64
after the trigger) is therefore about 130 to 190 rows. The reference model's
default scenario (``python3 model/mogote_model.py --seed 1``) gave 156 rows.

A checkpoint counts as in the ring when at most 480 rows lie between it and
the trigger row. The other 32 rows of the ring are margin for rows written
before the freeze takes hold. At 0.235 rows per cycle they take more than
130 cycles to write, against the four cycles that the freeze is allowed. A
window is complete when ``PRE_ROWS + KEY_INTERVAL + 32`` stays within 480 at
4:1 compression. With both settings at 255 it does not, and a window can end
up with ``REF_INCOMPLETE`` set.

Frame FIFO and arrival skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds ``FIFO_DEPTH`` = 12 frames and is the largest unit of the
partition. Its XOFF mark follows from the PCS allowance of eight words. Word
3 of the frame that reaches the mark is captured at link edge 0, the frame
is stored at edge 1, ``pcs_xoff`` is high after edge 3 and the PCS samples
it at edge 4. Four words are already on their way, and eight more may
follow, so twelve words arrive after the mark. They complete three frames at
most, and with four entries free above a mark of ``FIFO_DEPTH - 4`` = 8, one
entry is spare.

The merge waits for the channel whose frames arrive last, so every other
channel holds the difference. Each can hold seven frames in its FIFO below
the mark, two in its output and skid registers and two in its top queue,
which is eleven frames. About four of them are held even at zero skew, and
the phases of the asynchronous link clocks take up to four link cycles more,
so line rate holds while the channels' frames arrive within 24 link cycles
of each other. A larger arrival skew keeps order and loses nothing while it
stays under ``STALL_LIMIT`` core cycles, and XOFF throttles the leading
links. The merge compares tags as a signed 13-bit difference, which is exact
to 4,095 cycles, twice the 2,048 cycles that channels may drift apart.

Partition to top
~~~~~~~~~~~~~~~~

Both levels count their share of a cross-boundary path from the mean clock
arrival at their own registers, as sign-off counts port budgets. The core
period is 941 ps and its setup uncertainty is 28 ps.

================================  =========  =======  ===========  ==========
Path                              Partition  Top      Kept back    After
                                                                   uncertainty
================================  =========  =======  ===========  ==========
``rec_``, ``ev_``, ``sts_`` out   300 ps     540 ps   101 ps       73 ps
``cfg_`` in                       300 ps     540 ps   101 ps       73 ps
``rec_ready`` in                  500 ps     300 ps   141 ps       113 ps
================================  =========  =======  ===========  ==========

Every partition output leaves a register, gets 300 ps to the pin, and the
top gets 540 ps to its register including setup. The 73 ps that remain
after uncertainty cover clock OCV and the difference between the two
levels' trees. ``rec_ready`` is the one signal that drives logic directly,
the enable of the partition's output register, so it is split the other way
round. The top launches it from a register with 300 ps to the pin, and the
partition gets 500 ps for its enable tree including setup.

Ports
~~~~~

The external delays come from the statement of work. The block's own share
is the period less the external delay and the setup uncertainty.

=================  ==========  ===========  ==========  ===========
Ports              Clock       External     Period      Block share
=================  ==========  ===========  ==========  ===========
``pcsN_``          clk_lnkN    450 ps       1,000 ps    520 ps
``m_axi_``         clk_core    612 ps       941 ps      301 ps
``trig_in``        clk_core    470 ps       941 ps      443 ps
``s_axil_``        clk_cfg     750 ps       1,882 ps    1,076 ps
=================  ==========  ===========  ==========  ===========

The ``m_axi_`` inputs are the tight ones. Their minimum input delay is only
40 ps, so they need hold buffers, and every buffer comes out of the 301 ps
setup share.

Physical targets
~~~~~~~~~~~~~~~~

=================================  ===============  ===============
Target                             Partition        Top
=================================  ===============  ===============
Utilization                        54%              52%
Clock insertion delay              350 ps           595 ps from
                                                    the top root
Clock skew                         80 ps in a       100 ps through
                                   domain           the hierarchy
Static IR drop per rail            1%               2%
SLVT cells                         at most 35%      at most 35%
Hold buffers, share of cell area   under 8%         under 10%
Routing layers                     M1 to M6         M1 to M7
=================================  ===============  ===============

Partition utilization is standard-cell area (taps included, fill and decap
excluded) over the core area. Top utilization counts the top's own cells,
the SRAMs and the partitions' footprints over the core area. The two IR drop
shares add up to the 3% per rail that the block may lose, because a drop
inside a partition adds to the drop in the top grid that feeds it. Each SRAM
is counted at 5 mW, 40 mW for all eight.

Floorplan
---------

Partition
~~~~~~~~~

The plan started from an estimate of 24,000 cells, about 3,650 um², which at
54% and 2.5:1 gave a partition of about 52 by 130 um. Synthesis at
``FIFO_DEPTH`` 12, the largest depth that the specification accepts, gave
20,551 cells, 14% under that estimate. The cells are larger than estimated,
mostly because of scan flops, so the partition as built is 62.91 um wide and
153.90 um tall (9,682 um²) at the same 54% and 2.5:1. This corrected the
estimate. The design was neither padded nor cut to meet it. The long sides
face west and east, so the long side faces the top's datapath.

Data flows from west to east. The PCS pins and the link input sit on the
west edge, frame lock and the CRC beside them, the FIFO storage in the
middle, and the compressor and output register east of it. The record pins
sit in the south half of the east edge. A partition placed mirrored (MX) in
the south half of the die then has them in the north half, so every
partition brings its record pins toward the centre of the die.

Top
~~~

The four partitions stand in a column on the west edge with ``chan0`` at the
north and 10 um channels between them, which is within the 12 um allowed.
The column is 4 × 130 + 3 × 10 = 550 um tall in the estimate (646 um as
built, see below), and it sets the die's height.
``chan0`` and ``chan1`` are placed R0, and ``chan2`` and ``chan3`` MX.

East of the column, from west to east, lie:

- the datapath strip (channel queues, merge, record select and packer),
  centred on the die's height
- bank 0, a column of four macros placed MY so that their pins face east
- a ring channel of about 20 um for the write data registers and the read
  data path
- bank 1, a column of four macros placed R0 with their pins facing west
- the drain and AXI4 logic on the east edge

A ``fakeram_256x128`` is 16.72 um wide and 84 um tall, with its signal pins
on M4 along one long edge, so a bank column of four is 336 um tall. It is
centred on the 550 um column, which leaves about 107 um above and below.
Macro k of one bank sits level with macro k of the other, so each 128-bit
slice of the write data is registered once in the ring channel and reaches
both banks over a short distance. The registers and the trigger sit north
of the SRAM columns, near their pins on the north edge.

The core area follows from the 52% target. The plan estimated the
partitions' footprints at 27,040 um², the SRAMs at 11,236 um² and the top's
own cells at about 2,400 um², which at 52% needed a core of about
78,200 um². Synthesis gave the top 28,009 cells, of which 9,622 are
registers: 5,993 in the datapath strip (mostly the channel queues), 1,371 in
the drain (its 512 output registers among them), 1,038 in the ring, 792 in
the counters, 410 in the register file and 18 in the trigger and reset
logic. Flat synthesis does not keep the gates' module names, so the other
18,399 cells are not split by unit. With the larger partitions the column is
about 646 um tall, and the top as built is 173.83 um wide and 655.56 um tall
(113,953 um² of die, 110,389 um² of core) at 52%, with a 6.9 um column of
port buffers west of the partitions. This corrected the estimate. The design
was neither padded nor cut to meet it. The top's own rows are sparse,
because the partition column sets the height.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7, so the top crosses a
partition on M7 only. Each partition's grid has M1 and M2 rails with M5 and
M6 straps, and its supply pins are its M6 straps. The top's grid adds M7
straps that land on those pins. The SRAMs' supply pins are horizontal M4
bars, and M5 and M7 are both vertical, so over the SRAM columns the top runs
M5 straps and then M6 straps below its M7 straps.

Clock structure
---------------

``clk_core`` has its root at the centre of the top. A balanced trunk runs
north and south to the four partitions' ``clk_core`` pins. A partition's own
tree may take up to 350 ps, and no core flop may be more than 595 ps from the
top root, so the trunk to a partition pin gets at most 245 ps. The top's own
flops are delayed to the same total latency as the partitions' flops,
because skew through the hierarchy must stay within 100 ps.

The SRAM clock pins are taken off the register tree and fed about 60 ps
early. That adds hold margin at the SRAM inputs and gives the read data path
more time to the next register. ``clk_cfg`` is balanced against ``clk_core``
at the crossing registers, because the paths between them are timed as
synchronous. Each ``clk_lnk`` enters its partition on
the west edge beside the PCS pins and stays inside that partition.

In scan shift one clock is applied on every clock port. A flop that crosses
from the link tree to a core tree then sees its clock up to 245 ps late,
which is why the hold check at its functional input is waived in shift.
Every scan chain stays within one tree, so no chain crosses trees of
different depth.

RTL freeze
----------

The RTL was frozen at commit 8d8154833efb, once both levels had been through
the layout flow and the bench passed. The changes made after that commit
each answer a failing bench run, a sign-off report or a finding of the
design review: the window end, the drain's output stage, and ``pcsN_xoff``
held high while ``scan_en`` is. The outlines of both levels in the
specification's limits are those of the frozen RTL.

Reference model
---------------

``model/mogote_model.py`` is the reference model at transaction level. It
takes link words and gives host memory, with frame lock, compression, merge,
packing, checkpoints, windows and the drain, and it decodes a drained window
back into each channel's samples. It is exact in content and order but only
approximate in time. It has no FIFO depth limit or XOFF, and it does not
model the reset handshakes, AXI4 handshakes or bank conflicts. ``python3
model/test_model.py`` runs its self-check, and ``python3
model/mogote_model.py`` runs a random scenario and prints a summary.
