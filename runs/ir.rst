==========================================================
Run 012: Static Drop per Rail at Both Levels
==========================================================

The figures below come from the power and static drop runs of run 012
(``make ir-part`` and ``make ir-top`` in the clean checkout of commit
34fcdd8, ahead of each level's whole sign-off run). The tables in section
2 are generated from them by ``make records``.

1. Method
=========

The power-virus load is the accumulation phase of the bench's workload run
at the typical corner. It draws 29.20 mW in each partition and 125.3 mW in
the whole block, which is 104.5 mA per rail at 1.2 V. The partition's run
feeds each rail at its 36 TopMetal1 pin shapes, and so gives the
partition's own drop. The top's run feeds each rail at its five TopMetal2
taps and loads every partition with the power of the partition's whole
run. The summed check fails if the top's run draws less than its four
partitions, which happened once in a clean checkout where the top's run
came before the partition's whole run (8.59 mW).

A cell inside ``u_partN`` sees the drop at that partition's pins in the top
run plus its own drop in the partition run. The solver joins the supply
pin shapes of a partition in one node at their mean point (774.90 um up
the block), so the second table also lists the worst top cell under each
partition's span as a bound for the south ends of its pins.

The solution is linear in its current loads, so the figures at 1.25 times
the virus power are those at the virus power scaled by 1.25. The sign-off
command has no setting that scales the load, so no second run was made.
The limits at 1.25 times the virus power are those of the specification,
section 12.

2. Drop per Rail and Tap Currents
=================================

The tables below list the worst drop of each rail (a rise on VSS), the
drop at each partition's pins, and the current of each tap, summed over
the grid branches that leave it. Each rail's taps add up to the block's
supply current within 0.05%.

.. include:: ir_tables.rst

Every figure passes. The worst sum, 0.714% on VDD at 1.25 times the virus
power, leaves almost three times its limit of 2.0%, and the top's drop at
the partition pins (0.646%) is the figure nearest its limit (0.75%).

3. Drop Maps
============

The maps show the drop at every instance at the virus power. Outside the
partition outlines it is the top's own drop. Inside them it is the drop at
that partition's pins plus the partition's own drop. The SRAMs hold no
standard cells and are left grey, with their supply node as a dot. Black
squares mark the rail's taps and the cross marks the worst instance.

.. image:: ../doc/img/ir_top_vdd.png

.. image:: ../doc/img/ir_top_vss.png

4. Where the Drop Sits
======================

Each VSS tap is the end of a stub from the VSS bus through a gap in the
VDD bus, so that every tap lies at the north edge. The VDD bus is cut into
six pieces by those gaps, and its pieces are joined only through the
TopMetal1 straps below them. The drop roughly doubled against the layout
with an unbroken VDD bus and enclosed VSS taps (run 011: 0.311% and 0.212%
summed), and the tap currents spread from 15.7 to 27.8 mA against 20.0 to
21.9 mA. The worst drop sits at the south edge of ``u_part3`` on VDD, the
point farthest from the taps along the broken bus, and under ``u_part2``
on VSS. The partitions add little of their own (0.66 mV on VDD), because
their pins are full-height TopMetal1 straps fed along their whole length.

A TopMetal1 bridge across each gap of the VDD bus would restore most of
the lost conductance, but it would cross the VSS TopMetal1 straps that run
under the buses, so it was not added while every figure passes.

5. Not Checked
==============

Only static drop was analysed. Dynamic drop, electromigration and the
drop at the slow and fast corners were not, and the power is that of the
typical corner, which the sign-off command uses for power. The drop at the
south ends of the partition pins is bounded by the top cells of section 2,
not solved.
