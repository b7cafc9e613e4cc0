First synthesis and FIFO depth
==============================

The partition was synthesized at the slow corner with its own constraints at
a FIFO depth of 8, and again at 12, to set ``FIFO_DEPTH`` within the allowed
6 to 12. The top was synthesized with the partitions as black boxes.

=============  ============  ========  =========  ===========
Level          FIFO_DEPTH    Cells     Registers  Area (um2)
=============  ============  ========  =========  ===========
mogote_chan    8             17,962    8,216      3,381
mogote_chan    12            20,555    10,210     4,068
mogote_tag     12            27,437    9,620      -
=============  ============  ========  =========  ===========

Each FIFO entry costs about 650 cells (497 flops and its share of the read
mux), so the largest allowed depth, 12, comes nearest the planned 24,000 cells
of a partition. We set ``FIFO_DEPTH`` to 12. The deeper FIFO also raises the
arrival skew at which line rate holds, to 48 link cycles (the specification,
Sizes).

The top's own count, 27,437, is well over the plan's estimate of 16,000 but
under the specification's ceiling of 32,000. The plan's estimate left out the
size of the four two-entry channel queues (4,128 flops), the 8:1 record
select and the 16-word rotator of the packer, and the 24 32-bit event
counters (3,751 cells). The estimate is left as planned and the difference is
recorded here.

What was not run: no synthesis at depths 6, 7, 9, 10 or 11, since the count
grows evenly with depth.
