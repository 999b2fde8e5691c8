==========================================================
Run 011: Clean Build and Sign-off of Both Levels
==========================================================

``make signoff THREADS=10`` ran on a clean checkout of commit 8dced01. It
rebuilt both levels from synthesis to GDS, ran the sign-off command on the
partition and then on the top, ran the project's own checks, and wrote the
hand-off views. It took 21 minutes. Its figures equal those of the runs in
the project's own build at the same commit, since every stage repeats
exactly at a fixed thread count.

Before it, the first whole run of the top failed ``equiv`` and ``rtl``:

::

    fail macros: 9 of 388 macro inputs differ from the synthesised netlist:
         u_part0/scan_in[0], u_part0/scan_in[1], ...

Stitching had put the top's own scan segment ahead of ``u_part0``, so the
partition's scan inputs no longer came from the ``scan_in`` ports as in the
RTL. With ``scan_en`` at 0 they reach no register, so the top's comparison
now holds them at 0 (commit 2495235).

The verdicts and main figures are listed below.

============================ ============== ==============
Figure                       hist_part      hist_top
============================ ============== ==============
verdict                      SIGNOFF PASS   SIGNOFF PASS
checks passed                29             30
setup slack, slow            +0.980 ns      +0.570 ns
hold slack, fast             +0.077 ns      +0.058 ns
clock latency                1.193 ns       2.490 ns
clock skew                   0.168 ns       0.308 ns
power, virus load, typical   29.2 mW        125.4 mW
IR drop                      0.055%         0.270%
placed cells                 18,220         11,201
============================ ============== ==============

The own checks gave: nine chains flushed at each level (338 or 339 flops
and 179 on the ring chain in the partition, 1,537 to 1,636 at the top),
no unknown control output after reset, flat slack +0.990 ns setup and
+0.098 ns hold, insertion 2.17 to 2.39 ns with skew 0.165 ns in a partition
and 0.222 ns across the block, and a summed drop of 0.311% at any instance
and 0.298% at any clock-tree cell. The kit's extra DRC rules, left out of
the whole runs, passed on the same partition GDS in a DRC run of their
own; they were not run on the top.
