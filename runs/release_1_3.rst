Release 1.3: six mends at the ports of both tops
================================================

Release 1.3 mends six faults that sit at the ports of release 1.1's top and
of speed grade 2's top. The RTL of grade 1 is release 1.1's with
``v1_3/rtl.patch`` (``make v1_3-source``), and grade 2 lays its whole modules
of ``grade2/rtl`` over that copy, which now carry the same mends. The
partitions are unchanged. Both tops were laid out again from their RTL, on
the floorplan, grid, clock and scan plan of release 1.2. The 1.1 ECO on the
1.0 top is no longer built.

The faults
----------

=====  ======================================  ===========================================  ======================================
Fault  Seen at the ports                       Cause                                        Mend
=====  ======================================  ===========================================  ======================================
1      ``WIN_FIRST[19:16]`` held the last      ``tag_ring`` took the closing row's header   Take the checkpoint table's offset for
       partial row's header offset in about    offset while ``first_pending`` was still     the first row when the closing row is
       a quarter of the windows closed by      set in the first open cycle, one cycle       not the first row.
       ``POST_ROWS`` 0 in the cycle after the  before ``first_offset`` loaded.
       trigger row filled.
2      A channel back from a stall lost its    ``cfg_rekey`` followed ``joining`` alone,    ``cfg_rekey`` is ``joining`` or not
       first two delta records (``DISCARDS``   which is low while a channel does not take   taking part.
       2).                                     part, so the partition kept sending deltas.
3      The AXI4 write master held              The beat path loaded only while              Count a burst for its beats from its
       ``m_axi_wvalid`` low until              ``w_granted``, which counted taken           plan (``w_planned``).
       ``m_axi_awready``, and hung on a        addresses, was nonzero.
       bridge that waits for both valids.
4      The last records before the links went  The merge popped only with a head on every   New Tail rule (specification, Tail):
       quiet stayed in the block; a window     taking-part channel, and the stall timer     after the quiet time with no record and
       closed after the stop missed them.      needs another channel's backlog, which       no backlog, channels without a head are
                                               quiet links never reach.                     quiet and are not waited for.
5      An empty window's ``WIN_LAST`` words    ``last_words`` had no reset.                 Reset it to 16 with the core reset.
       used read the power-up state.
6      ``s_axil_bvalid`` and                   The response flops are cleared by the        Both outputs are ANDed with the
       ``s_axil_rvalid`` stayed high for two   synchronized register reset.                 ``rst_cfg_n`` pin, with a false path
       or three ``clk_cfg`` edges into                                                      from the pin to them.
       ``rst_cfg_n``.
=====  ======================================  ===========================================  ======================================

The Tail rule went into the specification before the RTL. Its first form took
``STALL_LIMIT`` alone as the quiet time. The bench's stall run, which sets
``STALL_LIMIT`` 1 and holds link 3 eleven frames behind with no backlog,
then merged link 0 to 2 ahead of link 3's held frames and failed with six
order errors, so the quiet time is ``STALL_LIMIT`` or 4,096 cycles, whichever
is larger. A quiet channel stays in step (no ``cfg_rekey``). Making it join
again with a key record was the first plan, but a frame that reaches the
partition in the cycle that the channel goes quiet would come out as a delta
made before ``cfg_rekey`` and be discarded.

Tests
-----

``v1_3/tb.patch`` adds a test for each fault to the locked bench. Each was
run in our simulator on release 1.1's RTL and on grade 2's RTL of release
1.2 with the patched bench, where it fails, and on release 1.3's RTL at both
grades, where it passes. The deciding lines on release 1.1:

.. code-block:: text

   offset: ERROR 644.9 ns: window 0: parsed from WIN_FIRST offset 2, row 0 word 2 of the window is no record header (b1fd6ceb 0100012d)
   rejoin: ERROR 1156.9 ns: DISCARDS3 after channel 3 came back from its stall reads 2, expected 0
   wvalid: ERROR 491.4 ns: m_axi_wvalid held low for 64 core cycles while m_axi_awvalid waits for m_axi_awready
   tail: ERROR 4882.1 ns: links stopped at tag 000001000111, link 0 0 slots early, STALL_LIMIT 1000: frame 68 of link 1 (tag 000001000111), its last before the stop, ...
   empty: ERROR 253.2 ns: unknown read data
   cfg_reset: ERROR 91.4 ns: rst_cfg_n 0.071 ns after a clk_cfg edge: s_axil_bvalid 1, s_axil_rvalid 1 just after it fell

