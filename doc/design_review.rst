Mogote-TAG design review
========================

Before design work, the architecture plan was reviewed by reviewers who had no
part in it and were given only the statement of work and the plan. They
worked concrete cases through it (ordinary traffic, limits, errors and mode
changes, and the timing, power and area budgets) and reported only faults
that they could show with a failing case. The plan was then fixed. A later
pass over the revised plan found six more cases, listed in the second table.

Each row names the test or run that covers the finding. The testbench runs
are named ``test=NAME``. The results are those of the whole sign-off of both
levels (``signoff run``, runs/full_pass.rst and runs/port_column.rst), whose
bench runs all eleven tests, and of the project's own checks (``make
checks``) on the same layouts. Where the rule is also exercised by the
reference model's self-check, the model check is named and its result given
(all model checks pass as of this revision).

Review of the architecture plan
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A channel whose frames arrive 20 link cycles after the others locks
       late. Its first record is behind the last merged tag and is
       discarded. Because the merge keeps moving at the same rate, every
       later record is behind too, so the channel never gets in.
     - serious
     - A joining channel takes part at once, so the merge waits for it
       while its late records are discarded (specification, Join).
     - test=join and test=lock, pass. Model check
       ``test_late_channel_is_discarded_until_it_catches_up`` passes.
   * - O2
     - At 4:1 a record averages four words, so most windows begin with the
       tail of a record whose header has been overwritten, and the host
       misparses the whole window. If the links stop, the last partial row
       is never written either.
     - serious
     - The ring keeps the first header offset of every sixteenth row, a
       window starts on such a row, the registers report the first row,
       first header offset, last row and words used, and the partial row is
       written at close.
     - test=windows (a window that starts mid-record and one whose links
       stop after the trigger), pass. Model checks
       ``test_window_matches_source`` and
       ``test_close_command_writes_partial_row`` pass.
   * - O3
     - The merge waits for the latest channel. A channel 200 link cycles
       late makes each other channel hold 50 frames against about nine
       frames of buffering, so XOFF throttles them and line rate is lost.
     - serious
     - The specification states the skew for which line rate holds at
       every phase of the link clocks: 24 link cycles (grade 2: 23),
       whichever link lags, from the start of traffic or after a pause. A
       channel holds 11 frames below the mark, and about 4 of them already
       at zero skew while the lagging channel's frame of the same tag
       crosses its FIFO, compressor and queue, so the figure is well under
       the plan's estimate. A larger arrival skew keeps order and loses
       nothing while it stays under ``STALL_LIMIT`` core cycles, and a link
       that lags further leaves by stall.
     - test=workload (line rate 100% at the bench's phases), test=stall
       (XOFF after the 12th held frame) and test=skew at about 2,000 tag
       cycles, pass. At 40 link cycles the workload measured 98.8%.
       ``make skew-probe`` (each link lagging in turn, from the start and
       in mid-traffic, 20 to 40 link cycles) measures the figures at one
       set of clock phases only, 28 link cycles at grade 1 and 27 at
       grade 2, which lie above the figure that holds at every phase.
   * - O4
     - A fifth trailer word for the CRC makes a frame five words long. The
       core clock is the word rate plus 1/16, which only works with
       four-word frames at 1.0 frame per ns, and a five-word frame would
       never lock against a PCS that sends four.
     - serious
     - Frames are four words. The CRC-32 travels in the 32-bit check field
       beside the last word. The merge load (94%) and ring fill (0.235 rows
       per cycle) were recomputed.
     - test=workload at 1.0 frame per ns and test=lock, pass.
       Model checks ``test_crc_is_reflected_crc32`` and
       ``test_lock_frames_are_not_delivered`` pass.
   * - O5
     - Event pulses are one clk_core cycle long. Counted in clk_cfg, half
       of them are never seen.
     - minor
     - Counters count in clk_core and are read through the retiming
       registers.
     - test=registers, pass.
   * - L1
     - A channel relocks 1,000 cycles behind. Its key record is discarded at
       the top, and the first record admitted is a delta against a frame
       that never reached the ring, so the host decodes wrong samples until
       the next key record.
     - serious
     - While a channel joins, the top holds its ``cfg_rekey`` high, discards
       delta records and admits the first key record that is not behind.
     - test=join (relock behind and channel enable), checking decoded
       samples, pass. Model checks
       ``test_relock_rejoins_with_key`` and
       ``test_channel_disable_and_enable`` pass.
   * - L2
     - In scan shift, one clock reaches every flop, so the FIFO read data
       and pointer synchronizers become paths from the link tree to a core
       tree that arrives up to 245 ps later. At FF they miss hold by up to
       185 ps, and fixing them would take more hold buffers than the 8%
       budget.
     - serious
     - In shift, the hold check at the functional D pin of those flops is
       removed by a named exception, because ``scan_en`` selects the scan
       input there. The scan shift simulation asserts that ``scan_en``
       stays high.
     - Shift-mode timing at FF (partition hold +3.7 ps, top +5.3 ps) and the scan shift simulation (make check-scan, 4 and 20 chains), pass.
   * - L3
     - The ``rec_ready`` budget gave 350 ps to the top and 560 ps to the
       partition. With 28 ps of uncertainty that is 938 of 941 ps, before
       setup, OCV and the difference between the two levels' trees.
     - serious
     - The top gets 300 ps and the partition 500 ps including setup, both
       counted from the mean clock arrival at the registers, which leaves
       about 110 ps.
     - Flat timing across the hierarchy (make check-flat) on release 1.5's tops at both grades, pass in every mode and corner.
   * - L4
     - The window start fault of O2, found separately.
     - serious
     - As O2.
     - As O2.
   * - L5
     - Channel 2's record with tag 5,000 is merged, then channel 0 joins
       with a record of tag 5,000, which is admitted after it and breaks
       the tie order.
     - minor
     - The join rule and the order check compare (tag, channel) pairs, so
       channel 0's record is behind and is discarded.
     - test=join and test=lock (ORDER_FAULT stays clear), pass. Model check
       ``test_pick_uses_signed_low_bits`` passes.
   * - L6
     - The 48-bit order check reports a fault when the tag wraps.
     - minor
     - The check takes the sign of the 48-bit modular difference.
     - test=skew, with tags starting just below the wrap, pass.
       Model check ``test_tag_wrap_keeps_order`` passes.
   * - B1
     - The ``rec_ready`` fault of L3, worked with setup and 45 ps of clock
       OCV to a 72 ps miss.
     - serious
     - As L3.
     - Flat timing across the hierarchy (make check-flat) on release 1.5's tops at both grades, pass in every mode and corner.
   * - B2
     - The partition's 300 ps output budget was counted from its clock pin,
       and its own tree of up to 350 ps would use all of it.
     - serious
     - Partition budgets are counted from the mean clock arrival at its
       registers, as sign-off counts them. Outputs get 300 ps in the
       partition and 540 ps at the top, and ``cfg_`` inputs are split the
       same way.
     - Flat timing across the hierarchy (make check-flat) on release 1.5's tops at both grades, pass in every mode and corner.
   * - B3
     - Over the SRAMs the top's M7 straps cannot land on M5 straps, because
       both layers are vertical.
     - minor
     - Over the SRAM columns the grid runs M5 and then M6 straps, below the
       M7 straps.
     - Sign-off grid and IR checks at the top, pass.
   * - B4
     - The cell ceilings in the limits are looser than sign-off's size bar.
     - minor
     - No change. Each ceiling is set at twice the level's estimate on
       purpose, because synthesis settings alone move the count by half.
       The estimates stay 24,000 and 16,000 cells, and ``FIFO_DEPTH`` is set
       against them.
     - Cell count at the first synthesis (runs, first synthesis).
   * - B5
     - A synchronous reset on every flop costs about 5,600 gates in each
       partition.
     - minor
     - Only control and valid flops are reset. Data registers are qualified
       by their valid bits.
     - test=resets and the four-state reset simulation (make check-xcheck), pass.

Second pass over the revised plan
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Every link pauses at once for longer than ``STALL_LIMIT``. The stall
       timer removes the channels that happen to be empty, and when traffic
       resumes their frames are behind and discarded at the join.
     - serious
     - The stall timer runs only while a taking-part channel that has a
       head reports ``sts_backlog``, so a shared pause removes no channel.
       After core reset the merge also waits for every enabled channel to
       lock (the start wait).
     - test=stall, pass. Model checks
       ``test_common_pause_removes_no_channel`` and
       ``test_dead_link_leaves_by_stall`` pass.
   * - S2
     - A window that starts at the checkpoint before the requested start
       holds delta records whose key records lie before the window, so
       some channels cannot be decoded from the start.
     - serious
     - Each checkpoint keeps a key checkpoint, and the window starts there.
       When that row is no longer in the ring, the window starts at the
       oldest checkpoint that is and ``REF_INCOMPLETE`` is set.
     - test=windows, pass. Model checks
       ``test_window_matches_source``,
       ``test_early_trigger_sets_ref_incomplete`` and
       ``test_far_key_checkpoint_falls_back`` pass.
   * - S3
     - Window rows were protected only while the window was open. After
       close, new rows could overwrite rows that the drain had not yet
       read.
     - serious
     - Every window row is protected until the drain has read it. When the
       next row to be written is protected, the merge stops and XOFF
       throttles the links.
     - test=long, pass. Model check
       ``test_ring_full_holds_the_merge`` passes.
   * - S4
     - The XOFF headroom assumed the PCS stops at once. With no limit on
       what the PCS sends after XOFF, the FIFO can overflow.
     - serious
     - The PCS may send at most eight words after it samples XOFF high,
       and the mark is derived from that allowance (specification, Frame
       FIFO and XOFF).
     - test=skew with the PCS model using the whole allowance
       (``OVERFLOWS`` stays 0), and the testbench assertion that XOFF
       rises within four link clocks, test=stall and test=ppm, pass.
   * - S5
     - A link reset alone cleared the write pointer while the core side
       went on reading, so the core could read stale FIFO entries.
     - serious
     - The FIFO reset is a handshake. The core side stops and clears its
       pointer first, and reads again only after the link side's request
       has dropped.
     - test=resets (link reset in mid-traffic), pass. The
       reference model does not model the handshake.
   * - S6
     - A core reset during an AXI4 burst left the host bridge waiting for
       beats that never come.
     - serious
     - ``m_axi_aresetn`` is low while the core is in reset, and the bridge
       drops any unfinished burst and pending response.
     - test=host (core reset during a burst), pass.

Review of the port column
-------------------------

The first whole sign-off of the top failed its port buffer check on the 652
PCS and link reset ports, which met partition pins across the core margin
with no cell between. The partitions were moved 6.912 um east, and the rows
west of them hold a buffer for each of these ports (floorplan, Pins). That
change and the top's shift-mode PCS budgets were reviewed in the same way as
the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Counted from the mean arrival of ``scan_clk`` at the top's own
       registers (385 ps at SS, 220 ps at FF), a ``pcsN_xoff`` minimum of
       0 ps from the port is 385 ps late, over the limit of 0. Meeting it
       needs about 100 ps of delay at FF, and with four hold buffers the
       shift hold still missed by 15 ps at FF while the 450 ps functional
       output budget had only 5.2 ps left at SS.
     - serious
     - Each ``pcsN_xoff`` is ORed with ``scan_en`` at the top, so it is
       high and constant through the shift and counts from the mean like
       every other output (specification, Clocks, resets and modes).
     - Top sign-off, sdc and slack, pass. The scan shift simulation
       asserts XOFF high on every shift edge (make check-scan), pass, and
       fails on a netlist without the gate (make case-scan-xoff).
   * - P2
     - If the grid's first M7 strap in the column were VSS, the column's
       VDD would be fed by one 0.12 um M5 strap from the gaps between the
       partitions, about 24 mV of drop by estimate.
     - minor
     - No change. The built grid has a VDD M7 strap at x = 3.20 um and a
       VSS M7 strap at 4.72 um inside the column, as well as both M5
       straps.
     - Top sign-off, grid and IR, pass.
   * - P3
     - The stitch stage buffered every output that a partition drives,
       and placed the buffer at the core's west edge, so a partition's
       ``scan_out`` on the north edge would take a 200 um detour.
     - minor
     - Only the west edge's outputs (``pcsN_xoff``) get a buffer there,
       at the height of their pin.
     - Stitch report (4 buffers added), top sign-off electrical, pass.

Review of the host buffer write refusal
---------------------------------------

Release 1.1 refuses a write of ``HOST_BASE_LO``, ``HOST_BASE_HI`` or
``HOST_SIZE`` outside idle (specification, Host buffer and drain; interface,
Host buffer writes). The change was reviewed in the same way as the plan, by
a reviewer who had only the specification, the interface, the integration
notes and the change to them, and none of the RTL. The reviewer worked 30
cases through them, and 23 held as written. The seven faults below were
found, and each was fixed in the documents before the bench's tests were
written against them. H0 was found while the change was written, before the
review, and H8 by the bench's new run on the first RTL patch. The RTL patch
fixes both.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H0
     - A trigger fires at core edge F. The trigger is disarmed from F on,
       but the ring leaves idle only at F + 1, so ``WIN_STATE`` reads idle
       for one core cycle. A ``HOST_SIZE`` write with its edge at F + 1
       would be accepted, restart the drain at F + 3 and leave the window's
       ``WIN_HOST`` at the offset from before the restart.
     - serious
     - ``WIN_STATE`` reads open from the cycle after a trigger fires, and
       the refusal is judged on that state (RTL patch).
     - test=host_writes, writes around a ``trig_in`` trigger and ``SW_TRIG``, pass.
   * - H1
     - A write is in progress when ``rst_cfg_n`` is asserted. The change
       said that it is lost without a response, while the specification
       said the slave drops nothing, and nothing reset the host's master,
       which would wait for ever.
     - serious
     - ``rst_cfg_n`` is the reset of the AXI4-Lite port, so the host's
       master is reset with it and the transfer is abandoned on both sides
       (specification, Clocks, resets and modes; integration, Register
       programming).
     - test=host_writes, 32 ``rst_cfg_n`` trials in mid-drain, pass.
   * - H2
     - The host arms with ``HOST_SIZE`` 0, or a register reset takes
       ``HOST_SIZE`` to 0 during a window. The window waits, every
       ``HOST_SIZE`` write is refused, and only a core reset ends it. With
       ``HOST_SIZE`` 0 at the window's start no burst was sent, so a write
       then would have been safe.
     - serious
     - No RTL change. An exit needs either a copy of the host buffer in the
       drain or a count of the window's bursts in the refusal, which is
       more than this ECO carries. The outcome and the recovery by core
       reset are specified, and the host writes ``HOST_SIZE`` before it
       arms. Listed as a weakness.
     - test=host_writes, 32 ``rst_cfg_n`` trials in mid-drain, pass.
   * - H3
     - The integration notes copied ``HOST_HEAD`` to ``HOST_TAIL`` and then
       wrote ``HOST_SIZE``. The restart took ``HOST_HEAD`` to 0 and left
       ``HOST_TAIL`` at 130 rows, so a second window of 130 rows stopped
       one row short and never drained.
     - serious
     - The programming sequence writes the host buffer first and
       ``HOST_TAIL`` to 0 after it, and again after a core reset
       (integration, Register programming; interface, Host buffer writes).
       The behaviour is that of release 1.0.
     - test=host_writes, windows after accepted ``HOST_SIZE`` writes, pass.
   * - H4
     - The core reset row did not say that a core reset disarms the
       trigger, had no end to "after it", and was timed from an edge that
       no port shows.
     - moderate
     - The row is timed from the edge at which ``m_axi_aresetn`` falls,
       says that the trigger is disarmed, and ends when the host arms
       again.
     - test=host_writes, four ``rst_core_n`` trials in mid-drain, pass.
   * - H5
     - The register table gave ``HOST_HEAD`` and ``WIN_STATE`` a reset value
       of 0, which read as a register reset taking them to 0 in mid-drain,
       and ``HOST_HEAD`` had no wrap rule for ``HOST_SIZE`` 0.
     - moderate
     - The core-owned fields take their core reset value and keep their
       values over a register reset. With ``HOST_SIZE`` 0, ``HOST_HEAD``
       advances without a wrap (interface, Registers and Host buffer
       writes).
     - test=host_writes, 32 ``rst_cfg_n`` trials in mid-drain, pass.
   * - H6
     - The drained interrupt was not placed against ``WIN_STATE``, so a
       host that answers ``irq`` could not know whether its host buffer
       write would be accepted.
     - moderate
     - ``IRQ_STATUS[0]`` is set at the same core edge at which
       ``WIN_STATE`` leaves draining (B + 4), and ``irq`` rises at the next
       ``clk_cfg`` edge.
     - test=host_writes, writes from B - 5 to B + 8 with the ``irq`` edge, pass.
   * - H7
     - Two rows of the case table said "accepted" where a draining window
       refuses.
     - minor
     - Both rows name the condition (idle at the edge, no window open or
       draining).
     - test=host_writes, writes around ``ARM`` set and cleared, pass.
   * - H8
     - A register reset in mid-drain takes ``HOST_BASE`` and ``HOST_SIZE``
       to 0 while the drain's three-stage burst planning still holds a plan
       made with the old ``HOST_SIZE``. That plan takes the new base, and a
       16-beat burst went to address 0x0C00, outside the host buffer. The
       same burst was seen on the 1.0 RTL.
     - serious
     - The drain plans no burst while the register reset's flag is up,
       which is from the second core edge of the synchronized reset for at
       least 16 core cycles, longer than the planning pipeline. A guard on
       ``HOST_SIZE`` 0 itself missed setup by 86.5 ps at SS on the plan's
       fan-out and was dropped (runs/eco_1_1.rst).
     - test=host_writes, ``rst_cfg_n`` swept from 10 edges before to 5
       after a held burst address, pass; it failed with 7 errors before
       the fix.

Review of speed grade 2
-----------------------

Speed grade 2 (*Mogote-TAG speed grade 2*) was reviewed twice. When the
grade was planned, five faults were found in the plan itself (G1 to G5).
The RTL change was then reviewed from its documents alone, before any of its
RTL was written, by a reviewer who had the grade's chapter, the
specification, the interface and the integration notes, and none of the
RTL. The reviewer worked 60 cases through them, and 48 held as written. The
twelve faults G6 to G17 were fixed in the documents before the RTL was
written, and none of them needs the RTL to differ from the documents. The
reviewer also ran the grade's pick model, which gave the state counts of the
*Merge protocol models* (Speed grade 2).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Sign-off runs the workload at the design description's periods and
       needs the clock with the most registers within 1% of the
       constraints'. The bench of releases 1.0 and 1.1 fixes ``clk_core``
       at 0.94118 ns and the links at 1 ns, 6.25% slow for the grade, so
       power gives no figure and IR drop has no input at either level.
     - serious
     - The grade's bench patch changes only the clock generation
       (``clk_core`` from ``+period_ns``, links at 17/16, ``clk_cfg`` at
       twice, ppm offsets relative to the link), and the grade's design
       descriptions give its periods as both period and target.
     - The grade's whole sign-off runs (bench, power and IR drop), pass at
       both levels (5.78 and 106.91 mW).
   * - G2
     - The binding paths of the plan were read from the 1.0 top. Release
       1.1's worst register path is ``u_ring.state`` to
       ``u_ring.ring_full``, 26 levels at +18.8 ps, about -35 ps at grade 2,
       and its worst host path at sign-off is +14.65 ps, not +21.6 ps.
     - serious
     - The ring's full flag is computed a cycle ahead from registered counts
       without a cycle more to the freeze, and every path of release 1.1
       under about 54 ps was looked at (Where grade 1 binds).
     - The grade's placed timing at SS (+30.7 ps), and ``make
       check-latency`` on the grade top (freeze in 4 core cycles), pass.
   * - G3
     - The 612 ps of the host ports come from the bridge's distance across
       the die, which a faster clock does not shorten. Scaled to 576 ps (65%
       of the grade's period), they would leave the chip's path 36 ps short
       while both sides sign off.
     - moderate
     - The grade keeps 612 ps, in the limits too, and the host master
       change is sized for the 53.7 ps that the block loses.
     - The grade top's sign-off slack on the ``m_axi_`` ports, pass (worst
       setup +20.3 ps at SS).
   * - G4
     - Setup uncertainties of 28.2 and 53.1 ps are below 3% of the link and
       ``clk_cfg`` periods (28.235 and 53.149 ps), to which the limits round
       up.
     - moderate
     - 26.58, 28.24 and 53.15 ps, and ``clk_cfg`` exactly twice
       ``clk_core`` (885.82 and 1771.64 ps).
     - The sdc checks of both grade levels, pass.
   * - G5
     - The partition bounded its synchronizer inputs at 300 ps, and
       300 + 80 + 80 = 460 ps is over the grade's Gray pointer bus skew of
       442 ps.
     - minor
     - The bound is 282 ps at the grade.
     - ``make check-gray`` on the grade partition, pass (78.9 ps).
   * - G6
     - The output buffer is empty and the host holds ``m_axi_wready``
       high. Read literally, the pin-high next value cleared the entry at
       the read pointer with no condition on ``m_axi_wvalid``, so a first
       beat that fills an empty buffer would be cleared at once and the
       window never drained. The register table said otherwise.
     - moderate
     - The clear and ``w_open``'s decrement are conditional on a take
       (valid and ready), and a fill and a take never meet on one entry
       (Host write master, Output buffer).
     - The drain unit bench with ``m_axi_wready`` high from reset. The
       sign-off bench's host run at a ready share of 100%.
   * - G7
     - The plan address was said to be ready at X - 2 from the inputs
       after X - 3, while by its own table it rests on those after X - 4.
       The address was right, but the argument named the wrong edge.
     - minor
     - X - 4, and a plan at P holds the next one off until P + 4, which both
       the free rows and the address need.
     - The drain unit bench with plans at the shortest spacing and across a
       ``HOST_SIZE`` wrap. The sign-off bench's host and host_writes runs.
   * - G8
     - The host holds ``m_axi_awready`` low after a plan. The chapter
       stated only the ``w_open`` term of the plan condition, which would
       let a second plan change the address and length while the first is
       waiting, against AXI4 and the interface's one address ahead of data.
     - minor
     - The whole plan condition is stated, with no plan while
       ``m_axi_awvalid`` is high, as release 1.1 has it (Host write master,
       Address channel).
     - The drain unit bench with ``m_axi_awready`` held low across two plan
       spacings.
   * - G9
     - A partial row left by a close is still being filled when a trigger
       fires and fills in the lookup. ``held`` then counts it twice, and
       ``RING_FULL`` rises with five rows free for that window.
     - minor
     - Release 1.1 counts it the same way and the grade keeps release 1.1's
       count, which only stops the merge a row early. The chapter now says
       so (Ring full flag, Key checkpoint lookup).
     - The ring lockstep unit bench against release 1.1, with this case
       counted.
   * - G10
     - A key record that starts in row 16k - 1 runs into checkpoint row
       16k. Read as any row that holds part of it, the key ages would name
       checkpoint k as the channel's key checkpoint, and a window starting
       there could not decode that channel.
     - moderate
     - The rule names the row in which the key record starts, as the
       specification's checkpoints do, and a first key record in the
       arriving row offers 1 (Ring full flag, Key ages).
     - The ring lockstep unit bench, comparing the table entries. The
       sign-off bench's windows run, decoding every channel from the
       window's start.
   * - G11
     - The pop condition named a flush hold and an eligible head as release
       1.1's, and no document defined either.
     - minor
     - Both are defined in the chapter (Merge pick, Order bits and the
       pick): the packer's hold while it writes a closing window's partial
       row, under which discards go on, and a head that is there and, when
       joining, judged and kept.
     - The merge unit bench, with the flush request raised during joins.
   * - G12
     - The chapter gave XOFF and stalls as one cycle sooner. A FIFO's count
       rises only at a write, so a read moved a core cycle later can let a
       write reach the mark where release 1.1 did not: XOFF can rise a frame
       sooner or where release 1.1 had none.
     - minor
     - Both rows restated in those terms (Merge pick, At the ports).
     - ``make check-latency`` on the grade top, with its list of runs that
       reach the mark. The sign-off bench's stall and skew runs.
   * - G13
     - Each unit's outcomes at the ports were written for that unit alone
       and read as the grade's, so they contradicted each other once all
       three changes are combined.
     - minor
     - Each unit's claim is for the same inputs to that unit, and one table
       of the grade's outcomes is in the *Mogote-TAG interface*, Speed grade
       2.
     - The lockstep unit benches of the ring and the drain. The sign-off
       bench at the grade.
   * - G14
     - The chapter said that the top's chains hold one flop fewer, while the
       output buffer alone adds about 268 flops, and the integration notes'
       chain lengths and budgets do not hold at the grade.
     - minor
     - The flop counts are stated per unit (the ring has two flops more, as
       its RTL was written with the flush flags). The integration notes say
       which of their figures change at the grade and where the grade's come
       from.
     - ``make check-scan`` and ``make check-handoff`` on the grade top.
   * - G15
     - The bench section said that every run checks exactly what it checks
       at grade 1, while its waits are in ns and two runs no longer reach the
       XOFF mark. If the workload's skew were a wait in ns, its 26 link
       cycles would become 27.6, over the grade's estimate of 27.
     - moderate
     - The bench section says which stimulus is in cycles (the arrival skew
       is in link cycles, so the workload stays at 26) and which in ns, and
       what changes.
     - The sign-off bench at the grade (workload line rate 100%), and
       ``make check-latency`` on the grade top.
   * - G16
     - The interface gave ``DISCARDS`` as records discarded at join, while
       the specification also counts those of a channel that does not take
       part, on which the grade's ``DISCARDS`` row rests.
     - minor
     - The interface's register table names both.
     - The sign-off bench's join and lock runs.
   * - G17
     - The reset bound of 470.59 ps broke the chapter's rule that a share
       is rounded toward the stricter side.
     - minor
     - 470 ps in the chapter and in the grade's constraints.
     - The sign-off sdc check of both grade levels.
   * - G18
     - Found by the drain unit bench's lockstep run against release 1.1, on
       the grade's RTL. With a host that never stalls, the chapter said the
       host ports are release 1.1's in every cycle. While no beat is valid,
       ``m_axi_wdata`` and ``m_axi_wlast`` show the entry at the read
       pointer, where release 1.1 held the beat it last sent, in 996,239
       cycles of two runs.
     - minor
     - The chapter states the exception, which AXI4 ignores, and the ports
       are equal in every cycle with a valid beat (Host write master, At the
       ports). Matching release 1.1 there would need a select register other
       than the reviewed one.
     - The drain unit bench, comparing data and last while a beat is valid.
   * - G19
     - Found by the merge unit bench on the grade's RTL. The chapter said
       that the merge runs one cycle behind release 1.1 from the first
       record after core reset. The first records after reset, merged while
       the channels join, came in release 1.1's cycles (5 of 13,978 in one
       seed), since a join's judgement costs the same cycle as the stall.
     - minor
     - The chapter says the merge falls behind at its first wait that ends
       with a new head (Merge pick, At the ports).
     - The merge unit bench, judging the delay from the first new-head
       stall.

