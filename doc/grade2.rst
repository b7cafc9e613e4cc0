Mogote-TAG speed grade 2
========================

Grade 2 is the block for a chip whose PCS runs its link words 1/16 faster.
It is release 1.1 implemented again at faster clocks, with the same function,
registers, ports, outline and partition column. The clock ratios are those of
grade 1 (the core at 17/16 of the link, ``clk_cfg`` at half the core), so
every rate, queue depth and cycle count of the *Mogote-TAG specification*
holds unchanged, ``FIFO_DEPTH`` included, except where the merge pick below
adds a stall. The cycles at the ports that move are listed under At the
ports of the grade. Releases 1.0 and 1.1 stay as they are, at grade 1.

==============  ==========================  ===============================
Clock           Grade 1                     Grade 2
==============  ==========================  ===============================
``clk_lnk0-3``  1.000 GHz, 1000 ps          1.0625 GHz, 941.18 ps
``clk_core``    1.0625 GHz, 941.18 ps       1.12890625 GHz, 885.82 ps
``clk_cfg``     531.25 MHz, 1882.36 ps      564.453 MHz, 1771.64 ps
``scan_clk``    100 MHz, 10000 ps           100 MHz, 10000 ps
==============  ==========================  ===============================

``clk_cfg`` is exactly twice the core period. The levels are
``mogote_chan_grade2`` and ``mogote_tag_grade2``, with the clock, mode and
port names of grade 1.

Budgets
-------

A budget that the statement of work gives as a share of a period keeps its
share. The host bridge is the exception: its delay comes from its distance
across the die, which a faster clock does not shorten, so the ``m_axi_``
ports keep 612 ps. A cycle count keeps its count. Where a share does not come
out to a whole picosecond, the figure is rounded toward the stricter side.

========================================  ============  ============
Target                                    Grade 1       Grade 2
========================================  ============  ============
Setup uncertainty, ``clk_core``           28.24         26.58
Setup uncertainty, ``clk_lnk``            30            28.24
Setup uncertainty, ``clk_cfg``            56.47         53.15
Hold uncertainty                          10            10
``m_axi_`` input and output delay         612           612
``m_axi_`` input minimum                  40            40
``pcsN_`` input and output delay          450           424
``trig_in`` input delay                   470           443
``s_axil_`` and ``irq`` delays            750           706
Gray pointer bus skew                     under 470     under 442
Synchronizer input bound                  300           282
Reset bound, port to synchronizer         500           470
XOFF after the write that crosses         4 link        4 link
the mark                                  clocks        clocks
Trigger to ring freeze                    4 core        4 core
                                          cycles        cycles
========================================  ============  ============

Setup uncertainty is 3% of each period, rounded up. The share inside the top
is the period less the external delay and the uncertainty:

=====================  ========  ===============  ===============  =======
Top ports              Clock     Input min, max   Output min, max  Inside
=====================  ========  ===============  ===============  =======
``m_axi_``             clk_core  40, 612          0, 612           247.24
``trig_in``            clk_core  0, 443                            416.24
``s_axil_``, ``irq``   clk_cfg   0, 706           0, 706           1012.49
``pcsN_``              clk_lnkN  0, 424           0, 424           488.94
=====================  ========  ===============  ===============  =======

The host ports lose the whole 55.4 ps by which the core period shrinks, so
their share inside goes from 300.94 to 247.24 ps. That is why the host
master changes in the RTL (see Host write master).

Every other target is grade 1's: skew of 80 ps within a domain and 100 ps
through the hierarchy, insertion delay of 350 ps in a partition and 595 ps
from the top's root, hold buffers under 8% and 10%, SLVT at most 35%,
utilization of 54% and 52%, the partition at 2.5:1 with channels of at most
12 um, the same die area, M1 to M6 and M1 to M7, and static IR drop of 1% in a
partition and 2% at the top.

Partition to top
~~~~~~~~~~~~~~~~

The split of grade 1 (*Mogote-TAG timing constraints*, Partition to top) is
scaled to the new period, so each part keeps its share of it:

=====================================  =========  ======  ======  =========
Partition ports                        Partition  Top     Margin  SDC delay
=====================================  =========  ======  ======  =========
``rec_``, ``ev_``, ``sts_`` outputs    282.35     508.20  68.69   576.89
``cfg_`` and ``rst_core_n`` inputs     282.35     508.20  68.69   576.89
``rec_ready`` input                    470.58     282.35  106.31  388.66
=====================================  =========  ======  ======  =========

For example, 885.82 - 26.58 - 282.35 = 576.89 ps for a record output. The
``pcs_`` ports take 424 ps, counted from the partition's ``clk_lnk`` pin as
at grade 1.

Crossings
~~~~~~~~~

Every synchronizer input is bounded at 282 ps, in both directions, and every
other path from ``clk_lnk`` to ``clk_core`` (the FIFO words) at one core
period, 885.82 ps. The bits of a Gray pointer differ in path delay by less
than 282 ps, and the launching and capturing registers each add at most
80 ps of skew, so the bits land within less than 282 + 80 + 80 = 442 ps. At
grade 1 the bound of 300 ps gave 460 ps, which is over the grade's limit.

Where grade 1 binds
-------------------

Grade 2 takes 55.4 ps from every core path, 53.7 ps net of the smaller
uncertainty, and the host ports keep their 612 ps, so flow settings alone
cannot close it. A timing session on the final layout of release 1.1 (the
ECO top, functional mode, SS, with its extracted parasitics and grade 1
constraints) listed every path group under 60 ps of setup slack. Each goes
about 55 ps worse at grade 2, and each is dealt with below.

