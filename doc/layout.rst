Layout
======

The layout of ``rcp`` is built by the stages in ``flow/``, one make target
each, from the synthesized netlist to GDS. Every size below is derived by
the scripts from the netlist and the macros' LEF views, except the outline,
which is fixed (Outline below). The
tools that run each stage are listed in ``tools/README.rst``.

Stages
------

================  ============================  ============================================
Target            Script                        Result in ``build/rcp``
================  ============================  ============================================
``synth``         ``tools/synth.tcl``           ``synth.v``, ``synth_counts.rpt``
``floorplan``     ``flow/floorplan.tcl``        ``floorplan.odb``, ``floorplan_vars.tcl``,
                                                ``reset_synchronizers.tcl``
``pdn``           ``flow/pdn.tcl``              ``pdn.odb``, ``taps.txt``
``place``         ``flow/place_global.tcl``,    ``place_global.odb``, ``place_scan.odb``,
                  ``flow/place.tcl``            ``place.odb``, ``place.def``
``cts``           ``flow/cts.tcl``              ``cts.odb``, ``cts.def``, ``cts_clock.rpt``
``route``         ``flow/route.tcl``            ``route_global.odb``, ``route.odb``,
                                                ``route.def``
``eco``           ``flow/eco.tcl``,             ``eco.odb``, ``eco.def``
                  ``flow/supply_stacks.tcl``
``fill``          ``flow/fill.tcl``             ``fill.json``, ``fill.odb``, ``fill.def``
(extract)         ``flow/extract.tcl``          ``fill.spef``
``finish``        ``flow/finish.tcl``           ``finish.odb``, ``finish.def``
``hold-eco``      ``flow/hold_eco.tcl``         ``finish.spef``, ``hold_eco_first.odb``,
                                                ``hold_eco_first.spef``,
                                                ``hold_eco.odb``, ``hold_eco.def``
``clock-width``   ``flow/clock_width.py``,      ``final.def``, ``clock_width_stage.rpt``
                  ``flow/clock_width_antenna``
                  ``.tcl``
(GDS, reports)    ``flow/stages.mk``,           ``rcp.gds``, ``finish_clock.rpt``
                  ``scripts/clock_report.tcl``
================  ============================  ============================================

A stage is redone when the content of its inputs changes, not their dates.
Each stage has a stamp that holds a hash of its scripts, constraints and
settings and of the stamp of the stage before; the stamp is rewritten only
when the hash changes, and the stage's database depends on the stamp. Every
stage writes its database, and later stages start from it.

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
design (or on ``CHECK_DEF``), and ``make layout-image`` draws
``doc/layout.png`` from it, with the cells shown by their density.

