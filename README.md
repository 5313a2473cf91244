# Silverweed-RCP

Silverweed-RCP is the SCTP receive chunk processor of a signaling offload
controller for two 10GbE ports, in IHP SG13G2 at 125 MHz. It checks the CRC32c
and verification tag of every packet at 256 bits a cycle, tracks the TSN
window of each of 512 associations, orders delivery per stream over 4,096
streams, sends verified payloads and delivery descriptors east and SACK and
control chunks south, and carries a 288-bit transmit bus through on its own
clock. It is one flat level, `rcp`, with 24 SRAMs.

![routed layout](doc/layout_routed.png)

The picture is the routed layout of run rtl-26 (`make layout-image-routed`);
rtl-27 differs from it only in the closing stages' few cells and wires.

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

**Run rtl-27: SIGNOFF PASS.** The RTL of
commit 27c7b60 left three faults: an acknowledged chunk at the cumulative
point could be discarded when a later packet's first pair had committed a
lower TSN ahead of it, a SACK snapshot that met a commit made the
association due again with nothing new, and a build between two records
of a packet gave that packet a second SACK. The tracker of commit 1899799
judges such a chunk by room at commit and refuses it when there is none, so
the peer sends it again, a snapshot takes in the commits of its own lookup
cycle, and only a whole packet raises an acknowledgement (Interface,
Reorder resources and South link). The cases `point_after_first_pair` (in
`reorder`, with the refused chunks sent again), `sack_snapshot_commit` (in
`review`) and `sack_split_packet` (in `sack`) fail on 27c7b60 and pass now,
and no known miss is left. Run rtl-27 is the second layout of this RTL.
Its closing stage sizes up the tree buffers whose nets have more than
0.3 ns of slew on extracted parasitics, which mends the late SACK-queue
registers and the slew at `u_sack_1`'s clock pins that failed rtl-26, and
its hold and setup stage repairs setup a second time on its first round's
own extraction (`runs/signoff_rtl27.rst`). The whole sign-off run of rtl-27 on commit 79fe64e (4 h 28 min,
recorded in `runs/signoff.csv`) ends in `SIGNOFF PASS`: 30 checks pass and
four have nothing to judge. The bench that puts the three cases into its
runs landed after that commit, and sign-off's function checks pass on it
(`runs/signoff_rtl27.rst`). The release run has not been made on rtl-27,
and the clock-wire width stays a listed miss.

RTL: commit 1899799, the RTL of rtl-26 and rtl-27.

## Targets and results

