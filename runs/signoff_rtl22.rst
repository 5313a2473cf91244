Sign-off checks of rtl-22
=========================

Run rtl-22 is the first layout of the repaired RTL: the RTL of commit
d838d52 through the flow of commit a85b310, in an empty build folder. Its
flow differs from rtl-21's in the timed scan enable, the double-width rule
on every clock net above the last stage, the grid changes of
``peak_power.rst`` (blocked gaps in the edge rows, wider bridges with longer
landings, interleaved fingers in the corridor bands) and a third round of
read-register clock buffers in the closing stage.

The whole sign-off run was not made. Sign-off's checks ran in groups with
``--only``, each into a folder of its own, while other work shared the
machine: the bench (16 of 16 items), the mutants of both draws, and the
layout's checks. DRC, LVS, the gate-level runs, coverage and the record were
not run on this layout.

Flow
----

=========================  ===========  ===========  ==========================
Stage                      clk setup    clk hold     Note
=========================  ===========  ===========  ==========================
tree (``cts_slack``)       +0.099 ns    +0.100 ns
global route               -0.708 ns    +0.027 ns    4,648 congested gcells
routed repair              -0.216 ns    +0.097 ns    ``u_ssn_0`` macro reads
closing stage              +0.072 ns    +0.051 ns    three buffer rounds
finished, extracted slow   +0.076 ns    -0.046 ns    7 hold endpoints
finished, extracted typ    +1.548 ns    -0.042 ns    8 hold endpoints
finished, extracted fast   +2.507 ns    +0.093 ns
=========================  ===========  ===========  ==========================

The routed repair left the read registers of the SSN table's macro
``u_ssn_0`` 0.22 ns short: the macro's clock leaf was slow (0.70 ns through
a ``buf_4`` and 0.42 ns through the leaf buffer), and two rounds of buffers
on the registers' clock pins left them 0.02 ns short in the closing stage.
A third round closed them. The hold misses of the finished layout lie on
``west_tdata`` inputs into the ingress's spare registers, whose clock
arrives 0.51 ns after the tree's mean at the slow corner, where the inputs'
minimum delay counts from::

    Startpoint: west_tdata[0] (input port clocked by clk)
    Endpoint: u_front.u_ingress.spare_data[0]$_DFF_P_
                                  3.318   data arrival time
                                  3.364   data required time
                                 -0.046   slack (VIOLATED)

The closing stage read +0.051 ns of hold there, and its margin of 0.05 ns
did not cover the 0.1 ns between its parasitics and the finished layout's
extraction. The margin is now 0.15 ns (commit fe40392); run rtl-23 is
rtl-22 from the closing stage on with that margin.

Sign-off checks
---------------

``signoff run signoff/rcp.toml --only size,equiv,rtl,structure,crossings,
frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,levels,goals -j 3`` on
the layout of rtl-22, commit a85b310 (the run copies the layout when it
starts)::

  PASS  equiv        6 of 6 items passed, 234 s
  FAIL  crossings    6 of 7 items passed, 1166 s
          fail unlisted/shift: 5750 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_tracker_reset.stage[1] (clk), tx_rst_n (asynchronous) to u_tx_reset.stage[1] (tx_clk).
  PASS  power        4 of 4 items passed, 1787 s
  PASS  ir           2 of 2 items passed, 3459 s
  FAIL  slack        51 of 60 items passed, 3533 s
          fail hold/func/slow_1p08V_125C: -0.046076 ns (at least 0), west_tdata[0] to u_front.u_ingress.spare_data[0]$_DFF_P_/D; 7 of 86666 endpoints miss, by 0.1517 ns in all
          fail hold/func/fast_1p32V_m40C: -0.042604 ns (at least 0), west_tdata[0] to u_front.u_ingress.spare_data[0]$_DFF_P_/D; 12 of 86666 endpoints miss, by 0.2719 ns in all

==========================  =======  ============================================
Check                       Verdict  Detail
==========================  =======  ============================================
size, structure             pass     2 of 2, 7 of 7
equiv, rtl                  pass     6 of 6, 7 of 7
antenna, placement, grid    pass     1 of 1, 3 of 3, 7 of 7
macros                      pass     19 of 19
power                       pass     267.3 mW over the full-rate window
ir                          pass     VDD 11.3 mV (0.945%), VSS 13.3 mV (1.112%)
parasitics, corners         pass     3 of 3, 15 of 15
electrical                  pass     28 of 28
crossings                   fail     the raw resets in shift (see below)
slack                       fail     hold in every mode and corner, 7 to 12
                                     endpoints, worst -0.046 ns
==========================  =======  ============================================

The hold misses are those of the flow's extracted report above, at the
fast corner too, where the flow's report read +0.093 ns. With ``scan_en``
no longer held in shift, the crossing check searches the functional paths
of that mode and finds the raw resets reaching the flops through the
synchronizers' bypass. Both resets are held high for the whole shift, and
the configuration now lists them for shift with a reason (commit 54300ce);
that check has not run again.

``make check-grid-current`` on the run's current files passes, with Metal1
at 0.317 of the limit on VDD at the corridor's top (against 0.362 on VSS on
trial grid-1), Via1 to Via4 at 0.170, Metal5 at 0.282 and TopVia1 at 0.160.
``make check-clock-width`` fails with 2,811.9 um of 1,252,572.1 um narrow,
on 2,466 of the 5,136 ruled nets, and ``make check-topmetal2`` passes.

Run rtl-23
----------

Run rtl-23 is rtl-22 from the closing stage on with the closing stage's
hold margin at 0.15 ns (commit fe40392), at the same thread count. Its
closing stage reads +0.072 ns setup and +0.150 ns hold, and the finished
layout's extracted report:

==========  ===========  ===========
Corner      clk setup    clk hold
==========  ===========  ===========
slow        +0.077 ns    +0.012 ns
typical     +1.554 ns    +0.003 ns
fast        +2.313 ns    -0.009 ns (2 endpoints)
==========  ===========  ===========

So the larger margin lifted the slow and typical hold of rtl-22 above zero
but left the fast corner 9 ps short. ``make check-route`` passes on it
(router DRC clean on the final DEF). Sign-off's slack check on rtl-23
(``--only slack``) gives the same figures as that report::

  FAIL  slack        57 of 60 items passed, 2385 s
          fail hold/func/fast_1p32V_m40C: -0.009064 ns (at least 0), west_tdata[30] to u_front.u_ingress.spare_data[30]$_DFF_P_/D; 2 of 86666 endpoints miss, by 0.01554 ns in all

=========  ========  ======  ======  ======
Mode       Check     slow    typ     fast
=========  ========  ======  ======  ======
func       setup     0.077   1.554   2.313
func       hold      0.012   0.003   -0.009
shift      setup     2.423   5.791   7.790
shift      hold      0.012   0.003   -0.009
=========  ========  ======  ======  ======

mbist reads as func. The hold of the west port's spare registers stays
open: two endpoints at the fast corner, 9 ps short, for a repair on the
routed layout.

The project's own checks on rtl-23: ``make equivalence`` proves the
finished netlist equal to the RTL, ``make reset-x`` finds the control
outputs known 1,647 cycles after each reset, and ``make scan-flush``
shifts through all 18 chains in 2,589 cycles.
