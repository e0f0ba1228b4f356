1 GHz speed grade
=================

The speed grade is release 1.4's compact tile closed at a core clock period of 1.000 ns in
place of 1.111 ns. Function, ports, modes, memories, the 16 lanes, ``reg_clk`` (200 MHz), scan
shift (100 MHz) and every latency stay as in release 1.4. The port budgets keep their values in
ns, since they are the neighbours' own delays, and the macro powers for IR analysis are the
stated ones scaled to 1 GHz (2.78, 1.67 and 1.12 mW). Its limits are
``signoff/abg_tile_1ghz.limits.toml`` and its configuration ``signoff/abg_tile_1ghz.toml``.
Release 1.4 builds from its tag (``v1.4``).

This document gives what the shorter period changes and the figures that the plan was checked
with before the full run. The run records are ``runs/timing_r1.rst``, ``runs/route_r18.rst``,
``runs/route_r19.rst`` and ``runs/route_r21.rst``.

Timing at 1.0 ns
----------------

Release 1.4's routed database (route_r16) timed at 1.0 ns, with its own clock tree, SPEF, OCV
derates and uncertainty, misses setup at SS on 1,388 endpoints (timing_r1,
``scripts/timing_classes.tcl``). No macro path and no control path fails.

.. list-table::
   :header-rows: 1

   * - class
     - failing endpoints
     - worst slack (ps)
     - worst path
   * - BF16 and FP32 multipliers
     - 444
     - -74.0
     - lane half select to a BF16 product
   * - FP32 adders, outside the accumulate loop
     - 593
     - -67.4
     - stage-1 subtract flag to the rounded sum
   * - accumulate loop (reducer bank adders)
     - 198
     - -67.2
     - reducer half select to the adder's stage-1 difference
   * - exponent unit
     - 45
     - -71.0
     - series term to the high product
   * - ports
     - 108
     - -65.6
     - ``db_ready`` to the drain buffer's write enables

Three causes stand behind most of the misses:

- A select register drives 128 or more multiplexers. The lane group's half select reaches the
  128 operand multiplexers in front of its four BF16 multipliers, and the reducer's half select
  the 384 multiplexers of the four banks' accumulate operands and write words. Slew repair
  buffers each such net as a chain of five to six buffers (about 150 ps), and the multiplexer
  at its end drives its multiplier's partial products with a slow slew.
- ``db_ready`` reaches the 384 write enables of the drain buffer through the direct-path
  decision, and ``ds_ready`` the skid FIFO's write enables in the same way. Each takes a buffer
  chain of nine stages after the 500 ps and 445 ps budgets.
