Run 16: outer log columns facing the inner ones, a trial not taken
==================================================================

Run 16 is commit f5be119 on the branch ``log-facing``, on top of commit 1b359ab; it changes the macro placement alone. It tests the cause that run 13's record and run 14's trials left for the global route overflow: about 800 nets of log banks 0 and 3, whose pin edges faced away from the log's logic between the inner log columns, crossed two log columns on M6, the only horizontal layer over a macro.

Change
------

With ``LOG_FACING = 1`` (``flow/settings.mk``) the outer log columns are mirrored so that their pin edges face the inner log columns, across a gap of ``CHANNEL_MIN`` (8 um). Their nets then cross one log column to the log's logic, not two. The two gaps come out of the five channels, which narrow from 17.04 to 13.84 um.

Figures
-------

A build of that commit from an empty folder with eight threads, stopped after detailed routing.

============================ ============== ==============
figure                       run 13         run 16
============================ ============== ==============
global route overflow        50 edges       44 edges
setup WNS slow, global route +3.2 ps        -3.1 ps
setup WNS slow, routed       -5.2 ps        +9.9 ps
hold WNS fast, routed        +2.4 ps        -2.2 ps
router DRC                   0              0
============================ ============== ==============

Both columns come from the stages before the ECO (run 13's from its trial build), which repaired run 13's routed misses; run 16's ECO was not run. The 42 places of the congestion report lie at the edges of the inner log columns (x of about 102, 119, 133 and 149 um, 36 of them) and at the back edge of one outer column (x of about 78 um, 3): the crossing demand moved onto the inner pair, whose M6 now carries the outer banks' nets as well as the wiring between the host channels and the middle. Facing the outer banks inwards does not clear the overflow, and it costs the channels 3.2 um each; it was not taken.