The figures below come from the whole sign-off run on run rtl-27 (flow of
commit f3eeff9, run on commit 79fe64e) and from the project's checks
on the same layout, unless the row names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, 4 have nothing to judge | `signoff run`, rtl-27 |
| Release run | SIGNOFF PASS with the release bars | not run since rtl-19: SIGNOFF PASS, 31 checks, 24 of 24 figures equal to the record | `make release`, commit c5bb658 |
| Sustained input rate | 256 bits a cycle | 256 (`input_bits_per_cycle`), also with control chunks in every packet (`control_rate`) | sign-off's bench check, rtl-27 run |
| Bench on the RTL | every run passes, 40 s | 12 of 12 (16 of 16 items); 70 s of runs in the whole run, 77 s with the current bench (over the budget) | sign-off's bench check, rtl-27 run and function run |
| Commit latency | first pair by L+8 on a hit, L+7+k behind k back-to-back misses | every timed hit judged in the runs, at most 6 cycles, `first_pair_holds` included | sign-off's bench check, rtl-27 run |
| SACK timing | a SACK within 200 cycles of its cause | every directed SACK within its bound; 27 cycles behind context fills (`first_pair_sack_latency`) | sign-off's bench check, rtl-27 run |
| Core clock | 8.0 ns, slow corner | +0.060 ns setup (func, mbist) | sign-off slack check, rtl-27 |
| Scan shift | 20 ns | +1.642 ns setup, scan_en included; port skew 0.420 ns against 0.6 | sign-off slack and clocks checks, rtl-27 |
| Port skew | 0.5 ns in func and mbist | 0.393 ns (slow), 0.250 (typical), 0.179 (fast) | sign-off clocks check, rtl-27 |
| Hold | every mode and corner | +0.327 ns (slow), +0.190 (typical), +0.109 (fast), in func, mbist and shift | sign-off slack check, rtl-27 |
| Static IR drop | 2% at 1.25 x peak | 1.469% (17.6 mV, VSS) at the full-rate peak of 270.2 mW | sign-off power and ir checks, rtl-27 |
| Grid current | 0.336 of the DC limit at peak | passes: VDD Metal1 0.328, VSS Metal1 0.250, vias 0.142, Metal5 0.267 | `make check-grid-current` on the same run |
| Memory BIST power | below the workload's | 165.4 mW, 0.61 of the workload's 270.2 mW | BIST power run and `make check-bist-power`, rtl-27 |
| Clock nets above last stage | 2 x minimum width | fails: 2,634.5 um narrower, on 2,566 of 5,216 nets, every one of them ruled | `make check-clock-width`, rtl-27 |
| TopMetal2 spacing | 5 um beside wide lines | passes; no TopMetal2 drawn | `make check-topmetal2`, rtl-27 |
| Coverage | 90% of lines and branches | 97.59% and 96.04% | sign-off's coverage check, rtl-27 run |
| Mutants | 26 of 30, 14 of 20 in control | 86.7% and 85.0% (survivors 5, 10, 20, 24 of all; 93, 94, 109 of control); seed 2 not drawn | sign-off's mutant check, rtl-27 run and function run |
| Gate level | every run, synthesized and final | 24 of 24 | sign-off, rtl-27 |
| Equivalence | proved | sign-off's equiv and rtl checks pass (6 of 6, 7 of 7); the hold and setup stage's netlist is EQUIVALENT to the RTL with the clock gate copies folded | sign-off, rtl-27; `make equivalence`, rtl-27 |
| Scan chains | flush | 18 chains, 2,630 shift cycles | `make scan-flush`, rtl-27 |
| Control outputs after reset | known | passes, 1,647 cycles | `make reset-x`, rtl-27 |
| Unit checks | hold on the RTL | 12 of 12 runs pass with the checks bound in 12 | `make bench-unit-checks`, RTL of rtl-27 |
| DRC, LVS | clean | drc 3 of 3 (the kit's extra and density rules not run), LVS 13 of 13, SRAMs as black boxes; router check of the final DEF clean | sign-off, rtl-27; `make check-route` |
| Views | Liberty within 25 ps of flat timing | 13.2 / 13.0 / 13.2 ps (slow, fast, typical) | `make check-views`, rtl-27 |
| Cells | about 173,000 | 184,888 after synthesis, sign-off's size check passes | sign-off size check, rtl-27 |
| Utilization | 62% at freeze | not read for rtl-27 (67.8% on rtl-25) | sign-off, rtl-25 |
| Die | 12,205,000 to 12,230,000 um2 | 12,217,611 um2, unchanged | floorplan |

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

## Closed on rtl-21 (RTL of c3925e3)

- Setup margin: +0.126 ns at sign-off in func and mbist, from +0.002 ns,
  with no endpoint under 0.1 ns. Port buffers are sized and kept, hold
  repair keeps setup slack on the pins it delays, every SRAM is clocked
  ahead of its read registers (least lead 0.014 ns, `make macro-leads`),
  and the routed repair times on the open extractor's parasitics
  (`runs/setup_classes.rst`, `runs/signoff_rtl21.rst`).
- Hits behind misses: the bench judges each hit with misses ahead of it by
  L+7+k, unless its descriptor queued behind an older packet's records,
  and a copy of the RTL that holds the verdict one cycle longer fails the
  `misses` run (Verification, Commit latency).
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

## Closed on the repaired RTL (rtl-22 to rtl-24)

- RTL faults: each of these has a bench case that fails on the RTL of
  22ef86c and passes now (doc/verification.rst): a later fragment lost when
  a later first fragment took the association's open-message slot
  (`open_slot_overwrite`), no SACK while one association's packets arrive
  back to back (`sack_back_to_back`), a deliverable fragment of one of two
  unordered messages left parked (`two_unordered_messages`), the block
  stopped by chunks at the cumulative point that cannot be delivered
  (`point_without_room`; such a chunk is now discarded and counted), a
  tag-0 packet with DATA behind its INIT accepted (`init_with_data`), the
  last packet row and stream row never used (`all_rows`), a control chunk
  costing the west port 28 cycles (`control_rate`), the macros' BIST enable
  falling right after an access under a core reset (`reset_during_bist`),
  and a due SACK starved by context fills (`sack_behind_many_fills`).
- Peak power: sign-off's power check takes the workload's full-rate phases
  (265.5 mW on rtl-21's layout, where the whole run's mean was 204.7 mW),
  and the grid meets the drop and current bars there on rtl-22 after the
  edge rows' macro gaps were blocked, the bridges widened and the corridor
  fingers interleaved (`runs/peak_power.rst`, `doc/power_grid.rst`).
- Scan enable: timed in shift with 8 ns of the period outside the block,
  built as a buffer tree by the layout, and given arcs in the timing views
  (doc/integration.rst, Test).
- Clock width: every clock net that drives a buffer, inverter or clock gate
  of the tree carries the double-width rule, and the width check measures
  all of them.
- Landing check: it runs sign-off's coverage with the function checks, and
  judges the router's rules on the final DEF.
- Hold: the `west_tdata` inputs into the ingress's spare registers, whose
  clock arrives behind their own clock gate, missed hold by up to 0.046 ns
  on rtl-22 and by 0.009 ns at the fast corner on rtl-23, because the
  closing stage times both corners in one session. The hold repair on the
  routed database times each corner alone and padded 39 ends on rtl-24
  (`runs/signoff_rtl24.rst`); sign-off's slack check passes 60 of 60 items.
- Crossings in shift: the raw resets reach the flops through the
  synchronizers' bypass in shift, where both are held high; they have an
  entry of their own for that mode, and sign-off's crossing check passes 8
  of 8 items on rtl-24.
- Views: renewed from rtl-24's layout, each corner's Liberty view written in
  a session of its own, and within 13.7 ps of flat timing (`make
  check-views`).

## Closed on rtl-27

- Port skew in func and mbist: the closing stage sizes up tree buffers
  whose nets pass 0.3 ns of slew on extracted parasitics, and the latest
  port register stands 0.393 ns after the mean at the slow corner (0.590 ns
  against 0.5 on rtl-26).
- SRAM clock pin slew: sign-off's electrical check passes 28 of 28 items;
  the worst SRAM clock pin sees 357.0 ps at the slow corner in the flow's
  clock report (630.6 ps at `u_sack_1` on rtl-26).
- Setup after the hold and setup stage: its first round read -0.096 ns on
  its own extraction, and the second round gives +0.060 ns at sign-off.
- Reorder room and SACKs: `point_after_first_pair` and `sack_split_packet`
  run in `reorder` and `sack` and pass; no known miss is left.

## Closed on rtl-26

- Acknowledged chunk at the cumulative point: a chunk at the point that a
  later packet's first pair passed with a lower TSN reserves room at commit
  or is refused, so no acknowledged chunk of legal traffic is discarded.
  `point_after_first_pair` (in `reorder`) sends again what the SACKs leave
  out and passes: 107 to 110 are refused, sent again and delivered in
  order, and `chunk_refused` counts the 4 refusals.
- SACKs: no second SACK after a snapshot that meets a commit
  (`sack_snapshot_commit`, in `review`), and at most one SACK for each
  packet (`sack_split_packet`, in `sack`).
- Port skew in shift: the tree stage's clock gate copies keep every flop
  within 0.6 ns of the mean at each corner (0.590 ns at slow, sign-off's
  figure; 1.366 ns on rtl-25).
- Grid current: `make check-grid-current` passes on rtl-26, worst VDD
  Metal1 0.328 of the DC limit against 0.336 (0.463 on rtl-25).

## Closed on rtl-25 (RTL of 27c7b60)

- Commit latency: `first_pair_holds` passes in the `review` run. The
  tracker's first-pair assertion no longer fires once a 1,472-byte packet's
  leftover records sit beside other packets' first pairs during context
  fills, and no known miss is left (Verification, Known misses).
- SRAM read registers in shift: the closing stage clocks none more than
  0.35 ns after the registers' mean (179 of them stood up to 0.957 ns after
  it on rtl-24); the port-skew rule now fails on other flops (Open).
