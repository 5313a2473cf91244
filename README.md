# Silverweed-RCP

Silverweed-RCP is the SCTP receive chunk processor of a signaling offload
controller for two 10GbE ports, in IHP SG13G2 at 125 MHz. It checks the CRC32c
and verification tag of every packet at 256 bits a cycle, tracks the TSN
window of each of 512 associations, orders delivery per stream over 4,096
streams, sends verified payloads and delivery descriptors east and SACK and
control chunks south, and carries a 288-bit transmit bus through on its own
clock. It is one flat level, `rcp`, with 24 SRAMs.

![routed layout](doc/layout_routed.png)

**Release 1.0: SIGNOFF PASS on run rtl-19.** The whole sign-off run of the
layout of run rtl-19 (RTL of commit c3925e3, flow of commit 7e95d6f),
recorded in `runs/signoff.csv` on commit c5bb658 and described in
`runs/signoff_rtl19.rst`, ends in `SIGNOFF PASS`: 30 checks pass and none
is open. Only `SIGNOFF PASS` of the `signoff` command counts as signed off.
The release run on commit c5bb658 (`make release`, sign-off's release bars
with every figure compared with the record) also ends in `SIGNOFF PASS`,
with 31 checks, the record's 24 figures among them. Release 1.0 is commit
c5bb658 (the repository carries no tags); `doc/releases.rst` is the
release record. One of the project's own layout checks still fails and
stands in `signoff/pending`: 2,115 um of clock wire that the router
narrowed near pins, after three attempts. The setup margin is 2 ps.

**Release 1.1: in preparation, not signed off.** The flow of
commit 7c4df1f (run rtl-20) closes each class of setup paths at its cause
(`runs/setup_classes.rst`): `clk` setup is +0.127 ns in func and mbist at
the slow corner and hold +0.093 ns at the fast corner, from sign-off's
slack check on the finished layout (`signoff run signoff/rcp.toml --only
slack,electrical,clocks`, where slack and electrical passed and the clock
check was stopped before it ended). The kit's whole DRC deck runs on that
layout with `make decks` (`runs/decks_rtl20.rst`). The whole run with
`--record` and the release run have not been run on rtl-20, so the figures
of the table below stay those of rtl-19 where the row names no later run. The flow of this commit builds run rtl-21, which
repeats rtl-20 from the closing stage and gives the double clock rule to
51 nets that rtl-20 left without it; its finished layout reads +0.126 ns at
the slow corner on the flow's extracted report, and sign-off has not timed
it yet. The committed views are rtl-21's, and its equivalence, reset,
scan-flush, routing, TopMetal2 and view checks pass. Sign-off's power check
passed on rtl-21 (`--only power,ir`, its instance table summing to
204.7 mW against 201.1 mW on rtl-19); the drop analysis of that run was
stopped for memory before it ended, so drop and grid current are not
measured on rtl-21.

RTL freeze: commit c3925e3. The RTL was frozen at b704a19; the sequencer's
input stall in the `reorder` run, the commit latency behind a context fill
and the unread registers reopened it (`runs/fill_latency.rst` and the
sequencer commit 98b68b2).

## Targets and results

