Setup margin by class
=====================

On run rtl-19 every class of ``clk`` paths ended within 70 ps of zero at
sign-off, and the worst two within 20 ps, so the block had no room for an
ECO. Run rtl-20 takes the same RTL (commit c3925e3) through a flow that
fixes each class at its cause, and ends at +0.127 ns in func and mbist at
the slow corner. Figures are sign-off's timing at the slow corner in func
mode (``signoff run signoff/rcp.toml --only slack,electrical,clocks``):
for rtl-19 on the rebuilt layout of that run (the same figures as its
recorded run), and for rtl-20 on its finished layout.

Classes
-------

=====================  ========  =====================================================  ========  ===================================================
Class                  rtl-19    worst path on rtl-19                                   rtl-20    worst path on rtl-20
=====================  ========  =====================================================  ========  ===================================================
west port inputs       +0.002    ``west_tvalid`` to ``u_ingress.beat_checksum[25]``     +0.127    ``west_tuser[9]`` to ``u_verdict.g_entry[1]`` gate
macro reads            +0.017    ``u_hold_6`` ``B_DOUT[29]`` to ``port_b_data[29]``     +0.277    ``u_hold_2`` ``B_DOUT[28]`` to ``port_b_data[28]``
sequencer              +0.050    ``decide_match[5]`` to ``u_cache.entry_ssn[175]``      +0.156    ``decide_cache[3]`` to ``decide_match[17]``
tracker                +0.060    ``u_commit.unit_point[7]`` to ``unit_window[198]``     +0.181    ``u_commit.unit_point[2]`` to ``unit_window[62]``
front queue            +0.068    ``u_queue.rest_count[0]`` to ``lane[100]``             +0.261    ``u_verdict.held_verdict[43]`` to ``lane[77]``
other front end        +0.083    ``beat_data[26]`` to ``beat_data[228]``                +0.354    ``fill_done_packet[0]`` to ``held_reason[5]``
endpoints under 0.1    44                                                               0
endpoints under 0.2    306                                                              39
=====================  ========  =====================================================  ========  ===================================================

The worst path of rtl-20 at sign-off (func, slow corner), shortened::

  Startpoint: west_tuser[9] (input port clocked by clk)
  Endpoint: u_front.u_verdict.g_entry[1].u_accept_gate.u_cell
     3.6000    6.8297 v input external delay
     0.1640    7.9090 v input108622/X (sg13g2_buf_16)
               9.6991 ^ u_front.u_verdict.g_entry[1].u_accept_gate.u_cell/GATE
              10.2825 ^ u_front.u_verdict.g_entry[1].u_accept_gate.u_cell/CLK
    -0.2500   10.0325   clock uncertainty
    -0.2060    9.8265   library setup time
               0.1274   slack (MET)

Causes and fixes
----------------

West port inputs. ``west_tvalid`` drove ``sg13g2_buf_1`` into 68 fF
(0.39 ns), and a 0.64 ns hold cell sat on the D pin of
``beat_checksum[25]``, which the setup-critical ``west_tvalid`` branch
shares with the short ``west_tdata`` branches whose hold it served. At the
tree stage the same port buffer was ``sg13g2_buf_16``. The hold repair on
global routes sized it down to ``buf_1`` and turned 31 other port buffers
into delay cells, because hold repair adds delay by sizing cells down as
well as by inserting them. Two changes take this out:

- Placement sizes each port buffer for the load that it drives, at most
  15 fF a unit of drive, and keeps it from the later repairs (1,369 port
  buffers kept on rtl-20, 765 sized up).
- Every hold repair keeps setup slack at the pins where it adds delay:
  0.3 ns at the tree and global-route stages (``HOLD_SETUP_MARGIN``), the
  stage's own setup margin in the routed and closing repairs. A trial of
  the tree stage's database with a hold margin of 0.35 ns put 109 new cells
  on pins with under 0.3 ns of setup slack without this, and none with it.
  Ends that no pin outside that margin can pad are mended last by a repair
  without it.

Macro reads. The tree builder balances the SRAM clock pins with the
registers only to its skew bound, and routing moves the arrivals further.
On rtl-19 ``u_hold_6`` was clocked 0.13 ns after its earliest read register
at the tree stage and 0.66 ns after it at sign-off. The early-clock step of
the tree stage now measures the lead from the earliest read register, not
the mean, moves every macro whose lead is under 0.1 ns, and is bounded by
the slack of the macro's input paths less the placement margin, where it
used to skip a macro with under 0.6 ns there. It moved 20 of the 24 macros
(leads of 0.17 to 0.42 ns at the move), and four stayed within 0.03 ns of
their earliest register. After routing, the closing stage gives a clock
buffer to each read register that is still clocked before its macro port,
or whose read misses the setup margin, where the paths that the register
starts keep 0.3 ns (207 registers on rtl-20). ``make macro-leads`` reports
every port's lead on the finished layout: on rtl-20 the least is 0.014 ns
(``u_sack_1``), and no macro port is clocked after one of its read
registers.

Routed repairs. The routed repair timed on the router's own extraction,
which reads the clock tree's arrivals about 0.3 ns more favourably on
these paths than the open extractor that sign-off agrees with. On trial
margin-1 that stage ended at +0.152 ns in its own view and the closing
stage found -0.164 ns on the same database. Metal fill was ruled out: the
open extractor gave the same slack on the routed repair's database with
and without fill. The flow now extracts the routed layout with the open
extractor (stage ``route_extract``), and the routed repair times on it.
The repairs keep margins: 0.1 ns on global routes, 0.15 ns in the routed
and closing repairs.

