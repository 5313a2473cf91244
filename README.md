# Silverweed-RCP

Silverweed-RCP is the SCTP receive chunk processor of a signaling offload
controller for two 10GbE ports, in IHP SG13G2 at 125 MHz. It checks the CRC32c
and verification tag of every packet at 256 bits a cycle, tracks the TSN
window of each of 512 associations, orders delivery per stream over 4,096
streams, sends verified payloads and delivery descriptors east and SACK and
control chunks south, and carries a 288-bit transmit bus through on its own
clock. It is one flat level, `rcp`, with 24 SRAMs.

![placed layout](doc/layout.png)

**Status: not signed off.** The RTL is frozen at commit 6f1bcdd. All twelve
bench runs pass, and run rtl-9 of that RTL meets both clocks in the flow's
own timing after the routed repair, with no router or antenna violation.
The figures below come from commit 4143abf (bench) and from run rtl-9 (RTL
of 6f1bcdd, flow of 4ac6025 and later). What is open stands below and in
`signoff/pending`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained input rate | 256 bits a cycle | 256 (`input_bits_per_cycle`) | `make bench`, commit 4143abf |
| Bench on the RTL | every run passes | 12 of 12, 16.6 s together (budget 40 s) | same |
| Coverage | 90% of lines and branches | passes | `signoff run --only lock,design,bench,coverage,mutants`, commit 4143abf |
| Core clock | 8.0 ns, slow corner, 5% OCV | +0.003 ns after the routed repair (flow's extraction); placed +0.16 ns | run rtl-9 |
| Transmit clock | 6.4 ns | +1.59 ns | run rtl-9 |
| Hold | both corners | +0.10 ns | run rtl-9 |
| Cells | about 105,000 | 172,514 at `CONTEXT_ENTRIES` = 8 | run rtl-9 synthesis; `runs/sizing.rst` |
| Utilization | 62% at freeze | 62.3% placed, 65% routed | run rtl-9 |
| Router and antenna violations | none | 0 and 0 | run rtl-9 |
| Equivalence of the routed netlist | proved | proved (scan_en held at 0) | `make equivalence`, run rtl-9 |
| Scan chains | 16 on clk, 2 on tx_clk, flush | 2,478 or 2,479 flops on clk, 289 on tx_clk; all 18 flush | `make scan-flush`, run rtl-9 |
| Control outputs after reset | known | known in every cycle | `make reset-x`, commit 4143abf |
| Static IR drop | 2% at 1.25 x peak | not yet measured | |
| Grid current | 0.42 of the DC limit at 1.25 x peak | not yet measured | |
| Clock nets above last stage | 2 x minimum width | fails: 55,727 of 999,158 um narrower | `make check-clock-width`, run rtl-9 |
| TopMetal2 spacing | 5 um beside wide lines | no TopMetal2 drawn | `make check-topmetal2`, run rtl-9 |
| Memory BIST, all 24 macros | passes on the final netlist | passes on the RTL (`mbist` run) | commit 4143abf |
| Whole sign-off | SIGNOFF PASS | not finished at landing; drc fails (40 Metal1 M1.e faults); lock, design, size, structure, equiv, rtl, placement, antenna, crossings, grid, power and LVS pass | `runs/signoff_rtl9.rst`, run rtl-9 |

Outline: core 4,255.20 x 2,835.00 um, die 4,275.36 x 2,857.68 um
(12,217,611 um2), fixed in `flow/stages.mk` (doc/layout.rst, Outline).

## Open

- Clock nets: the router tapers double-width clock wires near pins
  (12,525 um) and has no per-net setting to prevent it, and 399 nets that
  feed only clock gates got no double-width rule (43,202 um).
- The whole sign-off run of rtl-9 had not reached its drop, routing and
  timing checks when this was written, so the grid's drop and
  current, the final-netlist bench (`gatesim`) and the sign-off slack are
  unmeasured on this layout (`runs/signoff_rtl9.rst`).
- The kit's DRC deck finds 40 Metal1 spacing faults (M1.e) on one line at
  y = 486.54 um, not yet traced.
- Mutants: 20 of 30 caught over all modules against a bar of 26 (the
  control-logic draw passes), commit 4143abf; the survivors need better
  tests.
- The lock's limits give no port budgets for the scan ports, so the early
  sign-off's port checks stay listed; the cell count is 1.6 times the
  105,000 planned, since the sequencer and record queue hold their state in
  flops (`runs/sizing.rst`).

## Use

The project needs the `signoff` command and the tools named in
[tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
the equivalence checker), plus OpenROAD, KLayout and Verilator.

- `make ci` is the test command: the tool check, signoff's lock, design,
  bench and mutant checks, the flow through detailed routing and the routed repair, the early sign-off on the
  placed DEF, the floorplan and routed-design checks, the equivalence proof
  of the routed netlist and the four-state reset simulation, ending with a
  passed/failed count.
- `make bench` runs the twelve bench runs locally; `make place`, `make
  route`, `make eco`, `make finish` run the flow; `make views` writes the
  hand-off views; `make model` runs the protocol models (needs Rumur);
  `make signoff` builds everything to GDS, runs the whole sign-off, and then
  the clock-width, TopMetal2, grid-current, scan-flush and reset checks.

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
- [runs/](runs/): the run table and records