Every figure below is from the whole sign-off run of rtl-19 on commit
7e95d6f (recorded on c5bb658), or from the project's checks on the same
layout, unless the row names rtl-20 or another run. The rtl-20 timing rows
come from sign-off's slack check on the finished layout of commit 7c4df1f's
flow (`runs/setup_classes.rst`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `make signoff`, rtl-19 |
| Release run | SIGNOFF PASS with the release bars | SIGNOFF PASS, 31 checks; 24 of 24 figures equal to the record | `make release`, commit c5bb658 |
| Sustained input rate | 256 bits a cycle | 256 (`input_bits_per_cycle`) | bench in the sign-off run |
| Bench on the RTL | every run passes, 40 s | 12 of 12; 44 to 52 s together with the machine under load (over the budget), the `config` run about 20 s of it; sign-off's bench check passes (16 of 16 items) with a note that the runs took 64 s | `make bench`, commit 115e812; `make function`, commit 343831b |
| Commit latency | first pair by L+8 on a hit, L+7+k behind k back-to-back misses | every timed hit judged, 256 behind misses in the `misses` run; fails in the known-miss case `first_pair_holds` (L+12 on a hit, see Open) | bench; `make bench-known-miss` |
| Core clock | 8.0 ns, slow corner | +0.127 ns setup (func, mbist) on rtl-20; +0.002 ns on rtl-19 | sign-off slack check, rtl-20 |
| Transmit clock | 6.4 ns | +1.440 ns setup (slow), +0.142 ns hold (fast) on rtl-20 | sign-off slack check, rtl-20 |
| Hold | every mode and corner | +0.093 ns (fast corner) on rtl-20 | sign-off slack check, rtl-20 |
| Scan shift | 20 ns | +8.598 ns setup, +0.093 ns hold on rtl-20 | sign-off slack check, rtl-20 |
| Flow timing | within 25 ps of sign-off | +0.127 ns on the finished layout's extracted report (0 ps apart); the closing repair's own view +0.154 ns | `finish_slack_slow.rpt`, rtl-20 |
| Clock pin slew | 150 ps at typical | 71.1 ps | sign-off, rtl-19 |
| Clock insertion, spread | see the specification | 3.31 ns mean at slow; 1.01 ns spread; 0.39 ns at port registers | sign-off; `build/rcp/finish_clock.rpt` |
| Global route | no overflow | 2,670 gcell edges over capacity; setup -0.349 ns after its repair | route stage of rtl-20 |
| Static IR drop | 2% at 1.25 x peak | 1.93% (VDD), 1.60% (VSS), from 18.5 and 15.3 mV at 201.1 mW | sign-off, rtl-19 |
| Grid current | 0.336 of the DC limit at peak | passes: Metal1 0.294 (VDD) and 0.307 (VSS), Via1 to Via4 0.260, Metal5 0.281 | `make check-grid-current`, rtl-19 |
| Memory BIST power | below the workload's | 160.4 mW against 201.1 mW | `make bist-power`, `make check-bist-power` |
| Clock nets above last stage | 2 x minimum width | fails: 2,291 of 1,177,133 um narrower on rtl-21 (2,115 um on rtl-19) | `make check-clock-width`, rtl-21 |
| TopMetal2 spacing | 5 um beside wide lines | passes; no TopMetal2 drawn (rtl-19 and rtl-21) | `make check-topmetal2`, rtl-21 |
| Coverage | 90% of lines and branches | 97.6% and 96.4% | sign-off, rtl-19 |
| Mutants | 26 of 30, 14 of 20 in control | default draw 28 of 30 and 19 of 20 in sign-off's check (survivors 5, 12 and 106); seed 2, on sign-off's mutated netlists with this commit's cases, 25 of 30 and 17 of 20 | `make function`, commit 343831b; doc/verification.rst |
| Gate level | every run, synthesized and final | 24 of 24; BIST passes on all 24 macros | sign-off, rtl-19 |
| Equivalence | proved | finished netlist equal to the RTL (rtl-19 and rtl-21, 93 s) | `make equivalence`, rtl-21 |
| Scan chains | flush | 16 of 2,492 or 2,493 flops on clk, 2 of 289 on tx_clk; passes on rtl-19 and rtl-21 | `make scan-flush`, rtl-21 |
| Control outputs after reset | known | 1,647 cycles (rtl-19 and rtl-21) | `make reset-x`, rtl-21 |
| Views | Liberty within 25 ps of flat timing | 13.1 ps worst on rtl-21's views, committed in `views/` (13.9 ps on rtl-19) | `make check-views`, rtl-21 |
| Cells | about 173,000 | 176,643 synthesized, 40,451 registers | sign-off size check |
| Utilization | 62% at freeze | 65.7% finished | sign-off placement check |
| Die | 12,205,000 to 12,230,000 um2 | 12,217,611 um2 | sign-off goals |

Outline: core 4,255.20 x 2,835.00 um, die 4,275.36 x 2,857.68 um, fixed in
`flow/stages.mk` (doc/layout.rst, Outline).

## Closed in release 1.0

- Grid current: the `txbus_in` port buffers in the corridor's top rows and
  the bus's repeaters at y = 1,708 um sent their current along the Metal1
  rails to stacks up to 300 um away (0.630 of the LEF limit on rtl-18).
  Both bands now have TopMetal1 fingers beside the straps and a rail stack
  every 2.4 um, placed on the routed layout with the bands' nets routed
  again; the worst is 0.307 against 0.336 (`runs/grid_current.rst`,
  `doc/power_grid.rst`).

## Closed for release 1.1 (on rtl-20, not yet in a recorded run)

- Setup margin: +0.127 ns at sign-off in func and mbist, from +0.002 ns,
  with no endpoint under 0.1 ns. Port buffers are sized and kept, hold
  repair keeps setup slack on the pins it delays, every SRAM is clocked
  ahead of its read registers (least lead 0.014 ns, `make macro-leads`),
  and the routed repair times on the open extractor's parasitics
  (`runs/setup_classes.rst`).
- Hits behind misses: the bench judges each hit with misses ahead of it by
  L+7+k, and a copy of the RTL that holds the verdict one cycle longer
  fails the `misses` run (doc/verification.rst, Commit latency).
- Mutant survivors: cases kill 4 and 15 of the default draw and 6, 15,
  18, 95, 98, 99, 100 and 109 of seed 2; mutants 30, 94 and 108 of seed 2
  are proved to change no output of their module (`make mutant-proofs`).
- Clock wires: the closing stage gives the double rule to the nets that
  its read-register buffers leave above the last stage (rtl-21).

## Open

- Release 1.1 is not signed off: the whole run with `--record` and `make
  release` have not been run on rtl-21 (or rtl-20), and sign-off's clock,
  power and drop checks have not judged either layout; sign-off's clock
  check on rtl-20 was stopped before it ended. The grid current, the drop
  and the BIST power of rtl-21 are therefore not measured.
- The kit's whole deck has not finished on any layout: on rtl-20 the
  finished shards of extra rules found no marker, and the run needs over
  three hours alone (`runs/decks_rtl20.rst`). Its density rules ran to
  their end on rtl-20. The global rules, which only the chip can judge,
  read 22.4 to 32.6% on Metal1 to Metal5 over the block against 35%, and
  0% on TopMetal2, which is left to the chip. The 800 um window rules fail
  48, 28, 12 and 2 windows on Metal2 to Metal5, which more fill in the
  block would mend. The whole run from a clean
  checkout takes longer than one working session here (Use), so the record
  run, the deck run and the release run are each started early in a
  session of their own.
- Commit latency, a fault of the RTL: in the known-miss case
  `first_pair_holds` (`make bench-known-miss`, outside the sign-off runs),
  the tracker stops both lanes in each context fill's read and eviction
  cycles when a leftover record of a 73-chunk packet sits beside another
  packet's first pair. A first pair of an association in the context file
  then commits at L+12 against the specification's L+8, and the tracker's
  own assertion fires (doc/verification.rst, Known misses). Fixing it is a
  change of the RTL and of the layout. Every other output of that case is
  correct, and the twelve sign-off runs pass.
- Mutant survivors: the default draw leaves 5 (CRC state reset, which the
  equivalence checker could not decide), 12 (BIST wait count) and 106
  (record-queue first run), and seed 2 leaves 9, 11, 17, 19 and 90, each
  argued or open in doc/verification.rst. Seed 2 is one short of the bar
  of 26 of 30 on the mutated netlists (25), and sign-off's mutant check
  has not been run again with the new cases.
- Bench time: the twelve runs take 44 to 52 s with the machine loaded,
  against the 40 s budget; the `config` run alone takes about 20 s.
- Clock wire width: 2,291 um of clock wire above the last stage is below
  twice the least width on rtl-21 (2,115 um on rtl-19, after three
  attempts), where another net's wire runs on the next track
  (`runs/clock_width_stage.rst`).
- Transmit bus and shift margins: on rtl-20 `tx_clk` setup is 2 ps and
  shift hold 11 ps short of rtl-19's figures (+1.440 against +1.442 ns,
  +0.093 against +0.104 ns).