Transmit bus. Kept port buffers and the global-route repair's area
recovery on the long scan-input wires took ``tx_clk`` setup from +1.44 to
+1.17 ns and its hold from +0.11 to +0.07 ns on trial margin-2. The
closing repair raises ``tx_clk``'s uncertainties for its run only, to aim
at +1.45 ns setup and +0.15 ns hold (``TX_SETUP_MARGIN``,
``TX_HOLD_MARGIN``), and sets them back after it.

Stages
------

Worst ``clk`` setup slack (ns) at the slow corner as each stage reports it.
The routed repair of rtl-19 and margin-1 times on the router's extraction,
the later runs on the open extractor's.

==================================  =======  ========  ========  ========
stage                               rtl-19   margin-1  margin-2  rtl-20
==================================  =======  ========  ========  ========
placement                           +0.474   +0.474    +0.474    +0.474
tree                                +0.150   +0.309    +0.309    +0.309
global route, after repair          +0.060   -0.349    -0.349    -0.349
detailed route                      +0.077   +0.045    +0.045    +0.045
routed repair, before               +0.077   +0.045    -0.194    -0.194
routed repair, after                +0.074   +0.152    +0.083    +0.083
closing repair, before              -0.165   -0.164    +0.075    +0.075
closing repair, after               +0.018   +0.070    +0.154    +0.154
finished layout, extracted                                       +0.127
sign-off, func and mbist            +0.002   +0.059    +0.128    +0.127
==================================  =======  ========  ========  ========

Margin-2 and rtl-20 differ only in the closing stage (read registers
behind their macro, transmit-bus margins). Trial margin-1 reached
+0.059 ns at sign-off, with the ``tracker`` class
(``u_control.evicting`` to ``snap_window``) worst.

Other figures of rtl-20
-----------------------

=================================  ==========  ==========
Figure (sign-off timing)           rtl-19      rtl-20
=================================  ==========  ==========
``clk`` setup, typical             +1.626      +1.651
``clk`` setup, fast                +2.480      +2.506
``clk`` hold, fast                 +0.087      +0.093
``clk`` hold, typical              +0.148      +0.169
``clk`` hold, slow                 +0.237      +0.256
``tx_clk`` setup, slow             +1.442      +1.440
``tx_clk`` hold, fast              +0.113      +0.142
shift setup, slow                  +8.005      +8.598
shift hold, fast                   +0.104      +0.093
=================================  ==========  ==========

The hold figures of shift are those of the func and mbist modes, since the
three modes share their worst hold end (``u_tracker.g_entry[2]``'s scan
input, +0.093 ns at the fast corner). The finished layout's own report
(``finish_slack_slow.rpt``, the open extractor's parasitics with the
constraints read after them) gives +0.127 ns, as sign-off does.

That run's electrical and slack checks passed (28 and 60 items). Its clock
check was stopped before it ended, so that the deck run could have the
machine's memory, and has not been run on rtl-20. The flow's clock report
gives 116.6 ps worst flop clock pin slew at the slow corner and 75.5 ps at
typical, an insertion of 2.755 to 3.828 ns at the slow corner over the
flops (1.07 ns spread, 1.40 ns with the SRAM pins), and 1.372 to 1.523 ns
on ``tx_clk``. The SRAM clock pins that the tree stage moved up the tree
see slower edges than before: 227.6 ps at typical on ``u_hold_6`` (on a
net of eight loads from the tree's eleventh level), 182.2 ps on
``u_hold_3`` and 153.7 ps on ``u_ssn_3``, against 137.5 ps at worst on
rtl-19. The macros' Liberty allows 1 ns, and sign-off's clock-pin slew
figure of rtl-19 (71.1 ps) counted the flops alone.

Run rtl-21
----------

The read-register buffers of the closing stage left 51 clock nets driving
buffers alone: a leaf whose registers all took a buffer, and the net between
two buffers of one register. Those nets are above the last stage but were
routed without the double rule, and ``make check-clock-width`` on rtl-20
failed them (1,693.6 um on 51 nets without a rule, 3,955.3 um narrow in
all). The closing stage now gives them the rule before they are routed
again. Run rtl-21 repeats rtl-20 from the closing stage with that change:
2,290.7 um is narrow, all on ruled nets (2,114.9 um on rtl-19), and the
finished layout's extracted report reads +0.126 ns ``clk`` setup and
+1.439 ns ``tx_clk`` setup at the slow corner, 1 ps below rtl-20. Sign-off
has not timed rtl-21, and the deck run is on rtl-20.

Not done or left open
---------------------

- The global-route stage reads -0.349 ns after its repair on rtl-20 (+0.060
  on rtl-19). Its repair ended with 2,572 buffers removed and 10,135 cells
  resized, and the estimates of the incremental routing lost the rest; the
  detailed route then read +0.045 ns. The global-route figure is therefore
  no guide to the end on this flow.
- Four macros were not moved by the tree stage (``u_bitmap_2``,
  ``u_context_0``, ``u_sack_1``, ``u_ssn_2``, leads of -0.00 to 0.03 ns),
  and they rely on the closing stage's read-register buffers.
- The closing stage's last repair of hold without the setup margin is kept
  for ends that nothing else can mend; how many it mended is in its log.
- ``tx_clk`` setup is 2 ps short of rtl-19's figure (+1.440 against
  +1.442 ns), although the closing repair aimed at +1.45 ns in its own
  view, and shift hold is 11 ps short (+0.093 against +0.104 ns). The
  shift figure is the core's scan input of ``u_tracker.g_entry[2]``, which
  the closing hold margin of 0.05 ns covers. Neither was run again.
- No change of the RTL was needed for any class.
