Whole sign-off run of rtl-21
============================

Run rtl-21 is the layout of release 1.1: the RTL of commit c3925e3, as in
release 1.0, through the flow of commit 402235b (``setup_classes.rst``).
``make signoff`` on commit 7292687, with the layout already built, ran the
whole sign-off with ``--record`` at three checks a time. It ended in
``SIGNOFF PASS``: 30 checks passed, and frozen, levels, faults and record
had nothing to judge. The sign-off run took 199 minutes. Its figures are in
``signoff.csv``, recorded on commit 892495b.

A first start of the same target at four checks a time was stopped by the
kernel after 44 minutes: the summed memory of the run reached 46.9 GB, its
main process alone 24 GB, on a machine of 47 GB with other work beside it.
The whole run now takes three checks at a time (``SIGNOFF_JOBS``).

Results
-------

The run's last lines::

  PASS  slack        60 of 60 items passed, 6617 s
  PASS  clocks       24 of 24 items passed, 10546 s
  PASS  sdc          30 of 30 items passed, 10548 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rcp: 30 passed; not applicable: frozen, levels, faults, record

============  =======  ===================================================
Check         Verdict  Detail
============  =======  ===================================================
bench         pass     16 of 16; 256 bits a cycle; commit latency of timed
                       hits at most 6 cycles in the workload run
coverage      pass     lines 97.67% (3,353 of 3,433), branches 96.44%
                       (1,355 of 1,405)
mutants       pass     28 of 30 over all modules, 19 of 20 in control logic
gatesim       pass     24 of 24, synthesized and final netlists, each from
                       four start states
equiv, rtl    pass     6 of 6 and 7 of 7
slack         pass     60 of 60; see below
clocks        pass     24 of 24; clock pin slew 75.5 ps at typical
sdc           pass     30 of 30
electrical    pass     28 of 28
power         pass     204.7 mW for the workload
ir            pass     19.2 mV (1.597%, bar 1.6%) on VDD, 11.9 mV (0.99%)
                       on VSS
drc, lvs      pass     0 markers of 590 rules; 13 of 13
antenna       pass     1 of 1
grid          pass     7 of 7
routing       pass     6 of 6; 0 of 250,433 nets open, 0 violations
rebuilt       pass     the seven committed views equal the build
goals         pass     256 bits a cycle; die 12,217,611 um2
============  =======  ===================================================

Worst slack by mode and corner (ns):

=========  ========  =====  =====  ======
Mode       Check     slow   typ    fast
=========  ========  =====  =====  ======
func       setup     0.126  1.653  2.415
func       hold      0.256  0.169  0.093
mbist      setup     0.126  1.653  2.415
mbist      hold      0.256  0.169  0.093
shift      setup     8.598  9.822  10.491
shift      hold      0.289  0.182  0.093
=========  ========  =====  =====  ======

The worst setup path is ``west_tuser[9]`` to the enable of
``u_front.u_verdict.g_entry[1].u_accept_gate`` at the slow corner, as on
rtl-20; no endpoint is under 0.1 ns and 39 are under 0.2 ns. The flow's
extracted report of the finished layout read +0.126 ns
(``finish_slack_slow.rpt``), the same as sign-off. ``tx_clk`` has
+1.439 ns of setup at the slow corner (``scan_in[17]`` to a pass-through
register) and +0.140 ns of hold at the fast one. The clock reaches the
port registers of ``clk`` at 3.08 ns on average at the slow corner, with at
most 0.44 ns from the mean, against 0.5 ns.

Worst ``clk`` setup path by class at the slow corner, from the same run
(the classes of ``setup_classes.rst``):

=====================  ========  ========  ============================================
Class                  rtl-19    rtl-21    worst path on rtl-21
=====================  ========  ========  ============================================
west port inputs       +0.002    +0.126    ``west_tuser[9]`` to ``u_verdict.g_entry[1]``
                                           gate
macro reads            +0.017    +0.275    ``u_hold_2`` ``B_DOUT[28]`` to
                                           ``port_b_data[28]``
sequencer              +0.050    +0.156    ``decide_cache[3]`` to ``decide_match[17]``
tracker                +0.060    +0.181    ``u_commit.unit_point[2]`` to
                                           ``unit_window[62]``
front queue            +0.068    +0.261    ``u_verdict.held_verdict[43]`` to
                                           ``lane[77]``
other front end        +0.083    +0.347    ``spare_valid`` to ``beat_data[8]``
=====================  ========  ========  ============================================

The static drop on VDD rose from 18.5 mV on rtl-19 to 19.2 mV, with the
workload's power from 201.1 to 204.7 mW, and now sits 0.003% of the supply
under its bar. Its worst point is a clock leaf buffer near the top edge of
the core (``clkbuf_leaf_2099_clk`` at x = 1,437, y = 2,630 um). Any change
that adds power near the top rows must be checked against this bar first.

Project checks on the same run
------------------------------

``make signoff`` ran the BIST power run and the project's checks after the
whole run, on the same layout. The target took 3 h 34 min in all and
exits with an error, because check-clock-width fails.

==================  =======  ============================================
Check               Verdict  Detail
==================  =======  ============================================
check-bist-power    pass     162.8 mW against 204.7 mW (0.80)
check-clock-width   fail     2,290.7 of 1,177,133 um narrower than twice
                             the least width, on 2,476 of 5,121 nets
check-topmetal2     pass     no TopMetal2 drawn
check-grid-current  pass     worst Metal1 0.285 (VDD) and 0.301 (VSS) of
                             the LEF limit, Via1 to Via4 0.268 (VDD),
                             TopMetal1 0.068, against 0.336
check-views         pass     13.1, 10.4 and 9.3 ps worst at slow, fast and
                             typical, against 25 ps
scan-flush          pass     18 chains, 2,557 shift cycles; 16 chains of
                             2,492 or 2,493 flops on clk, 2 of 289 on
                             tx_clk
reset-x             pass     1,647 cycles
==================  =======  ============================================

The equivalence of the finished netlist and the RTL (``make equivalence``)
and check-route ran on the same layout before the whole run, on commit
402235b: EQUIVALENT in 93 s, and wires on all 250,382 connected nets.

Memory and time
---------------

The summed resident memory of the run's processes, sampled every
15 seconds, peaked at 41.9 GB, with 42.8 GB in use on the machine and the
largest process at 27.6 GB; no swap was used. Other work shared the
machine during the run.

Not judged
----------

The DRC check ran the kit's decks without their extra rules, and checked
no density, as the configuration has it for a design of over 10,000 cells;
``make decks`` runs them on the same layout. The clock-width miss stays
open (``signoff/pending``).