The routed repair (``eco``) times on the router's own extraction. That
extraction gives the long clock nets behind some clock gates about a third
of the resistance that the open extractor (OpenRCX, with the kit's rules)
finds, and it leaves the metal fill out, so on run rtl-10 it read +0.008 ns
of setup and +0.10 ns of hold slack where sign-off read -0.21 ns and
-0.12 ns. The ``finish`` stage therefore extracts the filled layout with the
open extractor, takes the fill off, repairs setup, hold, slew and load on
that file's parasitics, routes the changed nets and fills again.

The ``finish`` stage times the slow and the fast corner in one session,
where it read every hold path at +0.150 ns on run rtl-23 while the finished
layout, timed one corner a session as sign-off times it, held two
``west_tdata`` ends at -0.009 ns at the fast corner. The ``hold-eco`` stage
therefore extracts the closing stage's layout and lists, in one session for
each of the fast, typical and slow corners, every end under 0.03 ns of hold
(``HOLD_ECO_MARGIN``). Each listed end whose slow setup slack keeps 0.8 ns
(``HOLD_ECO_SETUP_ROOM``) gets a delay cell (``sg13g2_dlygate4sd1_1``) on its
pin. On run rtl-24 it padded 39 ends and left none
(``runs/signoff_rtl24.rst``). In the same session the stage then times the
slow corner alone on the extracted parasitics and repairs setup to 0.05 ns
(``SETUP_ECO_MARGIN``). A register still under that margin gets a buffer on
its clock pin, where every path that it starts keeps 0.3 ns and its clock
stays within 0.5 ns (``SETUP_SKEW_LIMIT``) of the registers' mean arrival.
The changed nets are routed again and the layout filled again. That first
round's setup repair times the nets that it changes on global-route
estimates, so its layout is extracted again and timed at the slow corner.
Where it misses setup there, a second round repairs setup in the same way
on those parasitics (``hold_eco.def``), and otherwise the first round's
layout is kept. The clock-width stage, the views and ``make equivalence``
read the result.

Before its repairs, the ``finish`` stage sizes up each tree buffer whose net
has a pin over 0.3 ns of slew at the slow corner (``CLOCK_NET_SLEW``), in up
to three rounds. The tree stage sizes its buffers on estimated wires, and
on run rtl-26 a ``sg13g2_buf_2`` with 970 um of extracted wire held 14 flops
of the SACK queue 0.59 ns after the mean arrival, and another net gave an
SRAM's clock pins more slew than the macro's limit.

Each repair of timing, from placement on, reads the tools' repair settings
(``PNR_SETTINGS``), which price 1% of the period at 20% of cell area and run
the repair's high effort. At the default price the closing repair of trial
lead-cap-1 (``runs/signoff_rtl25.rst``) stopped 0.29 ns short of setup with
a third of the core free.

The closing stage delays the clock of an SRAM read register whose read
misses its margin (SRAM read registers, below). No such register is clocked
more than 0.35 ns (``LEAD_SKEW_LIMIT``) after the mean clock arrival of the
registers at the slow corner, since in shift every scan flop is on a port
path of ``scan_en`` and sign-off holds those to 0.6 ns of the mean. On run
rtl-24, without the limit, stacked buffers clocked 179 read registers up to
0.96 ns after it.

The placement and tree repairs work to a setup margin of 0.5 ns
(``PLACE_SETUP_MARGIN``). The sequencer's decision paths lost 0.39 to 0.62 ns
between the tree stage's estimates and the open extractor's parasitics of
the routed layout, and the later repairs won back only part of that when
the margin was not held (``runs/setup_margin.rst``).

Metal fill covers Metal1 to TopMetal1. The chip's TopMetal2 crosses the
block with the supply taps, so the block leaves that layer empty, and the
fill rules are a copy of the platform's without TopMetal2.

Core
----

Cells and macros fill 62% of a 3:2 core. The cell area is counted as it
will stand after the floorplan: each plain flop at the area of its scan twin
(``sg13g2_sdfrbpq_1`` is 16.80 um wide against 12.96 um) and each pin that a
tie cell drives with a tie cell of its own, since the placement gives every
load its own tie. With A the area so counted,

  W = sqrt(1.5 A / 0.62), H = W / 1.5,

rounded to whole sites (0.48 um) and rows (3.78 um). At the planned size,
A = 3.38 mm2 of macros and about 2.7 mm2 of cells give W of about 3,840 um
and H of about 2,560 um. The die is the core plus a margin of 21 sites
(10.08 um) on each side and 3 rows (11.34 um) at the top and bottom. ``make
floorplan CORE_WIDTH=...`` fixes the width.

Outline
-------

The outline is fixed at a core of 4,255.20 x 2,835.00 um, sized by the rule
above from the placed area of run rtl-8 (7,483,553 um2). The die is
4,275.36 x 2,857.68 um (12,217,611 um2). The frozen RTL of run rtl-9 placed
7,512,890 um2 on it, 62.3% of the core, and the RTL frozen at commit b704a19
places 7,523,219 um2 in run rtl-15, 62.4% of the core's 12,063,492 um2. The outline stays fixed because the
five supply taps per rail in signoff/rcp_common.toml stand at x = (2i+1) W/10 of
the die's width, and because a core sized from a later netlist's area
(4,260 um) left a Metal5 grid shape cut off (PSM-0069).

The ``eco`` stage repairs setup and hold on the routed database with
extracted wires, takes the wires off every net whose pins changed or moved
and routes them again, before metal fill.

Macro rows
----------

The rows stand as the specification's floorplan table places them. Each
macro is found by its wrapper's instance name (``u_hold_0`` to
``u_link_1``). The four inner rows (R2 to R5), which stand between two
channels, are spread from the west edge to the corridor with equal gaps, so
that their gaps are wide and those of the back-to-back pairs overlap; at
the planned width the gaps are about 230 um in R2 and R5, 150 um in R4 and
100 um in R3. R1 and R6 at the die edges carry no north-south wires and are
packed from the west with 40 um between macros (two 10 um halos and 20 um
of wires), which leaves room east of R6 for the south pins and the south
output path. R0 macros, whose signal pins all lie on their bottom edge on
Metal2, face the channel below them; MX macros face the channel above. In
a row of macros of two heights (R4, R6) the pin edges line up on the
channel side.

