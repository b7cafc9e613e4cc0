Speed grade 2
=============

Grade 2 is release 1.1 at 885.82 ps for ``clk_core`` (*Mogote-TAG speed
grade 2*). It takes 55.4 ps from every core path and keeps the host ports'
612 ps. This record follows the grade from release 1.1's layout to the
grade's routed levels, path class by path class. Slack is setup at SS in
``func`` unless a line says otherwise.

Where grade 1 binds
-------------------

A timing session on release 1.1's final ECO top (``build/mogote_tag_eco``
final DEF, netlist and SPEF, grade 1 constraints, one corner) listed every
path group under 60 ps. The script loads the level's final files with the
flow's ``open_modes`` and ``read_spef`` and lists
``find_timing_paths -slack_max 80 -unique_paths_to_endpoint``, one line an
endpoint, grouped by start and end register name. The list and what the
grade did with each class are in the chapter (Where grade 1 binds).

Release 1.1's RTL at the grade's clocks
---------------------------------------

Before any RTL change, release 1.1's sources went through the grade top's
flow with the grade's constraints, to see what the flow alone would do.

=========================  ===============  ==================================
Stage                      Setup, SS        Failing endpoints
=========================  ===============  ==================================
Placed (ideal clocks)      -34.1 ps         247, all on the drain's host paths
Global route               -18.8 ps         320 (TNS -2,642 ps)
=========================  ===============  ==================================

At global route the worst groups were the SRAM address from
``u_ring.wr_bank`` (-69.7 ps, through two hold buffers and nine repeaters to
bank 0's slice 3, where grade 1's global route had +88.8 ps on the same
path), ``u_ring.state`` through the flush request and the merge's pop to the
record select's clock gate (-48.3 ps), the merge pick from the queues'
``head_tag`` to ``sel_record`` (-36.5 ps, 185 endpoints), ``m_axi_wready``
to the drain's 512 data flops (-28.3 ps), the join verdict from
``slot_valid`` (-23.2 ps) and the planner's ``free_rows`` (-16.9 ps). So
flow settings alone did not close it, as the plan expected.

The grade's RTL
---------------

Each class was changed at its cause (the chapter gives the logic). The
figures are the grade top's own reports, before with release 1.1's RTL at
the grade's clocks (global route) and after with the grade's RTL (final,
extracted), both from the flow at SS.

===========================================  ==================  ==================  ====================================
Path class                                   Before (grt)        After (final)       Change
===========================================  ==================  ==================  ====================================
Ring full flag, ``state`` to ``ring_full``   -2.7 ps             over +80 ps         compare of ``held`` with constants
Flush request to the record select's gate    -48.3 ps            over +80 ps         state part registered a cycle ahead,
                                                                                     select gate copied at the tree
Merge pick, head to ``sel_record``           -36.5 ps (185)      +43.8 ps            registered order bits, new-head
                                                                                     stall
Join verdict                                 -23.2 ps            +34.3 ps            split compare at tag bit 24
``m_axi_wready`` to the drain's flops        -28.3 ps (513)      +34.7 ps (8)        two-entry output buffer, 13 flops
``m_axi_awready`` to ``w_granted``           -16.9 ps            +27.3 ps            two registered next values
Write data output                            +11.3 ps            +25.6 ps            select copies at the output mux
Planner, ``issue_row`` to the free rows      -16.9 ps            +54.7 ps            two candidates in stage 1
``HOST_HEAD`` update                         -4.4 ps             over +80 ps         8-row aligned sum
Key checkpoint lookup                        -3.9 ps             +39.8 ps            table index registered, read in
                                                                                     the lookup
SRAM address from ``wr_bank``                -69.7 ps            over +80 ps         none in the RTL; the grade's
                                                                                     placement put it back to grade 1's
===========================================  ==================  ==================  ====================================

The grade's global route met setup (+3.1 ps) where release 1.1's RTL had
-18.8 ps, and the final layout has +25.5 ps at SS in the flow's own
extraction (build 78649db). Its worst paths are now the write data outputs
(+25.6 ps from the ``entry_select`` copies) and the address channel's
outputs (+27 to +31 ps), which leave from registers at the pins.

Where the top's cells sit
-------------------------

Release 1.1's top went from 27,972 cells at synthesis to 55,203 in its final
layout. Counted by the name that the flow gives each cell it adds, the final
DEFs of release 1.1's ECO top and of the grade top hold:

=====================  ===========  ===========  ======================================
Cells                  Release 1.1  Grade 2      Where (x in um; partitions below 72)
=====================  ===========  ===========  ======================================
From synthesis         17,994       17,931       gates
Registers              9,622        9,943        flops
Slew buffers           11,580       11,755       8,455 in the datapath strip (72 to 100)
Timing buffers         10,993       10,838       6,613 in the strip
Hold cells             2,243        2,398        1,086 in the strip, 478 in the drain band
Port buffers           681          679          at the pins
Total                  55,203       56,145
=====================  ===========  ===========  ======================================

