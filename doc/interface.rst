Mogote-TAG interface
====================

This is what is seen at the ports and registers of ``mogote_tag`` and of the
channel partition ``mogote_chan``. Formats and rules are in the
*Mogote-TAG specification*. Every port is active high unless its name ends
in ``_n``.

Top ports
---------

=========================  =====  =========  ================================================
Port                       Dir    Clock      Function
=========================  =====  =========  ================================================
clk_core                   in                core clock, 1.0625 GHz
clk_cfg                    in                register clock, clk_core / 2, phase aligned
clk_lnk0 .. clk_lnk3       in                link clocks, 1 GHz, one per PCS
rst_core_n                 in     async      core reset
rst_cfg_n                  in     async      register reset
rst_lnk0_n .. rst_lnk3_n   in     async      link resets, one per PCS
pcsN_rx_data[127:0]        in     clk_lnkN   PCS word
pcsN_rx_check[31:0]        in     clk_lnkN   check field, the frame's CRC on word 3
pcsN_rx_valid              in     clk_lnkN   word valid
pcsN_xoff                  out    clk_lnkN   stop sending within eight words, held high
                                             while scan_en is high
m_axi_aresetn              out    clk_core   reset of the host bridge port, low while the
                                             core is in reset
m_axi_awaddr[39:0]         out    clk_core   burst address
m_axi_awlen[7:0]           out    clk_core   beats minus one, at most 15
m_axi_awvalid              out    clk_core
m_axi_awready              in     clk_core
m_axi_wdata[255:0]         out    clk_core
m_axi_wlast                out    clk_core
m_axi_wvalid               out    clk_core
m_axi_wready               in     clk_core
m_axi_bresp[1:0]           in     clk_core   OKAY or EXOKAY pass, SLVERR or DECERR is an error
m_axi_bvalid               in     clk_core
m_axi_bready               out    clk_core
trig_in[7:0]               in     clk_core   trigger inputs
s_axil_*                   both   clk_cfg    AXI4-Lite slave, 12-bit address, 32-bit data
irq                        out    clk_cfg    interrupt, high while an enabled IRQ_STATUS bit
                                             is set
scan_en                    in                scan shift enable
scan_in[19:0]              in     scan_clk   chain inputs
scan_out[19:0]             out    scan_clk   chain outputs
=========================  =====  =========  ================================================

The AXI4 master uses one ID, and the signals it leaves out take their
defaults in the host bridge port: AWSIZE of 32 bytes, INCR bursts, every
write strobe set, normal non-cacheable access. It issues at most one burst
address ahead of its data, sends each burst's beats in order, and keeps
``m_axi_bready`` high. It raises ``m_axi_wvalid`` for a burst's beats
without waiting for ``m_axi_awready``, so a slave may wait for both valids
before it takes the address.

The AXI4-Lite slave accepts the address and data of a write in any order and
answers each transfer with one response. The slave decodes address bits
[11:2]. A write changes only the byte lanes whose WSTRB bit is set, and a
command or write-1-to-clear bit acts only in a strobed lane. Reads and writes are independent.
A read and a write that complete in the same cycle on one register return
the old value to the read. Unmapped addresses answer SLVERR on read and
write; a write to a read-only register is ignored and answers OKAY. A write
of a host buffer register outside idle is refused and answers SLVERR (see
Host buffer writes).

Partition ports
---------------

================================  =====  ========  ========================================
Port                              Dir    Clock     Function
================================  =====  ========  ========================================
clk_lnk, clk_core                 in               link and core clocks
rst_lnk_n                         in     async     link reset, synchronized inside
rst_core_n                        in     clk_core  core reset, already synchronized by the top
pcs_rx_data, pcs_rx_check,        in     clk_lnk   as at the top
pcs_rx_valid
pcs_xoff                          out    clk_lnk   as at the top
rec_valid                         out    clk_core  record valid, from a register
rec_data[511:0], rec_len[4:0]     out    clk_core  record and its length in words
rec_ready                         in     clk_core  the top takes the record this cycle
cfg_enable, cfg_rekey             in     clk_core  channel enable, force key records
cfg_key_interval[7:0]             in     clk_core  KEY_INTERVAL register
ev_bad_frame, ev_lock_loss,       out    clk_core  one-cycle event pulses
ev_overflow
ev_frame                          out    clk_core  one-cycle pulse for each frame that reaches
                                                   the frame FIFO, from a register
