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

**Release 1.1: not released.** The whole sign-off run of the layout of
run rtl-21 (RTL of commit c3925e3, flow of commit 402235b), recorded in
`runs/signoff.csv` on commit 892495b and described in
`runs/signoff_rtl21.rst`, ended in `SIGNOFF PASS` with 30 checks. Cases
driven at the block's ports have since shown faults in that RTL: acknowledged
fragments lost when a second message opened at the cumulative point, no
SACK while one association's packets arrive back to back, deliverable
fragments of independent unordered messages left parked, the whole block
stopped by chunks at the cumulative point that could not be delivered, a
tag-0 packet with DATA behind an INIT accepted, and smaller faults (the last
reorder rows never used, a control chunk costing the west port 28 cycles,
the macros' BIST enable falling right after an access under a core reset,
and a due SACK starved by context fills). rtl-21 is therefore not released.

**Run rtl-22: the repaired RTL, laid out, not yet signed off.** The RTL of
commit d838d52 mends each of those faults except the first-pair commit
latency behind a long packet's leftover records (`first_pair_holds`, the one
known miss). Each mend has a bench case that fails on the RTL of 22ef86c
and passes now (`doc/verification.rst`). The same layout also carries the
constraint and flow changes: `scan_en` is timed in the shift mode and has
arcs in the timing views, every clock net that drives a stage of the tree
gets the double-width rule and the width check measures them all, the power
check and the grid are judged at the full-rate peak in place of the
workload's mean (`runs/peak_power.rst`), and the landing check runs
coverage and judges the router's rules on the final DEF. The layout of
run rtl-22 (flow of commit a85b310) was checked by sign-off's checks one
group at a time, not by a whole run (`runs/signoff_rtl22.rst`): its
slow-corner hold failed on seven west-port inputs, which the closing stage
now repairs to a larger margin (commit fe40392, run rtl-23). The whole
sign-off run, the release run and the deck run with the kit's extra rules
are still to come, each a start of its own early in a session.

RTL freeze: commit d838d52. The RTL was last frozen at c3925e3; the faults
above reopened it.

## Targets and results

Every figure below is from the whole sign-off run of rtl-21 on commit
7292687 (recorded on 892495b), or from the project's checks on the same
layout, unless the row names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (rtl-19 also PASS, 30 checks) | `make signoff`, rtl-21 |
| Release run | SIGNOFF PASS with the release bars | not run on rtl-21; rtl-19: SIGNOFF PASS, 31 checks, 24 of 24 figures equal to the record | `make release`, commit c5bb658 |
| Sustained input rate | 256 bits a cycle | 256 (`input_bits_per_cycle`) | bench in the sign-off run |
| Bench on the RTL | every run passes, 40 s | 12 of 12; 38.8 to 44.5 s in `make bench` with the machine under load, 51 to 81 s in sign-off's bench check beside other runs (over the budget); sign-off's bench check passes (16 of 16 items, 81 s of runs on commit d9ffc79) | `make bench`; sign-off, rtl-21 and commit d9ffc79 |
| Commit latency | first pair by L+8 on a hit, L+7+k behind k back-to-back misses | every timed hit judged, 256 behind misses in the `misses` run; fails in the known-miss case `first_pair_holds`, outside the runs (see Open) | bench |
| SACK timing | a SACK within 200 cycles of its cause | every directed SACK within its bound; 27 cycles after its cause behind 96 context fills (`sack_behind_many_fills`, bound 208) | sign-off's bench check, commit d9ffc79 |
| Core clock | 8.0 ns, slow corner | +0.126 ns setup (func, mbist); +0.002 ns on rtl-19 | sign-off, rtl-21 |
| Transmit clock | 6.4 ns | +1.439 ns setup (slow), +0.140 ns hold (fast); rtl-19 +1.442 and +0.113 | sign-off, rtl-21 |
| Hold | every mode and corner | +0.093 ns (fast corner), +0.169 (typical), +0.256 (slow) | sign-off, rtl-21 |
| Scan shift | 20 ns | +8.598 ns setup, +0.093 ns hold (rtl-19 +0.104) | sign-off, rtl-21 |
| Flow timing | within 25 ps of sign-off | +0.126 ns on the finished layout's extracted report (0 ps apart); the closing repair's own view +0.154 ns | `finish_slack_slow.rpt`, rtl-21 |
| Clock pin slew | 150 ps at typical | 75.5 ps | sign-off, rtl-21 |
| Clock insertion, spread | see the specification | 3.08 ns mean at slow over flops (2.76 to 3.83), 1.07 ns spread (1.40 with the SRAMs); port registers at most 0.44 ns from their mean | sign-off clocks check; `build/rcp/finish_clock.rpt`, rtl-21 |
| Global route | no overflow | 2,670 gcell edges over capacity; setup -0.349 ns after its repair, +0.045 ns after detailed route | route stage of rtl-20 (rtl-21 the same up to the closing stage) |
| Static IR drop | 2% at 1.25 x peak | 1.597% (VDD, bar 1.6% at peak, 1.996% at 1.25 x), 0.99% (VSS), from 19.2 and 11.9 mV at 204.7 mW; rtl-19 1.54% and 1.28% | sign-off, rtl-21 |
| Grid current | 0.336 of the DC limit at peak | passes: Metal1 0.285 (VDD) and 0.301 (VSS), Via1 to Via4 0.268, TopMetal1 0.068 | `make check-grid-current`, rtl-21 |
| Memory BIST power | below the workload's | 162.8 mW against 204.7 mW (0.80) | `make bist-power`, `make check-bist-power`, rtl-21 |
| Clock nets above last stage | 2 x minimum width | fails: 2,291 of 1,177,133 um narrower on rtl-21 (2,115 um on rtl-19) | `make check-clock-width`, rtl-21 |
| TopMetal2 spacing | 5 um beside wide lines | passes; no TopMetal2 drawn | `make check-topmetal2`, rtl-21 |
| Coverage | 90% of lines and branches | 97.67% and 96.44% | sign-off, rtl-21 |
| Mutants | 26 of 30, 14 of 20 in control | default draw 28 of 30 and 20 of 20 (survivors 5 and 12, both proved); seed 2 26 of 30 and 18 of 20 (survivors 11, 19, 30, 94 and 108 proved, 19 on a reduced size, and 17 open) | sign-off's mutant check on commit 14598a4, both draws; doc/verification.rst |
| Gate level | every run, synthesized and final | 24 of 24, each from four start states; BIST passes on all 24 macros | sign-off, rtl-21 |
| Equivalence | proved | finished netlist equal to the RTL (93 s) | `make equivalence`, rtl-21 |
| Scan chains | flush | 16 of 2,492 or 2,493 flops on clk, 2 of 289 on tx_clk | `make scan-flush`, rtl-21 |
| Control outputs after reset | known | 1,647 cycles | `make reset-x`, rtl-21 |
| Views | Liberty within 25 ps of flat timing | 13.1 ps worst on rtl-21's views, committed in `views/` | `make check-views`, rtl-21 |
| Cells | about 173,000 | 176,643 synthesized, 40,451 registers | sign-off size check |
| Utilization | 62% at freeze | 66% finished (7,969,905 um2 of cells and macros) | finish area report, rtl-21 |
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

