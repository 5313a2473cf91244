Sign-off of rtl-27
==================

Run rtl-27 is the second layout of the RTL of commit 1899799, the RTL of
rtl-26. Synthesis, placement, the tree, routing and the routed repair came
out as on rtl-26, and the stage figures up to the closing stage's report are
the same. The flow differs from rtl-26 in two places, both aimed at the
whole run of rtl-26, which failed the port-skew rule in func and mbist and
an SRAM's clock pin slew. All runs are at ``PNR_THREADS`` 6.

Tree buffers on slow nets
-------------------------

On rtl-26 the 14 late registers in func and mbist, the SACK queue's words,
sat behind ``clkbuf_13_93_0_clk`` (``sg13g2_buf_2``, 970 um of wire) and
``u_sack_1``'s clock pins had 630.6 ps of slew at the slow corner against
the macro's 595.2 ps. The tree stage sizes its buffers on estimated wires,
and no later stage looked at the slew of a tree net. The closing stage now
times the filled layout on the open extractor's parasitics, as before, and
first sizes up each tree buffer whose net has a pin over 0.3 ns at the slow
corner (``CLOCK_NET_SLEW``), in up to three rounds. On rtl-27 it sized five::

  finish: 5 tree buffers sized up for slew: clkbuf_13_93_0_clk to sg13g2_buf_4 (0.627 ns),
    clkbuf_13_112__f_clk to sg13g2_buf_16 (0.361 ns), clkbuf_14_5__f_clk to sg13g2_buf_16 (0.320 ns),
    clkbuf_15_23_0_clk to sg13g2_buf_16 (0.341 ns), clkbuf_13_93_0_clk to sg13g2_buf_8 (0.344 ns)

Second setup round
------------------

The hold and setup stage's setup repair times the nets that it changes on
global-route estimates. On rtl-27 its first round read +0.015 ns before
the repair and gave 12 registers a later clock, and the open extractor's
parasitics of that layout then put 12 ends at up to -0.096 ns at the slow
corner. The stage now extracts its first round and, where that misses setup
at the slow corner, repairs setup once more on those parasitics::

  hold_eco: the first round's extracted slow setup is -0.0960 ns, second round
  hold_eco: slow setup -0.0960 ns before the setup repair, +0.0522 ns after it (estimates on changed nets)
  hold_eco: wires of 10 changed nets taken off

Run rtl-27
----------

===============  ==========  ==========  =========
Stage            clk setup   failing     clk hold
===============  ==========  ==========  =========
cts              +0.357 ns   0           +0.100 ns
route            -2.625 ns   335         +0.043 ns
eco              -0.008 ns   2           +0.084 ns
finish           +0.020 ns   0           +0.150 ns
hold_eco_first   -0.096 ns   12          +0.326 ns
hold_eco         +0.060 ns   0           +0.109 ns
===============  ==========  ==========  =========