================================================  ======  ==========  ============================
Start, end                                        Slack   Endpoints   At grade 2
================================================  ======  ==========  ============================
``u_ring.state`` to ``u_ring.ring_full``          18.8    1           Ring full flag
``m_axi_awready`` to ``u_drain.w_granted``        21.6    1           Host write master
``m_axi_wready`` to the drain's beat path         27.8    about 525   Host write master
``u_select.sel_record`` to ``u_merge.verdict``    34.1    2           Merge pick, join judgement
queue ``slot_valid`` to ``u_merge.verdict``       36.7    2           Merge pick, join judgement
queue ``head_tag`` to ``u_select.sel_record``     39.3    33          Merge pick
``u_drain.response_rows`` to ``host_head_rows``   40.2    17          Host write master
``u_regs.pre_rows`` to ``u_ring.key_distance``    40.3    2           Ring, key checkpoint lookup
``u_select.sel_record`` to ``ev_order_fault``     42.1    1           Merge pick, order check
``m_axi_bresp`` to ``u_drain.bresp_q``            43.6    1           layout (Host write master)
packer ``row_words`` to ``u_ring.key_distance``   45.9    3           Ring, key checkpoint lookup
``m_axi_bvalid`` to ``u_drain.bvalid_q``          46.1    1           layout (Host write master)
``u_regs.host_tail_rows`` to ``free_rows``        51.8    2           Host write master, planner
``u_regs.host_base`` to ``plan_addr``             53.0    2           Host write master, planner
``u_drain.issue_row`` to ``free_rows``            57.9    1           Host write master, planner
================================================  ======  ==========  ============================

The beat path's endpoints are ``rd_req``, ``high_data``, ``m_axi_wdata``,
``beat_index``, ``high_valid``, ``w_granted``, ``w_queue_read``,
``buffer_valid``, ``output_wvalid``, ``w_open`` and ``m_axi_wlast``, at
27.8 to 59.3 ps.

At placement the merge pick, from the head tag through the low-bit compare
to the 512-bit select, was worse still: -80 ps over 66 endpoints at grade 1
before repair, about -135 ps at grade 2. The partition's worst path bound by
the period goes from +107 ps to about +53 ps, and the partition closes at
the grade's clocks with its grade 1 RTL.

The grade's RTL is release 1.1's with three modules changed as described
next: the drain's host write master, the ring's full flag and key
checkpoint lookup, and the merge pick. Figures called measured in these
sections come from timing sessions of our own on release 1.1's final ECO
top, read with the grade 2 clocks and the unchanged 612 ps port delays, and
those called estimates have not been timed on a grade 2 layout. The grade's
own layout figures are in the run records.

Host write master
-----------------

At grade 2 the drain keeps its ports, its bursts and, in normal operation,
the cycles of release 1.1 at the host ports. No ready input of the AXI4
master drives more than a 2:1 select in front of a small group of flops, and
none reaches a clock gate. The write data now leaves from a two-entry output
buffer through a 2:1 mux, so that ``m_axi_wready`` only moves the buffer's
read pointer, its entry flags and the count of open bursts. The address
handshake drives three flops. The burst planner and the ``HOST_HEAD`` update
keep every cycle of release 1.1 and get shorter arithmetic, which uses the
two spare cycles of the plan address and the fact that ``HOST_SIZE`` and
every burst are aligned to eight rows. The write response inputs already end
in one flop each, and their fix at grade 2 lies in the layout.

Figures called measured below come from release 1.1's final layout of the
ECO top, timed at SS with the grade 2 clocks and the unchanged 612 ps port
delays in a timing session of our own, outside sign-off. Figures called
estimates are worked out from the cell and wire delays of those measured
paths and have not been timed on a grade 2 layout.

Output buffer
~~~~~~~~~~~~~

The beats come from the same places as in release 1.1: the high half of the
row in flight (``high_data``), the low half of the row buffer, or the ring's
read data in the cycle it returns. In release 1.1 they went into one output
register, which reloaded in the same cycle in which the host took its beat,
so ``m_axi_wready`` reached 512 data flops, the ring read request and most of
the beat counters. At grade 2 they go into two entries, and the port shows
the entry at the read pointer.

====================  ======  ================================  ====================================
Register              Bits    Changes at an edge where          To
====================  ======  ================================  ====================================
``entry_data[i]``     256     the drain fills entry i           the next beat (clock gated)
``entry_last[i]``     1       the drain fills entry i           1 for the last beat of its burst
``entry_full[i]``     1       the drain fills or the host       1 on a fill, 0 on a take
                              takes entry i
``entry_write``       1       the drain fills an entry          the other entry
``entry_read``        1       the host takes a beat             the other entry
``entry_select[k]``   8 x 1   the host takes a beat             as ``entry_read``. Copy k selects
                                                                data bits 32k to 32k + 31
``w_open``            2       a plan, or a take of a last       bursts planned whose last beat the
                              beat                              host has not taken, as in 1.1
====================  ======  ================================  ====================================

The core reset clears ``entry_full``, ``entry_write``, ``entry_read``, the
``entry_select`` copies and ``w_open``, and the other control flops keep
release 1.1's reset. The entry data and ``entry_last`` have no reset and
count only while their entry is full.

The port is a mux of these registers. ``m_axi_wvalid`` is
``entry_full[entry_read]``, ``m_axi_wlast`` is ``entry_last[entry_read]`` and
each 32-bit group of ``m_axi_wdata`` is ``entry_data`` of the entry that its
``entry_select`` copy names. The host takes a beat at an edge where
``m_axi_wvalid`` and ``m_axi_wready`` are both high.

The drain fills the entry at ``entry_write`` in a cycle when that entry was
empty at the start of the cycle, a planned burst still has beats to send
(``w_planned`` is not zero), and a beat is ready. The beat is
the high half if ``high_valid`` is set, else the low half of the row buffer,
else the low half of the ring's read data, which is the one bypass. When a
low half is filled, the high half goes to ``high_data`` at the same edge and
the row leaves the row buffer. ``beat_index``, ``w_queue_read``,
``w_planned``, ``high_valid`` and ``buffer_valid`` follow a fill as they
follow a load of the output register at grade 1, and the ring
read request follows them as before. A row is requested only when the row
buffer is sure to be empty when the data returns, one row at a time, and the
ring's read port keeps its protocol.

The fill does not look at ``m_axi_wready``. An entry that the host takes at
edge e can be filled again at e + 1 at the earliest, but by then the other
entry is on the port, so the buffer moves one beat a cycle and the drain
keeps its rate of half a row a cycle. A filled entry is on the port from the
edge that fills it when the other entry is empty or taken at that edge, as
the output register was. Beats leave in the order they are filled, a full
entry does not change, and whenever an entry is full the one at the read
pointer is full.

