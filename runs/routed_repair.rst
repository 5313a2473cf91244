Repair on the routed database
=============================

The routed layout of run rtl-8 missed clk by 0.77 ns. The eco stage
(flow/eco.tcl) was tried on a copy of its routed database before it joined
the flow. It reads the routed database, extracts the wires with the kit's
rules, repairs setup and then hold, legalizes, takes the wires off every net
whose pins changed or moved, and routes those nets again in an incremental
session.

===============================  ==============  =============
Routed layout of rtl-8           Before repair   After repair
===============================  ==============  =============
clk setup WNS (ns)               -0.77           -0.61
clk setup TNS (ns)               -1,026          -972
clk ends failing                 5,403           5,092
hold WNS, both corners (ns)      +0.04           +0.10
cell area (um2)                  7,885,444       7,935,233
router violations                0               0
antenna violations               0               0
===============================  ==============  =============

Setup repair resized 59 cells. The hold repair, with the 0.1 ns margin of
the earlier stages, inserted 6,660 hold buffers for 236 endpoints whose
extracted slack lay between +0.04 and +0.1 ns. The buffers went on 464 nets,
whose wires were taken off; detailed routing started at 2,529 violations
and ended at 0 in its third pass. The stage took about 11 minutes on 4
threads and 5.7 GB.

The hold margin of this stage was then set to 0.05 ns (``ECO_HOLD_MARGIN``),
since the slack it judges is already extracted. The setup repair barely
moved the sequencer's paths, which need the RTL changes listed in
first_route.rst. The repaired database was not run through sign-off.
