abg_tile
========

abg_tile is the attention-bias gradient tile of a training accelerator. For one tile of 32
queries by 64 keys it runs one pass for every batch and head: it recomputes each score from BF16
Q and K, rebuilds the probability from a learned bias and the stored row logsumexp, forms
dS = P(dP - D) against the matrix engine's dP stream, returns dS as BF16 and sums the FP32 dS of
every pass into a per-position bias gradient dB, which the last pass streams out. It is one flat
block in ASAP7 on a seven-layer stack (signals on M2 to M7), with 16 BF16 lanes and 23 SRAM
macros.

The main line is the 1 GHz speed grade: release 1.4's compact tile, outline rule and function
with the core clock `clk` at 1.000 ns in place of 1.111 ns. It is signed off but not released:
one `make signoff` from a clean checkout of commit 8919971 into an empty build folder
(route_r21), with the bump feed points and outline goal of commits 4233e39 and ba66b41, gave
SIGNOFF PASS on `signoff/abg_tile_1ghz.toml` (signoff_r15, `runs/route_r21.rst`). Its die is
268.272 x 190.080 um, one 0.432 um step of the outline rule wider than release 1.4's, because
its netlist is larger. The release steps that remain are the release bars, the drc draws beyond
sign-off's own, the release record and the tag. Release 1.4 (900 MHz, tag `v1.4`) is the
released design and builds from its tag.

![routed layout of the speed grade](runs/route_r21.png)

The picture shows route_r21's final database: cells by unit, clock buffers in red and the 23
macros in grey.

Against release 1.4 the speed grade changes the following. The half selects have a copy for each
lane and each reducer bank, the drain buffer and the skid FIFO are written on every push so that
the ready inputs leave their write enables, and repair may use SLVT. The RTL no longer carries
the constant and duplicated bits that synthesis used to remove, so the match with the RTL is a
proof for them. The grid moves the M7 straps that fell on macro halos at row ends into the rows
and doubles the VDD straps over the LSE/D register file. The plan is `doc/speed_grade.rst`, its
review DR-71 to DR-87 in `doc/design_review.rst`.

The main line also mends three faults that release 1.4 carries (design review DR-88, DR-89 and
DR-91). After a reset, `ld_ready` and `dp_ready` stay low until their valid has been low at a
`clk` edge, so a load or dP beat held through a reset is never taken into the next run. After a
reset of one domain alone, `ld_ready` also stays low until the core accepts the host's next
start, which the host writes once it has told the sender and the engine of the abort, so a beat
that they first offer during or after the reset, before they know of it, is not taken either.
After a reset of both domains, as at power-up, the load port opens at the end of the abort, and
the sender and the engine must be reset with the tile (abg_tile interface, Resets). With release
1.4 a held or newly offered beat is taken and every dS and dB of the next run is wrong, so a
sender and an engine must drop valid at a reset there and offer nothing until the new run has
started. The shift mode now times the change of `scan_en` at a capture, which no mode timed in
release 1.4.

Targets and results
-------------------

Figures of the speed grade come from route_r21 and its sign-off signoff_r15, built from commit
8919971 (signed off at commit ba66b41, whose design, constraint and flow files are the same); those of release 1.4 from route_r16 and signoff_r10 (`runs/release_1_4.rst`). SS is
0.63 V and 100 C, with 5% OCV and the SDC's uncertainty.

