Power grid
==========

``rcp`` has two supplies, VDD and VSS, which the chip feeds from its
TopMetal2 through five taps per rail along the block's east-west center line.
Under the taps each rail has one TopMetal1 trunk, and TopMetal1 straps run
north and south from the trunks over the whole core. Metal5 straps cross the
SRAMs to their Metal4 supply pins, and the standard-cell rails on Metal1 are
tied to the TopMetal1 straps by via stacks. In four bands of rows around
the pass-through corridor, whose cells draw several times the block's mean
current, the straps have TopMetal1 fingers and the rails many more stacks.
The gaps between the macros of the two edge rows, which no strap of one
rail may cross, are kept free of cells. The block draws no TopMetal2. The grid is built by ``flow/pdn.tcl``, the
bands' stacks by ``flow/supply_stacks.tcl`` at the routed-repair stage, and
the grid's sizes are derived in the Layout document (section Power grid).

Structure
---------

The counts are those of the layout of run rtl-8 (``finish.def``), for VDD
and VSS.

=====================  ==========  ==================================  ===============
Part                   Layer       Size                                Count (VDD, VSS)
=====================  ==========  ==================================  ===============
trunk                  TopMetal1   20 um wide, along the center line   1, 1
straps                 TopMetal1   10 um every 80 um, VDD and VSS      55, 53
                                   40 um apart
bridges                Metal5      10 um, under the other rail's       53, 53
                                   trunk, 12 x 9 TopVia1 cuts in an
                                   8 um landing at each end
SRAM straps            Metal5      4 um every 20 um over each macro    248, 240
SRAM strap vias        TopVia1     arrays of 4 x 11 cuts               2,224, 2,034
SRAM pin vias          Via4        arrays of 5 x 9 to 8 x 9 cuts       11,552, 11,264
rails                  Metal1      0.44 um, the cells' own             896, 905
rail via stacks        Via1 to     one cut of Via1 to Via4 (two of     13,763, 13,990
                       TopVia1     Via4 under a bridge), two of
                                   TopVia1
=====================  ==========  ==================================  ===============

The supply stacks come on top, over x = 3,650 to 4,200 um, in the rows
at y = 2,800 to 2,854 um (the top of the core, where the ``txbus_in`` port
buffers and the ``tx_clk`` root stand; the band's straps run on above the
core to its top), 2,231 to 2,392 um (the bus's first stage at the bottom
of channel P), 1,693 to 1,815 um (the bus's repeaters between the first
and the second stage, up to channel T's top) and 231 to 262 um (the bottom
rows of channel S). The counts are those of the layout of run rtl-26:

=====================  ==========  ==================================  ===============
Part                   Layer       Size                                Count (both rails)
=====================  ==========  ==================================  ===============
fingers                TopMetal1   4.37 um, four between a VDD and a   56 straps
                                   VSS strap, of the two rails in
                                   turn, 2.5 um apart; VSS fingers
                                   joined by a 3 um arm at the band's
                                   top, VDD fingers at its bottom
band rail stacks       Via1 to     one cut of each, every 2.4 um       4,736
                       TopVia1     under straps, one under each finger;
                                   every 1.2 um in the top band
=====================  ==========  ==================================  ===============

The taps are the sources of the drop analysis. They lie on the trunks'
center lines (y = 1,441.34 um for VDD and 1,416.34 um for VSS) at
x = (2i + 1) W / 10 of the die width W: 427.54, 1,282.61, 2,137.68, 2,992.75
and 3,847.82 um. The flow writes them to ``build/rcp/taps.txt``, and the
sign-off configuration gives them as the feed points of each rail.

Limits
------

Peak power is that of the full-rate minimum-chunk workload, the three
full-rate phases of the bench's ``workload`` run. The run prints their
first and last beat as ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``,
and sign-off's power check takes its activity from that window alone. The
specification (section Power grid) sets both limits at 1.25 times that
power, and they are judged at the peak itself:

- Static drop at most 2% of the supply per rail at 1.25 times peak, so 1.6%
  (19.2 mV of 1.2 V) at peak.
- Current in every grid wire and via at most 0.7 of the technology LEF's DC
  limit after a derating of 0.6 at 1.25 times peak, so at most
  0.7 x 0.6 / 1.25 = 0.336 of the LEF's limit at peak.

The derating of 0.6 is for a 125 C junction and a 20-year life in
central-office equipment. The technology LEF gives the DC limits as
DCCURRENTDENSITY AVERAGE, read as mA per um of width for wires and mA per
cut for vias.

==========  ==============  ==================  ==================
Layer       LEF limit       At 1.25 x peak      At peak
==========  ==============  ==================  ==================
Metal1      1 mA/um         0.42 mA/um          0.336 mA/um
Metal2-5    2 mA/um         0.84 mA/um          0.672 mA/um
TopMetal1   15 mA/um        6.3 mA/um           5.04 mA/um
Via1-4      0.4 mA/cut      0.168 mA/cut        0.134 mA/cut
TopVia1     1.4 mA/cut      0.588 mA/cut        0.470 mA/cut
==========  ==============  ==================  ==================

Analysis
--------