- The arithmetic stages themselves (the FP32 adder's round path, the FP32 multiplier's
  normalize and round, the exponent unit's series step) are mapped for area with LVT cells only,
  and release 1.4 used 4.2% SLVT.

Fixes
~~~~~

Each class is fixed at its cause, without a new pipeline stage:

- Every lane of a lane group and every reducer bank takes its own copy of the last half-select
  stage (``half_select``), so that a select net drives 32 multiplexers in a lane and 96 in a
  bank. Synthesis would merge the copies back into one register, so the synthesis script
  marks registers named ``half_select`` keep after ``proc`` and stops unless the mapped netlist
  holds exactly 20 of them. The 20 copies replace 5 registers.
- A push into the drain buffer is written at the write pointer even when it goes straight to
  the output register. The slot is then free and the pointer does not move, so the write is
  harmless, and the buffer's enables depend on ``push`` alone. The gradient unit's skid FIFO
  takes the same change for ``ds_ready``.
- The arithmetic stages keep the area mapping. Repair takes SLVT where a path needs it, within
  the 35% limit.

The speed mapping and the Kogge-Stone carry map were not taken. The FP32 adders, multipliers and
the exponent unit hold 65% of the cells (trial place_r8), and release 1.3's speed netlist
needed 34% SLVT and 61,639 um2 of die to close 1.111 ns. Gain-based buffering in the placement
stage's design repair (place_r9) was tried for the select chains and dropped: it inserted 16,484
buffers (+10.5% of area) in its first round.

Placed timing
~~~~~~~~~~~~~

Release 1.4's netlist at 1.0 ns, with the committed flow (place_r8 and cts_r30):

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack at SS (ps)
     - failing endpoints
     - SLVT
   * - placement and repair, ideal clock
     - -35.4
     - 766
     - 4.4%
   * - clock tree, propagated
     - -81.5
     - 1,542
     - 4.4%
   * - repair after the tree
     - +3.1
     - 0
     - 7.1%

Repair after the tree resized 3,033 cells (2,401 of them to SLVT), inserted 748 buffers and
1,810 hold buffers, and left hold at +10.1 ps at FF on placement parasitics. The placed timing
of 1,000 ps less 35.4 ps is within 5% of the period, so the outline is fixed on the speed
grade's own netlist at 48% starting utilization.

Outline
-------

The outline is drawn from the speed grade's netlist by the same rule as release 1.4: standard
cells and macros at 48% of the core, an aspect ratio of 1.4, a core inset of 2.16 um and a
height on the 2.16 um grid. synth_r13, the speed grade's netlist with every RTL change of this
document, holds 83,561 cells and gives release 1.4's die of 267.840 x 190.080 um (50,911 um2).
synth_r14, which adds the closing of the load port (design review DR-91), holds 84,021 cells and
gives a core one 0.432 um step wider, a die of 268.272 x 190.080 um (50,993 um2). The die of the
current netlist is a goal in ``signoff/abg_tile_1ghz.toml``, and the
release target stays at most 54,000 um2. The macros,
regions, pins and bumps are placed from the core's corners by release 1.4's scripts, and the
bump feed points are generated again from the grid database.

Latencies
---------

No stage is added, so every latency stays as in release 1.4: dS leaves 8 cycles after its dP
(limit 10), an accumulator update takes 5 cycles from bank read to write-back (limit 6), and a
pass takes 8,192 cycles.

Port paths
----------

The port budgets count from the mean clock arrival at the registers (sign-off's
``at_mean_arrival``), so a port register's insertion delay cancels except for its offset from
the mean. At 1.0 ns a ``ds_*`` output register clocked at the mean plus an offset d has
1,000 - 445 - 33 = 522 ps less d for clock-to-output, the output buffer and the wire to the
north edge, and a ``db_*`` output 1,000 - 500 - 33 = 467 ps less d. An input register has the
same windows less its setup time and plus its own offset.

The port registers are clocked from the same leaf level as the rest of the tile, and
sign-off's port-skew check holds them within 5% of the period (50 ps) of the mean. Release
1.4's routed design put them within 12.2 ps (signoff_r10). No port branch is tapped early or
late, since the outputs have margin and the inputs that fail fan out inside the tile. An early
tap for the outputs would take the same time from the ready inputs. The tile's skew limit of
80 ps therefore is not spent on port registers.

.. list-table::
   :header-rows: 1

   * - port path (cts_r30, SS setup, FF hold, placement parasitics)
     - setup slack (ps)
     - hold slack (ps)
   * - ``ds_valid``, ``ds_data`` out (445 ps)
     - +239.9
     - +46.3
   * - ``db_valid``, ``db_data`` out (500 ps)
     - +203.5
     - +51.1
   * - ``dp_ready`` out (445 ps)
     - +112.3
     - +75.5
   * - ``ld_ready`` out (555 ps)
     - +61.3
     - +99.6
   * - ``ds_ready`` in (445 ps), worst of the north inputs
     - +9.7
     - +16.9
   * - ``db_ready`` in (500 ps)
     - +5.9
     - +15.5
   * - ``ld_*`` in (555 ps)
     - +134.6
     - +15.5

Clock-to-output and the wire take about 280 ps of the 522 ps window of ``ds_*`` and 264 ps of
the 467 ps window of ``db_*``, so the outputs keep 200 ps or more. ``ld_ready`` and ``dp_ready`` are a flop and an AND gate
with the synchronized reset, whose reset branch sets their figure. The two ready inputs close
only after repair on release 1.4's netlist, and the buffer write change takes them off the
FIFO enables.

Accumulate loop and macro paths
-------------------------------

The loop runs from a bank's read data register through the FP32 adder's two stages and the
write-word multiplexer to the bank write data register. On cts_r30 at SS the adder's stage 1
has +4.5 ps (from the half select), stage 2 +6.2 ps, and the write word +326.4 ps. The macro
arcs are derated 50% late, and every macro output is registered before any logic, so the read
paths keep +551.5 ps into the banks' read registers and +502.9 ps at worst for any macro read;
the worst path into a macro pin has +393.3 ps. The accumulate loop's select copies remove the
select's buffer chain from stage 1.

Clock
-----

The tree is release 1.4's: one trunk from the south-west ``clk`` pin on M6 and M7 to the node
buffers, leaf buffers of BUFx12 on M5 and above, and the SRAM clock pins hung on the register
tree. The period does not change its structure. On cts_r30 the clock report reads 346.7 ps of
insertion delay from the pin at the farthest leaf, the clock pin of lane group 1's half 0 Q
macro, and 46.3 ps of skew, on placement parasitics. Release 1.4's identical tree read 346.7 ps
placed and 291.4 ps routed (DR-66), so the routed figure is expected near 291 ps against the
350 ps limit. The tree's latency is the same at 1.0 ns, so it takes 29% of the period where it
took 26%.

Hold at FF
----------

SLVT cells added by setup repair shorten early paths too. Hold is repaired after the setup
repair with a 15 ps margin at FF, and cts_r30 left +10.1 ps at worst (a scan path between lane
groups) with 1,810 hold buffers, against 3,242 in release 1.4's global-route stage. The ports
keep +15.5 ps or more. The routed figure is sign-off's.

SLVT share
----------

Repair took 7.1% SLVT on release 1.4's netlist (cts_r30), against the 35% limit and 4.2% in
release 1.4. The repair stage swaps SLVT cells with 100 ps of slack back to LVT whenever the
share passes 34%.

IR drop
-------

Release 1.4 read 2.79% on VDD (17.6 mV at the register file) and 2.33% on VSS at 135.1 mW in
signoff_r10. At 1 GHz the macros' stated powers and the logic's switching rise by 11%, and repair
adds SLVT leakage. The planning figure is 152 mW: release 1.4's 135.1 mW scaled by the
frequency (150.1 mW) and about 2 mW for the added SLVT. ``make ir-estimate`` at 152 mW on the
clock-tree database of cts_r30, with release 1.4's grid, reads 20.5 mV (3.26%) on VDD and
15.9 mV (2.52%) on VSS. Sign-off's power on the sustained workload at 1 GHz is the figure of
record.

The VDD spots have two causes:

- Row ends. The VDD strap at x = 76.888 to 77.432 um lies on the halo of the lane macro column
  at x = 59.6 to 76.32 um, and the rows start at 77.436 um, so pdngen puts no stack on their rails
  and the first VDD crossing is 3.72 um into the rows. Clock-tree buffers, a lane clock gate and
  hold buffers stand in that stretch on the rail at y = 80.73 um, which reads 609.5 mV at
  x = 77.5 um against 626 to 628 mV on the rails beside it. The reducer channel has the same
  fault at both ends (15.95 mV at a read register).
- The register file. No tie strap crosses it, so its current leaves along the three VDD M7
  straps above it to the ties north and south of it and then east to the landing square of the
  VDD bump at (220, 60) um, which begins 4.3 um east of the file. The estimate feeds every M7
  strap at the supply and cannot see this path (5.9 mV at the file). An analysis fed at the bump
  points reads about twice sign-off's figures, so it serves only to compare grids: 34.3 mV on
  VDD at the file on release 1.4's grid, 24.7 mV with three more VDD straps over it.

The grid change keeps M6 as it is and moves or adds M7 straps:

- A strap that would fall on a halo beside a row end moves 0.5 um into the rows (VDD at
  77.90 um, VSS at 226.54 um and VDD at 247.38 um, from the macros' edges by query).
- Each of the register file's three VDD straps gets a second VDD strap 0.7 um east of it, so the
  file has 108 VDD stacks in place of 54, and the grid stage fails with fewer.
- The band over the gradient unit's multipliers and the exponent unit goes from 2.8 um to
  3.1 um per net (10 pairs in place of 11), and the west 2 um band loses its last pair.

.. list-table::
   :header-rows: 1

   * - estimate at 152 mW (placed, tree and repair)
     - release 1.4's grid (cts_r30)
     - speed grade's grid (cts_r32)
   * - VDD worst
     - 20.5 mV (3.26%), row end at (77.7, 80.7) um
     - 14.7 mV (2.34%), a tree buffer in the reducer channel
   * - VSS worst
     - 15.9 mV (2.52%), lane group 3's adder
     - 15.9 mV (2.52%), the same cell
   * - VDD at the register file, bump-fed comparison
     - 34.3 mV
     - 25.1 mV
   * - M6 and M7 track share
     - 39.7% and 39.8% (148 M7 straps)
     - 39.7% and 39.7% (147 M7 straps)

The routing trial route_r17 (release 1.4's netlist and grid at 1.0 ns) confirms the register
file as sign-off's worst VDD spot: 19.3 mV (3.06%) at 150.6 mW (signoff_r11), the one check of
that sign-off that failed apart from the record. Loosening the gradient band raises VSS there
from 6.9 to 9.1 mV in the estimate. The bump
feed points move with the straps in the landing squares and are generated again
(``make bumps``). Sign-off's solver on the routed database with the workload's activity judges
the 3% limit, and DR-64 stays open until it reads the register file.

Proof of the match with the RTL
-------------------------------

Release 1.4's netlist lacks registers that the RTL carries with a constant or duplicated value:
the sign bits of P in the gradient unit's operand registers and in the probability queue, the
exponent unit's high product bits 0 and 42 and low product bits 0 to 13, and the FP32 adder's
eight equal special-value exponent bits (DR-70). The RTL now carries these values without those
bits:

- P travels as 31 bits from the probability queue (124 bits a slot, kept as an unpacked array of
  four words, since the rtl check did not pair a packed slot with the netlist) through the
  gradient unit's operand registers, and its multipliers take a sign of 0.
- The exponent unit stores bits 41 to 1 of the high product and 44 to 14 of the low product and
  adds them at bit 14. A SAT proof in Yosys showed the stage-3 sum equal to the old one for every
  input.
- The FP32 adder stores one exponent bit of its special value and widens it after the register.
  A three-cycle miter of the old and new adder passed, and failed on a seeded wrong bit.

``[[retimed]]`` keeps only the chunk pipeline's elements, which synthesis renames. On a placed
trial of release 1.4's RTL, 600 of 32,724 compare points rested on random runs; with the speed
grade's RTL, 593 of 32,557, all of them multiplier products and exponent-unit datapath
registers, with 0 differences in 64 runs of 20,000 cycles. Release 1.4's sign-off gave 597 of
32,796 (signoff_r10). Sign-off of the speed grade's final netlist gives the figure of record.

Two special-case rows were added to the tile bench's vectors (NaN dP, and an infinite dP
minus the same infinite D), so that both gradient multipliers see a NaN difference with a
finite, nonzero P. They kill a mutant of the multiplier's NaN test that the first mutant run of
the new RTL left alive.

Synthesis takes constants across the kept modules again after the fine run (three ``opt
-hier`` passes). Without them, the RTL without the sign-bit registers ends Yosys's cross-module
rounds early, and the eight lane adders that take BF16 products keep 128 flops of constant low
bits and their logic (1,793 cells a lane adder in synth_r12 against 1,405), one tie cell of which
drove 125 loads past the slew limit.