| target | limit | speed grade (1 GHz) | run | release 1.4 (900 MHz) |
|---|---|---|---|---|
| clock | 1 GHz (1.000 ns) in func, 10 ns in shift | setup WNS +2.8 ps (func, SS, a gradient subtracter into a gradient multiplier); `scan_en` in shift +2.66 ns | signoff_r15 | +37.0 ps at 1.111 ns |
| hold | no violation, 8 ps uncertainty | +4.1 ps (FF, the loader's write data into a Q macro); `scan_en` in shift +23.3 ps | signoff_r15, `make port-figures` | +5.7 ps |
| port budgets, exceptions, constraints | the specification's | PASS (sdc, constrained, exceptions); port skew 23.3 ps | signoff_r15 | PASS |
| clock pins | slew at most 60 ps, port skew | PASS (worst clock pin slew 35.5 ps at TT) | signoff_r15 | PASS (32.4 ps) |
| slew, load and fanout | the libraries' and the SDC's limits | PASS (worst data slew 239.3 ps at SS against 320 ps) | signoff_r15 | PASS |
| function | bench, coverage, mutants, gate-level runs | PASS; two control mutants survive sign-off's runs, one of which `make directed` kills (listed below) | signoff_r15 | PASS, one survivor |
| resets | no beat of an aborted run taken into the next | PASS, 11 runs: all fail on an RTL without the guards and the closing, runs 1 to 9 on route_r20's RTL, which has the guards alone | route_r21 (`make directed`) | not met (a held or newly offered beat is taken) |
| equivalence | final netlist equals synthesis | PASS, 9,777 registers | signoff_r15 | PASS |
| match with the RTL | final netlist against the RTL | PASS; 604 of 32,317 compare points rest on random runs, all in the multipliers' products and the exponent unit | signoff_r15 | PASS, 597 of 32,796 |
| routing check | no marker, open or short, with V1's corner rule | PASS, 0 rule violations | signoff_r15 | PASS |
| DRC | no class beyond a stock block's | PASS, 108 of 540 windows drawn | signoff_r15 | PASS, 424 of 540 windows |
| V1 corner pairs | none under 23 nm on the whole die | 0 | route_r21 (`make v1-pairs`) | 0 |
| LVS | every pin on its net | PASS, no short | signoff_r15 | PASS |
| static IR drop | at most 3% per rail | VDD 2.76% (17.4 mV, at a Q macro of lane group 3), VSS 2.59% (16.3 mV, at a Q macro of lane group 2) | signoff_r15 | VDD 2.79% (at the register file), VSS 2.33% |
| power | reported | 150.4 mW on the sustained workload: macros 112.3, clock 10.2, leakage 4.8 mW; 1.232 uJ a pass of 8,192 cycles | signoff_r15 | 135.1 mW, 1.230 uJ a pass |
| clock insertion delay | at most 350 ps from the `clk` pin | 316.9 ps at SS with the final SPEF (337.5 ps from the input of the port's modelled driver) | route_r21 (`make clock-report`) | 291.4 ps |
| clock skew | at most 80 ps | 49.1 ps | route_r21 (`make clock-report`) | 42.2 ps |
| SLVT share | at most 35% of cells | 9.2% of 96,946 cells | route_r21 (`make vt-share`) | 4.2% |
| outline | 1.4:1 at 48% starting utilization, die at most 54,000 um2 | 268.272 x 190.080 um (1.411:1), 49.5% placed before repair, 50,993 um2 | synth_r14, route_r21 (`make check-floorplan`) | 267.840 x 190.080 um, 50,911 um2 |
| global route | no overflow | no overflow, setup -21.5 ps after three repair rounds | route_r21 | +17.7 ps after one round |
| detailed route | no marker | 0 router markers, 490,573 um of wire | route_r21 | 0 markers, 484,944 um |
| grid track share | at most 40% of M6 and M7 | M6 39.7%, M7 39.5% | route_r21 (`make grid-share`) | 39.7%, 39.8% |
| no shapes on M8, M9 or their vias | none | none in the GDS | route_r21 (`make gds-layers`) | none |
| scan | eight chains, shift through every chain | PASS, 8 chains, 9,743 flops, 0 mismatches on the final netlist | route_r21 (`make scan-shift`) | PASS, 9,721 flops |
| reset | no control output unknown after reset | PASS, 322 checks | route_r21 (`make reset-xcheck`, RTL only) | PASS |
| throughput | one dS every 4 cycles, 8,192 cycles a pass | 8,192 cycles a pass (`pass_throughput` 1.0) | signoff_r15 | the same |
| dS latency | at most 10 cycles | 8 cycles from the first dP beat | signoff_r15 | the same |
| accumulator read to write-back | at most 6 cycles | 5 cycles | `tests/unit/reducer_tb.sv` | the same |
| cells | about 50,000 (estimate) | 84,021 at synthesis (10,251 um2), 96,946 placed (13,100 um2) | synth_r14, signoff_r15 | 83,883, 95,768 placed |

Power on the sustained workload at SS (signoff_r15 against signoff_r10): macros 112.3 mW against
101.5 (the stated figures, scaled to 1 GHz in the speed grade's limits), clock network 10.2 mW
against 9.2, the rest of the logic 27.9 mW against 24.5, leakage (inside the groups above) 4.8 mW
against 4.5. Per pass the tile uses 0.2% more energy than release 1.4.

Known weaknesses:

- Setup has 2.8 ps at SS and hold 4.1 ps at FF, against 19.3 and 5.9 ps in route_r20. The
  global-route stage ended at -21.5 ps after three repair rounds, the routed extraction brought
  setup to +1.6 ps, and the ECO stage's round of hold buffers left +2.8 ps. The worst hold path
  ends at a Q macro's data input, so it rests on the macro's typical view.
- The clock trunk from the south edge to the centre of the core runs 88 um of its second net on
  M5 in place of M7 (`make clock-net-table`), so the insertion delay at SS is 316.9 ps against
  284.6 ps in route_r20, and the skew 49.1 ps against 38.8 ps. Both stay within their limits of
  350 and 80 ps.
- IR drop is 2.76% on VDD and 2.59% on VSS, 0.24 and 0.41 points under the limit, at Q macros of
  lane groups 3 and 2.
- The match with the RTL rests in part on sign-off's random runs: 604 of 32,317 compare points,
  in the BF16 multipliers' products and the exponent unit, and what the chunk pipeline under
  `[[retimed]]` feeds. The equivalence of the final netlist with the synthesized one is proved in
  full.
- Two control mutants survive sign-off's mutant runs. Bias macro 1 read on every bias read lands
  in a register that is never selected while it holds the wrong word, so no legal input shows it.
  The load port's abort guard stuck at 0 is not seen by the top-level bench, whose agents drop
  valid in a reset, and after a reset of one domain alone the closing of the port hides it too;
  `make directed` fails its two runs with resets of both domains on it.
- The top-level bench loads LSE/D half 1 of a run after its start and runs at most 4 passes.
  `make directed` runs 12 to 16 cover both cases at the ports: a run whose halves are full before
  its start, after runs of 3 and 4 passes, and a run with `PASSES` = 65,535 fed 7 passes. The
  pass count near 65,535 is not simulated, since such a run takes about 537 million cycles. In
  those runs the sinks are always ready and the sender has no gaps, the next run's LSE/D is
  written after the previous run's done and its start last, and the long run is stopped by
  `rst_n`, so its dB is not checked.
- After a reset of both domains the load port opens at the end of the abort without a start, as
  at power-up, so a beat that a sender first offers after the abort guard has cleared is taken
  into the next run. The block cannot tell it from the first beat of a new run, and the
  integration notes ask that the sender and the engine be reset with the tile. When the second
  reset falls after the first has been released but before the core has left abort, the port may
  open either way.
- The dP port relies on the host's order for a beat that the engine first offers after a reset:
  `dp_ready` stays low until a started run's first group can be accepted, and no directed run
  offers a new dP beat during the reset.
- `scan_en` reaches 10,242 pins through a buffer tree, 2.10 ns from the pin at SS, and the
  setup of its change into `reg_clk`'s domain is timed through the clock crossing's bound of one
  shift period, since the SDC times the two clocks as unrelated.
- Sign-off's drc draws 108 of the die's 540 windows a run and favours windows with more signal
  wire. The speed grade's GDS has had sign-off's draw only; the further seeds
  that release 1.4 drew (424 of 540 windows in all) have not been run on it.
- The bank read-to-write-back bound is checked only by the reducer's unit bench, since it is not
  visible at the block's ports.
- The kit's fast SIMPLE_RVT Liberty has XOR, XNOR and half-adder arcs that differ from the slow
  library (STA-1111), so hold at FF through those cells rests on that view.
- The SRAM timing views are typical only, and every macro figure rests on the SDC's 50% late
  derate, so those paths are estimates. Macro power is Liberty's and the stated figure per macro.
- The tile is placed on the chip's 40 um bump lattice, so rows of tiles stand a multiple of 80 um
  apart unless neighbouring rows are offset by 40 um (Integration notes, Placing 64 tiles).
- DR-73 and DR-77 stay open: there is no formal proof of the FIFO conditions and no RTL-to-RTL
  equivalence with release 1.4. The benches and mutants cover them.
- The figures of the speed grade are those of route_r21 and signoff_r15, built from commit
  8919971 and signed off at commit ba66b41; the commits after 8919971 change the bump feed points,
  the outline goal, the directed tests, records and documents only.
- The outline follows the netlist. The netlist with the closing logic is 460 cells larger, most of
  them from a different mapping of units whose RTL is unchanged, and the die is 0.432 um wider
  than release 1.4's. The chip's channels between tiles are narrower by that much (Integration
  notes, Placing 64 tiles).

Releases
--------

The main line is the 1 GHz speed grade, described above and in `doc/speed_grade.rst`, with the
abort guards of the readies, the closing of the load port after a reset of one domain alone and
the shift mode's timing of `scan_en`; it is signed off and not released. `make signoff` builds and
judges it, and `make views` builds its hand-off views (`runs/route_r21.rst`). No ECO or
metal-change script applies to it, since route_r21 is a full run through the flow's own ECO
stage. Its first full run, route_r18, failed sign-off on the slew of one tie net
(`runs/route_r18.rst`), and route_r19 and route_r20 (`runs/route_r19.rst`) built it before the
closing of the load port. Release 1.4 has neither the guards nor the closing.

Release 1.4 (tag `v1.4`) is the compact outline: the netlist of the project's own synthesis
script (synth_r10), a new outline, floorplan, grid, bumps and clock tree fitted to it, routed with
V1's corner rule from the start, and judged on `signoff/abg_tile_compact.toml`
(`runs/release_1_4.rst`). It builds from its tag, where `make signoff` builds and judges it and
`make views` builds its hand-off views.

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
| `flow/` | the seven-layer stack generator, the ORFS configuration, the own synthesis script and ABC script, and the own OpenROAD stages |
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
| `make ci` | the test command: model checks, unit benches, the directed tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan target check, the bump-file check, the view read-back cases and the V1 corner case |
| `make model`, `make unit`, `make bench` | the reference model's checks, the unit benches, the top-level testbench |
| `make directed` | the directed top-level tests, sixteen runs. Runs 1 to 11 reset the tile in mid-traffic (`tests/directed/reset_beat_tb.sv`): load and dP beats held through `rst_n` alone and `reg_rst_n` alone, load beats first offered during or after a 30 ns reset of one domain, and a load beat held through resets of both domains. Runs 12 to 16 (`tests/directed/run_order_tb.sv`) start a run in the documented order with its halves full before the start (a 3-pass run then a 2-pass and a 3-pass run, a 4-pass run then a 1-pass run), and run `PASSES` = 65,535 for 7 fed passes |
| `make place`, `make route`, `make eco`, `make final`, `make gds` | the speed grade's flow to placement, routing, the timing ECO stage, the final database and its GDS |
| `make views` | the hand-off views (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode) |
| `make v1-pairs`, `make v1-corner-cases` | the V1 pairs under 23 nm on the final database, and the V1 corner case with each stack (it must fail with the kit's rule) |
| `make views-check`, `make views-check-cases` | every hand-off view read back by the tool that consumes it (OpenROAD, OpenSTA, KLayout); each read-back on its good and bad inputs in `tests/cases/views` |
| `make signoff` | builds the 1 GHz speed grade and runs `signoff run signoff/abg_tile_1ghz.toml`, the own checks and the V1 pair check on its views (release 1.4: at the tag `v1.4`) |
| `make bumps` | the bump feed points of `signoff/abg_tile_1ghz.bumps.toml`, generated from the grid database |
| `make clock-report`, `make clock-path`, `make clock-report-cases` | the insertion delay from the `clk` pin and the skew of `clk` at SS (limits 350 and 80 ps), the latest branch stage by stage, and the report on a bad constraint file, which must fail |
| `make clock-net-table`, `make clock-net-table-cases` | every trunk and tree net as placed against as routed (length by layer, cuts, extracted R and C), flagged where it leaves M6 and M7 or runs long, and its cases |
| `make ir-estimate` | the static IR drop of one supply net (`IR_ESTIMATE_NET`) on the clock tree database, fed at the M7 pins, to compare clock trees before routing; no limit is applied (`runs/ir_r1.rst`) |
| `make port-figures`, `make port-figures-cases` | the delay from each reset pin to the ready that it drops (through the synchronizer's clear) at SS and FF, and the timing of a change of `scan_en` in the shift mode, on the final database; and six bad inputs, each of which must fail |
| `make clock-skew` | the clock arrivals of `clk` on the final database and SPEF at one corner: mean arrival, spreads of late and early arrivals, and OpenSTA's `report_clock_skew`; no limit is applied |

`.ci/run` installs what is missing and runs `make ci`.
