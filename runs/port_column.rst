Top: port column and XOFF in scan shift
=======================================

The top's whole sign-off in the first full pass (runs/full_pass.rst) was
open on three items, each recorded then as a ``tool:`` row. This run went
after all three in the design. The partition was not rebuilt, so its
layout, views and whole run (``SIGNOFF PASS``) are those of the first full
pass. The top was rebuilt from synthesis with ``make LEVEL=mogote_tag gds``
and signed off whole with ``signoff run signoff/mogote_tag.toml --record``
(``build/signoff/mogote_tag``).

Port buffers
------------

.. code-block:: text

   fail port_buffers 652 ports meet logic with no buffer or pad between:
        pcs0_rx_check[0], pcs0_rx_check[10], ... and 647 more

Every PCS and link reset port met its partition pin by a straight wire
across the 2.16 um core margin, where the top had no rows. The partitions
now stand 6.912 um further east, and the rows west of them hold one buffer
per port (doc/floorplan.rst, Pins). The repair stage gives the 648 inputs
theirs as at every level, once the floorplan no longer keeps those nets
untouched, and the stitch stage adds one at each ``pcsN_xoff``. The column
is taken from the datapath strip (42.78 to 36.24 um wide), so the core and
its 52% utilization stay. A first run with the column alone (4 threads,
``--only timing``, ``build/signoff/tag_timing``) passed ``electrical``:

.. code-block:: text

   pass port_buffers 0 ports meet logic with no buffer or pad between
   pass input_delay/shift holds at 3 corners
   fail output_delay/shift pcs0_xoff, pcs1_xoff, pcs2_xoff and 1 more:
        [0.3954, 3.395] ns against the mean clock arrival at SS (min at most 0, max at least 3)

Its ``exceptions`` check also failed on three reset exceptions, because the
shift SDC was edited while that run read it. The whole run below read one
version and passed them.

PCS budgets in shift
--------------------

Sign-off counts a port's budget from the mean arrival of ``scan_clk`` at
the top's own registers (385 ps at SS, 220 ps at FF), while the PCS ports
meet the partitions' link registers, which ``clk_lnkN`` reaches earlier.
Counted from the port, an input's 3 ns maximum was only 2.615 ns after the
mean. The shift SDC now adds the latest mean of the loaded corners to the
maximum, rounded up to the picosecond, and keeps the minimum of 0 at the
port, so the window covers both counts.

For ``pcsN_xoff``, counting the minimum from the mean made it a hold check
against the mean. We tried that in the flow first. Timed from the mean, the
output missed hold by 38.7 ps at SS and 41.9 ps at FF. Repair put four
BUFx2 on each output and stopped:

.. code-block:: text

   pcs0_xoff (output)   func SS   setup  520.00 required  514.84 arrival    5.16 slack
   pcs3_xoff (output)   shift FF  hold   239.17 required  224.15 arrival  -15.01 slack
   [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

The delay that shift hold needs at FF is about twice as long at SS, and the
functional 450 ps output budget has no room for it. The review of this change
(design review, P1) proposed the fix that went in: each ``pcsN_xoff`` is
ORed with ``scan_en`` at the top, so XOFF is high and constant through the
shift and counts from the mean like the other outputs. The scan shift
simulation now asserts this on every shift edge, and a netlist without the
gate fails it (``make case-scan-xoff``).

Two faults of our own came up on the way. The first whole run after the gate
failed ``rtl`` on the four XOFF outputs, with a loop through each:

.. code-block:: text

   fail outputs: 4 of 355 outputs differ from the RTL: pcs0_xoff, pcs1_xoff, pcs2_xoff, pcs3_xoff
   fail loops: only in the final netlist: the loop through pcs0_xoff, ...

The stitch stage had moved each port onto a new net, so the netlist tied
the two names by an ``assign``. The port now keeps its net and the gate's
output moves instead. The same run's ``mutants`` stopped on its run with
no mutant:

.. code-block:: text

   ERROR 2.9 ns host port: awlen 246 over 15

That run starts every flop at a random value. The drain resets
``m_axi_aresetn`` synchronously, so for the first edges it showed one random
low level, which the bench's host port took for its reset, and then it
judged a random burst. The host port now needs four low edges in a row. The
gate's new signals had only moved the random draw. In the same test with
the earlier draw, this fault did not show.

Results
-------

==================================  ====================  ====================
Figure                              First full pass       This run
==================================  ====================  ====================
whole sign-off, top                 OPEN, 3 tool rows     28 passed, levels
                                                          failed (see below)
setup, func SS / shift SS           +17.9 / +404.3 ps     +15.5 / +220.8 ps
hold, worst (FF)                    +4.8 ps               +4.1 ps
hold, func TT                       +10.4 ps              +9.6 ps
power at TT                         102.1 mW              103.0 mW
IR drop                             0.98%                 0.91%
mutants, all / control              86.7% / 90%           90% / 90%
cell area                           7,663.8 um2           8,001.8 um2
ports without a buffer              652                   0
datapath strip                      42.78 um              36.24 um
hold cells, top (check-hold)        3.53%                 6.91%
flat timing, setup SS / hold FF     +20.8 / +3.4 ps       +20.0 / +3.4 ps
insertion, top root (check-clocks)  412.2 ps              440 ps
skew through the hierarchy          47.2 ps               54.8 ps
==================================  ====================  ====================

The whole run failed one item, ``levels``:

.. code-block:: text

   fail mogote_chan: build/signoff/mogote_chan/report.json says PASS, but changed since: rtl/mogote_tag.sv

The partition's whole run counts every RTL file of the project, and the
XOFF gate changed the top's. The partition's layout is unchanged, so its
whole run and then the top's were repeated on these files; the README gives
their verdicts. The run's figures were written to ``runs/signoff.csv`` with
``--record``, so ``record`` was not compared in it.

The top's hold cells doubled, nearly all on scan inputs: repair found 1,062
endpoints short of hold where the first pass had 297, and the global route
stage added 3,516 buffers where it had added 2,700. The chains are stitched
by location after global placement, so the moved partitions give other
neighbours along the chains. We have not traced further why the shortfall
grew. The share stays under the 10% limit.

The top was then built once more from an empty folder at commit 80f0fa9
(``make LEVEL=mogote_tag gds`` with ``BUILD`` set to a new folder). Its
``final.def``, ``final.v`` and ``final.gds`` have the same SHA-256 as the
signed-off files.