Each flop driven by ``m_axi_wready`` gets two next values computed from
registers, one for the pin low and one for it high, and the pin only selects
between them. With the pin low, ``entry_read`` and ``entry_select`` keep
their values, ``entry_full[i]`` is set by a fill of entry i and ``w_open``
adds a plan. With the pin high and ``m_axi_wvalid`` high, which is a take,
``entry_read`` and the ``entry_select`` copies also toggle, the entry at the
read pointer is cleared, and ``w_open`` subtracts one if that entry holds a
last beat. With the pin high and ``m_axi_wvalid`` low, nothing is taken and
the next values are those of the pin low. A fill and a take never meet on
one entry, since a fill needs an entry that was empty at the start of the
cycle and a take a full one. The reset term goes into both values. So the pin drives 13 flops
through one 2:1 mux each: ``entry_read``, the eight ``entry_select`` copies,
the two ``entry_full`` flags and the two bits of ``w_open``. The eight copies
are there for the output path (see Timing of the host ports). Four copies
would bring the pin down to nine flops for about 15 ps of the output margin.

The clock gates of the entries are enabled by a fill of their entry, and the
gate of ``high_data`` by a fill of a low half. The row buffer's gate is
enabled by the ring's read valid as before. No gate enable depends on a
ready input.

In the example below the host takes the address of a burst at edge G, with
row r0 already in the row buffer and more rows in the window, and holds
``m_axi_wready`` low at edge G + 3 only. E0 and E1 are the two entries, and
a ring request is shown at the edge where ``rd_req`` rises.

=======  =====  ==========  ==========  ======  ==========  ==========  ==========
Edge     Ready  1.1 port    1.1 ring    Read    Grade 2     Grade 2     Grade 2
                            request     ptr     E0          E1          ring request
=======  =====  ==========  ==========  ======  ==========  ==========  ==========
G + 1    1      r0 low      r1          E0      r0 low      empty       r1
G + 2    1      r0 high                 E1      empty       r0 high
G + 3    0      r0 high                 E1      r1 low      r0 high     r2
G + 4    1      r1 low      r2          E0      r1 low      empty
G + 5    1      r1 high                 E1      empty       r1 high
=======  =====  ==========  ==========  ======  ==========  ==========  ==========

Both show the same beats in the same cycles. Grade 2 filled r1's low half
from the read data while the host held r0's high half, so its row buffer was
free and it asked for row r2 one cycle earlier.

Address channel
~~~~~~~~~~~~~~~

``m_axi_awvalid`` rises at the edge of a plan and falls at the edge where the
host takes the address, and ``m_axi_awaddr`` and ``m_axi_awlen`` load at the
plan, as at grade 1. ``w_planned`` counts the bursts that have been planned
and whose last beat has not been filled. It rises at the plan and falls when
a last beat is filled, so the beats do not wait for the address handshake,
which an AXI4 slave may hold back until it sees ``m_axi_wvalid``.
``m_axi_awready`` reaches only ``m_axi_awvalid``. The first beat of a burst
can be on the port at the edge after its plan, as at grade 1.

The plan condition is release 1.1's. A burst is planned when the planner's
third stage offers one, a window is being drained, no plan was made in the
three cycles before, ``m_axi_awvalid`` is low (no address waits to be
taken), fewer than two planned bursts have their last beat outstanding
(``w_open``), fewer than four responses are outstanding, and no register
reset is under way. So the address and length never change while
``m_axi_awvalid`` is high, and at most one burst address is ahead of its
data.

Burst planning
~~~~~~~~~~~~~~

A plan at edge X still depends on the planner's inputs as they stand after
edge X - 4, through three register stages, and the plan condition is release
1.1's. Only the split of the arithmetic between the stages changes.

=====  =====  ======================================  ==========================================
Stage  Edge   Registers                               From
=====  =====  ======================================  ==========================================
1      X - 3  ``ready_rows``, ``boundary_rows``       as release 1.1
1      X - 3  ``free_direct`` = tail - issue - 1,     ``issue_row``, ``host_tail_rows``,
              ``free_around`` = size + tail -         ``host_size_rows``
              issue - 1
1      X - 3  ``addr_middle`` and ``addr_carry``      ``host_base[23:9] + issue_row[17:3]``
1      X - 3  ``addr_upper``, ``addr_row``            ``host_base[39:24]``, ``issue_row[2:0]``
2      X - 2  ``plan_ready``, ``burst_rows_q``        as release 1.1, with the free rows taken
                                                      as ``free_direct`` when it is not negative
                                                      and as ``free_around`` otherwise
2      X - 2  ``plan_addr``                           ``addr_upper + addr_carry``, then
                                                      ``addr_middle`` and ``addr_row``
3      X - 1  ``plan_ok``, ``plan_rows``,             as release 1.1
              ``plan_issue_next``
=====  =====  ======================================  ==========================================

The free rows are release 1.1's for every input value. When the issue row is
below the tail, release 1.1 wraps the used rows by ``HOST_SIZE`` and gets
tail - issue - 1, and otherwise it gets size + tail - issue - 1. Both are now
formed in stage 1, and stage 2 picks one by the sign of the first.

A plan at P holds the next one off until P + 4, which both the free rows and
the address need. ``plan_addr`` is now ready at X - 2, a cycle earlier than
in release 1.1, from ``host_base`` and ``issue_row`` as they stand from
X - 4 to X - 1. Both give the same address, since ``issue_row`` changes
only at a plan or at a restart, which comes only while no window is open.
``host_base`` changes only in idle or by a register reset, and a register
reset holds the plans from its second core edge for at least 16 cycles.
``HOST_BASE`` is a multiple of 512 bytes, which is eight rows, so the low
three bits of the address are ``issue_row[2:0]`` with no carry.

``HOST_HEAD``
~~~~~~~~~~~~~

The write responses keep their registers and edges. With B the edge that
samples a burst's ``m_axi_bvalid``, ``response_rows`` and
``response_q`` are set at B + 1 and ``host_head_rows`` changes at B + 2. Only
the sum is formed differently. When a burst's response arrives,
``HOST_HEAD`` is congruent modulo 8 rows to the row where the burst started.
The drain's issue row and the head both start at 0 after a core reset or a
restart, which comes only with no burst open, and then move by the same
bursts and wrap by multiples of eight rows. A burst does not cross a
multiple of eight rows, so the head's low three bits plus the burst's rows
are at most 8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - New ``host_head_rows``
   * - Low bits plus rows below 8
     - the same group, with the low bits plus rows
   * - Low bits plus rows equal to 8
     - group + 1 at offset 0, or 0 if group + 1 equals ``host_size_rows[17:3]``

