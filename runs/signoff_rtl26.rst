Sign-off of rtl-26
==================

Run rtl-26 is the first layout of the RTL that mends three faults of the
RTL of commit 27c7b60: a chunk at the cumulative point that a later packet's
first pair passed with a lower TSN now reserves room at commit or is refused
(Interface, Reorder resources), a SACK snapshot takes in the commits of its
own lookup cycle, and only a whole packet raises an acknowledgement
(Interface, South link). Synthesis gave 184,912 cells (177,631 on rtl-25),
41,619 registers among them. The flow is that of rtl-25 with two changes,
both judged first on rtl-25's own netlist and layout, all at
``PNR_THREADS`` 6.

Clock gates across macro rows
-----------------------------

The whole sign-off run of rtl-25 failed the port-skew rule in shift, where
every scan flop is on ``scan_en``'s port path: 317 flops stood more than
0.6 ns after the tree's mean at the slow corner, worst 1.366 ns. A listing
of the flops more than 0.5 ns late on a routed trial (clock-repair-1)
grouped them by clock gate. Each odd-half gate of the record store
(``u_front.u_queue.u_store.g_entry[N].u_odd_gate``) clocked 45 or 46
registers in channel T and 21 or 22 in channel S, below the macro rows R5
and R4; the gate stood in channel T, and its gated tree ran to channel S
through the gaps between the macros, which the tree builder had taken as
straight wires (``clknet_0__001595_``: 4,507 um of wire for an 825 um
half-perimeter). Some gates of the sequencer's rows had one register across
the rows.

Three trials on rtl-25's placed netlist:

- clock-repair-1 evened out the tree on global-route parasitics before the
  repair there (two rounds, skew 1.97 to 1.53 ns on the router's estimate).
  Global routing then read the latest flop at +0.76 ns, but the finished
  layout had it at +1.32 ns (4.744 against a mean of 3.420 ns).
- clock-first-1 gave every clock net a length limit of 1.5 times its pins'
  half-perimeter plus 50 um, so that the global router would take them
  first: global routing came out the same (6,403 congested gcell edges,
  skew 1.97 ns), and the evening-out changed no cell.
- The tree builder's own copies of clock gates held the tree stage at one
  thread for 33 minutes without an end, and the trial was stopped.

The tree stage now gives a gate whose registers lie in two channels a copy
in each further channel, placed among that channel's registers, before the
tree is built (``flow/cts.tcl``). On rtl-25's netlist (trial gate-copy-1,
74 copies) the finished layout's flops lay from -0.196 to +0.281 ns around
the mean at the slow corner, but the tree's latency rose from 3.22 to
3.95 ns and the finished layout missed setup by 0.121 ns on three ends of
``u_sequencer.decide_match``. Evening out the tree on global routes as well
(gate-copy-2) left 502 ends failing at the closing stage (-0.363 ns), and was
dropped.

Supply stacks
-------------

``make check-grid-current`` failed on rtl-25 at five VDD Metal1 places, worst
0.463 of the DC limit against 0.336, on the top band's VDD rail at
y = 2,842.56 um beside the strap at x = 3,790 um, and 0.374 on the rails of
the bus's first stage at the bottom of channel P. The top rail lay under the
VSS arm of its band, so the VDD fingers, which stop short of that arm, did
not reach it, and the rail's current ran to the strap's own stack; the port
buffers ``input98819`` and its neighbours (``sg13g2_buf_8``) stand there in
the top two rows. Two trials on rtl-25's routed layout, each judged by the
sign-off command's ``ir`` check alone and ``make check-grid-current``:

=========  =================================================  ============
Trial      Bands                                              Worst item
=========  =================================================  ============
rtl-25     2,816-2,847 and 1,693-1,724 um, stacks every 2.4   0.463
bands-1    2,808-2,854 (straps drawn on above the core),      0.348
           2,231-2,392, 1,693-1,815 and 231-262 um
bands-2    as bands-1, the top band with a stack every 1.2    0.293
=========  =================================================  ============

The first pass of rtl-26 carried the bands of bands-2 (the top band from
2,800 um) and failed the router's check of the final DEF with 364 spacing
violations, all of TopVia1 cuts and Metal5 pads: the new stacks at 1.2 um
beside the grid's own stack under each strap, which is two TopVia1 cuts
wide. In a band whose pitch is below the default, that stack now gives way
to the band's single-cut stacks.

