Whole sign-off run of rtl-19
============================

Run rtl-19 is the layout of the RTL of commit c3925e3, as rtl-18, with the
supply stacks in the corridor's two busiest bands of rows
(``grid_current.rst``, ``flow/supply_stacks.tcl``), built by the flow of
commit 7e95d6f with the router at six threads. Everything up to global and
detailed routing is rtl-18's: the stacks go in at the routed-repair stage,
which routes the 2,166 nets of the bands again. ``make signoff`` on that
commit ran the whole sign-off with ``--record`` at four checks a time. It
ended in ``SIGNOFF PASS``: 30 checks passed, and frozen, levels, faults
and record had nothing to judge. The sign-off run took 107 minutes, and the
whole target, with the BIST power run and the project's own checks after
it, 121 minutes. Its figures are in ``signoff.csv``, recorded on commit
c5bb658.

Results
-------

============  =======  ===================================================
Check         Verdict  Detail
============  =======  ===================================================
bench         pass     16 of 16; 256 bits a cycle; commit latency of timed
                       hits at most 8 cycles in every run, 6 in the
                       workload run
coverage      pass     lines 97.6%, branches 96.4%
mutants       pass     26 of 30 over all modules, 19 of 20 in control logic
gatesim       pass     24 of 24, synthesized and final netlists
equiv, rtl    pass     6 of 6 and 7 of 7
slack         pass     60 of 60; see below
clocks        pass     24 of 24; clock pin slew 71.1 ps at typical
sdc           pass     30 of 30
electrical    pass     28 of 28
power         pass     201.1 mW for the workload
ir            pass     18.5 mV (1.54%) on VDD, 15.3 mV (1.28%) on VSS
drc, lvs      pass     0 markers; 13 of 13
antenna       pass     1 of 1
grid          pass     7 of 7
routing       pass     6 of 6; 20,978,435 um of wire
rebuilt       pass     the seven committed views equal the build
goals         pass     256 bits a cycle; die 12,217,611 um2
============  =======  ===================================================

Worst slack by mode and corner (ns):

=========  ========  =====  =====  ======
Mode       Check     slow   typ    fast
=========  ========  =====  =====  ======
func       setup     0.002  1.626  2.480
func       hold      0.237  0.148  0.087
mbist      setup     0.002  1.626  2.480
mbist      hold      0.237  0.148  0.087
shift      setup     8.005  9.640  10.415
shift      hold      0.325  0.188  0.104
=========  ========  =====  =====  ======

The worst setup path is that of rtl-18, from ``west_tvalid`` to
``u_front.u_ingress.beat_checksum[25]`` at the slow corner, now at
+0.0024 ns against +0.0047 ns; the stacks lie 3,800 um east of it. The
flow's own timing of the finished layout read +0.018 ns there, 16 ps from
sign-off's figure. ``tx_clk`` has +1.442 ns of setup at the slow corner and
+0.113 ns of hold at the fast one. The clock reaches the registers at
3.31 ns on average at the slow corner, with a spread of 1.01 ns over all of
them and at most 0.39 ns from the mean among the port registers.

Project checks on the same run
------------------------------

==================  =======  ============================================
Check               Verdict  Detail
==================  =======  ============================================
equivalence         pass     finished netlist equal to the RTL (run on
                             commit c5bb658, same layout)
check-route         pass     all 247,081 connected nets have wires
scan-flush          pass     18 chains, 2,557 shift cycles; 16 chains of
                             2,492 or 2,493 flops on clk, 2 of 289 on
                             tx_clk
reset-x             pass     1,647 cycles
check-views         pass     13.9, 8.9 and 9.3 ps worst at slow, fast and
                             typical, against 25 ps
check-topmetal2     pass     no TopMetal2 drawn
check-clock-width   fail     2,114.9 of 1,183,608 um narrower than twice
                             the least width, on 2,374 of 5,092 nets
check-grid-current  pass     worst Metal1 0.294 (VDD) and 0.307 (VSS) of
                             the LEF limit, Via1 to Via4 0.260, Metal5
                             0.281, against 0.336
check-bist-power    pass     160.4 mW against 201.1 mW (0.80)
==================  =======  ============================================

Memory and time
---------------

The summed resident memory of the target's processes, sampled every
15 seconds, peaked at 41.8 GB, 28 minutes in. The machine has 47 GB, and
no swap was used.

Release run
-----------

``make release`` on commit c5bb658 ran the whole sign-off again on the same
layout with the release bars, which fail any open item and compare each
figure with the record above. It ended in ``SIGNOFF PASS``: 31 checks
passed, the record check with 24 of 24 figures equal, and frozen, levels
and faults had nothing to judge. The run took 85 minutes, the target with
the BIST power run and the project's checks 95; the project's checks gave
the same verdicts as above, check-clock-width failing with 2,114.9 um.
Its DRC notes that the kit's extra rules were not run in a release of over
10,000 cells and that density was not checked, as in the recorded run.

Not judged
----------

The setup margin of 2 ps leaves no room for an ECO, and the commit latency
behind runs of misses (L+7+k) is a stated limit of the structure. The
clock-width miss stays open (``signoff/pending``).