The group is ``host_head_rows[17:3]``, and group + 1 wraps at 15 bits. With
``HOST_SIZE`` 0 the compare is true only where the 18-bit head wraps by
itself, so the head moves on without a wrap, as the *Mogote-TAG interface*
requires after a register reset (Host buffer writes). A restart still wins over a response at B + 2.

Timing of the host ports
~~~~~~~~~~~~~~~~~~~~~~~~

An ``m_axi_`` path has 885.82 - 612 - 26.58 = 247.24 ps inside the block,
counted from the mean clock arrival at the top's registers. An input spends
it from the pin to the capture flop's setup, and an output from the
launching flop's clock to the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 12 42 12

   * - Release 1.1 path
     - Measured
     - Grade 2 path and logic between
     - Estimate
   * - ``m_axi_wready`` to ``rd_req``, ``high_data``, ``beat_index``, ``high_valid``, ``m_axi_wdata``, ``w_queue_read``, ``buffer_valid``, ``w_open``, ``m_axi_wvalid``, ``m_axi_wlast``
     - -26.8 to +9.6 ps
     - pin to ``entry_read``, ``entry_select``, ``entry_full``, ``w_open``: port buffer, one buffer and a 2:1 mux
     - +40 ps
   * - the same flops from registers only
     - +85.5 ps or more
     - the fill side, one mux level deeper
     - +60 ps
   * - ``m_axi_awready`` to ``w_planned``
     - -28.8 ps
     - none: ``w_planned`` counts from the plan and no longer reads the pin
     - no path
   * - ``m_axi_awready`` to ``m_axi_awvalid``
     - +26.6 ps
     - unchanged
     - +26 ps
   * - ``m_axi_wdata`` output
     - +71.0 ps
     - ``entry_select`` copy, a buffer to 32 selects, the 2:1 mux, the output drive
     - +35 ps
   * - ``m_axi_bvalid`` to ``bvalid_q``
     - -8.7 ps
     - unchanged logic, flop at its pin
     - +35 ps
   * - ``m_axi_bresp[1]`` to ``bresp_q[1]``
     - -11.1 ps
     - unchanged logic, flop at its pin
     - +30 ps
   * - ``host_tail_rows``, ``issue_row`` to ``free_rows``
     - -1.2 ps
     - to ``free_direct``, ``free_around``: one three-input add of 20 bits
     - +100 ps
   * - ``free_rows`` to ``burst_rows_q``, ``plan_ready``
     - +93.0 ps
     - one 2:1 mux more in front
     - +60 ps
   * - ``host_base`` to ``plan_addr``
     - -0.5 ps
     - to ``addr_middle``: a 15-bit add. To ``plan_addr``: a 16-bit increment
     - +200 ps
   * - ``response_rows`` to ``host_head_rows``
     - -12.9 ps
     - a 3-bit add, a 15-bit increment and compare, two 2:1 muxes
     - +150 ps

The write data output is the tightest of these. In release 1.1 the data
flops sit at the pins and reach them in 184 ps from their clock pin, 71 ps of
it in the flop and 113 ps in the inverter, buffers and wire to the pin. At
grade 2 the slowest input of the mux is its select. The ``entry_select`` copy
takes about 70 ps, its buffer to 32 mux selects about 30 ps, the mux about
40 ps and the drive to the pin about 75 ps, which is about 215 ps from a flop
clocked near the mean, 30 to 40 ps inside the 247 ps. The data inputs of the
mux arrive about 30 ps earlier. A single select flop would need about three
buffer stages to reach 258 selects and would miss by about 25 ps, hence the
eight copies. ``m_axi_wvalid`` and ``m_axi_wlast`` leave the same way through
``entry_read``.

The inputs ``m_axi_bvalid`` and ``m_axi_bresp[1]`` already end in one flop
each, so only the layout can recover their slack. Today each of these flops
sits 31 to 38 um west of its pin behind a repeater of 41 to 47 ps, and the
hold delay in front of it is set by the ``shift`` mode at FF, where the input
may change at 0 ps. The layout must do the following:

- Put the pins of ``m_axi_bresp`` beside ``m_axi_bvalid``, and place
  ``bvalid_q`` and ``bresp_q[1]`` within about 5 um of the port buffers of
  their pins, with no repeater between.
- Put the 256 write data pins, ``m_axi_wlast`` and ``m_axi_wvalid`` in one
  stretch of about 37 um with ``m_axi_wready`` and ``m_axi_awready`` in its
  middle. Place each 32-bit group's entry flops, mux and ``entry_select``
  copy at the group's pins, and the other flops that the two ready pins
  drive beside them, so that a ready pin reaches each of its flops
  through the port buffer and at most one more buffer.
- Keep ``m_axi_awvalid`` between its pin and the planner, as today.
- Clock these flops from leaves within about 10 ps of the mean arrival at
  SS. A later clock needs more hold delay in ``shift``, and an earlier one
  loses setup.
- Add only the hold delay that ``shift`` needs at FF, about 25 ps there for a
  flop at its pin.

At the ports
~~~~~~~~~~~~

For the same inputs to the drain, nothing that the *Mogote-TAG interface*
gives changes. The bursts, their addresses and
lengths, the beats, their order, ``m_axi_wlast`` and the response handling
are release 1.1's, and so are these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outcome
     - Why it holds
   * - Host buffer writes (E + 1 and E + 2)
     - The settings and the restart reach the same registers at the same edges. The plan address follows ``HOST_BASE`` one cycle later inside the drain, but a write is accepted only in idle, and no burst can be planned before E + 13.
   * - ``HOST_TAIL`` reaching the planner
     - A write at E can first enable a plan at E + 5, as in release 1.1.
   * - Last write response: ``HOST_HEAD`` at B + 2, ``WIN_STATE`` and ``IRQ_STATUS[0]`` at B + 4, ``irq`` at the next ``clk_cfg`` edge
     - The same registers and edges lead from the response pins to ``host_head_rows``, ``drain_done`` and the ring.
   * - ``HOST_HEAD`` value and wrap
     - The new sum equals release 1.1's for every response (see ``HOST_HEAD`` above).
   * - No burst addressed from the second core edge of a register reset
     - The plan is held by the register reset's flag as before.
   * - At most one burst address ahead of its data
     - ``w_open`` keeps its meaning and edges.
   * - No valid while in reset
     - ``entry_full`` and ``m_axi_awvalid`` are reset.

