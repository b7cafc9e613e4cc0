Runs
====

One row a run that reached a stage worth recording. Slack is setup at SS and
hold at FF unless the row says otherwise, from the stage's own report; area is
standard-cell area in um2. A dash means the stage did not report the figure.
Each run that decided something has a record beside this file.

==========================  ===========  ==========  ============  ==========  =========  ========  =========  ==============================
Run                         Level        Stage       Setup WNS ps  TNS ps      Hold ps    Overflow  DRC        Cell area / cells
==========================  ===========  ==========  ============  ==========  =========  ========  =========  ==============================
first_synthesis (d=8)       mogote_chan  synthesis   -             -           -          -         -          3381 / 17,962
first_synthesis (d=12)      mogote_chan  synthesis   -             -           -          -         -          4068 / 20,555
trial_placement             mogote_chan  detailed    +86 lnk,      0           -8         -         -          4978 / 23,429
                                         placement   +116 core
trial_placement             mogote_tag   detailed    +44 core      0           -6.9       -         -          7068 / 55,428 with
                                         placement                                                             partitions as macros
chan_route (1)              mogote_chan  global      +100 est.     0           +5.5 est.  0         -          5333 / -
                                         route
chan_route (1)              mogote_chan  sign-off    +106.7        0           +3.3       0         0          5284 / 25,555
chan_route (2)              mogote_chan  sign-off    +117.8        0           +3.9       0         0          5320 / 26,030
chan_route (3)              mogote_chan  sign-off    +114.8        0           +0.2       0         0          5301 / 25,690
chan_route (4)              mogote_chan  sign-off    +108.2        0           +3.2       0         0          5307 / 25,863
top_route (A)               mogote_tag   sign-off    -24.2         -344.1      -141.5     -         -          - / -
                                         (partial)
top_route (B)               mogote_tag   global      -53.8 est.    -883.0      -136.5     43 edges  -          8152 / -
                                         route                                            (adj.)
top_route (B)               mogote_tag   sign-off    -57.2         -946.9      -136.8     -         6          7763 / 57,220
top_close                   mogote_chan  sign-off    +106.4        0           +3.7       0         0          5420 / 26,950
top_close                   mogote_tag   final       -28.7         -603.0      +6.6       -         0          8309 / 59,880
                                         timing
full_pass                   mogote_chan  sign-off    +106.1        0           +3.7       0         0          5405 / 26,812
full_pass                   mogote_tag   sign-off    +17.9         0           +4.8       -         0          7664 / 55,913
port_column                 mogote_tag   final       +18.1         0           +4.2       -         0          - / -
                                         timing
port_column                 mogote_tag   sign-off    +15.5         0           +4.1       -         0          8002 / 59,699
scan_reorder                mogote_tag   final       +21.6         0           +6.4       -         0          - / -
                                         timing
scan_reorder                mogote_tag   sign-off    +18.0         0           +6.2       -         -          7630 / 55,175
                                         (partial)
clean_signoff (55c2644)     mogote_chan  sign-off    +106.1        0           +3.7       0         0          5405 / 26,812
clean_signoff (55c2644)     mogote_tag   sign-off    +18.0         0           +6.2       -         0          7630 / 55,175
clean_signoff (e6bb4ca)     mogote_chan  sign-off    +106.1        0           +3.7       0         0          5405 / 26,812
clean_signoff (e6bb4ca)     mogote_tag   sign-off    +18.0         0           +6.2       -         0          7630 / 55,175
eco_1_1 (first patch)       ECO top      final       +21.6         0           +6.4       -         0          - / -
                                         timing
eco_1_1 (first patch)       ECO top      sign-off    +18.0         0           +6.2       -         0          7632 / 55,192
eco_1_1 (HOST_SIZE guard)   ECO top      final       -86.5         -777.8      +6.4       -         0          - / -
                                         timing
eco_1_1 (final patch)       ECO top      final       +18.8         0           +6.4       -         0          - / -
                                         timing