R2 and R3, and R4 and R5, stand back to back, 20 um apart: twice the halo,
so that no cell row is left between them, while north-south wires through
gaps that do not line up can jog there on Metal3.

The three channels share the height that the rows leave in the ratio
340 : 760 : 220 (P : T : S) of the specification, and the script checks
that the core's center line falls inside channel T, where the power trunks
run.

The pass-through corridor is 200 um wide and ends 240 um short of the
core's east edge (x = 3,825.28 to 4,025.28 um on the fixed outline). The script
stops if a row reaches into it. Stage 1 of the pass-through (the flops that
``txbus_in`` loads) is held in the corridor's part of channel P and stage 2
(the flops that drive ``txbus_out``) in its part of channel S, both 10 um
clear of the rows.

Every cell row within 10 um of a macro is cut, which is the keep-out around
each macro.

Every core unit has its own reset synchronizer, which the placer keeps
among the flops that it releases. The transmit synchronizer is held in a
40 um square at the middle of the corridor on the center line, between the
two pass-through stages.

SRAM read registers
-------------------

The slow-corner clock-to-output of the macros is 6.6 to 6.9 ns, with the 5%
derate, and the scan flop that takes the read data needs about 0.35 ns of
setup, so a read leaves about 0.5 ns of the 8 ns cycle for the wire. Every
read data pin (``A_DOUT``, ``B_DOUT``) therefore drives the D pin of one
register with no logic between, and the floorplan holds that register in
a strip along the macro's pin edge: the first five cell rows beyond the
halo (18.9 um), below an R0 macro and above an MX one. The strip is cut
into pieces about 100 um wide, and each register goes into the piece under
its own pin, so that no read wire runs along the row. The script finds the
registers from each wrapper's macro and stops if a read pin drives anything
else. Once the scan flops are in, the read nets are marked dont_touch, so
that no repair puts a buffer on them. The floorplan check holds every
register within 150 um of its pin.

Pins
----

==========================================  =========  ===================================
Ports                                       Edge       Place
==========================================  =========  ===================================
``west_*``                                  west       channel P
``rst_n``, ``test_mode``, ``scan_en``,      west       channel T
``scan_in``
``clk``                                     west       on the center line
``east_t*``                                 east       channel P
``east_desc_*``                             east       channel S
``scan_out``                                east       channel T
``txbus_in``, ``tx_rst_n``, ``tx_clk``      north      corridor, ``tx_clk`` in its middle
``txbus_out``                               south      corridor
``south_*``                                 south      between R6's last macro and the corridor
==========================================  =========  ===================================

Pins lie on Metal3 and Metal5 on the east and west edges and on Metal2 and
Metal4 on the north and south edges.

Power grid
----------