In a drain where the host never holds ``m_axi_wready`` low while
``m_axi_wvalid`` is high, the host ports are release 1.1's in each cycle, as
long as the ring writes its rows in the same cycles as in release 1.1, with
one exception that AXI4 ignores. While no beat is valid, ``m_axi_wdata``
and ``m_axi_wlast`` show the entry at the read pointer, which is the other
entry, where release 1.1 held the beat it last sent. They are equal in
every cycle in which ``m_axi_wvalid`` is high. The
drain then fills in the cycles where release 1.1 loaded, because the entry at
the write pointer is always empty at the start of a cycle, and so it also
reads the ring in the same cycles. The bench's host is of this kind whenever
its ready share is 100%.

After the host holds ``m_axi_wready`` low under a valid beat, the drain
holds one more beat than release 1.1 did and can read a ring row earlier, as
in the example above. Later beats can then leave earlier than in release
1.1, and over a drain with a slow host the lead can grow to many cycles.
While the ring writes its rows in the same cycles as in release 1.1, no beat
leaves later. The address channel can move with the beats, since a plan also
waits until at most one planned burst has its last beat outstanding. When a
window fills the ring, the rows freed earlier move the ring's full flag, and
through it the merge's row writes, the frame FIFOs and ``pcsN_xoff``, by some
cycles in either direction. A row write moved in this way can delay a ring
read, so that a later beat leaves later than in release 1.1. None of these
cycles is an outcome of the interface, and the rules of the AXI4 write
channel hold in each of them.

Ring full flag and key checkpoint lookup
----------------------------------------

At grade 2 the ring raises ``ring_full`` and finds the window's key
checkpoint with the same results as release 1.1 in every cycle, from
shorter paths. In the final layout of release 1.1's ECO top, timed at SS in
``func``, the ring had three path groups under 60 ps of setup slack:
``state`` to ``ring_full`` (18.8 ps over 26 gates, the worst of the core),
``PRE_ROWS`` to ``key_distance`` (40.3 ps) and the packer's ``row_words``
to ``key_distance`` (45.9 ps). Grade 2 takes 55.4 ps from each. We change
three things inside ``tag_ring``, whose ports stay as they are. The full
flag is loaded from a compare of the ``held`` register with a constant. The
trigger's cycle registers only the index of the requested checkpoint, and
the lookup cycle reads the checkpoint table. Each channel's key age is kept
one checkpoint ahead, so that a new checkpoint's key distance is a
two-level maximum.

Full flag
~~~~~~~~~

The ring is full when fewer than four rows are free, that is when the held
count after the cycle's changes exceeds 508. Release 1.1 formed that next
count with adders, in the lookup cycle from the whole window start, and
then compared it. At grade 2 the cycle's changes only choose the constant
that the ``held`` register is compared with. The count goes up when
``row_valid`` is high with a nonzero ``row_words`` and ``partial_written``
is low (the row was not already counted at a close). It goes down when
``rd_grant`` is high. The count is ten bits, as in release 1.1, and the
end values 0 and 1023 keep release 1.1's wrap, so the flag is the same for
every value of the register.

=======================  ===============================================
Held count this cycle    ``ring_full`` is loaded high when ``held`` is
=======================  ===============================================
goes up                  508 to 1022
goes down                510 or more, or 0
up and down, or neither  509 or more
=======================  ===============================================

That result is used only in a cycle after which the ring protects rows.
The ring protects them in open and closing, and in draining while
``drain_done`` is low and a row stays unread after the cycle's read
(``unread`` is not 0, or not 1 when a read is granted). In idle, in the
lookup and in core reset ``ring_full`` is loaded low. The lookup can be left
out because the held count that it loads is at most 482 rows (see below),
so release 1.1's flag was low after the lookup as well.

Key checkpoint lookup
~~~~~~~~~~~~~~~~~~~~~

A trigger takes the ring through two cycles, the trigger's cycle (idle with
``fire`` high) and the lookup, as in release 1.1. With S the edge at which
the trigger's four cycles start (specification, Trigger and window), the
ring does the following.

======  ====================================================================
Edge    Ring
======  ====================================================================
S + 1   ``fire`` is registered. The trigger's cycle follows.
S + 2   The state goes to lookup. ``trigger_row``, ``request_distance``,
        ``lap_at_trigger``, the ``POST_ROWS`` counts and the new
        ``request_checkpoint`` are loaded from the trigger's cycle. A
        checkpoint begun in the trigger's cycle has its table entry written
        at this edge.
S + 3   The state goes to open. ``held``, ``unread``, ``first_row`` and
        ``window_rows`` take the window start, ``drain_start`` and
        ``set_ref_incomplete`` are pulsed, and ``ring_full`` is loaded low.
S + 4   The ring already holds the window's first row, four cycles after S.
======  ====================================================================

In every idle cycle ``request_checkpoint`` is loaded with the requested
checkpoint ``C = R / 16`` of the specification, where ``R`` is the row being
filled at the end of the cycle less ``PRE_ROWS``, modulo 512. That is the
index of release 1.1's table read, from the same ``PRE_ROWS`` value. The
lookup reads the key distance from the table at ``request_checkpoint`` and
forms the window start from it by release 1.1's rules.

Between release 1.1's read in the trigger's cycle and the lookup's read,
the table changes only at S + 2, and only in the entry of a checkpoint
begun in the trigger's cycle. A core reset in the
trigger's cycle keeps the state idle, so its write of entry 0 is never
followed by a lookup. The checkpoint begun in the trigger's cycle is the
requested one only when ``PRE_ROWS`` is 0. Release 1.1 bypassed its new key
distance into ``key_distance`` in that case, and at grade 2 the lookup
reads the same value from the table. So the lookup sees the key distance
that release 1.1 registered, with no bypass.

The read adds a 32-way select to the lookup cycle. To make room for it, the
lookup forms its row counts without subtraction. In the lookup the write
row still equals ``trigger_row``, since both were loaded with the same
value at S + 2. The rows from the window's first row up to the next write
row are then ``16 * start_distance + trigger_row[3:0]``, plus one when a
full row arrives in the lookup. ``start_distance`` is at most 30
checkpoints, and at most 29 unless the trigger row is a checkpoint row, so
this count is at most 481 rows. ``unread`` and ``window_rows`` take it, and
``held`` takes it plus one when the row being filled was written in part at
a close, at most 482. When that partial row fills in the lookup itself, it
is then counted twice, so ``RING_FULL`` rises with five rows free instead of
four for that window. Release 1.1 counts it the same way, and the grade
keeps that count, since it only stops the merge a row early and loses
nothing. ``first_row`` is checkpoint ``trigger_row[8:4] -
start_distance``, as before.