## Closed for release 1.1 (whole run on rtl-21)

- Setup margin: +0.126 ns at sign-off in func and mbist, from +0.002 ns,
  with no endpoint under 0.1 ns. Port buffers are sized and kept, hold
  repair keeps setup slack on the pins it delays, every SRAM is clocked
  ahead of its read registers (least lead 0.014 ns, `make macro-leads`),
  and the routed repair times on the open extractor's parasitics
  (`runs/setup_classes.rst`, `runs/signoff_rtl21.rst`).
- Hits behind misses: the bench judges each hit with misses ahead of it by
  L+7+k, and a copy of the RTL that holds the verdict one cycle longer
  fails the `misses` run (doc/verification.rst, Commit latency).
- Mutant survivors: cases kill 4, 15 and 106 of the default draw and 6, 9,
  15, 18, 90, 95, 98, 99, 100 and 109 of seed 2. Survivor 5 of the default
  draw and 30, 94 and 108 of seed 2 are proved to change no output, 12 of
  the default draw and 11 of seed 2 under a condition that the bench's unit
  checks hold on the RTL, and 19 of seed 2 on a reduced March
  (`make mutant-proofs`, doc/verification.rst, Equivalent mutants).
- Reset figure: `west_tready` rises exactly 515 cycles after `rst_n` is
  released (doc/interface.rst, Resets), and the `resets` run holds it.
- Clock wires: the closing stage gives the double rule to the nets that
  its read-register buffers leave above the last stage (rtl-21).

## Open

- Release 1.1 is not signed off: `make release` has not been run on
  rtl-21, and the kit's whole DRC deck with its extra rules has not
  finished on any layout. Each is a start of its own, early in a session:
  the deck run needs well over three hours and 44 GB alone
  (`runs/decks_rtl20.rst`), and the release run about as long as the whole
  run. On rtl-20 the finished shards of extra rules found no marker.
- Density: the kit's density rules ran to their end on rtl-20. The global
  rules, which only the chip can judge, read 22.4 to 32.6% on Metal1 to
  Metal5 over the block against 35%, and 0% on TopMetal2, which is left to
  the chip. The 800 um window rules fail 48, 28, 12 and 2 windows on
  Metal2 to Metal5, which more fill in the block would mend; not done.
- Static drop: VDD is at 1.597% of the supply at peak against the bar of
  1.6% (1.996% at 1.25 times peak against 2%) on rtl-21, up from 1.54% on
  rtl-19 with the power from 201.1 to 204.7 mW. The worst point is a clock
  leaf buffer near the core's top edge. Any change that adds power there
  breaks the bar.
