Release 1.1 bench: host buffer writes
=====================================

Release 1.1 refuses a write of ``HOST_BASE_LO``, ``HOST_BASE_HI`` or
``HOST_SIZE`` unless ``WIN_STATE`` is idle, and ``WIN_STATE`` reads open from
the cycle after a trigger fires (*Mogote-TAG specification*, Host buffer and
drain). The bench for it is ``eco/tb.patch``, which ``make eco-source``
applies to the copy of the 1.0 bench under ``build/eco/src``. It adds a
twelfth run, ``+test=host_writes``, and changes the host run. The 1.0 bench
in ``tb/`` is unchanged and still passes on the 1.0 RTL.

The new run times every write against the ports alone. A trace in the bench
logs the core edge of each register response (the ``clk_cfg`` edge at which
``s_axil_bvalid`` or ``s_axil_rvalid`` rises), the edge that samples
``trig_in``, every response on the host port, the fall of ``m_axi_aresetn``
and the fall of the register port's readies in a register reset. From the
responses, the accepted ``HOST_SIZE`` writes and the core resets it keeps the
``HOST_HEAD`` that a read registered at a given edge must return, with the edges of the
interface's tables (*Mogote-TAG interface*, Host buffer writes). The host
model can now hold its newest response back to a later cycle, which puts the
last response of a drain at a chosen edge. The trace reads no signal inside
the design, and sign-off's design item found none (``bench/inside``, 0
places).

The new run
-----------

A trial drains a window of ``POST_ROWS`` 8, or a long one that ``CLOSE`` or a
reset ends, takes its rows from where the host expects them, checks them
with the bench's window check and reads back the three registers and
``HOST_HEAD``. A write that the table accepts moves the next window, to the
new base or to offset 0 after a restart, and that window is checked too. The
windows cut by a reset are not checked, but the next one after each
``rst_core_n`` trial is, and one after the ``rst_cfg_n`` sweep. Case names are
those of the interface's table.

==========================  ===========================================  ==============================
Trials                      Writes                                       Case
==========================  ===========================================  ==============================
``trig_in``, 12             four, from 6 core edges before the edge      trigger input fires near the
                            that samples ``trig_in`` to 9 after it,      write: refused in every cycle
                            every register at every edge, and
                            ``STATUS`` read every 6 edges from -12
``SW_TRIG``, 6              4, 6, 8 and 10 edges before and after the    ``SW_TRIG`` fires near the
                            ``SW_TRIG`` write, every register            write: refused
``CLOSE``, 2                4 or 6 edges before ``CLOSE``, 4 to 10       ``CLOSE``: refused on either
                            after                                        side
ARM, 3                      ``ARM``, a write 4 edges later, ``ARM``      ``ARM`` written just before,
                            cleared, a write 4 edges later               ``ARM`` cleared: refused, then
                                                                         accepted
Before ARM, 3               a write while idle, then ``ARM`` with        ``ARM`` written just after:
                            ``SW_TRIG`` 4 edges later                    accepted, acts first
Last response, 42           one write from 5 edges before the last       last write response of a
                            response to 8 after it, every register at    drain: refused to B + 4,
                            every edge, and ``HOST_HEAD`` read 2 or 4    accepted from B + 5, and ``irq``
                            edges after a ``HOST_SIZE`` write. The       at the first edge after B + 4
                            host answers 60 cycles late
ARM in the drain, 2         ``ARM`` written while draining, two writes   an armed trigger takes the
                            from 5 or 6 edges after the last response,   state to armed
                            then ``ARM`` cleared and a write
Idle again, 3               the first write after ``STATUS`` reads idle  accepted
``rst_core_n``, 4           four writes of one register, from 5 edges    core reset: refused up to the
                            before the edge at which ``m_axi_aresetn``   edge where ``m_axi_aresetn``
                            falls to 10 after it, in mid-drain           falls, accepted after it, and
                                                                         ``HOST_TAIL`` written to 0
``rst_cfg_n``, 32           the pin falls from 10 core edges before to   register reset: the write in
                            5 after the host takes a held burst          progress gets no response, one
                            address, in both phases of ``clk_cfg``,      presented during the reset is
                            with half a write taken before it and a      refused after it, the window
                            whole one presented during it                waits with 0 in the three
                                                                         registers, no burst is
                                                                         addressed from the second edge
                                                                         of the reset, and writes stay
                                                                         refused until a core reset