sts_locked                        out    clk_core  locked, and neither FIFO side in reset
sts_backlog                       out    clk_core  FIFO at or over the mark, seen from the core;
                                                   low while a flush holds the core side
scan_en, scan_in[3:0],            both   scan_clk  four chains
scan_out[3:0]
================================  =====  ========  ========================================

A record moves on a rising ``clk_core`` edge where ``rec_valid`` and
``rec_ready`` are both high. ``rec_valid`` and the record stay unchanged
until then.

Registers
---------

Registers are 32 bits at byte addresses. Bits not listed read 0 and ignore
writes. Counters are 32 bits, wrap, and clear on core reset. The reset value
of ``HOST_HEAD``, ``WIN_FIRST`` to ``WIN_HOST``, the counters and the core
fields of ``STATUS`` (``WIN_STATE``, ``RING_FULL``, ``LOCKED``,
``TAKING_PART``, ``STALLED``) is their core reset value, and a register reset
alone leaves them.

======  ===============  ====  ==========  ==================================================
Offset  Register         Type  Reset       Fields
======  ===============  ====  ==========  ==================================================
0x000   ID               RO    0x4D544147  block identifier
0x004   CTRL             RW    0           [3:0] CHAN_EN. [8] ARM, reads 1 while armed.
                                           [9] SW_TRIG and [10] CLOSE are commands that
                                           act when written 1 and read 0. A write with
                                           ARM and SW_TRIG set arms and fires; SW_TRIG
                                           in a write with ARM clear fires nothing.
0x008   STATUS           RO/   0           [2:0] WIN_STATE: 0 idle, 1 armed, 2 open,
                         W1C               3 draining. [4] ORDER_FAULT, [5] AXI_ERROR,
                                           [6] REF_INCOMPLETE (sticky, write 1 to clear).
                                           [7] RING_FULL. [11:8] LOCKED, [15:12]
                                           TAKING_PART, [19:16] STALLED, one bit a channel.
                                           STALLED is set while the channel is out by
                                           stall, and clears when a record of it arrives
                                           or it is disabled or unlocked.
0x00C   KEY_INTERVAL     RW    32          [7:0] frames from one key record to the next
0x010   STALL_LIMIT      RW    4096        [15:0] core cycles
0x014   TRIGGER          RW    0           [7:0] TRIG_MASK, [15:8] TRIG_MATCH
0x018   WINDOW           RW    0x00400040  [7:0] PRE_ROWS, [31:16] POST_ROWS
0x020   HOST_BASE_LO     RW    0           [31:9] address bits 31 to 9. Written only while
                                           WIN_STATE is idle
0x024   HOST_BASE_HI     RW    0           [7:0] address bits 39 to 32. Written only while
                                           WIN_STATE is idle
0x028   HOST_SIZE        RW    0           [23:9] bytes; 0 holds the drain. A write restarts
                                           the host buffer. Written only while WIN_STATE
                                           is idle
0x02C   HOST_HEAD        RO    0           [23:6] next byte offset the drain writes
0x030   HOST_TAIL        RW    0           [23:6] byte offset up to which the host has read
0x040   WIN_FIRST        RO    0           [8:0] first row, [19:16] first header offset
0x044   WIN_LAST         RO    0           [8:0] last row, [20:16] words used in it
0x048   WIN_ROWS         RO    0           [16:0] rows in the window
0x04C   WIN_HOST         RO    0           [23:6] byte offset of the window's first row
0x050   IRQ_ENABLE       RW    0           [0] window drained, [1] AXI error
0x054   IRQ_STATUS       W1C   0           [0] window drained, [1] AXI error. A write
                                           clears its bits at its write edge + 2, and a
                                           set at that edge wins.
0x080   BAD_FRAMES0..3   RO    0           at 0x080 + 16N
0x084   LOCK_LOSSES0..3  RO    0           at 0x084 + 16N
0x088   OVERFLOWS0..3    RO    0           at 0x088 + 16N
0x08C   DISCARDS0..3     RO    0           at 0x08C + 16N, records discarded at join or
                                            while the channel does not take part
0x0C0   STALLS0..3       RO    0           at 0x0C0 + 4N, times a channel left by stall
0x0D0   MERGED           RO    0           records merged
0x0D4   ROWS_WRITTEN     RO    0           row writes to the ring; a row written at a
                                           close and again in full counts twice