Three quarters of the added buffers sit in the datapath strip, where the
eight 512-bit queue entries feed the record select and the packer, so they
follow the width of the records, not the grade's period. The grade adds 321
flops (the drain's output buffer and the planner's split stages, less the
merge's head copies) and 942 cells in all, and its timing buffers are fewer
than release 1.1's. Its hold cells moved toward the drain band, where the
output buffer's flops capture the host's ready inputs, which may change at
0 ps in ``shift``.

Partition
---------

The partition's RTL is grade 1's. With the grade's constraints and grade 1's
settings it routed with margin (+81.0 ps), but its hold repair hit its 20%
buffer limit (RSZ-0060 after 4,998 buffers), and with that limit raised it
spent 8.23% of the cell area on hold cells, over the 8% target. After the
tree it had 1,479 chain paths (QN to SI) within the 3 ps hold margin at FF,
where grade 1 had 734, with the same netlist and similar tree latency. The
placement at the shorter period put chain neighbours closer. A margin of
1 ps pads only the closest ones, and the ECO stage repairs what routing tips
over.

========================  ============  ===========  =================
Partition run             Setup, SS     Hold, FF     Hold cells
========================  ============  ===========  =================
Hold margin 3 ps          +80.6 ps      +5.6 ps      8.23%
Hold margin 1 ps          +81.0 ps      +5.3 ps      5.81%
Reset bound 470 ps (G17)  +65.1 ps      +4.0 ps      4.67%
========================  ============  ===========  =================

The last row is the partition that the grade top reads.

The bench at the grade's clocks
-------------------------------

The grade's bench is the locked bench with release 1.1's patch and one
more, which changes only the clock generation (``grade2/tb.patch``, in full
in the *Mogote-TAG implementation flow*, Speed grade 2). With release 1.1's
RTL, a whole sign-off of the grade partition passed every item but the
record (27 passed), bench, power and IR drop included, which needed the
clocks at the design description's periods (G1).

The bench patch in full (``grade2/tb.patch``), applied to the locked bench
after release 1.1's patch:

.. include:: ../grade2/tb.patch
   :literal:


Sign-off
--------

The whole runs on the working build of commit 8265845 (``--record``,
which wrote the figures to ``runs/signoff.csv``) ended ``SIGNOFF PASS``:
the grade partition with 27 items (setup +71.1 ps at SS, hold +2.9 ps at
FF, 5.78 mW, mutants 93.3% and 90% of control) and the grade top with 29
(setup +20.3 ps at SS, hold +5.8 ps, 106.91 mW, IR drop 0.90%). Sign-off's
mutant draw left two mutants of the grade's lines alive on the locked bench;
the unit benches kill both (``make grade2-test-cases``).

Clean build
-----------

On commit 4c8348c, ``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh
clone beside the specification's lock, with an empty build folder. It
rebuilt the five levels in 13 minutes, and every final DEF, netlist and GDS
came out byte for byte as in the working build, release 1.0's and 1.1's as
in their run records (top ``f024f943…``, ``d7b78151…``, ``4fd990f5…``; ECO
top ``115bd2f5…``, ``59d6d068…``, ``a7387192…``; partition ``5bad855d…``,
``bb8b8dd2…``, ``0c357e65…``). The grade's files are the partition's
``f3567e0c…``, ``b4f08ad0…``, ``f36b4ba0…`` and the top's ``992cc80a…``,
``29cc76dc…``, ``0f90c80d…`` (SHA-256 of final DEF, netlist and GDS).

The grade's wave of release runs came first: the grade partition ended
``SIGNOFF PASS`` with 28 items and the grade top with 30, ``record`` among
them (17 figures each, equal to those recorded). Their check lines are in
``runs/release_1_2.txt``.

Grade 1's wave followed, its three release runs side by side. The partition
and the ECO top ended ``SIGNOFF PASS`` (28 and 31 items). The 1.0 top ended
``SIGNOFF FAIL`` on two items that read the partition's run:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail mogote_chan: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 81.358, recorded as 102.85 (within 2.06)

The 1.0 top's power step ended 1,260 s into its run, at 17:53, and the
partition's run, started at the same time, wrote its report 40 s later. The
top then counted no power of its own for the four partitions (81.358 mW
against 102.85 mW recorded) and found no run of the partition. The ECO top,
whose power step came at 2,894 s, passed both. ``signoff run --only levels``
on the same build, after the partition's run had ended, passed. So the
miss is the make target's order, not the layout: ``make signoff`` now runs
the two partitions first, then the grade top beside the 1.0 top, then the
ECO top, so that no top starts before its partition's run has ended. That
order ran in the second clean build, below.

``make checks`` at the end of the same run passed every one of its 44
checks on the five levels, and the run took 2 h 25 min in all, of which 13
minutes were the rebuild. The target exited 1 for the 1.0 top's release run
alone.

The second clean build, of commit 41ab0ac, ran ``make signoff
SIGNOFF_FLAGS=--release`` the same way, in a fresh clone beside the
specification's lock with an empty build folder, with the partitions'
release runs first. It exited 0 after 2 h 37 min:

==============================  ======  =====================================================
Step                            Took    Result
==============================  ======  =====================================================
rebuild of the five levels and  12 min  every final DEF, netlist and GDS byte for byte as
their hand-off views                    in the first clean build (the SHA-256 prefixes above)
wave 1: ``mogote_chan_grade2``  21 min  ``SIGNOFF PASS``, 28 items each
beside ``mogote_chan``
wave 2: ``mogote_tag_grade2``   56 min  ``SIGNOFF PASS``, 30 items each, ``levels`` and
beside ``mogote_tag``                   ``record`` among them
wave 3: ``mogote_tag_eco``      57 min  ``SIGNOFF PASS``, 31 items
``make checks``                 11 min  44 of 44 checks pass on the five levels
==============================  ======  =====================================================

Nothing was pending (``signoff/pending`` is empty), and each ``record``
item found its 17 figures equal to those of ``runs/signoff.csv``. The 1.0
top, which failed ``levels`` and ``record`` in the first clean build, now
started after its partition's run had ended and passed both (102.85 mW, as
recorded). The verdict lines of all five release runs are in
``runs/release_1_2.txt``. The ECO top's release run shared the machine with
a CI run (``.ci/run``, 19 of 19 passed in 19 min 50 s on a fresh clone of
commit e2fb327, whose changes after 41ab0ac are the line-rate skew probe and
documents), and both passed.