clean_signoff (5176d4d)     mogote_chan  sign-off    +106.1        0           +3.7       0         0          5405 / 26,812
clean_signoff (5176d4d)     mogote_tag   sign-off    +18.0         0           +6.2       -         0          7630 / 55,175
clean_signoff (5176d4d)     ECO top      sign-off    +14.7         0           +6.2       -         0          7632 / 55,191
grade2 (1.1 RTL)            top g2       detailed    -34.1 est.    -3345.0     +18 est.   -         -          7269 / 59,835
                                         placement
grade2 (1.1 RTL)            top g2       global      -18.8 est.    -2642.2     +6.3 est.  -         -          8252 / -
                                         route
grade2 (hold margin 3)      chan g2      final       +80.6         0           +5.6       -         0          5624 / -
                                         timing
grade2 (hold margin 1)      chan g2      final       +81.0         0           +5.3       -         0          - / -
                                         timing
grade2 (reset bound 470)    chan g2      sign-off    +71.1         0           +2.9       0         0          5360 / 26,192
grade2 (grade RTL)          top g2       detailed    +30.7 est.    0           +18 est.   -         -          7497 / 61,024
                                         placement
grade2 (grade RTL)          top g2       global      +3.1 est.     0           +6.2 est.  -         -          8542 / -
                                         route
grade2 (grade 1 outline)    top g2       final       +25.5         0           +2.5       -         0          8583 / -
                                         timing
grade2 (8265845)            chan g2      sign-off    +71.1         0           +2.9       0         0          5360 / 26,192
grade2 (8265845)            top g2       sign-off    +20.3         0           +5.8       -         0          7856 / 56,133
clean_signoff (4c8348c)     chan g2      release     +71.1         0           +2.9       0         0          5360 / 26,192
clean_signoff (4c8348c)     top g2       release     +20.3         0           +5.8       -         0          7856 / 56,133
clean_signoff (41ab0ac)     mogote_chan  release     +106.1        0           +3.7       0         0          5405 / 26,812
clean_signoff (41ab0ac)     mogote_tag   release     +18.0         0           +6.2       -         0          7630 / 55,175
clean_signoff (41ab0ac)     ECO top      release     +14.7         0           +6.2       -         0          7632 / 55,191
clean_signoff (41ab0ac)     chan g2      release     +71.1         0           +2.9       0         0          5360 / 26,192
clean_signoff (41ab0ac)     top g2       release     +20.3         0           +5.8       -         0          7856 / 56,133
release_1_3                 top v1.3     global      +7.3 est.     0           +4.8 est.  38 edges  -          - / -
                                         route                                            (adj.)
release_1_3                 top v1.3     final       +26.7         0           +5.1       -         0          - / -
                                         timing
release_1_3 (gaps open)     top g2       global      +18.1 est.    0           -          16 edges  -          - / -
                                         route                                            (adj.)
release_1_3 (gaps open)     top g2       detailed    -             -           -          -         8 to 60,   - / -
                                         route                                                      stopped
release_1_3 (gaps blocked)  top g2       global      +2.9 est.     0           +6.6 est.  24 edges  -          - / -
                                         route                                            (adj.)
release_1_3 (gaps blocked)  top g2       final       +23.8         0           +6.7       -         0          - / -
                                         timing
release_1_3 (c3a7681)       mogote_chan  release     +106.1        0           +3.7       -         0          5405 / 26,812
release_1_3 (c3a7681)       chan g2      release     +71.1         0           +2.9       -         0          5360 / 26,192
release_1_3 (c3a7681)       top v1.3     release     +21.3         0           +7.4       -         0          7748 / 56,614
release_1_3 (c3a7681)       top g2       whole       +25.1         0           +6.2       -         0          7914 / 57,507
release_1_4                 top v1.4     global      -28.0 est.    -3669.3     +8.2 est.  -         -          - / -
                                         route
release_1_4                 top v1.4     final       +20.5         0           +8.8       -         0          - / -
                                         timing