0x0D8   TRIGGERS         RO    0           triggers that opened a window
0x0DC   AXI_ERRORS       RO    0           error responses
======  ===============  ====  ==========  ==================================================

WIN_FIRST, WIN_LAST, WIN_ROWS and WIN_HOST are valid once the window has
closed, and keep their values until the next window opens. A window that
closes before any of its rows is written has WIN_ROWS 0, and WIN_LAST names
the row before WIN_FIRST with 16 words used.

``WIN_STATE`` reads open from the core cycle after a trigger fires, while the
ring is still idle, so it never reads idle between armed and open.

Host buffer writes
------------------

``HOST_BASE_LO``, ``HOST_BASE_HI`` and ``HOST_SIZE`` are written only while
``WIN_STATE`` is idle. A write in any other state is refused: it answers
SLVERR, the register keeps its value and the drain sees nothing of it, not
even the restart of a ``HOST_SIZE`` write. To change the host buffer, the
host clears ``CTRL.ARM``, waits for ``WIN_STATE`` to read idle, and writes.

A write is judged at its write edge, the rising ``clk_cfg`` edge at which
``s_axil_bvalid`` rises. It sees the state of the ``clk_core`` cycle that ends
at that edge, which is the ``WIN_STATE`` that a ``STATUS`` read returns when
its data is registered at the same edge. Since every ``clk_cfg`` edge is also
a ``clk_core`` edge, a change of state at core edge C is seen by writes whose
edge is C + 1 or later, counted in core cycles, and a write at edge C still
sees the state before C.

An accepted write acts in the core as follows, with E its write edge and
edges counted in core cycles:

======  ================================================================
Edge    Effect
======  ================================================================
E       The register holds the new value. A read registered at E returns
        the old one.
E + 1   The drain plans bursts with the new ``HOST_BASE`` and
        ``HOST_SIZE``.
E + 2   After a ``HOST_SIZE`` write, ``HOST_HEAD`` and the drain's next
        row are 0. A read of ``HOST_HEAD`` registered at E + 2 still
        returns the old value, one registered at E + 4 or later returns 0.
======  ================================================================

Two writes complete at least two ``clk_cfg`` cycles apart, so an accepted
write has acted before a later write (``CTRL.ARM`` or ``CTRL.SW_TRIG``) can
reach the trigger. The cases where a write meets a change of state:

==============================  ==================================================
Case                            Outcome
==============================  ==================================================
Trigger input or ``SW_TRIG``    A trigger fires only while armed, and the state
fires near the write            reads armed before it and open after it, so the
                                write is refused whichever cycle it meets.
``ARM`` written just before     The trigger is armed from the ``ARM`` write's
or after                        edge + 2, so a host buffer write at the next
                                possible write edge (edge + 4) is refused. A host
                                buffer write before the ``ARM`` write is accepted
                                if ``WIN_STATE`` reads idle at its edge, and has
                                then acted first. A ``trig_in`` match is judged
                                one edge after the edge that samples it, so a
                                match sampled at the ``ARM`` write's or clear's
                                edge + 1 or later sees the new state.
Last write response of a drain  With B the core edge that samples the last
                                ``m_axi_bvalid``, ``HOST_HEAD`` holds its final
                                value from B + 2. ``WIN_STATE`` leaves draining
                                and ``IRQ_STATUS[0]`` is set at B + 4, and ``irq``
                                rises at the first ``clk_cfg`` edge after B + 4.
                                A write whose edge is B + 4 or earlier is refused,
                                one at B + 5 or later is accepted if the trigger
                                is not armed. An armed trigger takes the state to
                                armed, and the write stays refused.
``CLOSE``                       The window goes from open to draining and the
                                write is refused on either side.
``ARM`` cleared                 The trigger is disarmed from the clear's edge
                                + 2, so with no window open or draining a host
                                buffer write at the next possible write edge
                                (edge + 4) is accepted.
Core reset                      A core reset ends any window and disarms the
                                trigger. ``WIN_STATE`` reads idle from the core
                                edge at which ``m_axi_aresetn`` falls, so a write
                                whose edge is one or more cycles later, while
                                ``m_axi_aresetn`` is low or after it rises, is
                                accepted until the host arms again. The reset
                                clears ``HOST_HEAD`` and the drain's next row
                                itself, so a restart that it absorbs changes
                                nothing. ``HOST_TAIL`` keeps its value, so the
                                host writes it to 0 after a core reset.
