Top closure: PCS hold, port buffers and SRAM spacing
====================================================

The top of ``top_route`` (layout B) failed sign-off on PCS hold, on the
shift-mode hold of ``pcsN_xoff``, on bare ports, on setup from
``m_axi_wready`` and on six M4 spacing markers, and it was routed with
scratch copies of the route and ECO scripts that let markers through. This
run went after each at its cause, rebuilt the partition, and then built the top
from an empty folder with the committed flow alone
(``make LEVEL=mogote_tag gds``). The figures are from ``build/mogote_chan``,
``build/mogote_tag``, ``build/signoff/mogote_chan`` and
``build/signoff/mogote_tag_close``.

PCS hold
--------

At the top, ``clk_lnkN`` and the PCS data go by wire to the partition pins,
so the PCS launches against the edge at the partition's ``clk_lnk`` pin. The
partition counted its ``pcs_`` budgets from the mean of its link registers,
which are clocked about 211 ps after that pin at SS, so its own hold repair
saw no work while the top missed hold by 137 ps on all 644 PCS inputs. The
partition's PCS input and output delays now use ``-clock clk_lnk`` with no
reference pin, and its configuration says ``against = "pin"`` for
``pcs_*``. Its repair stage then delayed each PCS input:

.. code-block:: text

   hold cells 3007, 257.1 um2, 4.76 % of cell area              (repair stage)
   check-hold mogote_chan: hold_share_pct 5.982, hold_wns_ps_func_TT 12.1  PASS
   u_link_input.in_data[30]/D   setup  +230.9 ps at SS   (from pcs_*)
   u_link_input.in_data[40]/D   hold    +20.6 ps at FF   (from pcs_*)
   pcs_xoff (output)            setup  +122.1 ps at SS

The 450 ps in and the tree's latency leave the PCS setup paths more than
200 ps. The partition's whole sign-off ran twice, on final files whose DEF, LEF and
Liberty were byte for byte the same.
Both runs passed every layout and timing check (slack, electrical, sdc,
clocks, routing, drc, lvs, equiv among them). The first failed on the
bench, coverage, mutants and gatesim and on ``record``, since the hold
cells grew the cell area by 2.1% (5307.1 to 5419.6 um2). In the second the
bench, coverage, power and IR drop passed (5.45 mW, 0.21% drop), and it
failed on gatesim, on mutants (83.3% caught, against 85%) and on
``record``, which had no bench or power figures yet. ``runs/signoff.csv``
now holds this run's figures, and the pending rows of power and IR drop
are gone.

Shift-mode hold of ``pcsN_xoff``
--------------------------------

In shift the top counted every port from the mean of its own registers
(406 ps at SS). The PCS ports meet only the partitions' link registers,
which ``clk_lnkN`` reaches by wire, so the top's shift SDC now counts them
from ``scan_clk`` at the port, and the top's configuration has a ``pcs*``
entry in shift with ``against = "pin"``. Shift hold is now +22.4, +12.4 and
+5.3 ps at SS, TT and FF at sign-off.

Port buffers
------------

The repair stage now marks each port's net untouchable once the port has
its buffer, and keeps a buffer that placement repair had already put on a
port. In layout B setup repair had bypassed the buffers of
``m_axi_wready`` and ``m_axi_awready``. It also skips nets that the
floorplan keeps untouchable, which stopped the RSZ-3003 crash on
``clk_lnk0``. In the final netlist ``m_axi_wready``, ``m_axi_awready`` and
``m_axi_bvalid`` each drive one buffer alone.

The 652 PCS and link reset ports stay without a buffer at the top. Their
stubs cross only the 2.16 um core margin, where there are no rows, and a
buffer in the 10 um gaps between the partitions would need a detour for
each of 163 pins per partition. Each of these pins meets one buffer inside
the partition: the partition's final netlist has exactly one
``BUFx2_ASAP7_75t_R`` on each of its 161 PCS inputs and on ``rst_lnk_n``,
and its own sign-off records the role of every port (``sta.tsv``):

.. code-block:: text

   port  pcs_rx_valid  input   0 0 0  buffer port_buffer1519/A
   port  pcs_xoff      output  0 0 0  buffer _20806_/Y
   port  rst_lnk_n     input   0 0 0  buffer port_buffer1522/A

Sign-off reads the partition by its Liberty at the top, so it sees those
ports meet a macro and counts them as bare. That is a limit of the check,
recorded as a ``tool:`` row in ``signoff/pending``, and the partition's own
``electrical:port_buffers`` item (which passes) stands in for it.

