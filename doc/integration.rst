Integration notes
=================

These notes are for the chip that places ``rcp``. The block is a hard macro
with its own power grid up to TopMetal1 and signals up to Metal5. Ports,
formats and protocols are given in the Interface document, and the structure
and its sizes in the Specification.

Views
-----

``make views`` writes the hand-off views of the finished layout, after
metal fill, to ``build/rcp/views/``. It takes about 3 minutes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``rcp.gds``
     - the block with the kit's cell and SRAM layouts merged in
   * - abstract
     - ``rcp.lef``
     - signal pins on the side that faces their neighbour (west and east on
       Metal3 and Metal5, north and south on Metal2 and Metal4), one VDD and
       one VSS trunk on TopMetal1 along the east-west center line, and Metal1
       to TopMetal1 obstructed over the whole block
   * - netlist
     - ``rcp.v``
     - logical netlist with scan flops and chains, without fill cells, for
       simulation, timing and equivalence
   * - netlist with supplies
     - ``rcp_pg.v``
     - every cell including fill, with VDD and VSS pins, for LVS
   * - parasitics
     - ``rcp_slow.spef``, ``rcp_fast.spef``, ``rcp_typ.spef``
     - OpenRCX with the kit's rules, capacitance scaled to the corner
   * - timing
     - ``rcp_slow.lib``, ``rcp_fast.lib``, ``rcp_typ.lib``
     - functional mode, one corner each
   * - constraints
     - ``rcp_func.sdc``, ``rcp_mbist.sdc``, ``rcp_shift.sdc``
     - the block's constraints by mode, as read on the finished layout

The corners are slow (1.08 V, 125 C), fast (1.32 V, -40 C, SRAMs -55 C)
and typical (1.2 V, 25 C). The kit's extraction rules are nominal only, so
the parasitics are extracted once and their capacitance is scaled by 1.12 at
the slow corner and 0.88 at the fast one, as sign-off does.

The text views (LEF, Liberty and SDC) are kept in ``views/``. The first
line of each names the target and script that wrote it. After a change to
the layout, ``make update-views`` copies them from the build, and the copies
are committed with the change. The sign-off run compares every copy with the
file that ``make views`` built for it (check ``rebuilt``): Liberty values
must agree within 1% or 0.5 ps, the others word for word. Rebuilt from the
same layout, the views were identical to the byte.

Timing views
~~~~~~~~~~~~

Each timing view is written in a session that loads only its own corner,
because with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses at the chip level. The views are
written from the functional constraints without ``set_driving_cell``, so
that no input arc contains the delay of the block's assumed driver. Memory
BIST has the same constraints as the functional mode, and no model is
written for scan shift.