- Commit latency: `first_pair_holds` is the one known miss, a case that
  stands outside the sign-off runs and fails on this RTL. The tracker's own
  first-pair assertion fires once the leftover records of a 1,472-byte
  packet sit beside other packets' first pairs during context fills, a
  fault of the RTL whose repair also changes the layout. Separately, the
  bench's rule for first pairs behind misses judges 99 of them late (worst
  L+61), although their descriptors wait behind that packet's 73 records.
  Mutant 17 of seed 2 (the record queue's room flag) is reached only
  through this case and stays open.
- Bench time: the twelve runs take 38.8 to 44.5 s with the machine
  loaded, and 51 to 81 s in sign-off's bench check beside other runs,
  against the 40 s budget.
- Clock wire width: 2,291 um of clock wire above the last stage is below
  twice the least width on rtl-21 (2,115 um on rtl-19, after three
  attempts), where another net's wire runs on the next track
  (`runs/clock_width_stage.rst`).
- Transmit bus and shift margins: on rtl-21 `tx_clk` setup is 3 ps and
  shift hold 11 ps short of rtl-19's figures (+1.439 against +1.442 ns,
  +0.093 against +0.104 ns).
- Congestion: global routing overflows 2,670 gcell edges, because channel
  S is too small for the stream sequencer, which the placer spreads over
  five zones. A larger channel S is a change of the floorplan.
- Clock structure: the tree is the tree builder's own, with a spread of
  1.07 ns over the flops at the slow corner; a designed trunk (trial
  trunk-1) missed setup by 2.3 ns at global route (`runs/clock_slew.rst`).
  The SRAM clock pins that the tree stage moves up the tree see edges of
  up to 227.6 ps at typical (`u_hold_6`).

## Use

The project needs the `signoff` command and the tools named in
[tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
the equivalence checker), plus OpenROAD, KLayout and Verilator.

- `make ci` is the test command: the tool check, signoff's lock, design,
  bench, mutant and coverage checks, the flow through the finish stage, the
  early sign-off on the placed DEF, the floorplan check, the routed-design
  check (the router's rules on the final DEF, wires and slack), the
  equivalence proof of the finished netlist, the four-state reset
  simulation, the mutant proofs and the unit checks, ending with a passed/failed count. On
  commit ef80771, before the mutant proofs were added, the landing check on
  a clean checkout passed in 73 minutes; on a fresh clone of commit
  9a7ab9e, with an empty HOME, it passed 9 of 9 steps in 33 minutes, and
  its finish stage rebuilt rtl-19's final DEF byte for byte (same md5).
- `make bench` runs the twelve bench runs locally; `make place`, `make
  route`, `make eco`, `make finish` run the flow; `make views` writes the
  hand-off views; `make model` runs the protocol models (needs Rumur).
- `make signoff` builds everything to GDS, runs the whole sign-off (three
  checks at a time, recorded in `runs/signoff.csv`) and the BIST power run,
  and then the BIST power, clock-width, TopMetal2, grid-current, views,
  scan-flush and reset checks. It exits with an error while any of them
  fails, and so it does today, because check-clock-width fails (Open). On
  commit 7292687, with rtl-21's layout already built, the whole run took
  199 minutes and the target 3 h 34 min; the summed memory of the run's
  processes peaked at 41.9 GB, its main process alone at up to 25 GB, with
  no swap used, on a 47 GB machine. At four checks a time the same run
  reached 46.9 GB and the kernel stopped it, so run it alone. A
  reproduction of release 1.0 on a fresh clone of commit 9195c9f, alone on
  a 15-core, 47 GB machine with no swap, took: the final DEF after 38
  minutes, the GDS after 45, the views after 70, the sign-off run 287
  minutes, and the whole target 6 h 23 min, with 43.5 GB in use at most
  (the largest process 30.5 GB). It rewrote `runs/signoff.csv` byte for
  byte. On this machine an empty build folder reached the final DEF in
  about 20 minutes and the GDS in 29. Start the whole run early in a
  working session, apart from the deck run and the release run.
- `make decks` runs the kit's whole DRC deck, its extra and density rules
  included, on the finished layout, alone: it reached 43.7 GB of memory
  and needs well over three hours (`runs/decks_rtl20.rst`).
- `make macro-leads` reports each SRAM port's clock lead over its read
  registers on the finished layout.
- `make bench-known-miss` runs the known-miss case `first_pair_holds`
  alone, which stands outside the sign-off runs and fails on this RTL
  (Open).
- `make mutant-proofs` runs the module proofs of the mutant survivors,
  each with a broken variant that must fail (`make mutant-proofs-current`
  only those that apply to the current RTL), and `make bench-unit-checks`
  the bench with the assertions that hold the proofs' conditions on the
  units, which sign-off's bench must not hold.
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
- [runs/](runs/): the run table and records; `runs/signoff_rtl21.rst` has
  the last whole sign-off run, `runs/signoff_rtl19.rst` release 1.0's
