==========================================================
Runs 002 to 005: Scan Output and Test-Mode Budgets
==========================================================

1. Cause
========

The first placements missed the slack target (-0.43 ns) at both levels.
Every failing endpoint of the partition was a ``scan_out`` port:

::

    Startpoint: lockup latch (falling edge, core_clk)   Endpoint: scan_out[3]
    slack (VIOLATED)                                      -0.93

Each chain ends in a lockup latch that opens on the falling edge, so the
scan output starts half a period late, and the constraints gave it another
half period outside. At the top, the chains of the east partitions also
cross the block to the south-west corner (-2.32 ns). The top had a second
class of misses from ``test_mode``, left free in the flow's constraints,
through the reset synchronizers' bypass to every reset pin and to the
partitions' ``core_rst_n`` (-1.27 ns). No mode needs that path at the
functional period, since ``test_mode`` is static in both.

2. Fix
======

Scan outputs now keep a quarter period outside in shift. At the top,
outside shift, they only have to settle within the period less 0.5 ns,
because they carry nothing in function. The flow's constraints hold
``test_mode`` at 0 and leave only ``scan_en`` free, so shift paths still get
hold repair.

3. Result
=========

The slacks before and after are listed below.

=========== ======= ========== ==========
Level       Mode    Before     After
=========== ======= ========== ==========
hist_part   flow    -0.93      +1.08
hist_top    flow    -2.32      +0.35
hist_top    func    -0.17      +0.35
hist_top    shift   \-         +8.32
=========== ======= ========== ==========

The early sign-off run (constraints, exceptions and port budgets) passes at
both levels after the change. Hold was not judged at this stage.
