abg_tile
========

abg_tile is the attention-bias gradient tile of a training accelerator. For one tile of 32
queries by 64 keys it runs one pass for every batch and head: it recomputes each score from BF16
Q and K, rebuilds the probability from a learned bias and the stored row logsumexp, forms
dS = P(dP - D) against the matrix engine's dP stream, returns dS as BF16 and sums the FP32 dS of
every pass into a per-position bias gradient dB, which the last pass streams out. It is one flat
block in ASAP7 on a seven-layer stack (signals on M2 to M7), clocked at 900 MHz, with 16 BF16
lanes and 23 SRAM macros.

![routed layout](runs/routed.png)

The picture shows the routed design's cells by unit (clock buffers in red) and the 23 macros in
grey.

This design is release 1.3 (see Releases): release 1.2's routed design with a metal-only ECO
that gives V1 the deck's corner rule. One `make signoff` into a build folder that started empty
(route_r13, from clean checkouts of commits b63f7d0 and 98a59ab) rebuilt release 1.2's final
database byte for byte, applied the ECO and gave SIGNOFF PASS on the ECO's configuration
`signoff/abg_tile_v1eco.toml` (signoff_r8, in the tree at the tag): function, equivalence, the frozen check (no cell
added, removed, resized or moved), LVS, DRC, the routing check, the clock and electrical checks,
static IR drop (VDD 2.58%, VSS 2.55%) and timing in both modes at SS, TT and FF (setup +10.5 ps,
hold +5.3 ps). Every project check passes, the clock insertion delay among them: 319.1 ps from
the `clk` pin against 350 ps, with 45.0 ps of skew against 80 ps. No V1 pair under 23 nm is left
on the whole die (20 before the ECO). `signoff run --release` on the same views gave SIGNOFF
PASS with 30 checks (`runs/release_1_3.rst`), and `signoff/pending` is empty.

The clock is the fifth structure: an H-tree of `BUFx24` whose nodes stand at the mean of their
leaves, one buffer a branch, copies of the unit clock gates as leaves, and every clock net
globally routed before the signals, so that the tree crosses the macro columns straight on M6
(`runs/route_r11.rst`, `runs/route_r12.rst`, Physical design, Clock tree).

The main line now builds a derivative of the same tile with a smaller outline, which is not
signed off yet (Compact outline, below). Release 1.3 stays the released design and builds from
its tag: `git checkout v1.3`, then `make signoff`.

RTL freeze is declared at commit 3139f16 (LANES = 16, 133,653 cells, die
294.192 x 209.520 um, 61,639 um2), as `doc/plan.rst` records.

Compact outline
---------------

The derivative keeps the RTL, ports, function, clocks, modes and limits, and recovers the area
that the function does not need at synthesis: Brent-Kung carries in place of the Kogge-Stone
map that ORFS adds, Booth multipliers, constants across module boundaries, and one area mapping
in ABC without the speed script's restructuring, buffering and sizing (`flow/synth.tcl`,
`flow/abc.script`, `runs/synth_r3.rst`). The RTL is unchanged. Its limits are
`signoff/abg_tile_compact.limits.toml` and its configuration `signoff/abg_tile_compact.toml`,
which fixes the outline and holds the die to at most 54,000 um2. The plan is `doc/compact.rst`.

![placed compact outline](runs/place_r7.png)