The arcs are measured from the ``clk`` and ``tx_clk`` pins and include the
block's clock tree. The setup and hold checks carry the block's 5% on-chip
variation and no clock uncertainty. The clock-to-output and clock tree
delays carry no derate, because the chip's timer derates them itself. Each
output has two clock-to-output groups, and the one with ``sdf_cond`` holds
the early (minimum) delays. An output's capacitance is that of the wire
inside the block, which the chip's timer adds to the outside load. The
reset ports carry one check against their clock (``setup_rising``, the
synchronizers' recovery), without the block's own bound of one period, and
no removal check. ``scan_en`` is left free in the views, so it carries a
setup and a hold check against each clock. ``test_mode`` has no arcs, since
the functional mode holds it at 0.

``make check-views`` compares each Liberty view with flat timing of
``rcp.v`` and the same corner's SPEF, read with the constraints of the
timing views less the clock uncertainty and the resets' bound. It samples 31 ports: four west inputs and
``west_tready``, the east data, valid and ready ports of both streams, the
south data, valid, last and ready ports, both ends of the transmit bus in
both directions, the first and last scan chain, ``scan_en``, ``test_mode``,
both resets and both clocks. Inputs and clocks get a slew of 0.1 ns and
outputs a load of 10 fF. Every input's setup and hold and every output's
late and early clock-to-output, each for a rising and a falling edge, and
each clock's earliest and latest latency must lie within 25 ps of flat
timing, and an arc that only one side has fails. The largest differences
on the layout of run rtl-16 (16 ps on the setup of ``east_desc_ready`` at the
slow corner, and up to 7 ps on output delays) stayed when the slews fall on
points of the tables, so they come from the model itself and not from
interpolation. 25 ps lies above them and well below what a wrong corner or
wrong parasitics move.

On the layout of run rtl-19 the largest difference of any kind was
13.9 ps at the slow corner, 8.9 ps at the fast corner and 9.3 ps at the
typical one, over 124 figures each (14.0, 8.9 and 9.3 ps on rtl-18). On
run rtl-16 it was 16.0, 11.7 and 10.5 ps, with clock to output within 6.4 ps and the clock latency exact.

The check takes about 11 seconds for the three corners. The fast view compared
against slow-corner timing (``make check-views CHECK_VIEWS_CORNERS=slow
CHECK_VIEWS_LIBERTY=build/rcp/views/rcp_fast.lib``) failed 110 of the 124
figures, by up to 4.07 ns, and the slow view compared against timing with
nominal parasitics failed 95.

The abstract obstructs TopMetal1 over the whole block, including the
supply trunks, which has not been tried against a chip-level grid.

The SDC files are written by the timer from the constraints in
``constraints/``, so they carry no comments beyond their first line. Clocks are propagated, and
every port budget is referred to the clock pin of the register nearest the
mean clock arrival (``-reference_pin``), so the files fit only this
netlist. They name only ports and leaf pins and need no helper script.

Outline
-------

The block is a rectangle of 4,275.36 x 2,857.68 um (12,217,611 um2) with its
origin at the lower left corner. The core of 4,255.20 x 2,835.00 um stands at
x = 10.08 um and y = 11.34 um, so the block's cells and macros keep 10.08 um
from the east and west edges and 11.34 um from the north and south edges. The
outline was fixed at RTL freeze and does not change with the layout. The
east-west center line, on which ``clk`` enters and the supply trunks run, lies
at y = 1,428.84 um.

The 24 SRAMs stand in six east-west rows between three logic channels, P in
the north, T in the middle and S in the south, as the Specification (section
Floorplan) lays them out. A corridor clear of macros at x = 3,825.28 to
4,025.28 um carries the transmit bus from the north edge to the south edge.

Boundary
--------

Every signal pin sits on the side that its neighbour faces. Pins on the east
and west edges are on Metal3 and Metal5, and pins on the north and south
edges on Metal2 and Metal4. Each pin is 0.20 um wide and reaches 0.72 um into
the block from the edge. The spans below are the regions that the floorplan
gives each group, and the abstract gives the place of every pin within them.

=====  ===================================================  =====  ============================
Side   Ports                                                Pins   Span along the edge (um)
=====  ===================================================  =====  ============================
west   ``west_tvalid``, ``west_tdata``, ``west_tkeep``,     301    y = 2,231.6 to 2,626.6
       ``west_tlast``, ``west_tuser``, ``west_tready``             (channel P)
west   ``clk`` (Metal3)                                     1      y = 1,428.84
west   ``rst_n``, ``test_mode``, ``scan_en``,               21     y = 917.8 to 1,800.5
       ``scan_in[17:0]``                                           (channel T)
east   ``east_tvalid``, ``east_tdata``, ``east_tkeep``,     307    y = 2,231.6 to 2,626.6
       ``east_tlast``, ``east_tuser``, ``east_tready``             (channel P)
east   ``scan_out[17:0]``                                   18     y = 917.8 to 1,800.5
                                                                   (channel T)
east   ``east_desc_valid``, ``east_desc_data``,             66     y = 231.1 to 486.7
       ``east_desc_ready``                                         (channel S)
north  ``txbus_in[287:0]``, ``tx_rst_n``                    289    x = 3,825.3 to 4,025.3
                                                                   (corridor)
north  ``tx_clk`` (Metal2)                                  1      x = 3,925.44
south  ``south_tvalid``, ``south_tdata``, ``south_tkeep``,  84     x = 2,514.3 to 3,815.3
       ``south_tlast``, ``south_tuser``, ``south_tready``
south  ``txbus_out[287:0]``                                 288    x = 3,825.3 to 4,025.3
                                                                   (corridor)
=====  ===================================================  =====  ============================

Pins on Metal3 and Metal5 are centred on multiples of 0.42 um in y, and pins
on Metal2 and Metal4 on multiples of 0.48 um in x, counted from the block's
origin. Placing the origin on the same pitches of the chip's tracks puts
every pin on a track.

Each port's budget is the outside's share of its clock's period, for inputs
and outputs alike, counted from the mean clock arrival at the block's
registers. The minimum delay outside is 0 ns on every port with a budget.
The block was timed with ``sg13g2_buf_4`` driving every input and 10 fF on
every output.

=====================================  ========  ===================  ============
Ports                                  Clock     ``func``, ``mbist``  ``shift``
=====================================  ========  ===================  ============
``west_*``                             clk       3.6 ns of 8.0        3.6 ns of 20
``east_*``                             clk       3.2 ns of 8.0        3.2 ns of 20
``south_*``                            clk       4.0 ns of 8.0        4.0 ns of 20
``txbus_in``, ``txbus_out``            tx_clk    3.2 ns of 6.4        3.2 ns of 20
``scan_in[15:0]``, ``scan_out[15:0]``  clk       2.56 ns of 8.0       8.0 ns of 20
``scan_in[17:16]``,                    tx_clk    2.56 ns of 6.4       8.0 ns of 20
``scan_out[17:16]``
``rst_n``                              clk       8.0 ns to the        20 ns
                                                 synchronizers
``tx_rst_n``                           tx_clk    6.4 ns to the        20 ns
                                                 synchronizers
``scan_en``                            clk       held at 0            8.0 ns of 20
``test_mode``                                    held at 0            held at 1
=====================================  ========  ===================  ============

The functional ports keep their budgets in scan shift, because the wires to
their far ends do not change with the mode. In ``func`` and ``mbist`` the
scan chains end on functional registers, which the sign-off limits hold to
2.56 ns outside (40% of the faster period) on every chain. The block's
constraints time the ``clk`` chains with 3.2 ns outside, which covers the
2.56 ns. The resets carry no input delay, because they are asserted at any
time. Their wires to the synchronizers are bounded by one period without
clock latency, and their hold is not checked. ``test_mode`` is held by
case analysis in every mode, so no path from it is timed.

Keep-outs
---------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so chip
signals may cross the block only on TopMetal2 and must reach each pin from
outside the edge on the pin's own layer. The block's own metal fill covers
Metal1 to TopMetal1, so the chip adds no fill on those layers over it.

The block holds no TopMetal2, not even fill, because the chip's TopMetal2
crosses it with the supply taps. The layer is the chip's over the whole
outline, within two rules. The technology LEF asks for 25% to 70% TopMetal2
density in every 200 um window, so the chip's own TopMetal2 and fill must
provide it over the block. Where two TopMetal2 lines run side by side for
more than 50 um and one of them is wider than 5 um, they must stand at least
5 um apart (rule TM2.bR of the kit), and this holds for supply lines too.
``make check-topmetal2 CHECK_GDS=chip.gds`` measures that rule on any layout
with one top cell, and it passes on the block's own GDS, which has no
TopMetal2.

Clocks and resets
-----------------

``clk`` (125 MHz) and ``tx_clk`` (156.25 MHz) are asynchronous, and no signal
crosses between them inside the block, so the chip may take them from
unrelated sources. ``clk`` enters on the west edge at the center line and
feeds one tree that balances every flop and SRAM clock pin of the core.
``tx_clk`` enters on the north edge in the middle of the corridor and clocks
only the two pass-through stages and their reset synchronizer. In scan shift
the tester drives both ports at 50 MHz.

The Liberty views carry each clock pin's earliest and latest insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path``), which a chip tree
builder can take as the pin's own latency. The port budgets are counted from
the mean arrival at the block's registers, so the chip's registers that face
the block should be clocked at about that time, which is the mean insertion
delay after the block's clock pin. The delays of the released layout are
given under Figures of the released layout.

Each reset is active low and asserted asynchronously. Its release may come at
any time, because the block releases every unit through a two-stage
synchronizer of its own. A reset of one domain leaves the other running, and
no port accepts a transfer while the logic behind it is in reset. The
Interface document (section Resets) defines the behaviour.

============  ========  =========================  ==============================  ===============================
Reset         Clock     Minimum length             Clears                          After the release
============  ========  =========================  ==============================  ===============================
``rst_n``     clk       4 cycles of ``clk``, with  every core register: packets    the reorder free list, stream
                        ``clk`` running            in flight, queues, the context  table and tag table are rebuilt,
                                                   file, the 512 association       and ``west_tready`` rises within
                                                   valid bits, the SACK-due        600 cycles
                                                   flags, counters, configuration
                                                   registers and the BIST result
``tx_rst_n``  tx_clk    4 cycles of ``tx_clk``,    both pass-through stages        ``txbus_out`` follows
                        with ``tx_clk`` running    (``txbus_out`` is 0)            ``txbus_in`` two ``tx_clk``
                                                                                   cycles later
============  ========  =========================  ==============================  ===============================

The SRAMs keep their contents through a core reset, but every association is
invalid afterwards. Packets for an association that has not been set again
(configuration request set context) are dropped and counted. With
``test_mode`` high the synchronizers are bypassed and each raw reset clears
its domain directly.

Power
-----

The supplies are VDD and VSS, at 1.2 V nominal. The block's grid ends in one
TopMetal1 trunk per rail along the center line, and both trunks are pins of
the abstract. TopMetal1 straps run north and south from the trunks over the
whole core, and the Power grid document gives the structure.

====  ==========  ===============  ======================  ===================
Rail  Layer       Width            y (um)                  x (um)
====  ==========  ===============  ======================  ===================
VDD   TopMetal1   20 um            1,431.34 to 1,451.34    10.08 to 4,265.28
VSS   TopMetal1   20 um            1,406.34 to 1,426.34    10.08 to 4,265.28
====  ==========  ===============  ======================  ===================

The chip lands five taps per rail from its TopMetal2 onto the trunks, at
x = (2i + 1) W / 10 for i = 0 to 4 and the block's width W: 427.54, 1,282.61,
2,137.68, 2,992.75 and 3,847.82 um. The taps lie on the trunks' center lines,
y = 1,441.34 um for VDD and y = 1,416.34 um for VSS. They are the only sources
of the sign-off drop analysis, so its figures hold only with all ten taps in
these places.

The trunks are 25 um apart from center to center. Two TopMetal2 lines centred
on them therefore keep the 5 um of rule TM2.bR when their widths add up to
no more than 40 um, for example 20 um each, the width of the trunks. The
technology LEF gives TopVia2 a DC limit of 10, read as mA a cut as for the
block's own vias. At the block's own bar of 0.42 of that limit at 1.25 times
peak power, a tap of 36 mA at peak (45 mA at 1.25 times) needs at least 11
cuts. Ten fit across a 20 um trunk, so each tap takes at least two rows.

The specification limits the static drop to 2% per rail at 1.25 times peak
power. Sign-off judges it at the workload's own power, as 1.6% (19.2 mV of
1.2 V), with ideal sources at the five taps. The drop of the chip's grid from
its bumps to the taps adds to the block's own. Where the chip holds its cells
to the same 2% at 1.25 times peak, its grid may therefore lose at the taps
only the part that the block leaves, which is given under Figures of the
released layout. The chip's grid must also carry the block's peak current to
the taps within its own current limits.

