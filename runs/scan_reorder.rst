Top: scan chains reordered along the clock tree
===============================================

With the port column (runs/port_column.rst) the top's hold cells doubled,
from 3.53% to 6.91% of cell area, nearly all of them on scan inputs. This
run traced the cause and fixed it in the clock tree stage. Only the top was
rebuilt, from that stage on (``make LEVEL=mogote_tag gds``). The partition
and the RTL did not change.

Cause
-----

We timed the tree stage's database (``8_cts``) at FF with estimated wires
and listed every endpoint that missed hold by the repair's 3 ps margin. In
``func`` 407 of the 452 were scan inputs (SI), all of them hops between two
of the top's own flops. Another 25 were SRAM write-data pins and 20 were
input ports. Every SI miss was a hop between flops on different leaves of
the ``clk_core`` tree. Of the 9,618 hops, 3,338 stayed on one leaf, and none
of those missed. The raw skew between neighbours in a chain was at most
20 ps, but the derate of 5% early and late applies to the whole clock path
below the point where the two branches part. The chains had been stitched by
location before the tree existed, so a hop often joined two branches that
parted near the root, and CRPR gave back only the shared part:

.. code-block:: text

   Startpoint: u_datapath.u_packer.offset[0]$_SDFFE_PP0P_ (clk_core)
   Endpoint:   u_datapath.g_queue[2].u_queue.g_slot[1].len[0]$_DFF_P_ (SI)
    196.9   clock network delay, launch (early)
     29.8   CLK to QN
    244.4   clock network delay, capture (late)
     10.0   clock uncertainty
    -14.1   clock reconvergence pessimism
      5.7   library hold time
    -19.1   slack (VIOLATED)

A QN-to-SI hop has only the flop's own delay, about 30 ps at FF, to set
against this. The port column moved the partitions and so changed which
flops met as neighbours along the location order, which is why the count
moved with it. It does not explain why the hops failed.

Fix
---

``flow/mogote_tag/scan_reorder.tcl`` runs at the end of the clock tree
stage. It finds the top's chains as stitched, walks each clock's tree depth
first from its port (at each net the nearest child first), and cuts the walk
into that clock's chains at equal lengths. No chain ends on the first stage
of a synchronizer. Only the SI connections and the scan output buffers'
inputs change, and three buffers that served the old hops were removed. The
new order is written to ``reports/scan_order.txt``, which ``make check-scan``
flushes against. The same trace on the reordered database found no SI
endpoint short of hold.

Before and after
----------------

Both columns are builds of the same RTL and settings, before the reorder
at commit e5753a6 and after it at commit 3b1920b.

==================================  =============  =============
Figure                              Before         After
==================================  =============  =============
hold misses at ``8_cts``, FF func   452            46
of them on scan inputs              407            0
repair stage, hold endpoints        1,062          80
repair stage, hold buffers          2,925          301
global route stage, hold buffers    3,516          1,606
hold cells at the end               6,903          2,243
hold share (make check-hold)        6.91%          2.37%
hold at TT (make check-hold)        +9.8 ps        +11.4 ps
final timing, setup SS func         +18.1 ps       +21.6 ps
final timing, hold FF               +4.2 ps        +6.4 ps
flat timing, setup SS / hold FF     +20.0 / +3.4   +17.7 / +3.4
hierarchy skew (make check-clocks)  54.8 ps        53.2 ps
SLVT share (make check-slvt)        8.86%          9.27%
scan chain wire, chains 16 to 18    16,949 um      26,454 um
==================================  =============  =============

The global route stage still adds 1,606 hold buffers. The router pads
endpoints that meet hold by only a few picoseconds against coupling and
variation, which it reports as 1,900 such endpoints. The chains are about
9.5 mm longer, since the walk follows the tree's clusters and not a
serpentine, which adds about 1.4% to the top's wire.

All of the project's checks of the top passed on the new layout (``make
level-checks LEVEL=mogote_tag``). Sign-off's placement, routing, power,
slack, constrained and exceptions checks were then run on it with
``--record`` (``--only``, 6 threads, ``build/signoff/tag_record``), and all
six passed: setup +18.0 ps at SS, hold +6.2 ps at FF, 7,630 um² of cells and
102.85 mW. Their figures replaced the top's rows in ``runs/signoff.csv``.
The whole sign-off of this layout is that of the clean build in the README.