==========================  ===========================================  ==============================

A trial judges each write by the offset measured at the ports, not by the
one it aimed at, and the run fails if any offset of a sweep was not reached.
Around ``trig_in`` a ``STATUS`` read must return armed up to the sampling edge,
open from 5 edges after it and never idle. It must not return draining for
8 edges either, since at most one record, so one row, is merged a cycle.
A write can't meet the cycle in which only the fired trigger holds
``WIN_STATE`` open after a ``SW_TRIG`` write, because two writes complete two
``clk_cfg`` cycles apart, so that cycle is met through ``trig_in`` alone.

Changed tests
-------------

Of the eleven 1.0 runs, only the host run fails on the 1.1 RTL. Its write of
``HOST_SIZE`` 0 with a window open is answered SLVERR and leaves the drain
going, where the run expected the drain to stop (the 1.0 bench on the 1.1
RTL, in the simulator):

.. code-block:: text

   ERROR 1171.9 ns: register write to 028 answered 2
   ERROR 1343.2 ns: 6 bursts issued with HOST_SIZE 0
   ERROR 1350.8 ns: register write to 028 answered 2

The run now changes as follows.

- The write of ``HOST_SIZE`` 0 during the long window must answer SLVERR,
  ``HOST_SIZE`` and ``HOST_HEAD`` must read back unchanged, bursts must go on,
  and the window is closed and checked row by row. The 1.0 run restored
  ``HOST_SIZE`` after the write, which 1.1 refuses.
- ``HOST_SIZE`` 0 is still shown to hold the drain, now written while idle,
  where the specification allows it. A window opened after it issues no
  burst in 150 ns, the write that would restore ``HOST_SIZE`` answers SLVERR,
  and the window waits until a core reset, as the table says. That core
  reset is new in the run.
- The phase in which a core reset cuts a burst used the long window that the
  old phase left open. That window is now closed and checked, so the phase
  opens a long window of its own.

No other run writes the host buffer outside idle, and the other ten run
unchanged.

The register reset
------------------

The first sign-off run of the new run, on the RTL patch as it then stood,
failed:

.. code-block:: text

   FAIL  bench        19 of 20 items passed, 222 s
           fail run/test=host_writes: BENCH FAIL: 3 errors in test host_writes, after:
           ERROR 26692.9 ns host port: burst at 0000000c00 of 16 beats outside the host buffer

A register reset takes ``HOST_BASE`` and ``HOST_SIZE`` to 0 under a plan that
the drain made with the old ``HOST_SIZE``, and the burst then went out with
the new base of 0. We traced it in the drain's plan pipeline, where the size
is checked a stage before the address is formed. A probe of our own, not
committed, showed the same burst on the 1.0 RTL, whose specification did not
say what the drain does in a register reset. The RTL
patch now holds planning while the reset's flag is up, and the interface
says that no burst is addressed from the second core edge of the reset.
Against the RTL patch before that change, the run still fails in the
simulator on the same two phases, and on its check of that edge:

.. code-block:: text

   ERROR 24180.0 ns: register reset -8 edges from a burst address: the drain wrote outside the host buffer after the reset
   ERROR 24308.0 ns: register reset -8 edges from a burst address: a burst address set 3 edges after the register reset began
   ERROR 25731.1 ns: register reset -7 edges from a burst address: a burst address set 2 edges after the register reset began

On the changed RTL patch it passes.

Runs
----

All on the patch as it stands with this record, four threads each:

.. code-block:: text

   signoff run signoff/mogote_tag_eco.toml -j 4 --only lock,design,bench,coverage --out build/signoff/h_eco_bench
   signoff run signoff/mogote_tag_eco.toml -j 4 --only mutants --out build/signoff/h_eco_mut
   signoff run signoff/mogote_tag.toml -j 4 --only design,bench --out build/signoff/h_10_bench