The first form of the patch added them as six runs of their own. Sign-off's
design item allows twelve runs ("bench/runs: 18 runs (at most 12)"), so each
test now runs inside the existing run of its topic, after a reset of the
whole top, and the watchdog counts from each test's start:

===========  ==========================================
Run          Tests, in order
===========  ==========================================
resets       empty (at power-up), resets
join         join, tail
stall        stall, rejoin
windows      windows, offset
host         host, wvalid
registers    registers, cfg_reset
===========  ==========================================

On release 1.1's RTL each of these six runs fails by its new test's check
(the same deciding lines as above), and all twelve runs pass on release
1.3's RTL at both grades, in our simulator. In the Verilator build of our
simulator the twelve runs take 13.6 s together at grade 1 and 15.6 s at
grade 2, against sign-off's 40 s.

With this bench the registers run no longer fills a frame FIFO to the XOFF
mark. It measured 0 crossings on release 1.3's RTL, on release 1.3's RTL
with release 1.1's merge, drain or ring, and on release 1.1's RTL, so the
bench, not the RTL, moved it, and grade 1's latency check no longer expects
XOFF in that run (grade 2's already did not).

The grade's unit benches failed on the mended drain: their host model held
that a beat may not go before its burst's address is taken, which AXI4 does
not require. The model now takes beats for a presented burst and answers a
burst once its address and its last beat are both taken. It then found one
error in 6 million cycles (seed 4, cycle 444,874): a burst of 8 rows in an
8-row buffer. The host model had written the old HOST_HEAD to HOST_TAIL in
the cycle that wrote the new buffer, so the window started with HOST_TAIL
13 in a buffer of 8 rows, which no host may do, and the planner's three
stages saw the old tail. The model no longer writes HOST_TAIL in that cycle,
and all three unit benches and their 21 cases pass and fail as they must.

Layout
------

Grade 1's top (level ``mogote_tag_v1_3``) kept the 1.0 top's outline through
``CORE_SITES``. In the flow's reports: setup +7.3 ps at SS at global route,
38 gcell edges one track over the adjusted capacity with free tracks,
detailed routing clean, final +26.7 ps setup at SS and +5.1 ps hold at FF.

Grade 2's first layout on release 1.3's RTL reached +18.1 ps at global route,
but detailed routing did not converge: it stayed between 8 and 60
violations for 17 minutes, restarting its passes, and was stopped. A probe of
six iterations on the same database put all 125 of its markers within x 70
to 74 um and y 320 to 335 um, the east mouth of the gap between ``u_chan1``
and ``u_chan2``. That gap held 598 cells after global route, against 363 in
release 1.2's grade 2 top rebuilt to the same stage for the comparison, and
its mouth 409 cells against 272. Nothing below M7 crosses a partition, so
every wire of a cell in a gap leaves through its mouth, beside the
partitions' corner pins. The grade's floorplan now cuts the gap rows east of
the port column and covers each gap with a placement blockage
(``PARTITION_GAP_BLOCKED``). With that: +2.9 ps at global route, detailed
routing clean within its first iterations, final +23.8 ps setup at SS and
+6.7 ps hold at FF. Grade 1 keeps the setting empty, and its floorplan
database came out unchanged.

========================  ==============  ==============  ================  ==============  ==============
Flow report               Grade 1 top     Grade 2 top,    Grade 2 top,      Grade 2 top,    Grade 2 top,
                                          release 1.2     gaps open         gaps blocked    output buffer
========================  ==============  ==============  ================  ==============  ==============
Setup at global route     +7.3 ps         +1.2 ps         +18.1 ps          +2.9 ps         +16.9 ps
Cells in the middle gap   -               363             598               0               0
Detailed route            clean, 45 s     -               stopped at 17     clean           clean
                                                          min, 8 to 60
Final setup SS / hold FF  +26.7 / +5.1    -               -                 +23.8 / +6.7    +11.1 / +4.8
========================  ==============  ==============  ================  ==============  ==============

Release 1.2's grade 2 column is its rebuild to global route on this machine,
made only for the comparison.

The gaps-blocked grade 2 top then failed one sign-off item of its whole run:
electrical, "1 ports meet logic with no buffer or pad between:
s_axil_rvalid". The AND gate of the register reset pin drove the port, and
repair had left no buffer there, where grade 1's valids kept the buffers
that placement had put in. The stitch stage now buffers every output that a
gate drives, next to its pin, as it did for the PCS outputs. Grade 1's
placed database came out unchanged, and grade 2 was laid out again (last
column above). That run also failed design (eighteen bench runs, before the
tests were folded) and levels (the grade 2 partition's run had been
restarted under it). Its figures were not kept.
