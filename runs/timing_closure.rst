Timing closure of the reworked RTL
==================================

Run rtl-9 took the RTL of commit 6f1bcdd through the whole flow on the
outline of run rtl-8 (core 4,255.20 x 2,835.00 um), with the routed repair
stage (routed_repair.rst) at a hold margin of 0.05 ns. Synthesis gave
172,514 cells and 40,235 registers, against 173,020 and 39,524 for rtl-8.

The RTL changes came from the failing paths of first_route.rst:

- the sequencer's decide stage keeps a registered row-match vector per lane,
  judges lane 1 against both possible predecessors, and writes the slot
  store, the SSN, reorder and link macros and its output queue from
  registers;
- the tracker's C1 compares the upper 21 TSN bits with the point, so that C2
  classes a TSN from single bits rather than a 32-bit compare in series;
- the record queue's walk reads its packet's row from registers loaded a
  cycle ahead;
- each SRAM wrapper registers the BIST data background once per 16 pins.

=================================  ========  ========  ========  ========
clk, slow corner                   rtl-8     rtl-9     rtl-8     rtl-9
                                   placed    placed    routed    repaired
=================================  ========  ========  ========  ========
setup WNS (ns)                     -1.40     +0.16     -0.77     +0.003
setup TNS (ns)                     -6,224    0         -1,026    0
ends failing                       7,673     0         5,403     0
hold WNS, both corners (ns)        -0.63     -0.05     +0.04     +0.10
=================================  ========  ========  ========  ========

After the tree clk had +0.21 ns, and after detailed routing -0.20 ns on 11
ends with one hold miss of -0.18 ns. The routed repair resized 15 cells for
setup and 164 for hold and inserted 2,638 hold buffers, took the wires off
278 nets and routed them again; the router started that pass at 847
violations and ended at 0. tx_clk has +1.59 ns. Global routing left 3,741
gcell edges over their adjusted capacity, all with free tracks, and detailed
routing and antenna checks ended clean. The tree has 9,798 buffers and a
skew of 0.46 ns as the tree stage reports it.

The block's own checks on the finished layout: the routed-design check and
the floorplan check pass, the TopMetal2 check finds no TopMetal2, and the
clock-width check fails (signoff/pending, clock_width). The slack figures
above are the flow's own, on its extraction; the sign-off run's figures are
in the README.
