Sign-off of rtl-24
==================

Run rtl-24 is run rtl-23 (RTL of commit d838d52) with the hold repair on
the routed database that follows the closing stage (``flow/hold_eco.tcl``,
commit 1dec006), at the same thread count. Synthesis, placement, the tree,
routing and the closing stage are those of rtl-23, whose stage stamps were
unchanged.

Hold repair
-----------

The closing stage times the slow and the fast corner in one session. On
rtl-23 it read every hold path at +0.150 ns, while the finished layout,
timed one corner a session on the open extractor's parasitics as sign-off
times it, held two ``west_tdata`` ends into the ingress's spare registers
at -0.009 ns at the fast corner, and sign-off's slack check found the same
figure. The spare registers are clocked behind their own clock gate, 0.22 ns
after the tree's mean at the fast corner, from which the input's minimum
delay counts::

    Startpoint: west_tdata[30] (input port clocked by clk)
    Endpoint: u_front.u_ingress.spare_data[30]$_DFF_P_
                                  1.4446   data arrival time
                                  1.4536   data required time
                                 -0.0091   slack (VIOLATED)

The new stage extracts the closing stage's layout, lists every end under
0.03 ns of hold at the fast, typical and slow corners, each in a session of
its own, and reads each listed end's setup slack at the slow corner. Each
end whose slow setup slack keeps 0.8 ns beside the cell gets a
``sg13g2_dlygate4sd1_1`` on its pin (0.08 to 0.12 ns at the fast corner,
0.18 to 0.35 ns at the slow one). The changed nets are then routed again
and the layout filled again.

On rtl-24 it listed 39 ends at the fast corner, 4 at the typical and 3 at
the slow one, all in the ingress's spare and checksum registers and one in
the verdict's tag register. All 39 were padded, with at least 1.12 ns of
slow setup slack beside each, and none was left. The router's first pass
met 16 markers and cleared them, and the router's check of the final DEF is
clean.

==========  ==============  ==============  ==============
Corner      clk setup       clk hold        clk hold
            rtl-24          rtl-23          rtl-24
==========  ==============  ==============  ==============
slow        +0.077 ns       +0.012 ns       +0.112 ns
typical     +1.554 ns       +0.003 ns       +0.056 ns
fast        +2.313 ns       -0.009 ns       +0.031 ns
==========  ==============  ==============  ==============

These are the finished layout's one-corner reports
(``finish_slack_CORNER.rpt``). ``make check-route`` now judges them too,
setup at the slow corner and hold at all three. It failed on rtl-23's layout
on the fast hold (-0.009 ns, 2 ends, not pending) and passes on rtl-24.

Whole sign-off run
------------------

``signoff run signoff/rcp.toml -j 3 --record --out build/signoff/rcp`` on
commit dd1e65a, alone on the machine apart from two bench builds in other
folders, with the views renewed from this layout (commit 847619e). It
started at 11:07 and ended after 264 minutes::

  PASS  slack        60 of 60 items passed, 9708 s
  PASS  power        4 of 4 items passed, 9906 s
  PASS  ir           2 of 2 items passed, 12071 s
  FAIL  clocks       23 of 24 items passed, 14926 s
          fail port_skew/shift/slow_1p08V_125C/clk: 0.95744 ns (at most 0.6), u_memories.u_ssn_0.port_a_data[20]$_DFF_P_/CLK at 4.187, mean 3.23; 179 of 40398 port registers over
  PASS  sdc          30 of 30 items passed, 14927 s
  SIGNOFF FAIL rcp (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record

============================  =======  =========================================
Check                         Verdict  Detail
============================  =======  =========================================
lock, rebuilt, design         pass     2 of 2, 7 of 7, 14 of 14
bench, coverage               pass     16 of 16; 97.72% lines, 96.45% branches
mutants, gatesim              pass     27 of 30 and 19 of 20; 24 of 24
size, structure               pass     178,114 cells after synthesis
equiv, rtl                    pass     6 of 6, 7 of 7
crossings                     pass     8 of 8, the resets in shift listed
placement, macros, grid       pass     3 of 3, 19 of 19, 7 of 7
routing, antenna              pass     6 of 6, 1 of 1, no router violation
drc, lvs                      pass     3 of 3 (extra and density rules not
                                       run), 13 of 13
power                         pass     267.4 mW over the full-rate window
ir                            pass     VDD 11.4 mV (0.95%), VSS 13.4 mV
                                       (1.113%)
corners, parasitics           pass     15 of 15, 3 of 3
slack                         pass     60 of 60 (table below)
clocks                        fail     port skew in shift at slow, 0.957 ns
electrical                    pass     28 of 28
sdc, constrained, exceptions  pass     30 of 30, 26 of 26, 3 of 3
goals                         pass     3 of 3, 256 bits a cycle
frozen, levels, faults        n/a      nothing to judge
record                        n/a      25 figures written to
                                       ``runs/signoff.csv``, not compared
============================  =======  =========================================

=========  ========  ======  ======  ======
Mode       Check     slow    typ     fast
=========  ========  ======  ======  ======
func       setup     0.077   1.554   2.313
func       hold      0.112   0.056   0.031
shift      setup     2.423   5.791   7.790
shift      hold      0.112   0.056   0.031
=========  ========  ======  ======  ======

mbist reads as func. The one failing item is new with the timed scan enable.
In shift, ``scan_en`` is an input with the tester's 8 ns, so every scan flop
lies on a port path and falls under the rule that holds port registers
within 3% of the period (0.6 ns at 20 ns) of the tree's mean. 179 of the
40,398 exceed it at the slow corner. They are SRAM read registers whose
clock the closing stage delays, so that each macro is clocked ahead of its
read registers. Their ``scan_en`` paths are timed with that latency and meet
setup and hold, and func and mbist, where those registers are not on port
paths, pass. The item is listed in ``signoff/pending`` and is not mended.

The project's own checks on the same layout and run:

=============================  =======  ====================================
Check                          Verdict  Detail
=============================  =======  ====================================
``make check-route``           pass     router DRC clean on the final DEF,
                                        hold at every corner, 265,023 nets
                                        wired
``make equivalence``           pass     the hold repair's netlist is
                                        equivalent to the RTL
``make check-views``           pass     124 figures of 31 ports a corner,
                                        largest difference 13.7 ps (slow),
                                        9.5 ps (typical), 10.6 ps (fast)
``make scan-flush``            pass     18 chains, 2,589 shift cycles
``make reset-x``               pass     control outputs known 1,647 cycles
                                        after each reset
``make check-grid-current``    pass     Metal1 0.319 (VDD, corridor top),
                                        Via1 to Via4 0.170, Metal5 0.282
                                        (VSS), TopVia1 0.161, against 0.336
``make check-topmetal2``       pass     no TopMetal2 drawn
``make check-clock-width``     fail     2,787.0 of 1,252,763.4 um narrow,
                                        on 2,501 of 5,136 nets (pending)
``make check-bist-power``      pass     162.3 mW, 0.61 of the workload's
                                        267.4 mW
=============================  =======  ====================================

The BIST power run (``signoff run signoff/rcp_bist_power.toml --only
power``) was made before the whole run, on the same layout, and gave
162.27 mW.