(each stage's ``*_slack.rpt``; ``hold_eco_first`` is the first round on its
own extraction at the slow corner, ``hold_eco`` the finished layout's
one-corner reports, hold at the fast corner. Global routing reported 5,346
congested gcell edges, as on rtl-26.) The finished layout's one-corner
reports: setup +0.060 ns at slow, hold +0.327, +0.190 and +0.109 ns at the
slow, typical and fast corners. Its clock reports put the latest flop
0.420 ns after the mean at the slow corner (3.501 against 3.081 ns, at
``u_sequencer.decide[33]``), and the worst SRAM clock pin slew at 357.0 ps
(``u_bitmap_0``'s ``A_CLK``).

Whole sign-off run
------------------

``signoff run signoff/rcp.toml -j 3 --record --out build/signoff/rcp`` on
commit 79fe64e, 4 h 28 min (16,099 s); the project checks below and a
function run of the later bench ran beside it::

  PASS  electrical   28 of 28 items passed, 9105 s
  PASS  slack        60 of 60 items passed, 9121 s
  PASS  clocks       24 of 24 items passed, 15194 s
  PASS  routing      6 of 6 items passed, 16078 s
  SIGNOFF PASS rcp: 30 passed; not applicable: frozen, levels, faults, record

==========================  =====================  =====================
Figure                      rtl-26                 rtl-27
==========================  =====================  =====================
setup, func and mbist       +0.062 ns              +0.060 ns
setup, shift (scan_en)      +1.644 ns              +1.642 ns
hold, slow / typ / fast     +0.266 / +0.189 /      +0.327 / +0.190 /
                            +0.111 ns              +0.109 ns
port skew func, slow        0.590 ns (bar 0.5)     0.393 ns
port skew shift, slow       0.590 ns (bar 0.6)     0.420 ns
SRAM clock pin slew         fails at u_sack_1      28 of 28 electrical
power, workload             270.1 mW               270.2 mW
IR drop, worse rail         1.468% (17.6 mV)       1.469% (17.6 mV)
coverage, lines / branches  97.59% / 96.04%        97.59% / 96.04%
mutants, all / control      86.7% / 85.0%          86.7% / 85.0%
bench                       16 of 16, 58 s         16 of 16, 70 s
==========================  =====================  =====================

The port-skew figures at the typical and fast corners are 0.250 and
0.179 ns in func and mbist and 0.264 and 0.179 ns in shift. Every other
check passed: lock, rebuilt, design, size, structure, equiv, antenna,
placement, bench, lvs (13 of 13), rtl, coverage, drc (3 of 3, the kit's
extra and density rules not run), grid, power, crossings, gatesim (24 of
24), ir, parasitics, corners, macros, exceptions, constrained, sdc and
goals. The run rewrote ``runs/signoff.csv``.

Project checks
--------------

Run on the same layout, beside the whole run unless noted:

=============================  ===========================================================
Check                          Result
=============================  ===========================================================
``make check-floorplan``       pass (28 s)
``make check-route``           pass, router check of the final DEF clean, every
                               connected net wired (25 s)
``make equivalence``           EQUIVALENT, 16 clock gate copies folded (62 s)
``make reset-x``               pass, control outputs known after each reset, 1,647 cycles
``make scan-flush``            pass, 18 chains, 2,630 shift cycles
``make check-views``           pass, largest difference 13.2 / 13.0 / 13.2 ps (slow,
                               fast, typical) over 124 figures of 31 ports
``make check-topmetal2``       pass, no TopMetal2 drawn
``make check-grid-current``    pass on the whole run's ``ir`` results: VDD Metal1 0.328
                               of the DC limit (bar 0.336), VSS Metal1 0.250, vias
                               0.142, Metal5 0.267, TopMetal1 0.086
BIST power run                 ``power`` passes, 165.42 mW (38 minutes)
``make check-bist-power``      pass, 165.4 mW is 0.61 of the workload's 270.2 mW
``make check-clock-width``     fails, 2,634.5 um below twice the least width on 2,566
                               of 5,216 ruled nets (listed miss)
``make macro-leads``           five ports clocked after a read register: ``u_ssn_2`` A
                               and B (-0.109, -0.110 ns), ``u_bitmap_2`` A (-0.078),
                               ``u_reorder_0`` A (-0.052), ``u_context_0`` A (-0.012),
                               reads keeping +0.163 to +0.499 ns; the filled layout's
                               extraction leaves 12,367 repaired nets unannotated
=============================  ===========================================================

The bench of the layout's commit (79fe64e) held ``point_after_first_pair``
as a known miss and ran ``sack_split_packet`` in no run. The bench that
puts both cases into ``reorder`` and ``sack`` landed after the whole run
started. Sign-off's function checks ran on it in a clean clone
(``make function``, beside the whole run): lock, design, bench 16 of 16
(77 s of runs), coverage 97.59% of lines and 96.04% of branches, mutants
86.7% and 85.0% with the same survivors (5, 10, 20, 24 of all; 93, 94,
109 of control), 17.6 minutes in all. ``gatesim`` was not run again on that
bench. ``make bench-unit-checks`` passed 12 of 12 runs in a clean clone of
commit c4f1c20, whose RTL is this layout's, in 50 minutes, most of it the
simulator's build. The early sign-off on the placed DEF (``make early``)
passed its four checks in 210 s.
