Line-rate arrival skew, measured
================================

The specification gives the arrival skew for which line rate holds, and
until this run only the workload's one skew of {13, 0, 26, 6} link cycles
had been simulated inside it. Speed grade 2's chapter estimated that the
grade's new-head stall could take one link cycle off each figure. ``make
skew-probe`` now measures both figures on the RTL of releases 1.0 and 1.1
and of the grade, each with its own testbench, as *Mogote-TAG target
checks* (Line-rate arrival skew) describes.

Run
---

``make skew-probe`` and then ``make skew-probe-cases``, on the files of
commit c028eba, in the simulator at the project's pinned thread count. The
three releases took 2 min 46 s together, 504 runs of the workload. Every run
exited 0 and printed ``BENCH PASS``, including those that lost line rate,
since the workload does not ask for line rate beyond printing its figure.

Each row is one link lagging: late from the start of traffic by the skew
(``start``), or, with all links starting together, paused for the skew 50
link cycles into the measurement (``mid``). "Held" is the largest skew of
the sweep from 20 to 40 link cycles at which that skew and every smaller
one ran at 100.00% line rate; "lost" is the next skew and its figure.

=====  ====  ============  ============  ============  ============  ============  ============
Sweep  Link  Release 1.0                 Release 1.1                 Speed grade 2
-----  ----  --------------------------  --------------------------  --------------------------
\            held          lost          held          lost          held          lost
=====  ====  ============  ============  ============  ============  ============  ============
start  0     28            99.87% at 29  28            99.88% at 29  27            99.88% at 28
start  1     31            99.87% at 32  31            99.87% at 32  31            99.88% at 32
start  2     30            99.87% at 31  30            99.87% at 31  30            99.88% at 31
start  3     30            99.87% at 31  30            99.87% at 31  30            99.88% at 31
mid    0     28            99.87% at 29  28            99.87% at 29  30            99.88% at 31
mid    1     32            99.87% at 33  32            99.87% at 33  31            99.88% at 32
mid    2     33            99.87% at 34  33            99.87% at 34  32            99.87% at 33
mid    3     35            99.74% at 36  35            99.75% at 36  33            99.87% at 34
=====  ====  ============  ============  ============  ============  ============  ============

The figures are the least over the four links:

=====================  ===========  ===========  =============
Figure                 Release 1.0  Release 1.1  Speed grade 2
=====================  ===========  ===========  =============
From start of traffic  28           28           27
In mid-traffic         28           28           30
=====================  ===========  ===========  =============

``make skew-probe-cases`` then ran the judge on its two bad inputs, and it
failed both:

- the grade's runs held to 28 from the start of traffic: ``error start:
  line rate held to 27 link cycles, under the 28 expected``;
- a copy of the grade's runs with ``start_0_20.log`` cut to 200 bytes:
  ``error run start_0_20: the bench did not pass, 0 line-rate figures, one
  expected``.

What it showed
--------------

From the start of traffic, releases 1.0 and 1.1 hold 28 link cycles, as the
specification gives, and lose line rate at 29 with channel 0 lagging
(99.87%, the figure recorded in the first full pass). Speed grade 2 holds
27, one link cycle less, as its chapter estimated.

In mid-traffic the specification gave 30 link cycles for releases 1.0 and
1.1. That figure had been reasoned and never simulated, and it was wrong: a
pause of link 0 loses line rate at 29, so the figure is 28, the same as from
the start of traffic. Pauses of links 1, 2 and 3 are taken up to 32, 33 and
35. The specification (Sizes) and the design review's row O3 now give 28,
and say that the earlier figure was reasoned. No design or testbench file
changed; the workload's skew of 26 stays inside the corrected figure.

At speed grade 2 the mid-traffic figure is 30, two link cycles more than
release 1.1 and one more than the chapter's estimate of 29, while the pauses
of links 1 to 3 are taken up to one to two cycles less than at release 1.1.
In each first run that lost line rate with link 0 lagging, one link was
held by XOFF for one link cycle: link 1 in both sweeps of releases 1.0 and
1.1 and from the start of traffic at the grade, but link 3 in mid-traffic at
the grade (its ``free to send`` notes). The probe reads only these figures, so it does not show why; the
merge's registered order bits change which cycle a resumed channel's first
record is picked in, which may account for it, but that was not traced. The
grade's chapter (At the ports) and the interface (Speed grade 2) give the
measured 27 and 30.

What it does not cover
----------------------

- The probe runs the testbench in our simulator, where sign-off runs it in
  Verilator.
- All link clocks run at exactly one period, at the testbench's fixed
  phases. A phase or a frequency offset between links, which the probe does
  not try, can move a figure by a link cycle.
- Only one link lags at a time, against three links that start together.
- The mid-traffic pause starts 50 link cycles into the measurement. Four
  more runs of ``make skew-probe`` on the same commit, with
  ``SKEW_PROBE_AFTER`` at 0, 7, 101 and 203 (each with its own
  ``SKEW_PROBE_WORK``), gave the same held skew for every link and release
  as the table, and passed. Other starts were not tried.
