Grid current in the pass-through corridor
=========================================

The sign-off run of rtl-16 gave the grid's current at the workload's peak
power (199.0 mW), and ``make check-grid-current`` held it to the bar of
0.336 of the LEF's DC limit. It failed on 152 Metal1 rail segments of the
top two rows near the north-east corner, and could not judge 272,747
segments that lay on no wire of the DEF::

    VSS  Metal1  1092398  0.5616 mA/um  0.562  (3829.64, 2838.78) to (3831.53, 2838.78), 0.44 um wide
    VDD  Via1      13763  0.1298 mA/cut 0.324  (3869.93, 2842.56) to (3870.08, 2842.56), 1 cuts in 1 connections
    VSS  Metal5    39267  0.5742 mA/um  0.287  (1270.08, 1426.68) to (1272.60, 1426.68), 4.84 um wide

Cause
-----

Every cell within 40 um of the worst segments was listed with its power
from the sign-off run's ``power/instances.tsv``. Between x = 3,749 and
3,882 um in the top 14 rows stand 460 cells drawing 0.47 mA, and between
3,880 and 4,000 um another 496 drawing 0.83 mA. Apart from the root of
the ``tx_clk`` tree (``clkbuf_0_tx_clk``, a ``sg13g2_buf_16`` at 47 uW),
the 50 busiest are all ``txbus_in`` port buffers (``input95*``,
``sg13g2_buf_1`` and ``sg13g2_buf_2``) at 6 to 9 uW each, since each
drives about 300 um of wire down to stage 1 in channel P. The 288 port
buffers sit in x = 3,822 to 4,021 um, 266 of them in the top six rows.
That is about eight times the block's mean current density, where each
rail had one single-cut via stack every 80 um. A stack of four 20 ohm cuts
is about 82 ohm, more than the 25 ohm of 80 um of rail, so the rails
spread the corner's current sideways: the VSS rail at y = 2,838.78 um
carried about 0.19 mA over more than 100 um, and the rail's voltage rose
from 7.5 mV at x = 3,500 um to 16.4 mV at 3,910 um.

The Metal5 figure came from the bridge under the VDD trunk beside the tap
at x = 1,282.61 um, where 2.8 mA turns into the 4.84 um tall pad of its
TopVia1 landing. The solver's 272,747 unjudged segments join the rails to
the cells' own supply pins.

Fix
---

- Grid (``flow/pdn.tcl``). Each rail of the corridor's top 12 rows gets a
  1 um Metal5 strap over it, with a via stack every 20 um between the
  straps' own (run gaps-2). That left 33 items over the bar, the worst
  now at the south edge of stage 1, where the buffers that drive the
  stage-1 to stage-2 wires and the ``tx_clk`` leaves stand (``max_cap*``
  and ``load_slew*`` ``sg13g2_buf_8`` at 28 to 33 uW). Run gaps-3 straps
  the rails of both stage regions, with five rows beyond each, the same
  way. The bridges are as wide as the straps (10 um), with landings 7 um
  long (77 TopVia1 cuts).
- Check (``scripts/check_grid_current.py``). A segment with an end on a
  placed cell's supply pin, from the standard cells' LEF and the DEF, is
  reported as a cell connection, with its count and largest current, and
  not judged; any other segment on no grid shape still fails. A via
  segment is given to the array that holds its node, before a nearer small
  one, which had put the bridge landing's current on a two-cut rail stack.

Results
-------

Each figure is the worst at the workload's current, as a share of the
LEF's limit (bar 0.336), from ``make check-grid-current`` on
``signoff run <scratch copy of signoff/rcp.toml> --only ir,power -j 4``.

==========================  ==========  ==========  ==========  ==========
Figure                      rtl-16      gaps-2      gaps-3      grid-1
==========================  ==========  ==========  ==========  ==========
power (mW)                  199.0       200.1       205.9       202.6
drop VDD, VSS (% at peak)   1.36, 1.39  1.40, 1.48  1.46, 1.43  0.93, 1.16
Metal1                      0.562       0.404       0.391       0.390
Via1 to Via4                0.324       0.252       0.265       0.209
Metal5                      0.287       0.191       0.196       0.194
TopVia1                     0.109       0.086       0.088       0.087
TopMetal1                   0.065       0.067       0.070       0.066
items over the bar          152         33          18          21
cell connections            272,747     284,811     291,902     275,016
largest cell connection     0.23 mA     0.15 mA     0.11 mA     0.15 mA
==========================  ==========  ==========  ==========  ==========

Run grid-1 is the layout that the flow now builds: the floorplan of
rtl-16 with the grid of gaps-3 (``gap_columns.rst``). Its drop at 1.25
times peak is 1.16% and 1.45%, inside the 2% of the specification. Every
via and every layer but Metal1 is inside the bar. The 21 Metal1 segments
still over it lie on the two top rails of the corridor's west edge::

    FAIL VSS Metal1 at (3819.29, 2838.78): 0.3900 mA/um, 0.390 of the limit, over 0.336 (0.44 um wide)
    FAIL VDD Metal1 at (3808.80, 2842.56): 0.3493 mA/um, 0.349 of the limit, over 0.336 (0.44 um wide)

