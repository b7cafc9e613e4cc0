Mogote-TAG integration notes
============================

Mogote-TAG takes four PCS links, keeps a compressed, tag-ordered trace in its
own SRAM ring, and writes trigger windows to a circular buffer in host memory
through an AXI4 write master. These notes give what the chip around it must
provide. Ports, registers and formats are in the *Mogote-TAG interface* and
the *Mogote-TAG specification*.

Clocks
------

============  ==========  ==================================================
Clock         Period      Relation
============  ==========  ==================================================
clk_lnk0-3    1.000 ns    one per PCS, asynchronous to every other clock
clk_core      0.94118 ns  1.0625 GHz
clk_cfg       1.88236 ns  clk_core divided by two, rising edges aligned
scan_clk      10 ns       applied on every clock port in scan shift
============  ==========  ==================================================

Paths between ``clk_cfg`` and ``clk_core`` are timed as synchronous, so both
must come from one source and be delivered with their rising edges aligned at
the block's pins. The block balances the two internally at the crossing
registers. The allowed misalignment at the pins comes from the layout's
timing views. Each link clock only reaches its own partition and enters on
the west edge beside that partition's PCS pins.

Resets
------

Every reset is active low. It may be asserted asynchronously, and it is
synchronized inside the block before it is released. It must be held for at
least the length below.

=========================  ==============  ===================================
Reset                      Minimum length  Scope
=========================  ==============  ===================================
rst_core_n                 16 clk_core     merge, ring, window, drain,
                                           counters and every partition's
                                           core side
rst_cfg_n                  8 clk_cfg       registers
rst_lnk0_n to rst_lnk3_n   16 clk_lnkN     one partition's link side
=========================  ==============  ===================================

A core reset empties the ring, so the trace history is lost, and it keeps
frame lock and register settings. A link reset returns its channel to hunt,
and the other channels carry on. After either one, ``pcsN_xoff`` stays high
and the channel reports no lock until the FIFO reset handshake has finished,
which takes at most 24 cycles of the slower clock after the reset pin rises.

PCS interface
-------------

The PCS sends a frame as four 128-bit words with ``pcsN_rx_valid`` high and
the frame's CRC-32 in ``pcsN_rx_check`` beside the last word. Idle cycles
with ``pcsN_rx_valid`` low may fall anywhere. The block is timed with
450 ps of external delay on these inputs and on ``pcsN_xoff``.

``pcsN_xoff`` is registered in ``clk_lnkN``. After the first rising edge of
``clk_lnkN`` at which the PCS sees it high, the PCS may present at most eight
more valid words until it sees it low again. The FIFO mark leaves room for
exactly that. A PCS that sends more loses frames, which the block counts in
``OVERFLOWS``. Note that ``pcsN_xoff`` is also high while either side of the
frame FIFO is in reset, so a PCS must not treat XOFF after reset as a fault.

Host port
---------

``m_axi_`` is a write-only AXI4 master in ``clk_core``. It has no read
channels. Its reset is the output ``m_axi_aresetn``, which is low while the
core is in reset. The bridge must use it as the port's ``ARESETn``, so that
a core reset in the middle of a burst drops the burst and any pending
response instead of leaving the bridge waiting.

The signals that the port leaves out take these values in the bridge.

============  =================  ============================================
Signal        Value              Note
============  =================  ============================================
AWID          0                  one ID for every burst
AWSIZE        3'b101             32-byte beats
AWBURST       2'b01              INCR
WSTRB         all ones           every byte of every beat is written
AWLOCK        0                  normal access
AWCACHE       4'b0010            normal, non-cacheable, non-bufferable
AWPROT        chip policy        the block has no preference
AWQOS         0
============  =================  ============================================

AWCACHE is non-bufferable because ``HOST_HEAD`` advances when the write
response returns, and the host must find the rows in memory once it sees the
new ``HOST_HEAD``. A bridge that answers early from a write buffer breaks
that. Bursts are at most 16 beats and never cross a 512-byte boundary, so
they never cross 4 KB. ``m_axi_bready`` stays high. The block is timed with
612 ps of external delay on these inputs and outputs, and a minimum input
delay of 40 ps.

Register programming
--------------------

The host reaches the registers through the AXI4-Lite slave in ``clk_cfg``.
A normal capture runs as follows.

#. Read ``HOST_HEAD`` and write the same offset to ``HOST_TAIL``, so that
   the buffer starts empty.
#. Write ``HOST_BASE_LO``, ``HOST_BASE_HI`` and then ``HOST_SIZE``. Both base
   and size are multiples of 512. The drain waits while ``HOST_SIZE`` is 0.
#. Write ``KEY_INTERVAL`` (32 by default) and ``WINDOW`` (``PRE_ROWS`` and
   ``POST_ROWS``, 64 each by default). ``TRIGGER`` sets the hardware
   trigger's mask and match.
#. Write ``CTRL.CHAN_EN`` for the channels in use, and wait until
   ``STATUS.LOCKED`` shows them locked.
#. Arm with ``CTRL.ARM``. Because ``CHAN_EN`` is in the same register, the
   write must carry the channel bits again.
#. Wait until the window has drained, either on ``irq`` with
   ``IRQ_ENABLE[0]`` set or by polling ``STATUS.WIN_STATE`` until it
   returns to idle.
#. Read ``WIN_FIRST``, ``WIN_LAST``, ``WIN_ROWS`` and ``WIN_HOST``, and check
   ``STATUS`` for ``REF_INCOMPLETE``, ``ORDER_FAULT`` and ``AXI_ERROR``.
#. Read ``WIN_ROWS`` rows of 64 bytes from ``HOST_BASE + WIN_HOST``,
   wrapping at ``HOST_SIZE``, and parse them from the first header offset in
   ``WIN_FIRST``.
#. Write ``HOST_TAIL`` up to the rows consumed, and clear ``IRQ_STATUS[0]``.

A window can be longer than the host buffer. The host must then copy rows
out and advance ``HOST_TAIL`` while the window drains, because the drain
stops when only one row is free, and the ring then fills and throttles the
links. ``WIN_FIRST`` is valid only after the close, so copied rows are
parsed once the window registers are valid. ``HOST_BASE`` and ``HOST_SIZE``
should only be changed while ``WIN_STATE`` is idle.

The AXI4-Lite ports are timed with 750 ps of external delay. ``irq`` is a
level in ``clk_cfg``. The trigger inputs ``trig_in`` are sampled on
``clk_core`` with 470 ps of external delay, so an asynchronous source must
be synchronized by the chip.

Scan
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
Four run through each partition and four through the top's own logic, and
each chain stays within one clock tree (link, core or cfg). In shift,
``scan_en`` is high and one 100 MHz clock is applied on every clock port.
Only shift is timed. The hold check at the functional input of flops that
cross between trees is waived in shift, because ``scan_en`` selects the
scan input there, so a capture pulse on those flops can race at FF. The
chain order and lengths come from the layout and are listed in the README.

Layout views
------------

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are built by
make, and their names are in the README. The die outline, pin positions and
supply pins come from the layout and are in the LEF. The supplies enter on
the top's M7 straps. The block's grid uses the whole static drop budget of
3% per rail, 1% inside a partition and 2% at the top, counted from the
block's supply pins.