The sign-off run computes the power of the final netlist with extracted
parasitics and the activity of the ``workload`` run, and then the static
drop of each rail with the five taps as its only sources. It writes the
current of every grid segment and via to ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` in its output folder. ``make check-grid-current``
(``scripts/check_grid_current.py``) reads those files and the run's own
``layout/final.def``. It takes each wire's width from the supply wires, the
via pads and the SRAMs' supply pins that hold the segment, and each via's
cut count from its array, and holds every wire and via to the bar above. A
via array that the solver splits into several parallel connections is
taken to share its cuts equally among them, so the busiest connection sets
the current per cut.

The solver also joins each standard cell's supply pins to the rail by
short segments of its own, many of them diagonal, which lie on no wire of
the grid. A segment with an end on the supply pin of a placed cell, taken
from the cell's LEF view and its place in the DEF, is such a cell
connection. These lie inside the cells and are not part of the grid, so the
check reports their count and largest current for each rail and does not
judge them. A segment that lies on no grid shape and on no cell's supply
pin is not judged either, and the check then fails. With one segment of
the VDD file moved into an SRAM, on a copy of the run's files, it printed
``FAIL VDD Metal1: 1 items lie on no wire, via or cell supply pin of the DEF
and were not judged`` and failed.

Results
-------

The figures come from the whole sign-off run of rtl-19, the layout of
release 1.0 (``runs/signoff_rtl19.rst``). The ``workload`` run sets the
peak, and the drop analysis fed each rail at its five taps (the tap table
above).

================================  ==================  ====================
Figure                            Limit at peak       Result
================================  ==================  ====================
power of the workload             none (grid sized    201.1 mW (155.4
                                  for 200 mW)         internal, 45.7
                                                      switching, 0.07
                                                      leakage)
static drop, VDD                  19.2 mV (1.6%)      18.5 mV (1.54%)
static drop, VSS                  19.2 mV (1.6%)      15.3 mV (1.28%)
================================  ==================  ====================

The power is the sum of ``power/instances.tsv`` at the sign-off's typical
corner. At 1.25 times peak the drop scales to 1.93% on VDD and 1.60% on
VSS, inside the 2% of the specification, with little to spare on VDD. The
worst VDD drop lies at (1,432.3, 2,721.6) um, in the top rows far from
the trunk, as on rtl-18 (18.5 mV there too). The worst VSS drop moved from
the corridor's top (17.3 mV on rtl-18) to (1,631.0, 223.0) um, in the
bottom rows. Since the drop from the chip's
bumps to the taps adds to the block's own, the chip has 0.07% (VDD) and
0.40% (VSS) of the 2% left at 1.25 times peak.

``make check-grid-current`` on the same run's current files passes. Worst
current at peak per layer, against the bar of 0.336 of the LEF's DC limit
(0.7 of the 0.6 derating for a 125 C junction and a 20-year life, at
1.25 times peak):

==========  ==============  ===========================  ===========================
Layer       LEF limit       VDD (share, place in um)     VSS (share, place in um)
==========  ==============  ===========================  ===========================
Metal1      1.0 mA/um       0.294 (3,805.6, 2,842.6)     0.307 (3,844.9, 2,838.8)
Via1-3      0.4 mA/cut      0.260 (1,446.1, 2,615.8)     0.192 (1,642.3, 245.7)
Metal4      2.0 mA/um       0.056 (2,428.2, 1,896.2)     0.051 (2,148.2, 849.3)
Via4        0.4 mA/cut      0.260 (1,444.7, 2,615.8)     0.192 (1,643.1, 245.7)
Metal5      2.0 mA/um       0.147 (2,992.6, 1,401.7)     0.281 (1,270.1, 1,426.7)
TopVia1     1.4 mA/cut      0.081 (2,990.1, 1,431.0)     0.107 (1,270.1, 1,424.2)
TopMetal1   15.0 mA/um      0.063 (2,115.1, 1,441.3)     0.067 (2,145.1, 1,416.3)
==========  ==============  ===========================  ===========================

Every layer is inside the bar. The worst Metal1 still lies in the two top
rails of the corridor, between the fingers of two straps of the same rail,
where the rail runs 45 um past the other rail's fingers; it carried 0.564
and 0.630 of the limit on rtl-18 with the grid alone. The worst stacks now
lie outside the corridor, at 0.260 of the limit, against 0.340 on rtl-18.
The thinnest margin is Metal1 at the corridor's top, 0.307 against 0.336.
How the stacks were found is in ``runs/grid_current.rst``.

The solver also joins the rails to the cells' own supply pins by short
segments, 142,164 on VDD and 141,309 on VSS on this run, the largest
carrying 0.12 mA. The check tells them apart as cell connections and does
not judge them. It judged every other segment, so none failed for lack of
a place.

Memory BIST power
-----------------

The specification asks that the power of the ``mbist`` run stay below the
workload's peak. ``signoff/rcp_bist_power.toml`` shares every setting of
the sign-off configuration and names the ``mbist`` run and mode as the
workload, so ``make bist-power`` measures it with sign-off's own power
check, on the same netlist, parasitics and corner. ``make check-bist-power``
(``scripts/check_bist_power.py``) reads the power figure of both runs and
fails unless the BIST's is the lower. Given a BIST report of 190.0 mW
against a workload of 183.6 mW it failed, and it fails when either run has
no power figure.

=======================  ==========  ==========  ==========
Run on rtl-19            Total (mW)  Internal    Switching
=======================  ==========  ==========  ==========
``workload``             201.1       155.4       45.7
``mbist``                160.4       130.6       29.7
=======================  ==========  ==========  ==========

The ``mbist`` run is measured with the plusargs of the bench's run, faults
in six SRAM models included, because sign-off names runs by them. The
BIST tests the 24 macros in sessions as the specification's Memories
section sets them, and draws 0.80 of the workload's power, most of it in
the clock tree, the registers and the SRAMs (39.9, 72.4 and 41.2 mW), so
the grid's limits at the workload's peak also cover it. On rtl-18 the two
runs gave 160.0 and 200.7 mW.