Register reset                  ``rst_cfg_n`` is the reset of the AXI4-Lite
                                port, so a write in progress when it is asserted
                                is abandoned by the slave and by the host's
                                master, which is reset with it. A write presented
                                during the reset is taken after it and judged
                                then. ``HOST_BASE`` and ``HOST_SIZE`` return to 0
                                in every state. The drain addresses no burst
                                from the second core edge after the synchronized
                                register reset begins, so none goes outside the
                                host buffer, and an open or draining window then
                                waits with ``HOST_SIZE`` 0. The window state,
                                ``HOST_HEAD`` and the other core fields keep their
                                values, and the responses of bursts already
                                addressed still move ``HOST_HEAD`` on, without a
                                wrap while ``HOST_SIZE`` is 0. The window stays
                                open or draining, and host buffer writes are
                                refused, until a core reset.
==============================  ==================================================

A window that opens while ``HOST_SIZE`` is 0 waits in the same way until a
core reset, since ``HOST_SIZE`` can no longer be written. The host therefore
writes ``HOST_SIZE`` before it arms, and after a register reset it restores
``HOST_SIZE`` before it writes ``CTRL``.

A ``HOST_SIZE`` write restarts ``HOST_HEAD`` but not ``HOST_TAIL``, so the
host writes ``HOST_TAIL`` to 0 after it, or the drain counts the rows up to
the old ``HOST_TAIL`` as still unread.

Where requests meet
-------------------

================================  ============================================================
Case                              Outcome
================================  ============================================================
Equal tags at the merge           the lower channel's record is merged first
Ring write and drain read on one  the write goes first; the read waits a cycle
bank in one cycle
Trigger while a window is open    ignored; TRIGGERS is not counted
or draining
Trigger input and SW_TRIG in one  one trigger
cycle
CLOSE with no open window         ignored
Register write during traffic     takes effect in the core within four core cycles; a record
                                  in flight keeps the settings that it was made with
Host buffer write outside idle    refused with SLVERR; see Host buffer writes
CHAN_EN cleared for a channel     it stops taking part at once; its queued records are
                                  discarded and counted
AXI4-Lite write and read on one   independent; the read returns the value before the write
register in one cycle
AXI4 error response               counted and sticky; HOST_HEAD still advances and the drain
                                  goes on
Core reset during a burst         m_axi_aresetn falls; the bridge drops the burst and any
                                  pending response
================================  ============================================================

Speed grade 2
-------------

The grade 2 block (*Mogote-TAG speed grade 2*) has the ports, registers and
outcomes above at its own clocks. Its changes to the drain, the ring and the
merge move cycles at the ports in these ways, and in no other. None of them
is a cycle that this interface fixes, and every rule of the specification
holds in each.

=================================  =================================================
Outcome                            At grade 2
=================================  =================================================
Records merged, rows written,      one core cycle later than grade 1 while the
``MERGED``, ``ROWS_WRITTEN``       merge runs behind it (Merge pick, At the ports)
``RING_FULL``, ``rec_ready``,      follow the merge and the drain's ring reads, so
``pcsN_xoff``, ``STALLS``          they can move by some cycles, and XOFF and stalls
                                   can come a frame sooner or where grade 1 had
                                   none
Trigger window (``WIN_FIRST``,     follow the trigger row, which can be the row before
``WIN_LAST``, ``WIN_ROWS``,        grade 1's when the trigger fires in the cycle
``WIN_HOST``, ``REF_INCOMPLETE``)  that begins a row. The freeze comes four core
                                   cycles after the trigger, as before.
Beats, bursts and ring reads       the same cycles as grade 1 for the same ring
of the drain                       contents and a host that never holds
                                   ``m_axi_wready`` low under a valid beat. After a
                                   host stall, beats can leave earlier. Since the
                                   merge moves the ring's rows, a drain at grade 2
                                   is never cycle for cycle grade 1's.
Line rate against arrival skew     holds within 23 link cycles of skew, against 24
                                   at grade 1 (specification, Sizes)
``DISCARDS``, ``cfg_rekey``        as the grade's chapter gives them (Merge pick)
Host buffer writes, the last       unchanged, as the interface gives them
write response, ``HOST_HEAD``,
registers, resets
=================================  =================================================
