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

The design is not signed off. It is routed with no router marker, and the full `signoff run`
(run signoff_r1) passes function, logic and timing in both modes at SS, TT and FF, but fails
routing, DRC, LVS and IR drop, and the clock tree misses its insertion-delay target. Every open
item stands in `signoff/pending` with its figure and cause, and `runs/route_r3.rst` gives the
causes found so far. RTL freeze is declared at commit 3139f16 (LANES = 16, 133,653 cells, die
294.192 x 209.520 um, 61,639 um2), as `doc/plan.rst` records.

Targets and results
-------------------

Figures come from the runs named in `runs/runs.csv` and `runs/route_r3.rst`, on the RTL of
commit 3139f16: signoff_r1 is the full sign-off run on the views of the flow of commit d9a1980,
and signoff_r2 repeats routing, DRC and LVS on the views of commit b7b8392, whose ECO stage keeps
the router's patches. SS is 0.63 V and 100 C, with 5% OCV and the SDC's uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| clock | 900 MHz (1.111 ns) in func, 10 ns in shift | setup WNS +14.4 ps (func, SS); shift +4.51 ns | signoff_r1 |
| hold | no violation, 8 ps uncertainty | +5.2 ps (func and shift, FF); +13.5 ps at TT, +16.5 ps at SS | signoff_r1 |
| port budgets, exceptions, clocks, slew and load | the specification's | PASS (sdc, constrained, exceptions, clocks, electrical) | signoff_r1 |
| function | bench, coverage, mutants, gate-level runs | PASS; one mutant survives (listed below) | signoff_r1 |
| equivalence | final netlist equals synthesis and RTL | PASS (47 of 33,306 points rest on random cycles in the RTL check) | signoff_r1 |
| clock insertion delay | at most 350 ps | 467.1 ps with the final SPEF (**missed**, see `runs/cts_r1.rst`) | route_r3 (`make clock-report`) |
| clock skew | at most 80 ps | 57.4 ps | route_r3 |
| SLVT share | at most 35% of cells | 34.1% of 143,605 cells | route_r3 (`make vt-share`) |
| outline | 1.4:1 at 48% starting utilization | 294.192 x 209.520 um (1.404:1), 48.0% | synth_r2 |
| global route | no overflow | 0 overflow, M2 36%, M3 32% | grt_r3 |
| detailed route | no marker | 0 router markers after 10 iterations | route_r3 |
| routing check | no marker, open or short | no marker and no open; one VDD to VSS short on M6 (**open item**) | signoff_r2 |
| DRC | no class beyond a stock block's | four classes on 126 of 630 windows: M6.AUX.3 (2,342), V1.S.3 (111), V6.S.1-2-3 (17), M5.W.3 (12) (**open items**) | signoff_r2 |
| LVS | every pin on its net | every pin on its net; the same VDD to VSS short (**open item**) | signoff_r2 |
| static IR drop | at most 3% per rail | VDD 27.5%, VSS 62.2% at the macros' supply pins (**missed**) | signoff_r1 |
| power | reported only | 147.0 mW on the sustained workload, 101.5 mW of it in the macros | signoff_r1 |
| grid track share | at most 40% of M6 and M7 | M6 17.9%, M7 17.7% of track length, via pads counted | route_r3 (`make grid-share`) |
| no shapes on M8, M9 or their vias | none | none in the GDS | route_r3 (`make gds`) |
| scan | eight chains, shift through every chain | PASS, 8 chains, 9,936 flops, 0 mismatches on the final netlist | route_r3 (`make scan-shift`) |
| reset | no control output unknown after reset | PASS, 322 checks | route_r3 (`make reset-xcheck`) |
| throughput | one dS every 4 cycles, 8,192 cycles a pass | 8,192 cycles a pass (`pass_throughput` 1.0) | `+test=workload` |
| dS latency | at most 10 cycles | 8 cycles from the first dP beat | `+test=latency` |
| accumulator read to write-back | at most 6 cycles | 5 cycles | `tests/unit/reducer_tb.sv` |
| cells | about 50,000 (estimate) | 133,653 at synthesis (LANES = 16, see `runs/synth_r1.rst`), 143,605 placed | synth_r2, route_r3 |

Known weaknesses:

- The power grid does not meet the IR-drop limit. The drop peaks at the macros' supply pins,
  and many standard-cell tiles see 20 to 60 mV against 19 mV. The grid's first-order sizing did
  not hold under sign-off's resistances, and it needs M2 rails beside M1 and a stronger macro
  connection.
- The M6 straps lie with both edges on rails, which gives one VDD to VSS short on M6 and the M6
  bend and V6 spacing errors of the DRC deck.
- The kit's VIA12 pad gives V1 an end cap of exactly 5 nm, which the deck does not count, so V1
  cuts without an M2 wire beyond them need 30 nm of corner spacing (V1.S.3).
- The macro grid's 1 x 5 V4 arrays give M5 pads 14 times the minimum width (M5.W.3).
- The clock insertion delay is 467 ps against 350 ps. Copying the unit clock gates to their
  register clusters took 34 ps off (cts_r8, not kept); the tree builder's five levels from the
  centre cost about 200 ps.
- The ECO stage's repair round has not yet completed on this design. In a trial whose routed
  hold was +0.7 ps it stopped in its detailed route with DRT-1231 (a pin without an access
  point, on a net that the repair had not touched), which the stage does not handle.
- The FP32 adder maps to about 3,000 cells, and its 25 instances make up over half the cell
  count. The outline follows from that netlist.
- One mutant survives: bias macro 1 read on every bias read. The extra read lands in a register
  that is never selected while it holds the wrong word, so no legal input shows it at an output.
- The bank read-to-write-back bound is checked only by the reducer's unit bench, since it is not
  visible at the block's ports.
- The kit's fast SIMPLE_RVT Liberty has XOR, XNOR and half-adder arcs that differ from the slow
  library (STA-1111), so hold at FF through those cells rests on that view.
- The SRAM timing views are typical only, and every macro figure rests on the SDC's 50% late
  derate, so those paths are estimates. Macro power is Liberty's and the specification's figure.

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
| `scripts/` | the project's own checks (floorplan and scan targets, grid track share, scan shift, reset four-state simulation, clock insertion and skew, SLVT share, removed layers in the GDS) |
| `signoff/` | the sign-off configuration, the locked limits, the bump feed points and the pending list |
| `runs/` | the run table, the records of the runs that decided something, layout pictures |

Building and testing
--------------------

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`, which
is the project's sign-off. `build/` holds every result and can be deleted.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan target check and the bump-file check |
| `make model`, `make unit`, `make bench` | the reference model's checks, the unit benches, the top-level testbench |
| `make place`, `make route`, `make eco`, `make gds`, `make views` | the flow to placement, routing, the ECO stage, GDS and the hand-off views |
| `make signoff` | rebuilds to GDS and runs `signoff run signoff/abg_tile.toml` and the own checks |

`.ci/run` installs what is missing and runs `make ci`.
