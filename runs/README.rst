Runs
====

``runs.csv`` lists every run that decided something, one row per level and
stage, and each run has a short record beside it. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and the specification's
uncertainty, under ideal clocks until the clock tree is built, so hold
figures before the tree mean nothing yet. Utilization counts cells, taps and
macros over the core, as sign-off does. Overflow is global routing's once a
level is routed; before that the column gives the placer's estimate of the
most crowded 1% of the die against its target (1.0 is full). The bank model
is a typical-only view, so every slack through a bank is an estimate.

A placement whose setup slack is negative fails ``make ci-flow`` unless
``signoff/pending`` lists ``flow.LEVEL.setup``, and a failed item of the
floorplan check fails unless it lists ``floorplan.LEVEL.ITEM``.
