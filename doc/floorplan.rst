Mogote-TAG floorplan and power grid
===================================

Mogote-TAG is laid out as two levels. The channel partition ``mogote_chan``
is placed once as a block and used four times in a column on the west edge
of the top ``mogote_tag``. The top's own logic, its eight SRAMs and its pins
sit east of that column, in the order in which the data flows: record
queues and merge, then the two SRAM banks, then the AXI4 drain. The figures
below are those of the current placed databases (``build/mogote_chan`` and
``build/mogote_tag``, stage ``7_dpl``). They change with the netlist, since
both levels derive their sizes from it when the floorplan is made.

.. image:: images/mogote_tag_placed.png
   :width: 250

Partition
---------

The partition's core is sized from its own netlist. The floorplan stage
counts the standard-cell area after the scan swap, adds 2.5% for what
stitching and repair insert before the placed check, and divides by the 54%
utilization of the *Mogote-TAG design plan*. The core is 2.5 times as tall
as it is wide, with its long sides facing west to the links and east to the
top.

=====================================  ================
Figure                                 Value
=====================================  ================
Synthesized cells                      20,551
Cell area                              4,066.9 um²
Growth from the scan swap              744.3 um²
Taps                                   49.2 um²
Core (562 rows of 1,125 sites)         60.75 × 151.74 um
Die, with 1.08 um margins              62.91 × 153.90 um
Utilization after placement            54.00%
=====================================  ================

As an example, (4,066.9 + 744.3) × 1.025 + 49.2 = 4,981 um², and 4,981 /
0.54 = 9,223 um², which at 2.5:1 gives 60.7 by 151.8 um before it is rounded
to whole rows and sites.

The PCS pins, ``clk_lnk`` and ``rst_lnk_n`` take the whole west edge on M4.
The record pins take the south half of the east edge, and the configuration,
event, status, clock, reset and scan pins the north half. A full
placement blockage, 1.5 um deep, runs along the record pins so that their M4
wires find free tracks. The placer left a partial blockage of 50% as empty as
a full one.

The partition's grid has M1 and M2 rails, M5 straps (0.12 um wide, 1.8 um
pitch for each net) and M6 straps (0.288 um wide, 10.8 um pitch). The M6 straps run the
full width of the partition and are its supply pins. Its abstract blocks M1
to M6 over its whole area, so the top crosses it on M7 only.

Top
---

The partitions stand in a column 6.912 um east of the core's west edge,
``u_chan0`` at the north, with 10 um between them. ``u_chan0`` and ``u_chan1`` are placed
R0, and ``u_chan2`` and ``u_chan3`` MX, so that all four bring their record
pins toward the middle of the die. They are placed on the track grid, so each
partition pin lies on a top routing track.

East of the column lie, from west to east:

===============  ===========  ==================================================
Region           Width        Contents
===============  ===========  ==================================================
datapath strip   36.24 um     channel queues, merge, record select, packer
bank 0           16.72 um     four ``fakeram_256x128`` in MY, pins facing east
ring channel     20 um        write data registers and the read data path
bank 1           16.72 um     four ``fakeram_256x128`` in R0, pins facing west
drain band       10 um        drain and AXI4 master, next to the ``m_axi_`` pins
===============  ===========  ==================================================

The two banks form a 337.44 um column centred on the core's height, with
slice k of bank 0 level with slice k of bank 1 (slice 0 at the north). The
slices of a bank stand 0.48 um (ten M4 tracks) apart (``SRAM_GAP``). When
they abutted, the router's M4 wire to the lowest pin of each upper slice
(``rd_out[0]``) ran next to the obstruction of the slice below and broke the
M4 spacing rule, six markers in all. The
registers and the trigger are pulled north of the banks by their pins. Rows
are cut 2 um around every macro, which is the halo that keeps cells off the
macro pins.

The eight ``KEY_INTERVAL`` flops feed all four partitions. Left to the
placer, they sat north with the rest of the registers, and their wire to
``u_chan3`` took 922 ps, 71 ps more than the period allows. The floorplan
therefore finds every register whose output reaches more than one partition
and holds it, with the inverters behind it, in a 20 um box beside the
column at the middle of its height.

The 10 um gaps between the partitions have rows, but no layer below M7
crosses a partition, so every wire of a cell in a gap leaves through the
gap's east mouth, beside the pins at the partitions' corners. The grade 2
top keeps its cells out of the gaps (``PARTITION_GAP_BLOCKED``): the
floorplan cuts the gap rows east of the port column and covers each gap with
a placement blockage, since detailed routing did not converge at the middle
gap's mouth with the grade's cells in it. Grade 1 places cells in the gaps.