==============================  ================================  ===================
Folder                          Items                             Verdict
==============================  ================================  ===================
``build/signoff/h_eco_bench``   lock 1 of 1, design 14 of 14,     ``SIGNOFF PARTIAL``
                                bench 20 of 20, coverage 3 of 3
``build/signoff/h_eco_mut``     mutants 2 of 2                    ``SIGNOFF PARTIAL``
``build/signoff/h_10_bench``    design 14 of 14, bench 19 of 19   ``SIGNOFF PARTIAL``
==============================  ================================  ===================

The last is the 1.0 configuration on the unchanged bench and RTL.

.. code-block:: text

   PASS  bench        20 of 20 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 220 s
         lines pass 99.61 % (at least 90), 1021 of 1025 covered
         branches pass 99.281 % (at least 90), 414 of 417 covered
   PASS  mutants      2 of 2 items passed, 325 s
         all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
         control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The new run simulates 38 us and took 1.3 s in sign-off's bench, and the
twelve runs together 2.3 s, against 34 us and 1.2 s for the eleven runs of
1.0 (``build/signoff/h_10_bench``).

The project's latency and flush checks run every run of the patched copy's
design list, so they run the new one too. ``make LEVEL=mogote_tag_eco
check-latency check-flush``, with its work folder outside the build tree,
passed on twelve runs. The new run fired 12 triggers by ``trig_in`` and 103
by ``SW_TRIG``, each held within 4 core cycles, and its 148 core reset
releases over four partitions showed no early lock:

.. code-block:: text

   check-latency mogote_tag_eco: xoff_latency_lnk_join 3, trigger_freeze_core_host 4, trigger_unmeasured_runs 0, runs_failed 0, runs_checked 12  PASS
   check-flush mogote_tag_eco: backlog_during_flush_cycles 0, flushes_after_power_up 13, lock_after_core_reset_cycles 0, core_releases_after_power_up 184, runs_without_flush 0, runs_failed 0, runs_checked 12  PASS

Mutants
-------

Sign-off's draw holds no mutant in the lines that the ECO adds, so its
figure says nothing of them: it caught all 50, as the 1.0 draw did on 1.0,
and nothing survived. We therefore changed each of those lines by hand, one
at a time, in a copy of the patched RTL, and ran all twelve runs on each
in the simulator. Before is the bench without the new run, with the host
run as changed above.

=========================================================  =======================  ===========================
Mutant                                                     Before                   After
=========================================================  =======================  ===========================
refusal not answered SLVERR                                caught (host)            caught (host, host_writes)
register written although refused                          caught (host)            caught (host, host_writes)
restart of a refused ``HOST_SIZE`` write                    caught (host)            caught (host, host_writes)
``HOST_BASE_LO`` not a host buffer register                 survives                 caught (host_writes)
``HOST_BASE_HI`` not a host buffer register                 survives                 caught (host_writes)
``HOST_SIZE`` not a host buffer register                    caught (host)            caught (host, host_writes)
refused only while a window is open or draining            survives                 caught (host_writes)
fired trigger not shown as open                            survives                 caught (host_writes)
fired trigger shown as draining                            survives                 caught (host_writes)
every write refused outside idle                           caught (all eleven)      caught (all twelve)
planning not held in a register reset                      survives                 caught (host_writes)
=========================================================  =======================  ===========================

That is 5 of 11 before and 11 of 11 after. The fired trigger shown as
draining is caught only by the ``STATUS`` reads, since the writes are
refused either way.

What failed or was not covered
------------------------------

The first sign-off run of the new run failed on the register reset, as
above. A mutation run made then, on a copy of the patch whose register
reset sweep left out the two failing phases and on the RTL before its
change, caught 30 of 30 and 20 of 20. It was replaced by the run in the
table.

Gatesim was not run. At the 1.0 gatesim's speed of about 0.55 us a second,
the new run adds a little over a minute to each netlist run.

The interface gives ``HOST_HEAD`` its final value from B + 2 for the last
response, and the bench's count holds every response to the same edge.
Only the ``rst_cfg_n`` trials place the reset against the drain's next plan.
They hold a burst address at the host to do so, and a drain that planned
differently could move the cycle that matters out of the sweep. The RTL was
read to explain the failure, not to set the outcomes, which follow the
interface's tables.