- Setup on the new netlist: +0.013 ns at sign-off, after the repairs'
  price of area was lowered and the repair on the routed database took the
  last misses (`runs/signoff_rtl25.rst`).

## Open

- Bench-wide SACK and random cases: a bench-wide check of one SACK for
  each packet and the random forms of the three RTL faults (descriptor
  stalls with parked chunks, a 256-TSN window of 51-chunk packets in
  shuffled order) are not in the project's bench.
- Release run and deck run: neither has been made on the repaired design.
  The deck run with the kit's extra rules needs over three hours and 44 GB
  alone (`runs/decks_rtl20.rst`).
- Mutant survivors of the current RTL: 10 (a fill's pin count made
  unconditional) of the default draw and 93 (the state terms of
  `fill_possible`) of the control draw change only latencies that the
  interface bounds nowhere, and 20 (the tracker's first-pair operand), 94 (a
  bit of the second update unit's zero finder) and 109 (the record queue's
  push of a first pair) have no case yet. Survivors 5 and 24 are proved
  (`make mutant-proofs-current`). The seed 2 draw has not been run on this
  RTL.
- Density: the kit's density rules ran to their end on rtl-20 only. The
  global rules, which only the chip can judge, read 22.4 to 32.6% on Metal1
  to Metal5 over the block against 35%, and 0% on TopMetal2, which is left
  to the chip. The 800 um window rules failed 48, 28, 12 and 2 windows on
  Metal2 to Metal5, which more fill in the block would mend; not done.