Key ages
~~~~~~~~

When a checkpoint row is begun, the table records the oldest key checkpoint
of the taking-part channels. Release 1.1 kept each channel's age in
checkpoints, incremented it in the cycle that begins a checkpoint, and took
the largest of the four ages in a chain. At grade 2 each channel keeps
``key_age_at_begin``, the age that its last key record will have when the
next checkpoint is begun, up to 32. A row in which a key record of the
channel starts loads it with 1 when the row arrives, or with 2 when the
row's arrival also begins a checkpoint. The rest of a key record that runs
into the next row does not count, as the specification's checkpoints have
it. Every other cycle that begins a
checkpoint adds one, up to 32. At a checkpoint's start each taking-part
channel that has sent a key record since core reset offers
``key_age_at_begin``, or 1 when a key record of it starts in the row that arrives
in that cycle. The table records the largest offer, taken in pairs and then
between the pairs, or 0 when no channel offers. The entries are those of
release 1.1.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Register
     - Bits
     - Loaded
   * - ``ring_full``
     - 1
     - every cycle by the rule above, low in core reset
   * - ``request_checkpoint``
     - 5
     - every idle cycle, in place of ``key_distance``
   * - ``key_age_at_begin``
     - 4x6
     - every cycle, in place of ``key_age``
   * - ``idle``, ``last_if_full``, ``last_if_none``
     - 3
     - every cycle, from the next state; in core reset ``idle`` is set and
       the others cleared
   * - ``held``, ``unread``, ``first_row``, ``window_rows``
     -
     - as in release 1.1, with the lookup's values formed as above

The state register keeps its encoding and names, and the ring's other
registers are unchanged. The ring has two flops more than release 1.1.

The flush request to the packer is also formed from registers where it can
be. Release 1.1 decoded it from the state in the cycle of use, and at grade 2
global route that path reached the record select's clock gate through the
merge's pop at -48 ps. These three flags hold the state's part a cycle
ahead: the state is idle, and the request that a full row or no full row
would raise in open or lookup. The request is then ``close_flush``, or idle
with ``fire`` and ``POST_ROWS`` 0, or the flag that the cycle's arrival
selects, the same value as release 1.1's in every cycle after the first core
reset. ``fire``, ``POST_ROWS`` and the packer's row come from other units'
registers, whose next values the ring does not see, so they stay in the
cycle of use.

Paths
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - From, to
     - Logic between
   * - ``held``, ``state``, ``unread``, ``partial_written``, ``wr_pending``,
       ``wr_bank``, ``drain_done``, ``u_drain.rd_req`` and ``rd_row``, the
       packer's ``row_valid`` and ``row_words``, to ``ring_full``
     - ``held`` against three constants, a three-way select by the cycle's
       arrival and read, and the protection term. About seven gates,
       against 26 in release 1.1.
   * - ``PRE_ROWS``, ``wr_row``, the packer's ``row_valid`` and
       ``row_flush``, to ``request_checkpoint``
     - A 9-bit subtraction and a select by the cycle's full row. The table
       read has left this cycle.
   * - The packer's ``row_words`` and ``row_keys``, ``key_age_at_begin``,
       to the checkpoint table
     - ``row_words`` no longer reaches a window register. To the table it
       passes the channel's offer and two levels of pairwise maximum, with
       no increment.
   * - ``request_checkpoint``, ``request_distance``, ``trigger_row``, to
       ``held``, ``unread``, ``first_row``, ``window_rows``
     - The table read, an addition and a compare for the key, the start's
       select and a short increment. Release 1.1's two 9-bit subtractions
       are gone.

The gate counts are our reading of the logic, and synthesis at the grade 2
clock gives the figures that count.

At the ports
~~~~~~~~~~~~

For the same inputs to the ring, no outcome differs from release 1.1. ``ring_full`` is high in
exactly the cycles in which it is high in release 1.1, so
``STATUS.RING_FULL`` reads the same, the merge stops and resumes at the
same edges, and ``rec_ready``, ``pcsN_xoff``, the counters and every row
written follow as before. The lookup loads the same first row, held count,
unread count, window length and ``REF_INCOMPLETE``, so ``WIN_FIRST``,
``WIN_LAST``, ``WIN_ROWS``, ``WIN_HOST`` and the rows drained to the host
are unchanged. The trigger still holds the window's first row four core
cycles after S.

A ``WINDOW`` write acts on the same triggers as in release 1.1. With E its
write edge, a trigger whose four cycles start at edge S takes the new
``PRE_ROWS`` and ``POST_ROWS`` when E is S or earlier, and the old ones
otherwise. The interface lets a register write take effect within four core
cycles (interface, Where requests meet), but grade 2 keeps release 1.1's
edge.

The ring's scan chains gain two flops. The interface fixes no chain length,
and the grade's chain lengths are those of its own layout.

Merge pick
----------

At grade 2 the merge keeps the rules of release 1.1 (*Mogote-TAG
specification*, Merge, with Start, Join and Stall). It still picks the
lowest (tag, channel) among the heads of the taking-part channels on the
signed difference of the low 13 tag bits, pops it in the same cycle and
merges at most one record per core cycle. What changes is where the
comparisons come from. Release 1.1 copied each head's low tag bits into a
register and compared the four copies in the cycle of the pick, so a 15-bit
subtract sat in front of the pick and the 512-bit record select. At grade 2
the merge compares every queue entry with every entry of the other channels
in every cycle and registers the results as order bits. The pick reads the
order bits of the four heads, which is a select and two gate levels.

An order bit describes its two entries as they were held in the cycle
before. It is therefore not valid for an entry written at the last edge,
and a head that entered its queue at the last edge cannot be picked yet.
This is the one stall that grade 2 adds. There is no bypass from the
``rec_`` port into the comparisons.

The join judgement and the order check keep their timing. Their 50-bit
compares are split into two halves across a register, and the last step,
a 2:1 select, moves into the cycle that uses the result.

Order bits and the pick
~~~~~~~~~~~~~~~~~~~~~~~

