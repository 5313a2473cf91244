Clock wire width after routing
==============================

The clock-width check failed on the finished layout of run rtl-16 with
15,605 um of the 1,041,346 um of clock wire above the last buffer stage
narrower than twice the least width. All of it was wire that the router
writes as TAPER on the 4,059 nets with the double-width rule, 21,255
segments in all, most of them the short Metal2 and Metal3 pieces between a
cell pin's via and the first wide wire. The router's switch against the
taper is not kept (``clock_taper_trial.rst``), and letting the router mend
the spacing after the tapers were removed left 8,337 um tapered again
(``clock_gate_rule.rst``).

The new ``clock-width`` stage (``flow/clock_width.py``) runs after the
finish stage on ``finish.def``. It draws each tapered segment at the
rule's width where the wide shape keeps the technology LEF's spacing to
every other shape on its layer, fills the notch where the wide shape comes
near a shape of its own net, and widens the clear ends of a segment that
does not clear as a whole. It moves no wire. Its output ``final.def``
differs from ``finish.def`` only in those wire segments and 443 patches,
and the GDS is streamed from it. The stage took 103 s and 0.9 GB.

=======  ========  ===================  ==================
Layer    Segments  Tapered before (um)  Tapered after (um)
=======  ========  ===================  ==================
Metal1   464       196.9                90.1
Metal2   8,982     9,208.1              1,476.4
Metal3   10,647    5,156.2              279.3
Metal4   830       934.3                292.1
Metal5   332       109.3                19.6
Total    21,255    15,604.7             2,157.5
=======  ========  ===================  ==================

``make check-clock-width`` on ``final.def``::

  narrow: 2157.5 um in 3468 segments on 1827 nets (each in build/rcp/clock_width.rpt)
  FAIL clknet_0__001853_ Metal4 at (0.480, 825.247) is 0.200 um wide over 201.705 um, below 0.4 um
  FAIL 2157.5 um of wire above the last stage is below twice the least width

The total length measured, 1,041,345.7 um, is the same as before, so no
wire was lost or added.

Checks of the widened layout
----------------------------

Sign-off's ``drc`` and ``routing`` checks ran on ``final.def`` and the GDS
streamed from it, with the project's configuration pointed at those two
files::

  PASS  drc          3 of 3 items passed, 1640 s
  PASS  routing      6 of 6 items passed, 2093 s

The kit's KLayout deck, run alone on the same GDS for the Metal1 to Metal5
and Via1 to Via4 tables (``run_drc.py --table metal1 --table metaln
--table via1 --table vian --mp 4``, rules M1.a to M5.i and V1.a to V4.c),
found no marker in 500 s::

  KLayout DRC Check Passed: No DRC violations detected in the layout.

An earlier version of the stage accepted a notch patch that cleared other
nets' shapes but came within 0.18 um of a shape of its own net. On that
layout the kit's deck in the sign-off run wrote 34 M2.b markers, and the
routing check failed with 32 Metal2 spacing markers at the same places::

  fail rules/Metal_Spacing/Metal2: 32 in routing/violations.txt: _001643_ at 3467.330 1514.077 um, _001748_ at 3551.230 186.877 um, _001846_ at 323.710 954.682 um and 29 more

Every marker lay on one of the 1,223 patches of that version. A patch must
now clear every shape that it does not join, which keeps 443 of them and
raised the wire left narrow from 1,773 um to 2,158 um.

What is left
------------

``build/rcp/clock_width_stage.rpt`` lists each segment left narrow with
the nearest shape that its wide shape would clash with:

======================================================  ============
Nearest shape                                           Tapered (um)
======================================================  ============
another net's wire on the next track (0.25 um or more)  1,016.2
another net's wire or via closer than that              463.7
a shape of its own net that no patch could join         581.7
macro obstruction, supply wire or cell pin              95.9
======================================================  ============

On the next track, a wire centred on its own track and widened by 0.10 um
on each side (0.08 um on Metal1) leaves 0.175 to 0.18 um to the
neighbour, against 0.21 um (0.18 um on Metal1). The rest can only be
widened by moving the neighbouring wire or by an off-centre wide wire.
The stage draws neither, so that every wire keeps the path points of the
router's vias. The longest piece left,
201.7 um of Metal4 on ``clknet_0__001853_`` at the die's west edge, runs
0.21 um beside ``net80127``.

Timing and electrical checks were not run again on the widened layout.
No cell changed, and the clock wires are wider only near pins. The hand-off
views are still written from ``finish.odb``. LVS, and the kit's extra and
density rules, which the project's sign-off configuration leaves out at
this size, were not run. The miss stays listed under
``clock_width`` in ``signoff/pending`` with the new figure.

Nets that also drive sinks
--------------------------

The stage widens the nets that carry the double rule. Until trial scan-1
the tree stage gave the rule only to nets with no register, latch or macro
load, so the 38 nets of rtl-21 that drive macro clock pins or registers
beside a buffer of the next stage were routed at the least width, and the
check did not measure them (10,287.2 um, ``scan_enable_timing.rst``). Such
nets now take the rule and are widened here like the others: on scan-1 the
stage left 2,825.9 um of 20,063.0 um tapered, on 5,623 ruled nets.