- Bench time: the twelve runs took 70 s in the whole run on rtl-27 and
  77 s in a function run with the current bench beside other work, against
  the 40 s budget (sign-off notes the excess and passes). The simulator's
  build of the project's own bench takes 28 to 56 minutes on a loaded
  machine, most of it one generated file that compiles on one core.
- Clock wire width: 2,634.5 um of clock wire above the last stage is below
  twice the least width on rtl-27 (on 2,566 of 5,216 nets), every such net
  carrying the rule, where another net's wire runs on the next track
  (`make check-clock-width`, `runs/clock_width_stage.rst`).
- Congestion: global routing reports 5,346 congested gcell edges on rtl-27,
  as on rtl-26 (8,238 on rtl-25, 4,648 on rtl-22), most in channel S, which is too small for the stream
  sequencer that the placer spreads over five zones. A larger channel S is a
  change of the floorplan.
- SRAM clock leads: on rtl-27 five macro ports are clocked after one of
  their read registers (`u_ssn_2` A and B by 0.109 and 0.110 ns, `u_bitmap_2`
  A by 0.078, `u_reorder_0` A by 0.052, `u_context_0` A by 0.012), each read
  keeping +0.163 to +0.499 ns of setup (`make macro-leads` on the open
  extractor's parasitics of the filled layout, which leave 12,367 repaired
  nets unannotated). Sign-off's slack check passes with them.
- Clock structure: the tree is the tree builder's own; a designed trunk
  (trial trunk-1) missed setup by 2.3 ns at global route
  (`runs/clock_slew.rst`).

## Use

The project needs the `signoff` command and the tools named in
[tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
the equivalence checker), plus OpenROAD, KLayout and Verilator.

- `make ci` is the test command. It runs the tool check and then two lanes
  side by side: sign-off's lock, design, bench, mutant and coverage checks,
  the four-state reset simulation, the mutant proofs of the current RTL and
  the unit checks in one, and in the other the flow to the final DEF, the
  early sign-off on the placed DEF, the floorplan check, the routed-design
  check (the router's rules on the final DEF, wires and slack) and the
  equivalence proof of the finished netlist. It ends with a passed/failed
  count. The GDS is streamed by `make finish` and judged by the whole
  sign-off, not by this check. On a clean clone of commit 60c5c16 with an
  empty HOME, beside the whole sign-off run of rtl-27, `.ci/run` passed 10
  of 10 steps in 79 minutes. The layout lane took 70 minutes, and the
  function lane 79, of which 63 went to the unit checks, most of them the
  simulator's build of one generated file on one core.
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
- `make bench-known-miss` runs each known-miss case alone; none is left on
  this RTL, so it reports none and passes.
- `make mutant-proofs` runs the module proofs of the mutant survivors of
  the RTL of commit c3925e3, each with a broken variant that must fail; it
  passes at commit 22ef86c, and on the current RTL three of its patches no
  longer hold, so it stays out of the landing check. `make
  mutant-proofs-current` runs the proofs that apply to the current RTL
  (survivors 5 and 24 of the default draw), and `make bench-unit-checks`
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
- [runs/](runs/): the run table and records; `runs/signoff_rtl27.rst` has
  the last whole sign-off run, `runs/signoff_rtl19.rst` release 1.0's
