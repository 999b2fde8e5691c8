==========================================================
Run 013: Hand-off Views of Both Levels
==========================================================

The hand-off views of both levels were built by ``make signoff`` in the
clean checkout of run 012 (commit 34fcdd8), from its final databases, and
read back there by ``make handoff-check`` at commit bb93c48, which differs
only in the recorded figures. Every check passed. The views, constraints
and activity come out byte for byte the same at other thread counts, so
their stamps leave the thread count out. The comparison with the layout's
own timing in section 5 was made on the layout before the supply taps
moved to the north edge and was not repeated.

1. Views
========

Each level's folder under build/handoff holds the files below, with
``LEVEL`` standing for ``hist_part`` or ``hist_top``.

=================== =========================== ============ ============
View                File                        hist_part    hist_top
=================== =========================== ============ ============
layout              ``LEVEL.gds``               24.8 MB      41.6 MB
placed design       ``LEVEL.def``               23.9 MB      16.3 MB
netlist             ``LEVEL.v``                 5.3 MB       2.6 MB
abstract            ``LEVEL.lef``               80 kB        155 kB
timing, slow        ``LEVEL_slow.lib``          558 kB       1,062 kB
timing, typical     ``LEVEL_typ.lib``           561 kB       1,070 kB
timing, fast        ``LEVEL_fast.lib``          564 kB       1,067 kB
parasitics, slow    ``LEVEL_slow.spef``         25.2 MB      19.4 MB
parasitics, fast    ``LEVEL_fast.spef``         25.2 MB      19.4 MB
constraints, func   ``LEVEL_func.sdc``          74 kB        143 kB
constraints, shift  ``LEVEL_shift.sdc``         74 kB        143 kB
workload activity   ``LEVEL_workload.saif``     5.4 MB       24.6 MB
=================== =========================== ============ ============

The top's views are written as the partition's are, one corner in each
session and from constraints without the driving cells. Both hold no
timing derate, and ``test_mode``, which the flow holds low, has no arc.
The top is extracted once with the nominal rules, so its slow and fast
parasitics scale that capacitance by 1.12 and 0.88, as the partition's
and sign-off's do.

The constraints of each mode are written by the timer from the project's
constraints with the mode set and the clock tree built, so they need
neither ``SIGNOFF_MODE`` nor the sign-off helper. With both corners
loaded, the port budgets count from one register near the mean clock
arrival (``u_exposure.code[4][0]$_DFFE_PN0P_/CLK`` at the top). The
driving cells carry no library name, so that each corner takes its own.

2. Workload Activity
====================

The bench's workload run was simulated on the final netlists of both
levels three times: whole, recording from the start of the window, and
recording from its end. The window is the difference of the last two, so
it covers the accumulation phase alone, from 5,169.8 ns to 130,392.2 ns
(125,222.4 ns, 14,400 core clock cycles), as the sign-off power check
reads it. Each file holds every net of each module scope and every pin of
every cell and SRAM, taken from the net that the netlist connects it to.
The top's file covers its own cells and all four partitions (302,798 pins)
and is read with ``-scope hist_tb/dut``. The partition's file covers
``u_part0`` (65,934 pins) and is read with ``-scope hist_tb/dut/u_part0``.

3. Read-back
============

The checks of ``make handoff-check`` and their results are listed below.
Each was also run once on a damaged input and failed, as the last column
shows.

=================== ============================================== ====================================
Check               Result                                         Damaged input, result
=================== ============================================== ====================================
LEF against DEF     both levels PASS: outline, 325 and 167 signal  core_clk moved by 0.48 um: FAIL;
                    pins on their edges and layers, supply pins    a tap moved by 6 um: FAIL; no
                    (top: the 10 TopMetal2 taps), obstructions on  TopMetal2 obstruction: FAIL
                    every routing layer in use (7 and 6)
Liberty in timer    both levels PASS: one-instance netlist         slow view copied as fast: FAIL
                    linked, Liberty pins equal to the LEF's, every  (4.517 ns against 4.536 ns)
                    port but ``test_mode`` with arcs, fast
                    clock-to-output 0.39 to 0.42 of slow
