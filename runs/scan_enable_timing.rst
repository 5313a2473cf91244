Scan enable timing and clock rule, trial scan-1
===============================================

The sign-off modes held ``scan_en`` by case analysis, at 0 in ``func`` and
``mbist`` and at 1 in ``shift``, so no check covered its fall between the
last shift edge and the capture edge. The layout timed the functional
constraints with ``scan_en`` free but gave it no bound, so only the fanout
repair built its net. On rtl-21's placement that net was a chain of
``inv_1`` and ``buf_1`` cells, 44 stages from the port to the deepest scan
flop, timed here against the shift budget::

    3.200    3.200 ^ input external delay
    0.165    3.376 ^ input108024/X (sg13g2_buf_4)
    ...
    0.492   25.951 ^ rebuffer68814/X (sg13g2_buf_1)
    0.012   25.963 ^ u_sequencer.u_slots.g_slot[343].last_q[8]$_DFF_P_/SCE

The tree stage also gave the double-width rule only to clock nets with no
register, latch or macro load. The macro clock pins that it moves up the
tree, and the registers beside the closing stage's read-register buffers,
sit on nets that still drive buffers, and those nets were routed at the
least width. The width check skipped the same nets.

Fix
---

``shift`` now holds ``test_mode`` alone and gives ``scan_en`` 8 ns of the
20 ns period outside the block, with a minimum input delay of 0 ns from the
mean clock arrival. The layout bounds ``scan_en`` by 12 ns from the port
without clock latency and keeps shift's minimum input delay, so the
placement, tree and routed repairs build and pad its tree. A net that
drives a buffer, inverter or clock gate takes the double rule in the tree
and closing stages whatever else it drives, and ``make check-clock-width``
measures every such net.

Trial scan-1 ran this flow from rtl-21's scan-stitched placement
(``place_scan.odb`` of the rebuild at commit 22ef86c) to the final DEF.
Its figures against that rebuild (rtl-21):

=====================================  ==============  ==============
Figure                                 rtl-21          scan-1
=====================================  ==============  ==============
``scan_en`` deepest branch, placement  22.8 ns         9.09 ns
clock nets with the double rule, tree  5,070           5,546
of them also driving sinks, tree       0 (20 missed)   19
global route overflow (gcell edges)    2,670           2,747
clk setup WNS, global route (ns)       -0.349          +0.213
clk setup WNS, finish (ns)             +0.154          +0.151
hold WNS, finish (ns)                  +0.093          +0.101
``scan_enable`` bound, finish (ns)     none            +4.510 / +0.171
router violations in the final DEF     0               0
area, finish (um2)                     7,969,905       7,930,231
=====================================  ==============  ==============

The ``scan_enable`` row gives setup and hold slack of the layout's bound on
``scan_en``.

Sign-off's slack check (``signoff run signoff/rcp.toml --only
slack,electrical``) timed scan-1's final DEF with its own extraction. The
worst slack of each mode, in ns:

=====  ============  ===========  ============  ===========
Mode   setup, slow   hold, fast   ``scan_en``   ``scan_en``
                                  setup, slow   hold, fast
=====  ============  ===========  ============  ===========
func   +0.147        +0.101       held          held
mbist  +0.147        +0.101       held          held
shift  +3.576        +0.101       +3.576        +0.166
=====  ============  ===========  ============  ===========

In ``shift`` the worst setup path is ``scan_en`` to
``u_passthrough.u_stage_north.data_out[287]`` (``SCE``). The worst hold
slack of ``scan_en`` is +0.540 ns at the slow corner and +0.306 ns at the
typical one. The closing stage gave the rule to 77 more nets above its
read-register buffers.

``make check-clock-width`` on the two final DEFs:

==========================================  ===========  ===========
Figure                                      rtl-21       scan-1
==========================================  ===========  ===========
nets above the last stage                   5,126        5,623
of them without the double rule             38           0
clock wire above the last stage (um)        1,187,420.0  1,221,531.5
narrower than twice the least width (um)    12,572.6     2,825.9
of it on nets without the rule (um)         10,287.2     0
==========================================  ===========  ===========

With the check as it stood, rtl-21 read 2,285.4 um narrow of
1,177,132.8 um on 5,121 nets. The width left on scan-1 is the router's
taper that the clock-width stage could not widen, as on rtl-21, and stays
listed under ``clock_width`` in ``signoff/pending``.
