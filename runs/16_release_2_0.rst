Run 16: release 2.0
===================

The release run of release 2.0 is ``make signoff`` from a clean checkout of
commit 25c23b7 with an empty build folder, on the machine's 15 cores (the
flow on 8 threads, the ``signoff`` command with ``-j 10`` on 14 cores,
``SIGNOFF_JOBS=10``). It builds the layout from the sources, writes the
hand-off views, checks the feed points against the layout, runs the whole
sign-off with ``--record`` and then every check of the project's own with
its self-test. Its final DEF has the same content (MD5 6f179c4d...) as the
one that ``make final`` built for run AC in the main build.

A first ``make signoff`` of the same commit stopped 299 s into its whole
run, when the machine's disk was full of earlier runs' folders; they were
removed and ``make signoff`` was started again with an empty build folder.
An earlier whole run, on the layout of commit 32be4fb, failed its
electrical check on 28 scan-enable pins of lane 6 (330 ps of slew against
320 ps), which commit 25c23b7 repairs (Run 15: eight lanes, *Timing*); it
was stopped once that was seen.

@@VERDICT@@