| figure | release 1.3 | compact | run |
|---|---|---|---|
| cells at synthesis | 133,653 | 83,883 | synth_r2, synth_r10 |
| standard-cell area at synthesis | 15,607 um2 | 10,533 um2 | synth_r2, synth_r10 |
| die | 294.192 x 209.520 um, 61,639 um2 | 267.840 x 190.080 um, 50,911 um2 (target at most 54,000) | synth_r10 |
| placed timing at SS after repair | 0.0 ps (place_r4) | -7.4 ps (TNS -69.4 ps) | place_r7 |
| grid track share | M6 39.7%, M7 39.7% | M6 39.7%, M7 39.8% | place_r7 |
| clock tree, placement parasitics | 373.3 ps from the pin, skew 44.9 ps (route_r13's tree stage) | 346.7 ps, skew 46.3 ps | place_r7 |
| SLVT share | 34.0% (routed) | 2.0% (clock-tree database) | place_r7 |
| static IR estimate at the clock-tree database | 2.89% VDD (ir_r1, release 1.1) | 2.88% VDD, 2.23% VSS at 133 mW | place_r7 |
| global route | no overflow, setup +20.1 ps after three repair rounds (grt_r19) | no overflow, setup +17.7 ps, hold +15.0 ps after one round; clock 316.1 ps from the pin, skew 46.6 ps | grt_r20 |
| detailed route | 0 markers, 783,452 um of wire (route_r13) | 0 markers, 0 antenna violations, 484,941 um of wire, no V1 pair under 23 nm without an ECO | route_r14 |

The compact figures come from the flow of commit af5bf84, in the build of place_r7, grt_r20 and
route_r14. The timing ECO, fill, the final stage, sign-off and the release run have not run on the compact outline, and CI runs
its flow through placement. The review of its plan left the drop with the bumps (0.78 mV of
margin on VDD in the estimate), the register file's drop, the power, hold at FF and the routed
insertion delay to the first full run (design review DR-62 to DR-68).

Targets and results
-------------------

Figures come from the runs named in `runs/runs.csv`, on the RTL of commit 3139f16: route_r13 is
the release build (`runs/release_1_3.rst`) and signoff_r8 its sign-off, on the ECO's views.
Release 1.2's figures (route_r12, signoff_r6) are given where they differ. SS is 0.63 V and 100 C,
with 5% OCV and the SDC's uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| clock | 900 MHz (1.111 ns) in func, 10 ns in shift | setup WNS +10.5 ps (func, SS; +10.3 ps in release 1.2) | signoff_r8 |
| hold | no violation, 8 ps uncertainty | +5.3 ps (worst corner, FF; +5.2 ps in release 1.2) | signoff_r8 |
| port budgets, exceptions, constraints | the specification's | PASS (sdc, constrained, exceptions) | signoff_r8 |
| clock pins | slew at most 60 ps, port skew | PASS (worst clock pin slew 37.0 ps at TT) | signoff_r8 |
| slew, load and fanout | the libraries' and the SDC's limits | PASS | signoff_r8 |
| function | bench, coverage, mutants, gate-level runs | PASS; one mutant survives (listed below) | signoff_r8 |
| equivalence | final netlist equals synthesis and RTL | PASS | signoff_r8 |
| frozen design | the ECO adds, removes, resizes or moves no cell, and keeps ports, pins, outline, base layers and clock tree | PASS, 0 cells added, removed, resized or moved; 22 nets rerouted by sign-off's count | signoff_r8 |
| routing check | no marker, open or short, with V1's corner rule in the technology LEF | PASS, 0 rule violations | signoff_r8 |
| DRC | no class beyond a stock block's | PASS on the default draw of 126 windows, and on eighteen further draws: 499 of 630 windows in all, 123 in none of 30 draws | signoff_r8, drc_r3, drc_r4 |
| V1 corner pairs | none under 23 nm on the whole die | 0 (20 on release 1.2's routed design) | route_r13 (`make v1-pairs`) |
| LVS | every pin on its net | PASS, no short | signoff_r8 |
| static IR drop | at most 3% per rail | VDD 2.58% (16.3 mV), VSS 2.55% (16.1 mV) | signoff_r8 |
| power | reported only | 148.1 mW on the sustained workload | signoff_r8 |
| clock insertion delay | at most 350 ps from the `clk` pin | 319.1 ps at SS with the final SPEF (339.7 ps from the input of the port's modelled driver), as in release 1.2 | route_r13 (`make clock-report`) |
| clock skew | at most 80 ps | 45.0 ps (45.2 ps in release 1.2) | route_r13 (`make clock-report`) |
| SLVT share | at most 35% of cells | 34.0% of 142,703 cells | route_r13 (`make vt-share`) |
| outline | 1.4:1 at 48% starting utilization | 294.192 x 209.520 um (1.404:1), 48.0% | synth_r2 |
| global route | no overflow | no overflow; clock nets routed first, setup +20.1 ps after three repair rounds | grt_r19 |
| detailed route | no marker | 0 router markers in route_r12 and after the V1 ECO's route | route_r12, route_r13 |
| grid track share | at most 40% of M6 and M7 | M6 39.7%, M7 39.7% of track length, via pads counted | route_r13 (`make grid-share`) |
| no shapes on M8, M9 or their vias | none | none in the GDS | route_r13 (`make gds-layers`) |
| scan | eight chains, shift through every chain | PASS, 8 chains, 9,936 flops, 0 mismatches on the final netlist | route_r13 (`make scan-shift`) |
| reset | no control output unknown after reset | PASS, 322 checks | route_r13 (`make reset-xcheck`, RTL only) |
| throughput | one dS every 4 cycles, 8,192 cycles a pass | 8,192 cycles a pass (`pass_throughput` 1.0) | `+test=workload` |
| dS latency | at most 10 cycles | 8 cycles from the first dP beat | `+test=latency` |
| accumulator read to write-back | at most 6 cycles | 5 cycles | `tests/unit/reducer_tb.sv` |
| cells | about 50,000 (estimate) | 133,653 at synthesis (LANES = 16, see `runs/synth_r1.rst`), 142,703 placed | synth_r2, route_r13 |

Known weaknesses:

- The insertion delay has 30.9 ps of margin at SS. The latest branch runs from the pin at the
  south-west corner east along the trunk, up to the root and out to the east bank column, seven
  stages of 29 to 56 ps. One second-level node on the south-west branch drives a single tap 24 um
  back east of it (32.5 ps at global route), and driving such a tap from the level above was not
  tried. Twelve tree nets run more than 20 um below M6, nearly all of it on M5 (Physical design,
  Clock tree); the V1 ECO rerouted one of them and added 1.6 um below M6 to it
  (`runs/release_1_3.rst`).
- Skew is balanced on placement parasitics, not on the routed extraction, and lanes that exchange
  data can hang below different first-level nodes (design review DR-46, DR-47). The global-route
  stage's first repair round left a lane-crossing path at -66.1 ps, which two further rounds
  repaired.
- Sign-off records a figure `clock_skew_ns` of 79.8 ps for signoff_r8 and signoff_r6 (85.3 ps
  in signoff_r5), which it holds to no limit; the project's clock report, the check of the 80 ps
  target, reads 45.0 ps (45.2 ps in release 1.2). Sign-off's clock arrival figures are
  reproduced by `make clock-skew` on route_r13's final database and SPEF: each is the mean of
  the early and late arrival over the 9,679 register clock pins of `clk`, without the macro
  pins, with the SDC's derates of 0.95 and 1.05 and its drive on the clock port (292.18 ps at
  SS, 242.05 ps at TT, 217.46 ps at FF, as sign-off's figures). Its skew figure is not
  reproduced and stays unexplained: on the same inputs at SS the latest late less the earliest
  early arrival is 87.6 ps, the late spread 45.0 ps, the spread of the mean 39.0 ps, and
  OpenSTA's setup skew without clock uncertainty 81.3 ps. The compact outline's figure has not
  been formed yet.
- VDD passes at 2.58% with 0.42 points of margin, at a Q macro's supply pins of lane group 3.
- The tie straps take 39.7% of M6 and M7 against the 40% limit. `scripts/grid_share.py` counts
  wires and via pads from the grid database but not the via shapes themselves.
- Sign-off's drc draws 126 of the die's 630 windows a run. Release 1.1's routed design broke
  V1.S.2 in windows that its sign-off did not draw (`runs/drc_r2.rst`). Release 1.3 removes the
  cause: its router has V1's corner rule, `scripts/v1_pairs.py` finds no V1 pair under 23 nm on
  the whole die, and sign-off's routing check, with the rule in the technology LEF, finds no
  violation. The pair script holds every pair to 23 nm whatever the M2 end caps, so V1.S.3 and
  V1.S.4 are not judged by it, and it was compared with the deck at two places only (design
  review DR-56, DR-57). Sign-off's drc ran on nineteen draws of the ECO's GDS, which covered 499 of
  the 630 windows with no marker outside the stock classes (`runs/release_1_3.rst`). 123 windows
  are in none of the 30 draws that seeds 0 to 29 give, so further seeds do not reach them as far
  as those draws show; how sign-off chooses its windows is not in its help.
- The V1 ECO routes each selected net again in full, ten clock tree nets among them, and the
  router moved one more clock net (`clknet_0_reg_clk`) while clearing its markers. Their lengths
  changed by -0.3 to +1.9 um (`runs/v1eco_r1.rst`). `scripts/wire_changes.py` counts 21 changed
  nets and sign-off's frozen check 22; the difference was not traced, and the script does not
  compare the size of the router's patches.
- The ECO round's copies of clock gates load the gates' enable nets, which are then routed again
  in full, and the fill stage's clean-up routes what markers they leave (24 markers on 13 nets in
  route_r12, 0 left). The round's second pass ran in eco_r11 on route_r10's database and met the
  margins (setup +17.0 ps, hold +5.2 ps; `runs/route_r10.rst`); no third pass has run in a build,
  since every round so far met the margins by the second.
- The ECO and clean-up routes give clock nets M4 to M7, not the tree's M6 and M7; only nets
  that the round changes are routed again.
- The cause of RSZ-0074 (an incremental global route that reaches only some pins of a net that
  the previous round resized) was not found. The ECO stage ends a round's timing repair on its
  second occurrence instead of stopping; it did not occur in route_r10 or route_r12.
- In release 1.3 the FP32 adder maps to about 3,000 cells, and its 25 instances make up over
  half the cell count. The outline follows from that netlist. The compact outline's synthesis
  maps it to about 1,800 cells (`runs/synth_r3.rst`).
- One mutant survives: bias macro 1 read on every bias read. The extra read lands in a register
  that is never selected while it holds the wrong word, so no legal input shows it at an output.
- The bank read-to-write-back bound is checked only by the reducer's unit bench, since it is not
  visible at the block's ports.
- The kit's fast SIMPLE_RVT Liberty has XOR, XNOR and half-adder arcs that differ from the slow
  library (STA-1111), so hold at FF through those cells rests on that view.
- The SRAM timing views are typical only, and every macro figure rests on the SDC's 50% late
  derate, so those paths are estimates. Macro power is Liberty's.
- The figures are those of release 1.3's build, route_r13: the frozen stages of commit b63f7d0's
  checkout (whose flow, constraints and RTL are commit 504f58e's) and the ECO of commit 98a59ab.
  Later commits change records and documents only.

Releases
--------

Release 1.3 (tag `v1.3`) is release 1.2's routed design with the V1 ECO
(`flow/7_v1_eco.tcl` at the tag). It builds from its tag, since the main line's flow now builds
the compact outline and no longer holds the ECO stage. The frozen stages are release 1.2's, unchanged, and `make` rebuilds
release 1.2's final database byte for byte from them; the stack script writes release 1.2's
technology LEF for them (`--v1-rule kit`) and the one with V1's corner rule for the ECO and for
new blocks. The ECO reads the frozen final design into the technology with the rule, routes again
the 20 nets whose `VIA12` cuts stood 18.0 to 18.4 nm from a cell's own V1 cut, and adds, removes,
resizes or moves no cell. `make views` and `make signoff` rebuild the frozen design and apply the
ECO, and the release figures come from the ECO's configuration `signoff/abg_tile_v1eco.toml`;
the frozen design's own configuration `signoff/abg_tile.toml` (at the tag) was not run for this
release. route_r13 (one `make signoff` into a build folder that started empty) and the release
run are in `runs/release_1_3.rst`, the ECO's first run in `runs/v1eco_r1.rst`.

Release 1.2 (tag `v1.2`) is the flow of commit 504f58e, rebuilt by one `make signoff` from a
fresh clone into an empty `build/` (route_r12 and signoff_r6), and judged on the same views by
`signoff run signoff/abg_tile.toml --release` (`runs/release_1_2.rst`). Both gave SIGNOFF PASS,
and every project check passes. Against release 1.1 it changes the clock tree (nodes at the mean
of their leaves, one buffer a branch, minimum width), the global-route stage (the clock routed
first, repair rounds repeated to a setup margin of 20 ps), the routing stage's repair round
(escaped net names) and the ECO stage (each round judged on the routed extraction). The
hand-off views are built by `make views` and described in `doc/integration.rst`.

Release 1.1 (tag `v1.1`) is the flow of commit 130dbdc, rebuilt the same way in 3 h 4 min
(route_r7 and signoff_r5, `runs/release_1_1.rst`). Sign-off gave SIGNOFF PASS, but its clock
insertion delay was 408.2 ps from the input of the port's modelled driver (387.6 ps from the
pin) against 350 ps, so it was not signed off against every target. It is superseded by release
1.2, and release 1.2 by release 1.3. The branches `tree5` (the fifth clock structure, merged
into the main line for release 1.2, whose commit 6c9cdda carries the fourth structure's tree) and
`v1rule` (the first form of the V1 corner rule, taken into the main line for release 1.3) are
kept.

Release 1.0 (tag `v1.0`) is the flow of commit 19294ea, rebuilt the same way in 4 h 43 min
(`runs/release_1_0.rst`). Its verdict was SIGNOFF OPEN, with the clock insertion delay (382.6
ps), the IR drop on VDD (4.22%) and VSS (4.63%), DRC rule V1.S.3 and the slew of seven data pins
and three clock pins open; it is superseded by release 1.1.

Repository
----------

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the physical design (`physical.rst`), integration notes and the review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the project's own models of the three SRAM macros |
| `tb/`, `tests/` | the top-level testbench, unit benches, the smoke bench, generated vectors (`tests/cases/`) |
| `model/` | the bit-exact reference model in Python and the vector generator |
| `constraints/` | the SDC of the functional and the scan-shift mode |
| `flow/` | the seven-layer stack generator, the ORFS synthesis configuration and the own OpenROAD stages |
| `scripts/` | the project's own checks (floorplan and scan targets, grid track share, scan shift, reset four-state simulation, clock insertion and skew, SLVT share, removed layers in the GDS) and the read-back of the hand-off views |
| `signoff/` | the sign-off configuration, the locked limits, the bump feed points and the pending list |
| `runs/` | the run table, the records of the runs that decided something, layout pictures |

Building and testing
--------------------

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which
is the project's sign-off. `build/` holds every result and can be deleted.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan target check, the bump-file check, the view read-back cases and the V1 corner case |
| `make model`, `make unit`, `make bench` | the reference model's checks, the unit benches, the top-level testbench |
| `make place`, `make route`, `make eco`, `make final`, `make gds` | the compact outline's flow to placement, routing, the timing ECO stage, the final database and its GDS |
| `make views` | the hand-off views (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode) |
| `make v1-pairs`, `make v1-corner-cases` | the V1 pairs under 23 nm on the final database, and the V1 corner case with each stack (it must fail with the kit's rule) |
| `make views-check`, `make views-check-cases` | every hand-off view read back by the tool that consumes it (OpenROAD, OpenSTA, KLayout); each read-back on its good and bad inputs in `tests/cases/views` |
| `make signoff` | builds the compact outline and runs `signoff run signoff/abg_tile_compact.toml`, the own checks and the V1 pair check on its views |
| `make bumps` | the bump feed points of `signoff/abg_tile_compact.bumps.toml`, generated from the grid database |
| `make clock-report`, `make clock-path`, `make clock-report-cases` | the insertion delay from the `clk` pin and the skew of `clk` at SS (limits 350 and 80 ps), the latest branch stage by stage, and the report on a bad constraint file, which must fail |
| `make clock-net-table`, `make clock-net-table-cases` | every trunk and tree net as placed against as routed (length by layer, cuts, extracted R and C), flagged where it leaves M6 and M7 or runs long, and its cases |
| `make ir-estimate` | the static IR drop of one supply net (`IR_ESTIMATE_NET`) on the clock tree database, fed at the M7 pins, to compare clock trees before routing; no limit is applied (`runs/ir_r1.rst`) |
| `make clock-skew` | the clock arrivals of `clk` on the final database and SPEF at one corner: mean arrival, spreads of late and early arrivals, and OpenSTA's `report_clock_skew`; no limit is applied |

`.ci/run` installs what is missing and runs `make ci`.