On gaps-3 the worst lay at the south edge of stage 1 instead (0.391 at
y = 2,249.10 um). There a rail segment carried up to 0.17 mA past stacks
20 um apart that took about 0.04 mA each, while the 32 cells within 15 um
drew 0.15 mA in all. Along such a row the solver's current steps between
about 0.17 mA and nearly nothing at the cells' connections, without
passing into the stacks: it models the rail and the abutting supply pins
of the cells, which overlap it, as separate wires, and moves current
between them. More stacks did not lower these segments, so they stay open
(``signoff/pending``) until that split is understood.

With one segment of grid-1's VDD file moved into an SRAM, on a copy of the
run's files, the check also printed::

    FAIL VDD Metal1: 1 items lie on no wire, via or cell supply pin of the DEF and were not judged

Not checked
-----------

Run gaps-2 ended detailed routing with 525 minimum-area markers on
Metal2 to Metal4, one on each pad of its 175 new stacks; its drop and
currents were computed on that layout. The stacks now carry a patch of
0.2 x 0.8 um on each of those layers, as the grid generator's own do, and
gaps-3 and grid-1 routed with no marker. Runs gaps-2 and gaps-3 also held
the gap columns to 30% cell density (``gap_columns.rst``), which is not
kept. The finish stage of grid-1 ended at -0.045 ns of setup (38
endpoints, sequencer and tracker paths), against +0.009 ns on rtl-16.

Not taken
---------

On the RTL of commit c3925e3 the corridor straps were built again beside a
layout without them, both at six router threads (runs rtl-18b and rtl-18).
Both met timing, but the straps cost margin at every routed stage:

==================  ==========  ==========
clk setup (ns)      rtl-18      rtl-18b
==================  ==========  ==========
tree                +0.150      +0.071
global route        +0.060      -0.917
routed repair       +0.074      -0.001
finish              +0.018      +0.002
==================  ==========  ==========

With the sign-off run reading about 0.02 ns better than the flow on rtl-16,
+0.002 ns left no room, so the release keeps the grid of rtl-16 and
``flow/pdn.tcl`` holds no corridor straps. The grid current at the corridor
stays open (``signoff/pending``), with the figures of the release's own
sign-off run in the Power grid document.

Supply stacks in the corridor's busiest rows
============================================

The sign-off run of rtl-18 gave the current of every rail segment near the
corridor's top (``ir/VSS.current.csv``). The stacks of the two top VSS rails
carried 88 to 136 uA each between x = 3,750 and 3,990 um, against 0 to
9 uA on the rails 20 um lower, and the rails carried 30 to 280 uA over
x = 3,480 to 4,160 um: about 1.3 mA per rail enters in the top three rows
of the corridor (the ``txbus_in`` port buffers and the ``tx_clk`` root)
and runs along the rails to stacks up to 300 um away. A single-cut stack
from Metal1 to TopMetal1 is about 82 ohm against 25 ohm for 80 um of rail,
so the current spreads over about 150 um before it goes up.

Trials
------

Each trial was judged by the placer's own grid analysis
(``analyze_power_grid``) with the rtl-18 sign-off run's instance powers,
the five taps per rail as sources and the technology LEF's resistances, in
a scratch run that is not kept in the project. On the rtl-18 layout it gave
the sign-off run's figure exactly (VSS Metal1 0.631 at x = 3,829.0 um).

=====================================  ========  ========  ========  ========
Trial: Metal1, worst share of limit    VDD top   VSS top   VDD mid   VSS mid
=====================================  ========  ========  ========  ========
rtl-18 as built                        0.564     0.630     0.331     0.280
stacks-1: routed layout, where clear   0.679     0.437
stacks-2: the same at every track      0.544     0.344
band-1: top band at the routed repair  0.316     0.310     0.332     0.282
band-2: both bands (taken)             0.317     0.310     0.185     0.237
=====================================  ========  ========  ========  ========

"Top" is the top 30 um of the core, "mid" the rows at y = 1,693 to
1,724 um; stacks-1 and stacks-2 were read at the top only.

- Stacks-1 and stacks-2 added fingers of TopMetal1 beside each strap within
  175 um of the corridor over the top 30 um, and a stack under the strap and
  fingers wherever the stack kept the LEF's spacing to the routed layout
  (383 and 922 stacks, 2.1 and 0.48 um apart). Inside the corridor the
  bus's own wires fill the Metal2 and Metal4 tracks, so nearly all stacks
  fell outside it, and their low resistance drew more current along the
  rails from the corridor: VDD grew worse. Not taken.
- Band-1 places the fingers and a stack every 2.4 um under strap and
  fingers on every rail of the band at the routed-repair stage, takes off
  the wires of the 884 nets in the band, and lets the incremental routers
  route them again. Detailed routing ended with no violation, and the
  stage's clk setup was +0.074 ns as on rtl-18. The rows at y = 1,708 um,
  where the bus's repeaters between the first and the second stage stand
  (rebuffers of 14 to 19 uW each), were at 0.330 and 0.332 of the limit.
- Band-2 adds those rows (y = 1,693 to 1,724 um) as a second band: 840
  stacks, 2,166 nets routed again. This is the flow now
  (``flow/supply_stacks.tcl``, ``STACK_BANDS`` in ``flow/stages.mk``).