Setup from ``m_axi_wready``
---------------------------

``m_axi_wready``, ``m_axi_awready`` and ``m_axi_bvalid`` now stand beside
``clk_core`` in the middle of the east edge (y = 326 to 330 um), level
with the write data pins (y = 241 to 417 um) and the output registers that
follow them. The worst path at SS went from -57.2 to -36.9 ps at sign-off
(-28.7 ps in the flow's final timing). It still misses, because each copy of the output gate is
clocked 137 ps ahead of the reference register and its setup takes 59 ps,
so the 300.94 ps inside leaves about 105 ps for the enable to reach 32 gate
copies:

.. code-block:: text

   612.0 1035.4 ^ input external delay
     5.7 1041.1 ^ m_axi_wready (in)
    ...  two buffers, an inverter, an AOI21 and three buffers
     1.1 1168.7 ^ u_drain.u_output_gate.u_icg_copy15/ENA (ICGx1_ASAP7_75t_R)
    16.8 1227.6 ^ u_drain.u_output_gate.u_icg_copy15/CLK  (reference 423.4)
   -59.3 1140.1   library setup time
   -28.7   slack (VIOLATED)

SRAM spacing
------------

The slices of a bank now stand 0.48 um (ten M4 tracks) apart
(``SRAM_GAP``). The detailed route and all three ECO passes ended with no
marker, so the committed ``flow/detail_route.tcl`` and ``flow/eco.tcl`` ran
unchanged, with their stop on any marker.

Runs
----

=================================  ==================  ==================  ==================
Figure                             Layout B, sign-off  This run, flow      This run, sign-off
=================================  ==================  ==================  ==================
setup, func SS / TT / FF           -57.2 / +41.7 /     -28.7 / +63.8 /     -36.9 / +58.1 /
                                   +94.4 ps            +105.8 ps           +107.3 ps
hold, func SS / TT / FF            -136.8 / -109.0 /   +25.4 / +12.8 /     +25.0 / +12.4 /
                                   -93.1 ps            +6.6 ps             +5.3 ps
hold, shift SS / TT / FF           -55.3 / -51.3 /     +19.8 / +11.2 /     +22.4 / +12.4 /
                                   -52.4 ps            +6.6 ps             +5.3 ps
scan_out bound, func SS            met                 +43.1 ps            -21.0 ps
ports without a buffer             654                 -                   652
router markers                     6                   0                   0
hold cells, top (check-hold)       6.5%                8.02%               -
hold cells, partition              3.97%               5.98%               -
=================================  ==================  ==================  ==================

The flow's figures are ``reports/final_timing.txt``. Sign-off's are from
``signoff run signoff/mogote_tag.toml --only slack,electrical,routing,sdc``
(``build/signoff/mogote_tag_close``, 40 minutes), whose ``slack`` check
passed every hold and output hold item and failed the two setup items
below, and whose ``sdc`` and ``routing`` checks passed.

What failed or went unchecked
-----------------------------

Setup from ``u_chan3/scan_out[0]`` to ``scan_out[12]`` and one more chain
end now misses the functional mode's one-period bound on the chain ends at
sign-off by 21.0 ps, while the flow's own extraction puts it at +49.0 ps,
so the ECO never worked on it. The chain crosses the die from ``u_chan3`` to
the scan pins on the north edge through 17 buffers, and sign-off's wire
loads on them are about 1 fF higher a stage (2.9 against 3.9 fF on the
first). The partition's view counts its link tree into the arc from
``clk_lnk`` (311 ps at the smallest load).

``make LEVEL=mogote_tag check-flat`` fails: setup -23.9 ps at SS on the
``m_axi_wready`` path, and hold in shift at -22.2 ps (TT) and -15.2 ps
(FF) from ``m_axi_awready`` to ``u_drain.w_granted[1]``. The flat session
counts the shift budgets from a mean that includes the partitions' link
registers, which ``scan_clk`` reaches by wire, so its reference register is
clocked at 227.1 ps at TT where the top's own is at 260.5 ps, and the 33 ps
between them is the whole miss. ``check-hold`` passes.

Sign-off's ``sdc`` check passed (25 of 25 items, the new ``pcs*`` entry in
shift included), and its ``routing`` check found no M4 spacing marker, so
that pending row is gone. The run ended ``SIGNOFF FAIL`` on the two setup
items above and on the pending rows that nothing failed under any more,
which are now removed.

The ``signoff`` target of the Makefile was not run, since it takes more
than an hour and a half, and neither was the top's whole sign-off.
