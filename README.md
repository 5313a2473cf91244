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
with 31 checks, the record's 24 figures among them. Commit c5bb658
is tagged `v1.0`; `doc/releases.rst` is the release record. One of the
project's own layout checks still fails and stands in `signoff/pending`:
2,115 um of clock wire that the router narrowed near pins, after three
attempts. The setup margin is 2 ps.

RTL freeze: commit c3925e3. The RTL was frozen at b704a19; the sequencer's
input stall in the `reorder` run, the commit latency behind a context fill
and the unread registers reopened it (`runs/fill_latency.rst` and the
sequencer commit 98b68b2).

## Targets and results

Every figure below is from the whole sign-off run of rtl-19 on commit
7e95d6f (recorded on c5bb658), or from the project's checks on the same
layout, unless the row says otherwise.

| Target | Specification | Result | Run |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `make signoff`, rtl-19 |
| Release run | SIGNOFF PASS with the release bars | SIGNOFF PASS, 31 checks; 24 of 24 figures equal to the record | `make release`, commit c5bb658 |
| Sustained input rate | 256 bits a cycle | 256 (`input_bits_per_cycle`) | bench in the sign-off run |
| Bench on the RTL | every run passes, 40 s | 12 of 12; 15.1 s together | `make bench`, commit c3925e3 |
| Commit latency | first pair by L+8 on a hit | at most 8 on every timed hit, 6 in the workload run; L+7+k behind k back-to-back misses | bench; `runs/fill_latency.rst` |
| Core clock | 8.0 ns, slow corner | +0.002 ns setup (func, mbist) | sign-off, rtl-19 |
| Transmit clock | 6.4 ns | +1.442 ns setup (slow), +0.113 ns hold (fast) | sign-off timing reports, rtl-19 |
| Hold | every mode and corner | +0.087 ns (fast corner) | sign-off, rtl-19 |
| Scan shift | 20 ns | +8.005 ns setup, +0.104 ns hold | sign-off, rtl-19 |
| Flow timing | within 25 ps of sign-off | +0.018 ns (16 ps apart) | finish stage of rtl-19 |
| Clock pin slew | 150 ps at typical | 71.1 ps | sign-off, rtl-19 |
| Clock insertion, spread | see the specification | 3.31 ns mean at slow; 1.01 ns spread; 0.39 ns at port registers | sign-off; `build/rcp/finish_clock.rpt` |
| Global route | no overflow | 2,561 gcell edges over capacity; setup +0.060 ns | route stage of rtl-18, which rtl-19 shares |
| Static IR drop | 2% at 1.25 x peak | 1.93% (VDD), 1.60% (VSS), from 18.5 and 15.3 mV at 201.1 mW | sign-off, rtl-19 |
| Grid current | 0.336 of the DC limit at peak | passes: Metal1 0.294 (VDD) and 0.307 (VSS), Via1 to Via4 0.260, Metal5 0.281 | `make check-grid-current`, rtl-19 |
| Memory BIST power | below the workload's | 160.4 mW against 201.1 mW | `make bist-power`, `make check-bist-power` |
| Clock nets above last stage | 2 x minimum width | fails: 2,115 of 1,183,608 um narrower | `make check-clock-width` |
| TopMetal2 spacing | 5 um beside wide lines | passes; no TopMetal2 drawn | `make check-topmetal2` |
| Coverage | 90% of lines and branches | 97.6% and 96.4% | sign-off, rtl-19 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off, rtl-19 |
| Gate level | every run, synthesized and final | 24 of 24; BIST passes on all 24 macros | sign-off, rtl-19 |
| Equivalence | proved | finished netlist equal to the RTL | `make equivalence`, rtl-19 |
| Scan chains | flush | 16 of 2,492 or 2,493 flops on clk, 2 of 289 on tx_clk | `make scan-flush` |
| Control outputs after reset | known | 1,647 cycles | `make reset-x` |
| Views | Liberty within 25 ps of flat timing | 13.9 ps worst | `make check-views` |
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

## Open

- Clock wire width: 2,115 um of clock wire above the last stage is below
  twice the least width after three attempts, where another net's wire
  runs on the next track (`runs/clock_width_stage.rst`).
- Setup margin: 2 ps at sign-off on a port path of the ingress, which
  leaves no room for an ECO.
- Grid-current margin: Metal1 at the corridor's top carries 0.307 of the
  LEF limit against the bar of 0.336, where a rail runs 45 um past the
  other rail's fingers.
- Congestion: global routing overflows 2,561 gcell edges, because channel
  S is too small for the stream sequencer, which the placer spreads over
  five zones. A larger channel S is a change of the floorplan.
- Clock structure: the tree is the tree builder's own, with a spread of
  1.01 ns at the slow corner; a designed trunk (trial trunk-1) missed
  setup by 2.3 ns at global route (`runs/clock_slew.rst`).
- Commit latency: a hit directly behind k back-to-back misses commits at
  L+7+k, a limit of the single-port context and bitmap SRAMs
  (doc/specification.rst, Commit latency). The bench times commits from
  the descriptor link, so a hit held behind a miss is counted as held and
  not judged.
- Mutant survivors: five of the fifty drawn (the thermometer's compare,
  the CRC state's reset, the BIST's wait count, one packet row's tag bit
  and one record-queue select), listed in doc/verification.rst.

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
  scan-flush and reset checks. On commit 7e95d6f, with the layout already
  built, the whole run took 107 minutes and the target 121, and the summed
  memory of its processes peaked at 41.8 GB with no swap used, on a
  47 GB machine; run it alone. The flow from a clean build added about
  25 minutes on rtl-18 and rebuilt its final DEF byte for byte; on rtl-19
  the stages from the routed repair to the finished layout's clock report
  took 20 minutes.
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