Peak power is that of the full-rate minimum-chunk workload. The memory BIST
draws less, so the grid's limits at peak cover it as well.

Memory BIST
-----------

The memory BIST runs March C- on all 24 SRAMs at 125 MHz through the macros'
BIST ports. It is started by a configuration request on the west stream and
reports on the descriptor link, so it needs no test pin and runs with
``test_mode`` and ``scan_en`` at 0. Its start, busy, done and fail signals
stay between the configuration unit and the memories, inside the block.

To run it, traffic is stopped and a configuration packet is sent with
``west_tuser[9]`` set, opcode 0x06 (start BIST) in byte 0 (``west_tdata[7:0]``)
and a request identifier in byte 1. The block waits for every earlier packet
and every due SACK, clears the SACK-due flags and runs the three sessions.
``west_tready`` stays low meanwhile. The BIST takes about 26,000 cycles of
``clk`` (about 210 us). The reply then leaves on ``east_desc_data`` with
bits [63:62] = 2, the opcode in [61:56], the request identifier in [55:48],
status 0 in [47:40] and one fail flag per macro in [23:0]. A value of 0 means
that every macro passed. The Interface document (sections Configuration and
Memory BIST) gives the formats.

========  =====================================  ===========  =======
Bits      Wrappers (``u_memories.*``)            Macro row    Session
========  =====================================  ===========  =======
[3:0]     ``u_hold_0`` to ``u_hold_3``           R1           1
[7:4]     ``u_hold_4`` to ``u_hold_7``           R2           1
[9:8]     ``u_context_0``, ``u_context_1``       R3           3
[11:10]   ``u_bitmap_0``, ``u_bitmap_1``         R3           3
[13:12]   ``u_bitmap_2``, ``u_bitmap_3``         R4           3
[17:14]   ``u_ssn_0`` to ``u_ssn_3``             R5           2
[19:18]   ``u_reorder_0``, ``u_reorder_1``       R6           3
[21:20]   ``u_link_0``, ``u_link_1``             R6           2
[23:22]   ``u_sack_0``, ``u_sack_1``             R4           2
========  =====================================  ===========  =======

