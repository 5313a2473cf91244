Releases
========

Each release is named by its commit; the repository carries no tags.

=========  =========  ============  =========================================
Release    Commit     Layout        State
=========  =========  ============  =========================================
1.0        c5bb658    rtl-19        signed off: whole run and release run
                                    ``SIGNOFF PASS``
1.1        (none)     rtl-21        not released: whole run ``SIGNOFF
                                    PASS``, recorded on 892495b, but its RTL
                                    has faults seen at the ports since; the
                                    repaired RTL (d838d52) is not yet
                                    signed off
=========  =========  ============  =========================================

Release 1.0
-----------

Commit c5bb658. It stays buildable from that commit.

Design
  RTL of commit c3925e3, ``CONTEXT_ENTRIES`` = 8, all 24 SRAMs; the layout
  of run rtl-19, built by the flow of commit 7e95d6f (the supply stacks in
  the corridor's two busiest bands of rows), with the router at six
  threads. Commit c5bb658 adds to 7e95d6f the Makefile's release target,
  the record of the run, the pending list without the grid-current row, and
  the ``tx_clk`` insertion delays in the integration notes; no design or
  flow file.

Sign-off
  The whole run on that layout (``make signoff``, ``--record``, four
  checks at a time) ended in ``SIGNOFF PASS``: 30 checks passed, and
  frozen, levels, faults and record had nothing to judge
  (``runs/signoff_rtl19.rst``; figures in ``runs/signoff.csv``). The
  release run on commit c5bb658 (``make release``: sign-off's release bars,
  every figure compared with that record) ended in ``SIGNOFF PASS``: 31
  checks passed, the record check among them (24 of 24 figures equal to
  the record), and frozen, levels and faults had nothing to judge. It took
  85 minutes, and the whole target with the project's checks 95.

Not run or not judged by sign-off
  The DRC check ran the kit's decks without their extra rules (the
  configuration leaves them off for a design of over 10,000 cells) and
  checked no density; DRC and LVS took the SRAMs as black boxes. The
  equivalence checks compared with ``scan_en`` and ``test_mode`` at 0, and
  66 of 129,096 compare points of the RTL check rest on 20,000 random
  cycles. The power check's activity comes from a run without cell
  delays, so glitch power is left out. The drop analysis is static, with
  ideal sources at the five taps per rail.

Project checks on the same layout
  equivalence, check-route, scan-flush, reset-x, check-views,
  check-topmetal2, check-grid-current and check-bist-power pass.
  check-clock-width fails: 2,114.9 of 1,183,608 um of clock wire above the
  last buffer stage is narrower than twice the least width, on 2,374 of
  5,092 nets. It is the one open item (``signoff/pending``), after three
  attempts (``runs/clock_width_stage.rst``).

Figures
  Setup +0.002 ns (``clk``, slow corner) and +1.442 ns (``tx_clk``); hold
  +0.087 ns (fast corner); shift +8.005 ns setup and +0.104 ns hold. Clock
  pin slew 71.1 ps at typical. Workload power 201.1 mW; static drop
  18.5 mV (1.54%) on VDD and 15.3 mV (1.28%) on VSS, 1.93% and 1.60% at
  1.25 times peak. Worst grid current at peak 0.307 of the LEF's DC limit
  (Metal1, VSS) against the bar of 0.336. Memory BIST power 160.4 mW (0.80
  of peak). 176,643 cells, 40,451 registers, 65.7% utilization, die
  12,217,611 um2. The Power grid document and the integration notes give
  the rest.

Hand-off
  The GDS, LEF abstract, Liberty at three corners, netlists with and
  without physical cells, SPEF per corner and SDC per mode are built by
  ``make views`` from the finished layout. The text views (LEF, Liberty,
  SDC) are committed in ``views/`` and proved equal to the build by
  sign-off's ``rebuilt`` check in both runs above.

Known limits
  The setup margin of 2 ps leaves no room for an ECO. A hit directly
  behind k back-to-back context misses commits at L+7+k. Global routing
  overflows 2,561 gcell edges before detailed routing, which ends clean.
  Five mutants of the fifty drawn survive. The README lists each with its
  run.

Release 1.1
-----------

The layout of run rtl-21: the RTL of commit c3925e3 unchanged, built by
the flow of commit 402235b. Its whole run is recorded on commit 892495b.
It is not released, because cases driven at the ports found faults in that
RTL (README, Closed on the repaired RTL); the next release carries the
repaired RTL.

What changed from 1.0, and why
  The setup margin of 2 ps left no room for an ECO. The flow now sizes and
  keeps the port buffers, keeps setup slack where hold repair adds delay,
  clocks every SRAM ahead of its read registers, times the routed repair on
  the open extractor's parasitics and keeps repair margins
  (``runs/setup_classes.rst``). The closing stage gives the double clock
  rule to the nets that its read-register buffers leave above the last
  stage. The kit's whole DRC deck, with its extra and density rules, runs
  on the finished layout in a run of its own (``make decks``). The bench
  judges every hit held behind misses by L+7+k, holds the rebuild after a
  core reset to its exact 515 cycles, binds unit checks into the verdict
  unit and the SRAM wrappers, and has cases or module proofs for the
  mutant survivors of two draws (Verification, Mutant survivors). Two
  known-miss cases of the RTL stand outside the sign-off runs
  (Verification, Known misses). The whole run takes three checks at a
  time, because at four it ran out of memory.

Sign-off
  The whole run on rtl-21 (``make signoff`` on commit 7292687,
  ``--record``) ended in ``SIGNOFF PASS``: 30 checks passed, and frozen,
  levels, faults and record had nothing to judge
  (``runs/signoff_rtl21.rst``). It took 199 minutes, the target 3 h 34 min.

Project checks on the same layout
  check-bist-power, check-grid-current, check-topmetal2, check-views,
  scan-flush and reset-x pass in that target, and equivalence and
  check-route on the same layout. check-clock-width fails with 2,290.7 um
  narrower on 2,476 of 5,121 nets, and stays the one open item.

Figures
  Setup +0.126 ns (``clk``, slow corner) and +1.439 ns (``tx_clk``); hold
  +0.093 ns (fast corner); shift +8.598 ns setup and +0.093 ns hold. Clock
  pin slew 75.5 ps at typical. Workload power 204.7 mW; static drop
  19.2 mV (1.597%, bar 1.6%) on VDD and 11.9 mV (0.99%) on VSS. Worst grid
  current at peak 0.301 of the LEF's DC limit (Metal1, VSS) against 0.336.
  Memory BIST power 162.8 mW (0.80 of peak). Coverage 97.67% of lines and
  96.44% of branches. 176,643 cells, 40,451 registers, 66% utilization,
  die 12,217,611 um2.

Still to run
  ``make decks`` to its end on rtl-21, with every marker of the extra
  rules at zero, and ``make release`` on the commit of the release after
  the record. Each rebuilds the layout from the committed files, and each
  takes more than three hours alone, so each is a start of its own early
  in a session.

Known limits
  The static drop on VDD is 0.003% of the supply under its bar. The known
  misses of the RTL (a first pair at L+12 when fills stop both lanes, a
  SACK at 210 cycles behind a long run of context fills) and mutant 17 of
  seed 2, which only the first of them reaches, stay open. ``tx_clk``
  setup is 3 ps and shift hold 11 ps short of 1.0's figures.