Entry ``s`` (0 or 1) of channel ``c`` is the queue slot that the queue's
write and read pointers name, as in release 1.1. The head of a channel is
the entry that its read pointer names, and a record moves into the entry
that its write pointer names at the edge where ``rec_valid`` and
``rec_ready`` are both high. An entry is written only while it is empty, so
a held record stays in the same entry until it is popped.

==========================  ====  ==============  ============================================
Register                    Bits  Updates         Next value
==========================  ====  ==============  ============================================
order bit (i, s, j, u),     24    every edge,     1 when entry ``s`` of channel ``i`` is
one for each pair of              no reset        before entry ``u`` of channel ``j``, that is
channels i < j and                                when the signed 13-bit difference of their
entries s, u                                      low tag bits is negative, or zero (ties go
                                                  to the lower channel). Compared from the
                                                  entries' stored tags, whether the entries
                                                  are valid or not.
new entry (c, s)            8     every edge,     1 when entry ``s`` of channel ``c`` is
                                  reset 0         written at this edge
==========================  ====  ==============  ============================================

The four head tag copies of release 1.1 (13 bits each) are removed.

In a cycle, channel ``c`` is before channel ``d`` when the order bit of
their two heads says so, read through the two read pointers (for ``c > d``
it is the inverted bit of the pair ``d, c``). The pick and the pops are
then those of release 1.1, with one more condition on the merge:

- A channel is picked when it takes part and its head is before the head
  of every other taking-part channel.
- The merge pops the picked head when release 1.1 would pop and, in
  addition, no taking-part channel's head is a new entry. Release 1.1 pops
  when the merge has started, the ring is not full, the packer holds no
  flush, and every taking-part channel's head is eligible. The packer holds
  a flush while it writes the partial row of a closing window (the ring's
  flush request meets a record in the select, or the flush is pending), and
  discards go on under it as under a full ring. A head is eligible when it
  is there and, for a joining channel, has been judged and kept.
- Join discards, the discards of channels that do not take part, the stall
  timers and ``rec_ready`` see the heads as in release 1.1. A new entry is
  a head for all of them.

Whenever the merge pops, every head that the pick reads was written before
the last edge, so its order bits compare the records that the entries hold
now, and the pick is the one that release 1.1 makes on the same heads.

A record that moves at edge E and is the channel's head from E on (its
queue was empty, or its only other entry was popped at E) is merged at
E + 2 at the earliest, where release 1.1 could merge it at E + 1. Nothing is
merged at E + 1 while such a head belongs to a taking-part channel. For
example, channel 2's queue is empty and the other channels wait with their
heads. Its record moves at edge 100. At grade 2 its order bits are loaded
at 101, nothing is merged at 101, and the lowest head is merged at 102.

One channel merged back to back loses a cycle in three. Its queue holds two
records and ``rec_ready`` is low. The first is merged at edge F, which
raises ``rec_ready``, the second at F + 1, and the record that moves at
F + 1 is then the head of a queue that was emptied at the same edge. It is
new, so nothing is merged at F + 2, and it is merged at F + 3. A channel
whose records are the lowest for a while is therefore merged at two records
in three cycles. Its link sends at most one frame in 4.25 core cycles, so
such a run drains at more than twice the link's rate. When every channel
holds records of the same tags, as over a backlog at line rate, the
channels are merged in turn, no head is picked in the cycle after it was
written, and the merge keeps one record per core cycle.

Join judgement
~~~~~~~~~~~~~~

The judgement keeps the timing of release 1.1. In each cycle a joining
channel judges one entry, its head first, against the last merged pair,
and the verdict is used from the next cycle on to keep or discard the head.
The compare is now split at tag bit 24. With ``L`` the last merged pair and
``T`` the judged entry, each as the 50-bit value ``{tag, channel}``:

- the low half compares ``{L.tag[23:0], L.channel}`` with
  ``{T.tag[23:0], c}`` and gives the borrow (low half of ``L`` below that
  of ``T``)
- the high half gives the sign of ``L.tag[47:24] - T.tag[47:24]`` and of
  ``L.tag[47:24] - T.tag[47:24] - 1``, the two values that the borrow can
  select

Each entry has its own compare, so the judged entry is chosen only by the
load enable of its judgement registers.

===============================  ====  ==========================  ==============================
Register                         Bits  Updates                     Next value
===============================  ====  ==========================  ==============================
borrow (c, s)                    8     at the edge that ends the   the low half's borrow
                                       judgement of entry s, no
                                       reset
verdict with borrow (c, s)       8     same                        1 when the entry is a delta
                                                                   record, or something was
                                                                   merged since core reset and
                                                                   the sign with borrow is 0
verdict without borrow (c, s)    8     same                        the same with the sign
                                                                   without borrow
===============================  ====  ==========================  ==============================

From the next cycle on, the entry's verdict is the candidate that its
borrow selects. The sign of the 50-bit difference is the high half's sign
with the low half's borrow taken in, so this verdict is exactly release
1.1's. It replaces release 1.1's eight verdict registers. The argument that
a verdict cannot go stale is unchanged, and the new stall only removes
merges from it.

Order check
~~~~~~~~~~~

Each merged pair is still compared with the one before it in the cycle
after its merge, by the sign of the 48-bit modular difference, and a pair
that is not strictly after sets ``ORDER_FAULT``. The compare is split as
above. At the edge after that cycle, three registers load: the low half's
borrow, and for each value of the borrow a fault bit that is 1 when the
check is due (a merge in the cycle before, and one before it since core
reset) and the high half's sign for that borrow is 0. In the next cycle the
order fault event is the fault bit that the borrow selects, and the sticky
status bit takes it at the following edge. A record merged at edge M sets
``ORDER_FAULT`` at edge M + 2, as in release 1.1. Core reset clears the two
fault bits, and the borrow needs no reset because it only selects between
them. The event register of release 1.1 is removed.

Short paths
~~~~~~~~~~~

==============================  ====================================  ============================
From                            Logic                                 To
==============================  ====================================  ============================
order bits, read pointers,      4:1 select of each head pair's bit,   record select register and
channels waited for             pick (AND of ORs), one-hot entry      its clock gate enable, queue
                                pick, 8-way AND-OR                    pops
new entry, valid and            select by read pointer, AND over      merge enable
judgement registers             channels, 2:1 verdict select
queue entry tags                13-bit compare with a fixed           order bits
                                channel tie-break
