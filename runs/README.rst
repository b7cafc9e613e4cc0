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
                                         placement                                                            partitions as macros
==========================  ===========  ==========  ============  ==========  =========  ========  =========  ==============================