Top size
~~~~~~~~

The partition column sets the height of the core, and the 52% utilization
of the plan sets its width. Utilization at the top counts the top's own
cells with their taps, the SRAMs and the partitions' footprints, over the
core area.

=========================================  ====================
Figure                                     Value
=========================================  ====================
Partition column, 4 × 153.90 + 3 × 10      645.60 um
Core height, with 2.7 um at each end       651.24 um (2,412 rows)
Partitions, 4 × 62.91 × 153.90             38,727 um²
SRAMs, 8 × 16.72 × 84                      11,236 um²
Own cells after the scan swap              5,341 um²
Own cells with 30% placement growth        6,943 um²
Taps                                       497 um²
Core width, 57,403 / 0.52 / 651.24         169.51 um (3,139 sites)
Die, with 2.16 um margins                  173.83 × 655.56 um
Utilization after placement                51.9%
=========================================  ====================

The growth of 30% is what global placement adds at the top, most of it
buffers on the long wires between the partitions, the queues and the
banks. The free width east of the partitions (46.24 um) is split between the
datapath strip and the drain band by their share of the flops (5,993 to
1,370). The drain band is kept at its minimum of 10 um, and the strip takes
the rest.

Pins
~~~~

==========================================  ======  ============================================
Ports                                       Edge    Place
==========================================  ======  ============================================
``pcsN_*``, ``clk_lnkN``, ``rst_lnkN_n``    west    level with the partition pin that each
                                                    feeds, on M4
``clk_core``, ``rst_core_n``,               east    middle of the edge, where the clock trunk
``m_axi_wready``, ``m_axi_awready``,                to the centre starts, 1 um apart
``m_axi_bvalid``
``m_axi_*`` (the rest)                      east    over the height of the SRAM columns
``trig_in``, ``s_axil_*``, ``irq``,         north   from bank 0 to the east end of the core
``clk_cfg``, ``rst_cfg_n``
``scan_en``, ``scan_in``, ``scan_out``      north   over the datapath strip
==========================================  ======  ============================================

A port takes the first row of ``PIN_SIDES`` that names it. The AXI
handshakes that enable the drain's 512 output registers stand beside
``clk_core``, because those registers follow the write data pins, which the
pin placer puts between y = 241 and 417 um. At the north end of the edge
(y = 490.8 um) the enable from ``m_axi_wready`` crossed 250 um through six
buffers and missed setup at SS by 57 ps.

The floorplan stage fails if a PCS pin and its partition pin do not share a
track, so each of these routes runs straight across the port column. The
column holds a buffer for every PCS and link reset port, at the height of
its pin, because the top's parent sees a partition pin as logic and not as
a known load. The repair stage gives the inputs theirs, as at every level,
and the stitch stage adds one at each ``pcsN_xoff`` output, after the gate
that holds XOFF high in scan shift. The column is 6.912 um wide: 2 um of halo next to the
partitions, and rows wide enough that the grid's first VDD and VSS M5
straps (at 1.35 and 4.05 um from the core's edge) both cross them. The width
is a multiple of 1.728 um, the smallest step that keeps the partitions on
the site grid and on every layer's tracks. It is taken from the datapath
strip, so the core keeps its size and its 52% utilization.

The ports' buffers take about 20 ps at SS out of the PCS inputs' 450 ps,
which the partition otherwise takes whole. Flat timing across the hierarchy
(``make check-flat``) times these paths through both levels.

Top power grid
~~~~~~~~~~~~~~

The top's grid has M1 and M2 rails in its rows, M5 straps (0.12 um, 5.4 um
pitch) and M6 straps (0.288 um, 10.8 um pitch) between the macros, and M7
straps (0.288 um, 10.8 um pitch) over the whole die. The M7 straps are the
top's supply pins and land on the partitions' M6 pins, 84 vias a net on
each partition. The SRAMs' supply pins are horizontal M4 bars, and M5 runs
the same way as M7, so over each SRAM the grid has M5 straps across the
bars and M6 straps across the M5 straps, and the M7 straps meet the M6
straps. Every connection from M6 to M7 gets a cut pitch of 0.34 by 0.08 um,
because the default via arrays there break the V6 spacing rule. There are no
straps above M7. The grid check at the end of the stage finds every shape of
VDD and VSS connected. Static IR drop has not been analyzed yet.