record select (last merged      26-bit compare and 24-bit sign with   judgement registers
pair), queue entry tags         and without borrow, one per entry
queue valid bits, judged bits   head or next entry open, load enable  judgement registers
record select and its copy of   26-bit compare and 24-bit sign pair   order check registers
the cycle before
==============================  ====================================  ============================

The pick no longer contains a subtract, since release 1.1's 15-bit subtract
of the head copies is replaced by a two-level select of registered bits.
The two 50-bit compares are cut to half the carry chain, the
judged entry's 48-bit tag select is gone from the judgement, and the last
select of each compare moves after its registers. The record select
register, its one-hot select and its clock gate are those of release 1.1,
neither duplicated nor moved.

At the ports
~~~~~~~~~~~~

The merged stream keeps every rule of the specification's Merge section,
among them the order, the tie rule, the join, the discards and the stall
timer. The
same inputs can give a different outcome only through the cycle at which a
record is merged. The new stall delays a merge by one cycle where release
1.1 merged a head in the first cycle after its record moved. When the merge
waits for the channel whose frames arrive last, every wait ends with such a
head, so in steady traffic the merge runs one core cycle behind release 1.1
from the first such wait on. The first records after core reset, merged
while the channels join, can come in release 1.1's cycles, since a join's
judgement costs the same cycle as the stall. It catches up when it waits with
every head already older, as when the ring frees a row, and falls one more
cycle behind for every two records of a back-to-back run of one channel.

==============================  ======================================================
Outcome                         At grade 2
==============================  ======================================================
Record merged, written to the   one core cycle later than release 1.1 while the merge
ring, counted in ``MERGED``     runs behind it, as above. ``ROWS_WRITTEN``,
                                ``RING_FULL`` and the packer's rows follow the merge.
Trigger window                  the trigger row is the row being filled when the
                                trigger fires, so a trigger in the cycle in which
                                release 1.1 begins a row can find the row before it.
                                ``WIN_FIRST``, ``WIN_LAST`` and ``WIN_ROWS`` follow
                                from that row by the same rules. The four cycles from
                                the trigger to the freeze are unchanged.
``ORDER_FAULT``                 set two edges after the merge edge, as in release
                                1.1
``rec_ready``, ``pcsN_xoff``    a queue can stay full a cycle longer. A frame FIFO's
                                count rises only at a write, so a read that moves one
                                core cycle later can let a write reach the mark where
                                release 1.1 stayed below it. ``pcsN_xoff`` can then
                                rise a frame sooner, or in a run where release 1.1
                                never raised it, and fall up to a link clock later
                                (see the line-rate row). The four link clocks from the
                                write that reaches the mark to ``pcsN_xoff`` are
                                unchanged.
Line rate against arrival       the leading channels hold their records one core
skew                            cycle longer. A frame is merged up to one link cycle
                                later than the 13 to 16 link cycles after its last
                                word that grade 1 takes. Line rate holds within
                                23 link cycles of arrival skew at every phase of
                                the link clocks, one less than grade 1's 24
                                (specification, Sizes). At the fixed phases of
                                ``make skew-probe`` the figures are 27 link cycles
                                from the start of traffic and 30 in mid-traffic,
                                each with link 0 lagging.
Merge rate over a backlog       one record per core cycle while the channels hold
                                records of the same tags
``cfg_rekey`` (partition        drops in the cycle after the joining channel's first
ports)                          kept key record is merged, so one cycle later with
                                that merge. The partition can then send one more key
                                record where release 1.1 sent a delta record, which
                                changes that record's length and the packing after it
                                but no decoded sample.
``DISCARDS``                    a channel that stops taking part discards its queued
                                records as before. A head that release 1.1 merged in
                                the channel's last cycle of taking part can now be
                                discarded and counted instead. A joining channel
                                judges its entries against a last merged pair that can
                                be one cycle older, so the records that it discards
                                can differ by the records merged in that cycle.
``STALLS``                      the stall timers see the heads as before, but
                                ``sts_backlog`` changes with the FIFO counts as in
                                the row above, so a stall can come a frame sooner or
                                where release 1.1 had none
==============================  ======================================================

For the same inputs to the merge, nothing else changes. Frame lock, the
frame FIFO and its XOFF rule, the compressor, the ring's banks and
checkpoints, the trigger, the registers and the resets keep their logic, and
they see the merge only through the outcomes above. The grade's outcomes at
the ports with all three changes together are listed under At the ports of
the grade below.

The pipeline model of the merge (*Merge protocol models*, Model of the pick,
pop and refill) has a grade 2 form, ``merge_pipeline_grade2.m``, with the
order bits and this stall. It checks order, loss, duplication, the ready
rule and progress as the release 1.1 model does, and it finds a wrong pick
when the order bits are a cycle stale or a new head is picked without the
stall. Like the release 1.1 model, it judges a joining head in the cycle it
is head, where the RTL uses the verdict a cycle later. The Python reference
model is exact in content and order and approximate in time, and it needs
no change.

At the ports of the grade
-------------------------

Each unit's section above gives its outcomes for the same inputs to that
unit. The cycles that move at the ports with all three changes together
are given in the *Mogote-TAG interface*, Speed grade 2. Every outcome that
the interface fixes, among them the host buffer writes, the last write
response and the register and reset rules, is unchanged.

Bench
-----

The sign-off bench of releases 1.0 and 1.1 is kept as it stands, with the
bench patch of release 1.1. Its clocks run at the grade 1 periods, while
sign-off runs the workload at the periods of the design description, since
power and IR drop need the activity at the real clock. The grade applies one
more patch to its copy of the bench, which changes only the clock
generation: ``clk_core`` comes from the ``+period_ns`` that sign-off passes
(0.88582 ns when none is given), each link clock runs at 17/16 of it, and
the link offsets of the ``ppm`` run count from that link period.
``clk_cfg`` stays at twice the core period, as in every grade.

Since the ratios are kept, the bench's clocked stimulus and its checks are
those of grade 1. Its arrival skew is given in link cycles (26 in the
workload run, and the ``skew`` run's offsets), so it stays the same in
cycles. Its waits and time limits are given in ns, and at the grade's
clocks a wait is 6.25% more cycles. Every run passes its checks at both
grades, but the runs differ in what they reach: at grade 2 the
``windows`` and ``registers`` runs no longer fill a frame FIFO to the XOFF
mark, where grade 1's did once and 20 times (*Mogote-TAG target checks*,
Speed grade 2).