The grid is sized for a peak of 200 mW, the top of the estimate, at the
1.2 V of the drop analysis: 167 mA a rail, 208 mA at 1.25 times peak. At
1.25 times peak every wire and via may carry 0.42 of the technology LEF's
DC limit, which gives TopMetal1 6.3 mA/um, Metal5 0.84 mA/um, Metal1
0.42 mA/um, a cut of Via1 to Via4 0.168 mA and a cut of TopVia1 0.59 mA.
The drop is judged at the workload's own power against 1.6%, or 19.2 mV.

========================  ==========================================  ================
Part                      Size                                        Layer
========================  ==========================================  ================
trunk, one per rail       20 um, 5 um apart, along the center line    TopMetal1
straps                    10 um, every 80 um per rail, VDD and VSS    TopMetal1
                          40 um apart
bridges                   10 um, TopVia1 arrays of 12 x 9 cuts        Metal5
SRAM straps               4 um, every 20 um over each macro            Metal5
strap fingers             10 um, 2.5 um to each side of a strap       TopMetal1
                          within 175 um of the corridor, in the
                          bands y = 2,800 to 2,854 um, 2,231 to
                          2,392 um, 1,693 to 1,815 um and 231 to
                          262 um
rails                     0.44 um, the cells' own                     Metal1
rail via stacks           one cut of Via1 to Via4, two of TopVia1     Metal2 to Metal5
                          at the straps; in the bands, one of
                          TopVia1 every 2.4 um under strap and
                          fingers, every 1.2 um in the top band
========================  ==========================================  ================

Trunk. Each tap feeds a fifth of the block, 41.7 mA at 1.25 times peak,
which splits east and west, so a trunk carries at most 20.8 mA and needs
3.3 um. At 20 um its drop over the 384 um from a tap to the midpoint
between taps, with the load spread evenly, is 16.7 mA x (0.021 x 384 /
20) / 2 = 3.4 mV at peak.

Straps. The mean load is 167 mA over 9.8 mm2, 1.7e-5 mA/um2. A strap
serves an 80 um column over the 1,280 um from the trunk to the core edge,
1.74 mA (2.2 mA at 1.25 times peak, which 0.35 um of TopMetal1 would
carry), and drops 1.74 mA x (0.021 x 1,280 / 10) / 2 = 2.3 mV at peak.
The straps cover 25% of TopMetal1, the layer's least density.

Bridges. A strap that meets the other rail's trunk is cut 3 um clear of
it, and its ends are joined by a Metal5 bridge 10 um wide, as wide as the
strap, under the trunk, with a TopVia1 array in an 8 um landing at each
end. The bridge runs 1 um past each landing, and the rail via stacks
under it and its landings end on it. The bridge carries one half strap,
2.2 mA at 1.25 times peak, which needs 2.6 um of Metal5. The straps beside
a tap carry about twice that, and at the full-rate peak the bridges beside
the taps carried 0.663 mA/um at 8 um (trial grid-1), 0.331 of the limit.
With 5 um landings the current turned into the landing's 4.84 um tall pad
at 0.815 mA/um (0.407 of the limit, rtl-21 at the full-rate peak).

Edge rows. The macros of the rows R1 and R6 stand 40 um apart at the die
edges, which leaves 20 um of cell rows between them that no strap of one of
the rails may cross, since each rail's straps stand 80 um apart. These gaps
carry hard placement blockages. With cells in them the VDD drop reached
22.7 mV at the full-rate peak on rtl-21, against 12.0 mV elsewhere.

Rails. A rail is fed by a via stack at every strap of its net, 80 um
apart. With twice the mean load (channel T), a rail carries 1.3e-4 mA/um,
at most 5.2e-3 mA between two stacks against 0.185 mA, and drops 0.03 mV.
Each stack carries 0.01 mA against 0.168 mA for its single cut. The stacks'
pads on Metal2 to Metal5 are kept to the least width, so that they take
few of the tracks under the straps.

