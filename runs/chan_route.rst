Partition clock tree, routing and sign-off
==========================================

The partition was taken from its placed database (``7_dpl``) through the
clock tree, repair, global and detailed routing, the timing ECO, fill, the
final files, the GDS and the views, and then signed off whole four times.
Each stage runs in seconds on six threads, so every fix was a full rebuild
from the stage that it touched. The figures are from ``build/mogote_chan``
and ``build/signoff/mogote_chan`` of each run.

Clock tree and hold margin
--------------------------

With the trunks estimated on M5 and a tree of BUFx12f, BUFx6f and BUFx4f in
LVT, the tree builder gave these figures at SS on placement estimates:

.. code-block:: text

   CTS-0901  clk_core  Latency 221.1 - 234.0 ps, skew 12.9 ps, largest slew at a register 37.4 ps
   CTS-0901  clk_lnk   Latency 217.9 - 235.6 ps, skew 17.7 ps, largest slew at a register 36.0 ps

Hold was the hard part. Before any repair, 6,869 scan paths from QN to the
next flop's SI met hold at FF by less than 15 ps and 156 missed it, because
neighbours in a chain often sit on different leaf buffers. The hold margin
of the repair stage decides how many of them get a buffer. We tried it at
the fast corner with the functional constraints:

==========  ===========  ============  ==================================
Margin      Hold cells   Cell area     Result
==========  ===========  ============  ==================================
0 ps        1,025        1.5%          worst hold +2.8 ps
2 ps        1,575        2.2%          worst hold +4.1 ps
3 ps        1,972        2.8%          worst hold +4.8 ps
5 ps        4,937        stopped       buffer limit reached (RSZ-0060)
==========  ===========  ============  ==================================

We took 3 ps and loaded both modes into the repair session, which found two
hold misses that only shift mode shows (-8.3 ps from ``scan_in[3]`` and
-0.9 ps), since the functional constraints hold the scan inputs constant. The ECO stage takes what routing
tips over, on extracted parasitics.

Run 1
-----

Sign-off agreed with the flow's own extracted timing to within 5 ps (hold at
FF +3.27 ps against +3.0 ps, setup at SS +106.7 ps against +101.9 ps).
Global routing had no overflow and used 23.6% of the tracks, and detailed
routing left no violation. The run failed ``electrical``:

.. code-block:: text

   fail port_buffers: 5 ports meet logic with no buffer or pad between:
        cfg_enable, cfg_rekey, pcs_rx_valid, rec_ready, rst_lnk_n

The repair stage now puts a buffer at every input whose net reaches anything
but buffers (178 ports), and keeps those buffers untouched.

IR drop
-------

Sign-off's ``power`` and ``ir`` could not run (see below), so the drop was
estimated in the router at TT with every input switching at an activity of
0.2, which gave 15.0 mW, the M6 supply pins as sources and a supply of
0.7 V. The worst point lay in the rails under the CRC's XOR logic at about
(12.7, 108.8) um, where global routing also reports the tightest area.

=====================  ==========  ==========
M5 strap pitch         VDD drop    VSS drop
=====================  ==========  ==========
5.4 um (first grid)    1.59%       1.42%
2.7 um                 0.98%       0.88%
1.8 um                 0.68%       0.57%
=====================  ==========  ==========

We set the pitch to 1.8 um. The M6 straps, which are the partition's supply
pins, are unchanged. The denser straps raised the markers of the rules that
stock ASAP7 blocks break too from 15,669 to 28,895, most of them
V4.M5.AUX.2, which sign-off does not judge.

Runs 3 and 4
------------

Run 3, the first with the denser grid, failed on two new counts:

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst scan_en_buffer_1_0/A 0.3337 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_lnk_n
   pass hold/shift/FF: 0.000216 ns (at least 0), cfg_enable to enable$_DFF_P_/D

Setup repair had sized the root of the ``scan_en`` tree down to BUFx2, since
the enable is constant in both modes and its slew is never timed. It had
also taken out the new buffer on ``rst_lnk_n``. The repair stage now keeps
the whole enable tree and the port buffers as they were built.

The hold of ``cfg_enable`` at FF in shift mode was +0.2 ps at sign-off but
+4.6 ps in the flow's own report. The port budgets count from the register
nearest the mean clock arrival, and with three corners in one session the
helper picks one register for all of them, up to 4 ps off the mean at FF.
The ECO and the final report now load one corner a pass, as sign-off does.
Its TT pass then found and repaired a shift-mode hold miss of -3.9 ps.

==========================  =========  =========  =========  =========
Sign-off figure             Run 1      Run 2      Run 3      Run 4
==========================  =========  =========  =========  =========
Setup, SS                   +106.7 ps  +117.8 ps  +114.8 ps  +108.2 ps
Hold, FF                    +3.3 ps    +3.9 ps    +0.2 ps    +3.2 ps
Hold, TT                    +10.5 ps   +10.7 ps   +0.5 ps    +12.6 ps
Clock skew                  18.8 ps    19.8 ps    20.3 ps    24.6 ps
Mean clock arrival, SS      202 ps     203 ps     210 ps     211 ps
Clock slew at registers     25.3 ps    24.9 ps    29.6 ps    29.7 ps
Cell area                   5,284 um2  5,320 um2  5,301 um2  5,307 um2
Utilization                 57.9%      58.3%      58.0%      58.1%
Router and deck markers     0          0          0          0
Failed beyond the bench     3          1          3          none
==========================  =========  =========  =========  =========

The last row counts the failed checks other than those that need the bench
(run 1: electrical, record and the bench's; run 2: record; run 3:
electrical twice over, slew and ports). In run 4 the hold cells take 3.97%
of the cell area, and SLVT cells are 0.1% of the cells.

What failed or went unchecked
-----------------------------

``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir``
failed in every run because the bench does not build at the partition's
level: the partition's configuration names no macro for ``fakeram_256x128``,
which the top's RTL in the bench instantiates. With that entry added in a
scratch copy of the configuration, the bench built, and its workload test
then failed on the RTL as well (``unused word 15 of the window's last row is
01000319``), so these wait for the bench. The IR drop above is therefore an
estimate from an assumed activity, not sign-off's figure, and no power
figure exists yet. The DRC deck ran on 36 of the die's 112 windows, as
sign-off chooses.