GDS against DEF     both levels PASS: cell box equal to the die,   one DEF pin moved: FAIL; the
                    every pin shape drawn, 335 and 169 labels      partition's GDS as the top's: FAIL
                    on their pins
Constraints         both levels and modes PASS: slack of every     one input budget 0.5 ns lower:
                    port, WNS and TNS equal to the project's       FAIL at that port
                    constraints
Activity in timer   PASS: 100% of pins annotated at both levels    a third of the cells left out:
                    in the layout tool and in OpenROAD             FAIL (66.9%); a wrong scope: FAIL
=================== ============================================== ====================================

4. Power
========

The power read from the activity at the typical corner is compared below
with the figures of the whole sign-off runs of run 012 (mW). The top with
its own cells takes the partitions as their views, which carry no power,
and its sign-off figure is the top's power less that of its partitions.

================================ ========== ========== ===============
Level                            Sign-off   OpenROAD   Layout tool
================================ ========== ========== ===============
hist_part                        29.20      29.20      24.56
hist_top, own cells              8.56       8.58       6.33
hist_top, with four partitions   125.35     125.48     104.59
================================ ========== ========== ===============

OpenROAD, which the sign-off command runs, agrees within 0.2%. The layout
tool's report is 16% lower at both levels with every pin annotated, and
the difference lies in the scan flip-flops' internal power, which it gives
at about half of OpenROAD's (2.45 uW against 4.93 uW for
``bg_pixel[0]$_DFF_P_``). Power figures for the chip should therefore come
from OpenROAD or a sign-off power tool.

5. Port Arcs
============

Six arcs of the top's slow and fast views of run 013 are listed below
(ns), read at sign-off's drive (``sg13g2_buf_4``) and load (10 fF), each
the worse of the rising and falling edges, next to the setup slack that
the top's sign-off run of run 012 gives at the same port at the slow
corner. The arcs count from the clock port, the slacks from the port
budgets, which count from the mean clock arrival.

==================== ================== ========= ========= ==============
Port                 Arc                Slow      Fast      Sign-off slack
==================== ================== ========= ========= ==============
``pix_valid[0]``     setup, core_clk    -1.304    -0.616    3.719
``shot_strobe``      setup, core_clk    -1.234    -0.512    2.533
``hist_tready``      setup, core_clk    0.121     -0.033    1.445
``pix_ready[0]``     clock to output    3.654     1.541     3.607
``hist_tdata[0]``    clock to output    4.551     1.740     1.872
``ring_out_data[0]`` clock to output    2.376     0.964     28.849
==================== ================== ========= ========= ==============

On the layout before the taps moved, the same arcs of the slow view were
compared with the layout timed at the slow corner with sign-off's
parasitics. The outputs' arcs lay 0.05 to 0.11 ns below the layout's
timing without derates (``hist_tdata[0]`` 4.536 against 4.646 ns), and
within 0.02 ns of it with the flow's own parasitics. The inputs' setup
arcs lay 0.14 to 0.34 ns above the layout's, on the safe side
(``hist_tready`` 0.416 against 0.076 ns). The views carry no derate, so
the chip must apply its own to the block, as the top does to the
partitions' views. While writing a view the timer warns that exceptions
with ``-through`` or ``-to`` are left out of the model, which it says may
make the model tight. The arcs count from the clock ports, so they hold
the block's insertion delay of about 2.5 ns, where the port budgets of the
constraints count from the mean arrival.

6. Not Checked
==============

The views were read back by the layout tool's timer and, for the
activity, by OpenROAD. No other reader was tried, and some may refuse the
scaled ``*C_UNIT`` of the slow and fast parasitics. Only capacitance is
scaled, as in sign-off, not resistance. The hold arcs were not compared
with the layout, the comparison of section 5 was not repeated on the final
layout, and the reason for the inputs' pessimism there was not found. The GDS check covers the outline, pin shapes and labels, and leaves
the rest of the layout to sign-off's DRC and LVS. The activity comes from
a zero-delay simulation, so it holds no glitches, as in sign-off.