Corridor. The pass-through gathers its drivers in the corridor. The 288
``txbus_in`` port buffers stand in its top rows, next to their pins, and
each drives about 300 um of wire down to stage 1 in channel P; with the
root buffer of ``tx_clk`` they draw about 0.8 mA over 120 x 50 um,
1.3e-4 mA/um2, eight times the mean. Around the two stage regions stand
the stage flops, the leaves of the ``tx_clk`` tree and the buffers that
drive the 2 mm wires from stage 1 to stage 2, up to 0.6 mA over 80 x 60 um.
A single-cut stack is about 82 ohm (four cuts of 20 ohm and two TopVia1
cuts of 4 ohm), more than the 25 ohm of 80 um of rail, so the rails there
share their load with the stacks of quieter parts of the row. On run
rtl-16 the rails of the top two rows carried up to 0.25 mA, 0.56 of
Metal1's limit at peak, and their stacks 0.13 mA a cut, and with only the
top rows strapped (run gaps-2) the rails under the buffers at the south
edge of stage 1 reached 0.40. Metal5 straps over those rails (runs gaps-2,
gaps-3 and grid-1) took Metal5 tracks from the corridor's wires and the
layout's setup margin, and were not kept. On rtl-18 the worst were the top
two rails (0.63 of the limit) and the rows of the bus's repeaters at
y = 1,708 um (0.33). In those two bands, y = 2,816 to 2,847 um and 1,693 to
1,724 um, each TopMetal1 strap within 175 um of the corridor has a 10 um
TopMetal1 finger 2.5 um to each side, joined to it at the band's top, so
that one rail's TopMetal1 covers 35 of every 80 um, and every rail has a
single-cut stack every 2.4 um under strap and fingers. A rail then carries
its load at most about 22 um to a stack. Since the corridor's vertical
tracks are full of the bus's wires, the stacks are placed at the
routed-repair stage, which routes the bands' nets again around them
(``flow/supply_stacks.tcl``, ``runs/grid_current.rst``). Each stack takes
one Metal2 and one Metal4 track at its rail, one in five there.

On rtl-25 the top band's VDD rail at y = 2,842.56 um, which its fingers did
not reach because the VSS arm stood above it, carried 0.463 of the limit
beside the strap at x = 3,790 um, and the rails of stage 1 at the bottom of
channel P 0.374. The top band now runs from 2,800 to 2,854 um, above the
core's top edge, and its straps are drawn on to its top, so that the VSS
arm stands above the top rails and the VDD fingers reach them; it has a
stack every 1.2 um, because the port buffers there are packed closer than
the fingers. Three more bands cover stage 1 (y = 2,231 to 2,392 um), the
repeaters' rows up to channel T's top (1,693 to 1,815 um) and the bottom
rows of channel S under the corridor (231 to 262 um). On rtl-25's routed
layout the worst Metal1 item then fell to 0.29 of the limit (trial
grid-2 in ``runs/runs.csv``).

The estimated drop at peak is about 6 mV (0.5%) against 19.2 mV. No
TopMetal2 is drawn in the block; the taps are the chip's. Their points,
five per rail at x = (2i + 1) W / 10 of the die width on the trunks'
center lines, are written to ``build/rcp/taps.txt`` and are the sources of
the sign-off drop analysis.

Scan
----

After the floorplan every flop is replaced by its scan twin under the same
name, with SCE on ``scan_en``. After global placement the flops are
stitched by place into 16 chains on ``clk`` and 2 on ``tx_clk``. Each
domain is cut into horizontal bands of equal flop count, one band a chain,
and a chain runs from its ``scan_in`` on the west edge to its ``scan_out``
on the east edge as a serpentine over an odd number of stripes of its
band. The number of stripes k balances the length run along the stripes
against the steps within them: k = sqrt(n h / 3W) for n flops in a band of
height h.

The first stage of each reset synchronizer stands just ahead of its second
stage in the chain, so that it feeds nothing but that flop and never ends a
chain. The tie that held each ``scan_out`` low is removed, and a buffer
beside the chain's last flop drives the port. Repair then buffers
``scan_en`` as a tree, and ``scan_in`` like every input.