- Grid-current margin: Metal1 at the corridor's top carries 0.307 of the
  LEF limit against the bar of 0.336 on rtl-19; not yet measured on
  rtl-20.
- Congestion: global routing overflows 2,670 gcell edges on rtl-20, because
  channel S is too small for the stream sequencer, which the placer spreads
  over five zones. A larger channel S is a change of the floorplan.
- Clock structure: the tree is the tree builder's own, with a spread of
  1.07 ns over the flops at the slow corner on rtl-20; a designed trunk
  (trial trunk-1) missed setup by 2.3 ns at global route
  (`runs/clock_slew.rst`). The SRAM clock pins that the tree stage moves up
  the tree see edges of up to 227.6 ps at typical (`u_hold_6`).

## Use

The project needs the `signoff` command and the tools named in
[tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
the equivalence checker), plus OpenROAD, KLayout and Verilator.

- `make ci` is the test command: the tool check, signoff's lock, design,
  bench and mutant checks, the flow through the finish stage, the early
  sign-off on the placed DEF, the floorplan and routed-design checks, the
  equivalence proof of the finished netlist and the four-state reset
  simulation, ending with a passed/failed count. On a fresh clone of
  commit 9a7ab9e (the release's flow), with an empty HOME, it passed 9 of 9
  steps in 33 minutes, and its finish stage rebuilt rtl-19's final DEF byte
  for byte (same md5).
- `make bench` runs the twelve bench runs locally; `make place`, `make
  route`, `make eco`, `make finish` run the flow; `make views` writes the
  hand-off views; `make model` runs the protocol models (needs Rumur).
- `make signoff` builds everything to GDS, runs the whole sign-off (four
  checks at a time, recorded in `runs/signoff.csv`) and the BIST power run,
  and then the BIST power, clock-width, TopMetal2, grid-current, views,
  scan-flush and reset checks. It exits with an error while any of them
  fails, and so it does today, because check-clock-width fails (Open). On
  commit 7e95d6f, with the layout already built, the whole run took 107
  minutes and the target 121, and the summed memory of its processes
  peaked at 41.8 GB with no swap used, on a 47 GB machine; run it alone.
  A reproduction of release 1.0 on a fresh clone of commit 9195c9f, alone
  on a 15-core, 47 GB machine with no swap, took much longer: the final
  DEF after 38 minutes, the GDS after 45, the views after 70, the sign-off
  run 287 minutes, and the whole target 6 h 23 min, with 43.5 GB in use at
  most (the largest process 30.5 GB). It rewrote `runs/signoff.csv` byte
  for byte. On this machine an empty build folder reached rtl-19's final
  DEF in 20 minutes and its GDS in 29 (this project's rebuild of rtl-19 on
  commit 9195c9f). Start the whole run early in a working session, apart
  from the deck run and the release run.
- `make decks` runs the kit's whole DRC deck, its extra and density rules
  included, on the finished layout, alone: it reached 43.7 GB of memory
  and needs well over three hours (`runs/decks_rtl20.rst`).
- `make macro-leads` reports each SRAM port's clock lead over its read
  registers on the finished layout.
- `make bench-known-miss` runs the known-miss case `first_pair_holds`,
  which fails on this RTL.
- `make release` runs the same with sign-off's release bars in place of
  `--record`, comparing every figure with the record; run it after `make
  signoff`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan,
  clocking, sizes and margins
- [doc/interface.rst](doc/interface.rst): everything seen at the ports
- [doc/integration.rst](doc/integration.rst): notes for the chip and the views
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models
- [doc/verification.rst](doc/verification.rst): the bench and its runs
- [doc/layout.rst](doc/layout.rst): outline and grid derivations
- [doc/power_grid.rst](doc/power_grid.rst): the grid report
- [doc/releases.rst](doc/releases.rst): the release record
- [runs/](runs/): the run table and records; `runs/signoff_rtl19.rst` has
  the last whole sign-off run
