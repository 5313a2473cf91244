Peak power and the grid at the full-rate phases
===============================================

The sign-off power check took its activity from the whole ``workload`` run,
3,192 cycles, of which the reset, the rebuild, the set-context requests,
the warm-up packets, two quiet stretches of 300 cycles, the drain and the
counter reads take no input beat. The figure that the grid was judged at,
204.7 mW on rtl-21, was therefore the run's mean. The run now prints
``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` at the first and last
beat of its three full-rate phases (7,636 and 20,724 ns), and
``[power] from_ns`` and ``to_ns`` name them, so sign-off counts activity
over those 1,636 cycles alone.

On rtl-21's layout, rebuilt at commit 22ef86c (``signoff run --only
power,ir``):

=====================  ==================  ==================
Figure                 whole run           full-rate window
=====================  ==================  ==================
power                  204.7 mW            265.5 mW
VDD drop               19.2 mV (1.597%)    22.7 mV (1.893%)
=====================  ==================  ==================

::

    FAIL  ir           1 of 2 items passed, 1822 s
            fail drop/VDD: 1.893 % (at most 1.6), 22.7 mV at clkbuf_leaf_2099_clk (1437.1, 2630.39)

``make check-grid-current`` on the same files failed on seven Metal5
segments, the worst 0.407 of the LEF limit against 0.336::

    VSS  Metal5  39267  0.8147 mA/um  0.407  (1270.08, 1426.68) to (1272.60, 1426.68), 4.84 um wide

Cause
-----

Every point with more than 17.5 mV of VDD drop, 378 in all, lay in the gap
between the top row's hold macros ``u_hold_1`` and ``u_hold_2`` (x = 1,421
to 1,461 um, y = 2,620 to 2,850 um) and in the gap west of it (x = 696 to
736 um). The edge rows R1 and R6 are packed with 40 um gaps, which after
the halos leave 20 um of cell rows closed off by the die edge. The straps
of each rail stand 80 um apart, so no VDD strap crosses those two gaps and
their rails reach a via stack only through long detours. Away from the
gaps the worst drop was 12.0 mV.

The Metal5 segments lie in the TopVia1 landings of the bridges that carry
the VSS straps under the VDD trunk beside the taps, where the current
turns into the landing's 4.84 um tall pad.

Fix
---

The floorplan puts a hard placement blockage over each gap between the
macros of R1 and R6 (six gaps), and the bridges' landings are 8 um long
in place of 5 um, with the Metal5 bridge running 1 um past each landing so
that it also joins the rail stacks there (``flow/floorplan.tcl``,
``flow/pdn.tcl``). The first try with 8 um landings cut off one VSS rail
whose stacks lay 0.5 um beyond the bridges' ends, and the grid check
stopped the pdn stage (PSM-0069).

The interleaved fingers followed trial grid-1 (the RTL of commit 3cc4043
with the first two fixes, 263.7 mW at the window), where the VDD drop fell
to 11.8 mV and the Metal5 landings to 0.331 of the limit, but a VSS rail at
the corridor's top, between two VSS fingers 45 um apart, carried 0.362 of
the Metal1 limit into the first stack of a finger::

    FAIL VSS Metal1 at (4050.25, 2838.78): 0.3620 mA/um, 0.362 of the limit, over 0.336 (0.44 um wide)

The bridges were then widened to 10 um, and the 30 um between a VDD and a
VSS strap in the corridor bands now hold four fingers of the two rails in
turn. On that trial the grid-current check had also taken the TopVia1
arrays of the longer landings for the two-cut stacks beside them (0.706 of
the limit on 2 cuts, where the 81-cut array carries 0.140); it now gives a
via segment to the array that holds one of its nodes.

Results
-------

==============================  ===========  ===========  ===========
Figure at the full-rate window  rtl-21       grid-1       rtl-22
==============================  ===========  ===========  ===========
power                           265.5 mW     263.7 mW     267.3 mW
VDD drop                        22.7 mV      11.8 mV      11.3 mV
VSS drop                        not read     15.5 mV      13.3 mV
worst Metal1 (share of limit)   0.287        0.362        0.317
worst Metal5                    0.407        0.331        0.282
worst Via1 to Via4              0.287        0.173        0.170
==============================  ===========  ===========  ===========

On rtl-22 the drop is 0.945% (VDD) and 1.112% (VSS) at peak against the
bar of 1.6%, so 1.18% and 1.39% at 1.25 times peak against 2%: the chip
has 0.82% (VDD) and 0.61% (VSS) of the supply left for its own drop to the
taps at 1.25 times peak. Each rail draws 267.3 mW / 1.2 V = 222.8 mA at
peak, 278.5 mA at 1.25 times peak, about 55.7 mA per tap if the five taps
share it evenly.