Timing
------

Placement, the clock tree and routing are timed with the ``func``
constraints, their 5% derates and uncertainty, with scan flops and clock
gates in, at two corners: setup binds at the slow corner (1.08 V, 125 C)
and hold at both, since the SRAMs' input hold binds at the fast one
(1.32 V, -40 C for the cells, -55 C for the macros' views). ``scan_en`` and
``test_mode`` are left free there (``flow/layout_sdc.tcl``), so that the
scan paths get hold repair and the reset bypass gets a buffered tree; the
sign-off modes hold them by case analysis.

With ``test_mode`` free, each raw reset also reaches every flop of its
domain through the synchronizers' test bypass. Only scan shift uses that
path, at 50 MHz, so the layout bounds it by the 20 ns shift period, as the
``shift`` constraints do. The wires from ``rst_n`` and ``tx_rst_n`` to the
synchronizer flops, which the floorplan lists in
``reset_synchronizers.tcl``, keep the bound of one functional period. The
recovery and removal checks form their own path group (``asynchronous``),
which the stage reports list beside the clocks.

After placement, setup repair and the placement improvement leave a few
nets into the macros over their input slew limit (0.6 ns), so the
electrical repair runs once more on the legal placement, followed by a
second setup repair. The router's repairs also buffer nets against noise
from switching neighbours, which no limit of this design asks for; that is
turned off in the tool settings (``tools/README.rst``).

Behind the clock tree the constraints are read again, so that the port
budgets count from the mean clock arrival. Hold repair keeps 0.1 ns in
hand. On global routes, repair runs inside an incremental routing session,
so that the nets it touches are routed again before they are timed.

Clock tree
----------

The tree builder balances the flops and the SRAM clock pins of ``clk``
together, with clusters of at most 8 sinks (the kit's fanout limit) and a
skew limit of 0.3 ns. A leaf spans at most 150 um (``CTS_LEAF_SPAN``), less
than the lowest macro row with its halos (157 um), so that no leaf has sinks
on both sides of a row. The tree's estimates take such a leaf's wire as
straight, but the router takes it around the macros: on run rtl-16 one such
leaf, driven by an ``sg13g2_buf_8`` over about 360 x 315 um, reached 177 ps
at the typical corner against the limit of 150 ps. Where the paths into a
macro have at least 0.6 ns of setup slack behind the tree, its clock pins
are then moved up the tree to a net that the clock reaches 0.15 to 0.3 ns
ahead of the macro's read registers, and that has room for them under the
fanout limit. This gives the read data that much more time and the macro's
input hold that much more margin, while macros and flops stay within the
skew limit. The macros whose inputs lack the slack keep the place that the
builder gave them.

A clock gate whose registers lie in two channels would have its gated
tree cross a macro row through the gaps between the macros, which the tree
builder takes as a straight wire. On run rtl-25 each odd-half gate of the
record store clocked about 46 registers in channel T and 21 in channel S,
and the routed trees put them up to 1.37 ns after the mean clock arrival at
the slow corner, where scan shift allows 0.6 ns. Before the tree is built,
each such gate therefore gets a copy in each further channel (S, T or P),
placed among that channel's registers, which it then clocks; registers in
the corridor, east of it or between the macros of a row stay on the gate.
A copy takes the gate's own enable and test enable. Sign-off's
equivalence checks take it as the gate's enable; the project's equivalence
job folds each copy back into its gate after checking that its clock,
enable and test enable come from the gate's nets through buffers and
inverters alone (``scripts/fold_gate_copies.py``), since the checker finds
no relation for the registers on a copy's clock otherwise.

Every clock net above the last buffer stage, that is every clock net that
drives no register or macro, is routed at twice the minimum width and
spacing on Metal1 to Metal5.

Clock wire width
----------------

The router narrows a wire of these nets to the default width where it
nears a pin, and writes that wire as TAPER. On run rtl-16 this was
15,605 um in 21,255 segments, mostly the short Metal2 and Metal3 pieces
between a cell pin's via and the first wide wire. The ``clock-width``
stage runs on the finished layout and draws each such segment at the
rule's width (0.32 um on Metal1, 0.40 um on Metal2 to Metal5) where the
wide shape keeps the technology LEF's spacing to every other shape on its
layer: wires, vias and patches of every net, supply wires, cell and macro
pins and obstructions, routing blockages and metal fill. The spacing is
read from the LEF's spacing table at the wider shape's width and the
parallel run, so the wide-metal rows (0.22 um on Metal1 and 0.24 um above,
from 1 um of run) apply. Segments are taken longest first, and each wide
shape joins the set that later segments are checked against.

A shape of the same net that the wide shape touches needs no spacing. One
that it does not touch, but comes closer to than the spacing, would leave
a notch in the net's metal. Where the gap already lies inside a shape of
the net (a via pad inside a wide wire), nothing is added. Otherwise the
gap is filled with a patch of the net, if the patch clears every other
net's shapes.

Where the whole segment does not clear, the longest piece that clears is
widened at each end, and only the part between stays tapered. Two wide
pieces must stand at least the rule's width apart, since closer pieces
would merge into the wide segment that failed. The stage writes
``final.def``, which differs from ``finish.def`` only in these segments
and patches, and ``clock_width_stage.rpt``, which lists every segment
left narrow with the nearest shape that stops it. The GDS is streamed from
``final.def``, and sign-off reads both.

The stage moves no wire of another net. A tapered piece therefore stays
where another net's wire runs on the next track beside it: the wide wire,
centred on its track, reaches 0.10 um closer to that wire (0.08 um on
Metal1), which leaves less than the least spacing.

Clock pin slew
~~~~~~~~~~~~~~

Sign-off holds every register clock pin to 150 ps at the typical corner,
which the layout stages do not time. The tree is held at the slow corner
instead, to a limit on the flop clock pins of 125 ps (``CTS_SINK_SLEW``).
The leaves aim at four fifths of it, and the ``cts`` target fails where the
stage's clock report finds a flop clock pin over it. The output
transition of the clock buffers and of the clock gate is 1.53 to 1.64 times
longer at the slow corner than at typical (Liberty, 0.1 ns input slew,
0.1 to 0.4 ns output). The share of a leaf's slew that comes from its wire
grows only with the capacitance, by 1.12 at the slow corner's extraction,
so the ratio lies between 1.12 and about 1.6. The detoured leaf of run
rtl-16 had 236 ps at the slow corner against 177 ps at typical (1.33). A
limit of 125 ps at the slow corner keeps the typical corner under
125 / 1.12 = 112 ps even on a leaf that is all wire.

Clock reports
~~~~~~~~~~~~~

``scripts/clock_report.tcl`` reports, for each clock and corner, the
insertion delay (least, mean and greatest arrival at the clock pins, without
derates) and its spread, over flop and SRAM clock pins together and over the
flops alone, and the worst clock pin slew of flops and of SRAMs with the
number of flop clock pins over 150 ps, and counts the clock buffers and the
clock nets with a non-default rule. It loads one corner a session, because
the timer's pin figures are the worst over the corners loaded. The ``cts``
target runs it on ``cts.odb`` with placement estimates, and the ``finish``
target on ``finish.def`` with the open extractor's parasitics, the
capacitance scaled to the corner as for the closing repair. The results
stand in ``build/rcp/cts_clock.rpt`` and ``finish_clock.rpt``, with one file
per corner beside them. ``make clock-report CLOCK_STAGE=route_global`` runs
it on the global routes, the first stage at which a leaf's detour shows.

The spread is the difference between the earliest and the latest clock pin
of a clock, which is wider than the skew between registers that share a
path, as sign-off reports it.
