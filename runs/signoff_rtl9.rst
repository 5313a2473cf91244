Whole sign-off of run rtl-9
===========================

``signoff run signoff/rcp.toml -j 2`` was started on the finished layout of
run rtl-9 (RTL and bench of commit 6f1bcdd) at 18:01 and had not finished
when the figures below were taken, about three hours later. A first whole
run on the layout of run rtl-8 had been stopped by the machine running out
of memory, while other runs shared it, after its power check. The checks
that had reported:

============  =======  =================================================
Check         Verdict  Detail
============  =======  =================================================
lock          pass     the project's copies equal the locked files
design        pass     14 of 14
size          pass     2 of 2
structure     pass     7 of 7, with the AXI4-Stream keep bit allowed
equiv         pass     6 of 6
rtl           pass     7 of 7
placement     pass     3 of 3
antenna       pass     1 of 1
crossings     pass     5 of 5
grid          pass     7 of 7
power         pass     4 of 4
lvs           pass     13 of 13
drc           fail     40 Metal1 spacing faults (M1.e) at y = 486.54 um
bench         open     15 of 16; backpressure failed on the bench of
                       6f1bcdd (a model fault, fixed in 4143abf)
coverage      open     needs every run to pass on this commit
============  =======  =================================================

The M1.e faults lie on one line at y = 486.54 um, from x = 207 um eastward::

  fail rule/M1.e: 40 of '5.16. M1.e Min. space of Metal1 lines if, at least
  one line is wider than 0.15 um and the parallel run is more than 1.0 um is
  0.22 um' at (207.01, 486.54) in rcp, (224.88, 486.54) in rcp, (338.80,
  486.54) in rcp and 37 more

They were not traced before landing. The deck ran without the kit's extra
rules (``decks.extra_rules = false``), and the SRAMs are black boxes to it.

A run of ``--only lock,design,bench,coverage,mutants`` on commit 4143abf
(the same RTL, the fixed bench) passed bench (12 of 12) and coverage, and
caught 20 of 30 mutants over all modules against a bar of 26; the
control-logic draw passed.

Not reported by landing: ir, routing, macros, gatesim,
mutants of this run, and the timing checks (corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions). Static drop, grid
current and sign-off slack are therefore still unmeasured on this layout.
