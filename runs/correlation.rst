==========================================================
Run 019: Flow Timing Against Sign-off
==========================================================

Release 1.0's flow timed the top with one nominal extraction for both
corners and with a tenth of the kit's cut resistance, while sign-off times
the slow corner with 1.12 times the nominal capacitance and the fast
corner with 0.88 times it, with the cut resistance of the technology LEF.
On release 1.1's routed top the flow read +0.595 ns of setup slack where
sign-off read +0.088 ns, so the top was closed with about 0.5 ns in hand.
The grade times its layouts as sign-off does, and this run shows that it
reads both released layouts as sign-off reads them.

The figures below come from ``make correlation`` at commit 8c2519f plus
the grade's flow files, on the routed databases of release 1.1 (top of
ECO 1 and released partition, unchanged since run 018) and their sign-off
runs of run 018.

1. Method
=========

The grade's final parasitics and timing are two OpenROAD scripts, which
read the routed DEF.

============================ ==================================================
Script                       Step
============================ ==================================================
flow/grade/extract.tcl       extraction with the kit's rules and the LEF's
                             cut resistance, then one SPEF a corner with the
                             capacitance scaled by 1.12 (slow), 1.0 (typical)
                             and 0.88 (fast)
flow/grade/timing.tcl        one mode at one corner a session: the SPEF is
                             read ahead of the constraints and again after
                             them
============================ ==================================================

The estimates of placement, clock tree and global route take the same
values: flow/grade/rc.tcl scales the platform's wire capacitance per corner
and sets the LEF's cut resistance, in place of the platform's nominal
script.

Three details each moved a figure by more than the 20 ps allowed, and are
kept as above.

- The layout tool's own extraction, scaled per corner, read the top's slow
  setup at +0.007 ns, 82 ps below sign-off, and its timer read the
  partition's fast setup 50 ps low even on sign-off's own SPEF. OpenROAD,
  which sign-off runs, therefore extracts and times the final layouts. The
  layout tool keeps every other step.
- The port budgets count from the mean clock arrival, which the SDC takes
  from the annotated tree. With the constraints read ahead of the SPEF, the
  reference register of the ring ports changed and fast hold read 35 ps
  high.
- With both corners in one session the top's fast hold read -0.009 ns, as
  the corners' clock arrivals mixed. One corner a session reads +0.040 ns.

These three were seen in trial sessions ahead of the scripts above, which
are not kept as targets.

2. Results
==========

The table gives the worst slack in ns of each mode and corner: the released
flow's own final figure (before), the grade's scripts (flow) and sign-off.
The released partition flow reported two decimals.

============= ===== ====== ===== ======== ======== ======== ========
Level         Mode  Corner Check Before   Flow     Sign-off Diff
============= ===== ====== ===== ======== ======== ======== ========
hist_top_eco1 func  slow   setup   0.595    0.0886   0.0886  +0.0000
hist_top_eco1 func  slow   hold    0.182    0.1973   0.1973  -0.0000
hist_top_eco1 func  fast   setup   2.649    2.6946   2.6946  +0.0000
hist_top_eco1 func  fast   hold    0.052    0.0403   0.0403  -0.0000
hist_top_eco1 shift slow   setup   8.873    8.5914   8.5914  -0.0000
hist_top_eco1 shift fast   hold    0.052    0.0403   0.0403  -0.0000
hist_part     func  slow   setup   0.960    0.9802   0.9802  -0.0000
hist_part     func  slow   hold    0.320    0.3122   0.3122  +0.0000
hist_part     func  fast   setup   1.530    1.5644   1.5644  +0.0000
hist_part     func  fast   hold    0.080    0.0772   0.0772  +0.0000
hist_part     shift slow   setup  11.290   11.3781  11.3781  -0.0000
hist_part     shift fast   hold    0.080    0.0772   0.0772  +0.0000
============= ===== ====== ===== ======== ======== ======== ========

Both levels agree with sign-off to the last printed digit at both corners
and in both modes, against the 20 ps allowed. The top's slow setup moves
from 0.507 ns optimistic to exact. ``scripts/correlation.py`` fails the
target on a difference over 20 ps, and was seen to fail on a flow report
with the top's slow setup raised by 30 ps.

3. Consequences
===============

The grade repairs to the SDC's uncertainty plus a flow margin of 0.05 ns
(flow/grade/settings.tcl), in place of the released 0.5 ns. The released
scripts and settings are unchanged, and releases 1.0 and 1.1 rebuild as
they were.

Not checked here: the estimates of placement and global route against the
routed result, which no limit binds. The grade's own layouts are compared
with sign-off in the release record.