After the BIST every association is invalid and the reorder resources are
rebuilt, as after a core reset, while counters and registers keep their
values. The chip sets the contexts again before traffic resumes.

Test
----

Scan has 18 chains. Each enters at ``scan_in[i]`` on the west edge and leaves
at ``scan_out[i]`` on the east edge. Chains 0 to 15 hold the flops of ``clk``
and chains 16 and 17 those of ``tx_clk``, and no chain mixes the clocks.
Their lengths are given under Figures of the released layout. The SRAMs are
not in the chains.

During shift both clocks run at 50 MHz, and ``scan_en`` and ``test_mode`` are
held at 1 for the whole shift. ``scan_en`` opens every clock gate through its
test enable, and ``test_mode`` bypasses the reset synchronizers and holds
every SRAM disabled. Since the bypass
takes each raw reset straight to the flops of its domain, ``rst_n`` and
``tx_rst_n`` must be held high during shift. Shift is timed by the sign-off
mode ``shift`` and capture by ``func``. The mode ``shift`` also times the fall
of ``scan_en`` after the last shift edge: it must reach every scan flop and
clock gate of both domains before the capture edge, with 8 ns of the 20 ns
period outside the block, and it keeps a hold check against the last shift
edge. Its budget counts from the tree's mean arrival, and every scan flop
is clocked within 0.6 ns of that mean at each corner, the bar that sign-off
holds port registers to (run rtl-27: at most 0.420 ns after it at the slow
corner). In operation and during the memory
BIST, ``test_mode`` and ``scan_en`` must be held at 0.

