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
