Hold buffers and hold at TT
---------------------------

``make check-hold`` reports a level's hold buffer share and its worst hold
slack at TT, the two hold targets of the specification that sign-off does not
judge. It counts as a hold cell every cell that the repair lists in
``reports/hold_cells.txt``, every cell named ``hold*`` (the name that hold
repair gives the cells it adds) and every delay cell (``HB*``), and divides
their area by that of all logic cells, macros, taps, fill and decap left
out. It then times the layout at TT with its own parasitics, once in
``func`` and once in ``shift``, each in a session of its own. The limits are
under 8% for the partition and under 10% for the top, and 0 ps of hold.

It runs on any level's final database. ``BUILD`` names a folder that holds
the level's ``final.def`` and ``final.spef``, and ``reports/hold_cells.txt``
if there is one (without it, names alone count). The top also needs the
partition's Liberty views, from the folder that ``PARTITION_DIR`` names.
``CHECK_WORK`` takes the logs and figures, and the report is written to
``BUILD/reports/check_hold.txt``.

::

    make check-hold LEVEL=mogote_chan PARTITION= BUILD=build/mogote_chan CHECK_WORK=build/checks/chan_hold
    make check-hold LEVEL=mogote_tag BUILD=build/mogote_tag PARTITION_DIR=build/mogote_chan \
      CHECK_WORK=build/checks/top_hold

Each call prints one line and fails if a limit is broken or anything could
not be read: a missing file, a session that stopped, a net without
parasitics or a layout without a clock tree.

These are its results on copies of the final databases. The partition's is
its signed-off layout (commit bbbdce3). The top has two: the signed-off layout (the files of commit e5753a6) and the layout
rebuilt with its scan chains reordered along the clock tree (commit
3b1920b), which had not been through sign-off when this was run.

::

    check-hold mogote_chan: hold_share_pct 5.76, hold_wns_ps_func_TT 12.2  PASS
    check-hold mogote_tag: hold_share_pct 6.911, hold_wns_ps_func_TT 9.8  PASS
    check-hold mogote_tag: hold_share_pct 2.365, hold_wns_ps_func_TT 11.4  PASS

=========  ==================  ==========  ===================  =====  ================
Level      Layout              Hold cells  Area of logic (um²)  Share  Hold at TT,
                                                                        func / shift
=========  ==================  ==========  ===================  =====  ================
partition  signed off          3,734       311.3 of 5,404.6     5.76%  +12.2 / +12.2 ps
           (commit bbbdce3)
top        signed off          6,903       553.0 of 8,001.7     6.91%  +9.8 / +9.8 ps
           (commit e5753a6)
top        scan reordered      2,243       180.5 of 7,630.3     2.37%  +11.4 / +11.4 ps
           (commit 3b1920b)
=========  ==================  ==========  ===================  =====  ================