``make scan-flush`` traces every chain in the final netlist and shifts a
pattern through all of them from an unknown start, without timing, and
writes each chain's flops in shift order to ``build/rcp/flush/chains.txt``.
It tests neither shift timing nor capture. No test patterns are made for the
block, and the netlist view ``rcp.v`` holds the chains for the chip's own
pattern generation.

Figures of the released layout
------------------------------

These figures depend on the layout and are refreshed from the final run. The
Run column names the run of the run table that gave each. Clock insertion
delays are taken over every flop and SRAM clock pin, from the finished
layout's parasitics without derates, as least, mean and greatest arrival.
Power is that of sign-off's power check at the typical corner, and the drops
are sign-off's static analysis with the five taps per rail as sources.

=================================================  ===============================  ===========
Figure                                             Value                            Run
=================================================  ===============================  ===========
``clk`` insertion delay, slow corner               2.887 / 3.312 / 3.985 ns         rtl-19
``clk`` insertion delay, typical corner            1.826 / 2.117 / 2.606 ns         rtl-19
``clk`` insertion delay, fast corner               1.218 / 1.435 / 1.834 ns         rtl-19
``tx_clk`` insertion delay, slow corner            1.348 / 1.421 / 1.506 ns         rtl-19
``tx_clk`` insertion delay, typical corner         0.883 / 0.930 / 0.986 ns         rtl-19
``tx_clk`` insertion delay, fast corner            0.610 / 0.641 / 0.679 ns         rtl-19
clock sinks                                        ``clk`` 39,873 flops and 40      rtl-19
                                                   SRAM clock pins, ``tx_clk``
                                                   578 flops
peak power (``workload`` run)                      201.1 mW                         rtl-19
memory BIST power (``mbist`` run)                  160.4 mW (0.80 of peak)          rtl-19
static drop at peak, VDD and VSS                   18.5 and 15.3 mV (1.54% and      rtl-19
                                                   1.28%)
static drop scaled to 1.25 times peak, VDD, VSS    1.93% and 1.60%                  rtl-19
drop left to the chip's grid at 1.25 times peak    0.07% and 0.40%                  rtl-19
under 2% at the cells, VDD and VSS
supply current at peak                             168 mA a rail, fed by five taps      rtl-19
scan chain length                                  2,492 or 2,493 flops on          rtl-19
                                                   ``clk``, 289 on ``tx_clk``
=================================================  ===============================  ===========

The insertion delays are those of ``build/rcp/finish_clock.rpt``; the
power, drops and chain lengths come from the whole sign-off run of rtl-19
and the scan flush on its netlist (``runs/signoff_rtl19.rst``).