release_1_4 (SS TT FF)      top g2       final       -33.6         -329.8      +6.3       -         0          - / -
                                         timing
release_1_4 (pins pass)     top g2       global      +4.0 est.     0           +3.4 est.  177       -          - / -
                                         route                                            edges
release_1_4 (pins pass)     top g2       final       +2.2          0           +4.2       -         0          - / -
                                         timing
release_1_4 (cbcf5ee)       top v1.4     whole       +11.6         0           +8.5       -         0          7818 / 57,555
release_1_4 (cbcf5ee)       top g2       whole       +20.7         0           +6.5       -         0          8186 / 60,715
release_1_4 (cf3b6ec)       mogote_chan  release     +106.1        0           +3.7       -         0          5405 / 26,812
release_1_4 (cf3b6ec)       chan g2      release     +71.1         0           +2.9       -         0          5360 / 26,192
release_1_4 (cf3b6ec)       top v1.4     release     +11.6         0           +8.5       -         0          7818 / 57,555
release_1_4 (cf3b6ec)       top g2       release     +20.7         0           +6.5       -         0          8186 / 60,715
release_1_5                 mogote_chan  final       +103.8        0           +5.6       -         0          - / -
                                         timing
release_1_5                 chan g2      final       +65.9         0           +5.4       -         0          - / -
                                         timing
release_1_5 (first)        top g2       final       +13.0         0           +5.7       -         0          - / -
                                         timing
release_1_5 (scan hold)     top v1.5     final       +30.4         0           +9.4       -         0          - / -
                                         timing
release_1_5 (scan hold)     top g2       final       +12.5         0           +6.0       -         0          - / -
                                         timing
release_1_5 (host ports)    top g2       final       +18.6         0           +5.8       -         0          - / -
                                         timing
release_1_5 (working)       mogote_chan  whole       +120.2        0           +4.6       -         0          5415 / -
release_1_5 (working)       chan g2      whole       +79.9         0           +4.2       -         0          5369 / -
release_1_5 (e6ba51d)       mogote_chan  release     +120.2        0           +4.6       -         0          5415 / -
release_1_5 (e6ba51d)       chan g2      release     +79.9         0           +4.2       -         0          5369 / -
release_1_5 (e6ba51d)       top v1.5     release     +17.6         0           +9.3       -         0          7771 / -
release_1_5 (e6ba51d)       top g2       release     +6.4          0           +5.7       -         0          7969 / -
==========================  ===========  ==========  ============  ==========  =========  ========  =========  ==============================

Sign-off rows are taken from ``report.json``, with hold as the worse of the
two modes, and count as DRC only the markers that sign-off judges, not those
of the rules that stock ASAP7 blocks break too. The partition's runs are
described in ``chan_route.rst``, and the top's in ``top_route.rst``,
``top_close.rst``, ``port_column.rst`` and ``scan_reorder.rst``. ``full_pass.rst`` and ``clean_signoff.rst`` cover the clean
rebuilds of both levels, and ``mutants.rst`` the bench's tests for the
mutants that survived it. ``eco_1_1.rst`` records the functional ECO of
release 1.1 and its clean build, and ``eco_tests.rst`` its bench.
``grade2.rst`` records speed grade 2, from release 1.1's RTL at the grade's
clocks to the grade's signed-off levels. ``skew_probe.rst`` records the
line-rate arrival skew measured on the RTL of each release, which has no
row here since it is no layout. ``release_1_3.rst`` records the six mends of
release 1.3, their tests and the new layouts of both tops, and
``release_1_4.rst`` the revised Tail rule, its test and models, and the
layouts of release 1.4, with the six back ends of grade 2's top, and
``release_1_5.rst`` the Tail rule counted from the frames at the FIFOs, the
new layouts of all four levels and the causes of release 1.4's grade 2
misses. The top's ``final timing`` row is the flow's own report on
the final database, and its DRC column counts the router's markers.