Run rtl-26
----------

===============  ==========  ==========  =========
Stage            clk setup   failing     clk hold
===============  ==========  ==========  =========
place            +0.341 ns   0           (before tree)
cts              +0.357 ns   0           +0.100 ns
route            -2.625 ns   335         +0.043 ns
eco              -0.008 ns   2           +0.084 ns
finish           +0.020 ns   0           +0.150 ns
===============  ==========  ==========  =========

(each stage's ``*_slack.rpt``; global routing reported 5,346 congested
gcell edges, against 8,238 on rtl-25.) The tree stage made 16 gate copies
on this netlist (the verdict unit's end gates and the tracker's fixed
gates). The finished layout's one-corner reports: setup +0.062 ns at slow,
hold +0.266, +0.189 and +0.111 ns. Its clock reports put the latest flop
0.590 ns after the mean at slow (``u_memories.u_bist_stage_sack``), 0.327
at typical and 0.179 at fast.

Whole sign-off run
------------------

``signoff run signoff/rcp.toml -j 3 --record --out build/signoff/rcp`` on
commit 52f5e4c, 3 h 32 min; the BIST power run, the routed-design,
equivalence, reset, width, TopMetal2, floorplan and grid-current checks ran
beside it::

  FAIL  clocks       22 of 24 items passed, 12723 s
          fail port_skew/func/slow_1p08V_125C/clk: 0.59007 ns (at most 0.5), u_sack.u_queue.u_words.entries[0][50]$_DFFE_PP_/CLK at 3.671, mean 3.081; 14 of 2013 port registers over
          fail port_skew/mbist/slow_1p08V_125C/clk: 0.59007 ns (at most 0.5), ...
  FAIL  electrical   25 of 28 items passed, 8042 s
          fail slew/func/slow_1p08V_125C: 4 pins over; worst u_memories.u_sack_1.u_macro/A_CLK 0.6306 ns (at most 0.5952), u_memories.u_sack_1.u_macro/A_BIST_CLK 0.6306 ns (at most 0.5952)
  SIGNOFF FAIL rcp (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, levels, faults, record

Shift now passes the port-skew rule at 0.590 ns against 0.6. The 14 late
registers in func and mbist, the SACK queue's words, sit behind
``clkbuf_13_93_0_clk`` (``sg13g2_buf_2``, 970 um of wire, 0.46 ns of slew)
and ``clkbuf_14_132__f_clk`` (``sg13g2_buf_4``, 1,087 um); the shift rule's
0.6 ns bar covered them, the func bar of 0.5 ns does not, and the flow's
clock reports judge neither. ``u_sack_1``'s clock pins sit on the net that
the tree stage moved them to for a 0.40 ns lead; the clock reports printed
its slew (630.6 ps at slow) but no stage judges it. Figures: setup
+0.062 ns, shift setup +1.644 ns, hold +0.266 / +0.189 / +0.111 ns, power
270.1 mW, IR drop 1.468% (17.6 mV), bench 16 of 16 (58 s of runs), coverage
97.59% / 96.04%, mutants 86.7% and 85.0% (survivor 20, the tracker's
first-pair operand, is new), gatesim 24 of 24, drc 3 of 3, LVS 13 of 13.

Project checks on the same layout: ``make check-route`` pass (router check
of the final DEF clean); ``make equivalence`` EQUIVALENT with the 16 copies
folded (inconclusive with them, see tools/README.rst); ``make reset-x``
pass; ``make check-grid-current`` pass (VDD Metal1 0.328, VSS Metal1 0.250);
``make check-bist-power`` pass (165.4 mW, 0.61 of 270.1 mW); ``make
check-topmetal2`` and ``make check-floorplan`` pass; ``make
check-clock-width`` fails (2,593.3 um on 2,571 of 5,217 nets, pending).
Not run on rtl-26: ``make check-views``, ``make scan-flush``, the early
sign-off. ``make bench-unit-checks`` passed 12 of 12 runs with the checks
bound in 12, on the RTL of rtl-26.

The bench trials bands-1 and bands-2 were judged by grid current alone;
their router check was not read, and bands-2 carried the stack collisions
that the first pass of rtl-26 showed.
