Physical design
===============

abg_tile is placed flat on a seven-layer ASAP7 stack (M1 to M7). Signals route on M2 to M7,
and the power grid uses the M1 follow-pin rails with M6 and M7 straps. The flow runs ORFS for
synthesis and then its own OpenROAD stages, each of which reads the database of the stage
before it and saves its own.

Stack
-----

``flow/make_stack.py`` generates the stack into ``build/stack/asap7`` at build time from the
installed kit. It removes V7, M8, V8, M9, V9 and Pad, and every via and via rule on them, from
the technology LEF (``asap7_tech_7m.lef``), the routing tracks, the wire and via resistances
(``setRC.tcl``), the KLayout technology, layer properties and layer map. The folder is an ORFS
platform (``PLATFORM_DIR``): the views that need no change (cell LEF, Liberty, GDS, decks) are
links into the kit, so the kit's decks still apply. The generator fails if any generated file
still names a removed layer.

Outline
-------

The die is a 1.4:1 rectangle. The core, inset by 2.16 um on every side, holds the synthesized
standard-cell area plus the macro area (12,955 um2) at 48% utilization. The core height is
rounded to a multiple of 2.16 um, the common step of rows (0.27 um), M4 tracks (0.048 um) and
sites (0.054 um), so that macros flush with the north edge stand on the M4 track grid. The
width then restores 48% and is a multiple of 0.432 um. The floorplan stage computes the outline
from the netlist it reads and writes it to ``synth_cells.txt`` with the cell count and the
share of each threshold voltage.

Macro placement
---------------

Coordinates count from the lower-left corner of the core (x0, y0) and its upper-right corner
(x1, y1). A cluster column is 16.72 um wide. The K, bias and bank macros are 42 um tall, the
Q macro 21.6 um and the LSE/D register file 28 um. Every macro has its pins on its west edge,
so MY faces them east.

.. list-table::
   :header-rows: 1

   * - region
     - macros
     - place
     - orientation
   * - A, cluster g
     - K half 0 over Q half 0 (west column), K half 1 over Q half 1 (east column)
     - stack g/2 at x0 + 57.44 (g/2); east column 40.72 um right of the west column; clusters
       1 and 3 flush with the north edge, clusters 0 and 2 directly below them
     - west column MY, east column R0
   * - C, bias
     - bias 0 over bias 1
     - x0 + 114.88, against the back of region A, bias 0 flush with the north edge
     - MY
   * - E, banks
     - banks 0 and 1 (west column, bank 0 above), banks 2 and 3 (east column, bank 2 above)
     - east column flush with the east edge, west column 24 um further west; lowest bank on
       the same line as the lowest Q macros (y1 - 127.344)
     - banks 0 and 1 MY, banks 2 and 3 R0
   * - S, LSE/D
     - register file
     - right edge on the west edge of region E, top on y1 - 127.344 (rounded down to 0.048 um);
       on the south edge when the space under it would be under 15 um
     - R0

The lane channel of a cluster is 24 um and the reducer channel 24 um. The inner columns of the
two stacks abut back to back, so any space beside a macro is zero or at least 15 um. Macros
stacked in a column stand 0.048 um (one M4 pitch) apart: the lowest signal pin of a fakeram lies
0.048 um above its edge, and an access wire there would otherwise come closer than the 0.072 um
wide-metal spacing to the obstruction of the macro below. A gap under one row (0.27 um) holds no
cell and counts as abutment. Macros are found by master and hierarchy name (``g_lane[g]``, ``prob``,
``reducer``, ``lsed_file``); within a cluster the half-0 macro sorts first. The stage fails on a
macro outside the core, on an overlap, or when it does not find all 23 macros by unit.

The rows are cut around each macro with a halo of 1.08 um, which is also the keep-out of the
standard cells. The tap cell (``TAPCELL_ASAP7_75t_L``) is placed every 25 um and at both ends
of every row segment, and the stage fails when a row has no tap or a site lies more than 30 um
from the nearest tap in its row.

Pins
----

Each pin sits on a routing track of its layer (M4 rows and M5 columns start at 0.012 um with a
0.048 um pitch), spread evenly over its span in bit order.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span
   * - ``clk``
     - west
     - M4
     - 0.5 to 1.5 um, at the south-west corner
   * - ``ld_*``
     - west
     - M4
     - 3 um to 1 um below the lowest macro (region L)
   * - ``dp_*``, ``ds_*``
     - north
     - M5
     - above region C, between region A and region E
   * - ``db_*``
     - east
     - M4
     - 3 um to 1 um below the banks
   * - ``rst_n``, ``scan_*``, ``reg_rst_n``, ``reg_clk``, ``reg_*``
     - south
     - M5
     - region S, register port at the east end beside the LSE/D register file

Power grid
----------

The grid has three parts:

- M1 follow-pin rails (0.018 um), VSS on the core's lower edge and VDD 0.27 um above it.
- M7 straps 0.544 um wide, VDD and VSS alternating every 4 um (8 um per net), with a via stack
  to every M1 rail of their net that they cross. Every M6 to M7 connection uses a 0.078 um cut
  pitch, since the default 34 nm V6 spacing breaks the deck's 45 nm rule.
- M6 straps 0.288 um wide, centred on an M1 rail of their own net, VDD and VSS alternating
  every 2.43 um (4.86 um per net), tied to every M7 strap they cross.

An M6 strap lies over the rails it crosses, so it is centred on a rail of its own net and kept
to 0.288 um, which leaves 0.099 um to the stack pads of the other net's rails at 0.27 um on
either side (the wide-metal spacing is 0.072 um). The M6 straps are defined in a second grid
of the same domain that repeats the M7 straps: defined in the follow-pin grid, pdngen refuses
the M7 stacks to every rail within 0.54 um of an M6 strap and stops with PDN-0179.

As built, the straps miss that intent. pdngen takes the offset as the centre line of the first
(VSS) strap, not as its lower edge, so the offset of 0.126 um leaves every M6 strap with both
edges on rails. The M1 to M7 stacks of those rails then put their M6 pads partly outside the
strap, which gives the deck's M6 bends and V6 spacing errors and one VDD to VSS short where a
VDD rail's pad crosses a VSS strap (route_r3, signoff/pending). An offset on a VSS rail (0.54
um) centres each strap on a rail of its own net.

The macro supply pins are M4 stripes, parallel to M6. They join the M6 straps by M4 to M6
stacks where a strap lies on a stripe of its net, and the M7 straps by M4 to M7 stacks where
the straps cross them. pdngen keeps M6 straps off the macros, which leaves M6 above the macros
to the loader's write data; every M7 strap crossing a macro reaches each of its stripes.

Supply block pins are on the M7 straps. The stage fails if a supply pin of any instance is
unconnected, if ``check_power_grid`` finds an unconnected shape on VDD or VSS, or if a bump
landing square (15 um, centred on (20 + 40i, 20 + 40j) um, VDD where i + j is even) holds no
M7 strap of its net.

Derivation
~~~~~~~~~~

The budget is 3% of 0.63 V, 18.9 mV per rail. The macros draw 48 mW (fourteen 256x64 at 2.5 mW,
eight 128x64 at 1.5 mW, one 64x64 at 1 mW) and the cells 13 to 20 mW, about 100 mA a rail. The
sheet resistances follow from the platform's wire resistance per length times the minimum
width: M1 1.27, M6 0.38 and M7 0.40 ohm a square. A via stack from M7 to M1 has about 83 ohm
per cut column.

The grid is sized in three parts of the budget:

- M1 rail between stacks. A VDD rail carries the cells of 0.54 um of height, about 0.6 uA/um at
  1.1 uA/um2, at 70 ohm/um. Fed from both ends every 8 um, it drops i R s^2 / 8 = 0.34 mV. The
  stack carries about 5 uA through about 16 ohm (five cut columns), under 0.1 mV.
- Mesh. Each of the twelve bumps of a net feeds about 8.3 mA into its landing square. The M7
  straps give 0.40 x 8 / 0.544 = 5.9 ohm a square across the die and the M6 straps
  0.38 x 4.86 / 0.288 = 6.4 ohm a square, 6.1 ohm a square combined. Spreading from the
  landing square (radius about 8.5 um) to the 32 um radius of a bump's share of the die drops
  I Rs (ln(32 / 8.5) - 0.5) / (2 pi), about 6.6 mV.
- Over the macros only the M7 straps carry current, and region A draws about 3.5 uA/um2. The
  M6 straps of the lane channels and of regions L and S tie the M7 straps on both sides of
  every macro column, so no strap spans more than one 127 um column unfed.

This first-order sum (about 7 mV outside the macros) leaves margin for the macro columns, which
the static IR analysis at SS with the workload's activity decides. Should region A miss, the
M7 pitch is the setting to tighten: 6 um per net takes 24% of M7.

Track share
~~~~~~~~~~~

A grid shape takes every track whose minimum-width wire would come closer to it than the
layer's spacing, over the shape's own length. The M6 pads of the M7 to M1 stacks count as
shapes. The share is the taken track length over the track length inside the core; each M7
strap takes ten tracks, so M7 gives 2 x 0.64 / 8 = 16% before pads, and an M6 strap with its
0.072 um wide-metal spacing takes 0.464 um, 19% at the 4.86 um pitch where the straps run.
``scripts/grid_share.py`` measures the share of M6 and M7 on the grid database and fails above
40% (``make grid-share``).

Scan
----

The flops are swapped to scan flops on the grid database, before placement, so that the placer
sees their size: every ``DFFHQNx1`` to ``DFFHQNx3`` becomes the ``SDFHx1`` to ``SDFHx3`` of the
same threshold voltage, with SE on ``scan_en`` and SI on the D net until the chains are stitched.
The four reset synchronizer flops (asynchronous clear) stay plain. After global placement the
chains are stitched by location: the ``clk`` flops are cut into seven strips of equal count,
each ordered in a serpentine, and the ``reg_clk`` flops form chain 7. The chain order is written
to ``scan_chains.txt`` beside the database, and ``scripts/check_floorplan.py`` traces every chain
from its ``scan_in`` port to its ``scan_out`` port on the placed database. Hold repair later puts
buffers on many chain links, since a scan output drives the next scan input directly.

The flow times one scenario for both modes: the functional SDC with the case analysis on
``scan_en`` taken off and every path from ``scan_en`` false. The enable's fan-out (9,967 pins)
then gets a buffer tree from ``repair_design``, and the scan links get hold repair along with the
functional paths. Sign-off holds ``scan_en`` by case analysis in each mode and times no change of
it, so the false path removes nothing that sign-off checks. The stages that check the
constraints (placement, the repair after the tree) and the final stage read the SDC as written.

Clock tree
----------

``clk`` enters on M4 at the south-west corner. Its trunk runs east along the lowest rows, below
the macros, and then north to the centre of the core, with a ``BUFx16f`` (LVT) at the pin and at
most every 110 um after it. The trunk nets carry a non-default rule of twice the width and
spacing on M6 and M7. The global router chooses their layers within the clock range (M4 to M7),
since OpenROAD has no layer range for a single net.

The tree is built from the last trunk buffer. For that stage alone ``clk`` is defined on that
buffer's output, so that the tree builder starts at the centre and leaves the trunk as it is;
every later stage reads the SDC, with ``clk`` on its port. The tree builder balances the gated
branches (the eight unit clock gates) against the free ones, with ``BUFx12`` and ``BUFx16f``
(LVT) and the clock wire estimated at M5's resistance. The macro clock pins are disconnected
before the tree is built, because the tree builder would clock them on a tree of their own, and
each is then driven by a copy of the nearest leaf buffer of the register tree of its own clock
(for a gated macro, the tree below its unit's gate), placed beside that buffer on the same
input net. The tree builder balances the gated branches against the free ones only coarsely, so
a leaf clocked more than 50 ps before the latest sink of its clock then gets a ``BUFx2`` in
front of its leaf buffer, and the arrivals are measured again, until no leaf is that early
(at most six rounds). This delays the early leaves and leaves the insertion delay as it is. ``reg_clk`` gets its own small tree from its pin on the south
edge. Insertion delay and skew are measured by ``scripts/clock_report.tcl``
(``make clock-report``).

Timing repair
-------------

Before the first repair every port except the clocks gets a ``BUFx2`` (LVT) of its own, so
that no internal net reaches a pin. Up to the tree, timing is repaired at SS only. After the tree the SDC is read again with
``clock_tree_built`` set, so that clocks are propagated and the port budgets count from the mean
clock arrival at the registers. ``repair_timing`` then works at both corners (SS and FF, each
with the macros' single view), with a setup margin of 5 ps and a hold margin of 15 ps. Global
routing repeats the repair with global-route parasitics. Synthesis leaves 36.2% of the cells
in SLVT, and the buffers of the repairs, which are LVT and RVT, bring the share under the
limit of 35%; ``scripts/vt_share.tcl`` measures it on the final database.

Routing and fill
----------------

Signals route on M2 to M7 and clocks on M4 to M7, with every layer's global-route capacity
reduced by 25%. The global-route stage stops on any overflow, so that detailed routing starts
only from a clean global route. Detailed routing is capped at 20 iterations, since the router's
last stubborn-tile iterations settle a marker or two in 10 minutes each. The nets that still
carry a marker then lose their wires and are routed again around the others, once, and any
marker left is saved with the database for sign-off's checks to judge. After detailed routing ``check_antennas`` runs against the
technology LEF; ASAP7 states no antenna rule, so it finds nothing, and a violation would be
repaired by layer jumpers (the kit has no diode cell). Fill uses ``FILLERxp5`` and ``FILLER`` of
every threshold voltage, since each has its own implant; decap cells are left out after routing,
because their M1 could meet a routed wire.

ECO
---

The ECO stage extracts the routed database (OpenRCX with the kit's rules) and times it at SS
and FF. Where setup is below 0 or hold below 5 ps, ``repair_timing`` works on the extracted
parasitics, the unchanged cells are locked during legalization so that only new and resized
cells move, every net whose pins changed loses its wires, and an incremental global route and a
detailed route follow. The stage times the result again from a fresh extraction. The repair
round has not yet completed on this design: in a trial it stopped in its detailed route with
DRT-1231 (a pin without an access point on a net that the repair had not touched), and the
stage does not yet remove such nets' wires and route again.

Views
-----

The final stage writes the database, DEF, netlist (without physical cells), SDC (as read after
the tree), SPEF (OpenRCX with the kit's rules) and the abstract LEF. The GDS is streamed by
KLayout from the DEF with the cell GDS of all three threshold voltages and the seven-layer layer
map of the stack's technology file; the fakeram macros have no layout and stay empty cells.
``scripts/gds_layers.py`` then fails on any shape on M8, M9 or their vias. Liberty is written one
corner a session (slow, typical, fast), so that no other corner's delays reach a view, and
without the SDC's driving cells, which ``write_timing_model`` would count into every arc.

Flow
----

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - database (``build/flow/results/asap7/abg_tile/base``)
   * - ``make stack``
     - seven-layer stack
     - ``build/stack/asap7``
   * - ``make synth``
     - ORFS synthesis at the WC corner, LVT first, then RVT and SLVT
     - ``1_synth.v``
   * - ``make floorplan``
     - outline, rows, tracks; fails on an unconstrained endpoint or a constraint that matches
       nothing
     - ``2_1_floorplan.odb``
   * - ``make macros``
     - macro placement and legality
     - ``2_2_macros.odb``
   * - ``make pins``
     - pins by edge and layer
     - ``2_3_pins.odb``
   * - ``make taps``
     - row cut, taps and the tap rule
     - ``2_4_taps.odb``
   * - ``make pdn``
     - power grid, supply and bump checks, track share
     - ``2_5_pdn.odb``
   * - ``make scan``
     - swap to scan flops
     - ``3_1_scan_swap.odb``
   * - ``make place``
     - routability-driven global placement, chain stitching, detailed placement,
       ``check_placement``, floorplan and chain check
     - ``3_place.odb``, ``scan_chains.txt``
   * - ``make resize``
     - port buffers, ``repair_design``, ``repair_timing`` at SS, legalization, congestion
       estimate
     - ``3_resized.odb``
   * - ``make cts``
     - trunk, clock tree, macro clock pins, legalization
     - ``4_1_cts.odb``
   * - ``make repair``
     - setup and hold repair at SS and FF, legalization
     - ``4_2_repair.odb``
   * - ``make grt``
     - global route (fails on overflow), repair with global-route parasitics, incremental
       route
     - ``5_1_grt.odb``
   * - ``make route``
     - detailed route (20 iterations), one repair round on the nets that keep markers, antenna
       check
     - ``5_2_route.odb``
   * - ``make eco``
     - extraction and timing at SS and FF; where setup or hold fails, a repair round on the
       routed database (new and resized cells only, touched nets routed again)
     - ``5_3_eco.odb``
   * - ``make fill``
     - filler cells
     - ``5_4_fill.odb``
   * - ``make final``
     - final database, DEF, netlist, SDC, SPEF, abstract LEF, timing at both corners
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.sdc``, ``6_final.spef``,
       ``abg_tile.lef``
   * - ``make gds``
     - GDS and the M8/M9 check
     - ``6_final.gds``
   * - ``make views``
     - every hand-off view, Liberty at three corners
     - ``abg_tile_slow.lib``, ``abg_tile_typical.lib``, ``abg_tile_fast.lib``
   * - ``make signoff``
     - the whole flow from a clean checkout, ``signoff run`` and the project's own checks
     - ``build/signoff/full``, ``build/signoff/own_checks``

Each stage reruns only when the hash of its inputs (the previous database, its script,
``flow/common.tcl`` and ``flow/settings.tcl``) changes, so a run restarts from the first stage
whose inputs changed. Settings used by one stage alone are set in that stage's script.
Synthesis is hashed on the RTL and the flow configuration, not on the SDC, because it takes its
clock from ``ABC_CLOCK_PERIOD_IN_PS``. All stages run with ``THREADS`` threads (8 by default).
Synthesis keeps every module's hierarchy (``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE =
0``), so cells keep their unit's name, and the clock gate, synchronizer and reset synchronizer
wrappers stay whole. ``DFFHQx4`` is kept out on make's command line, where the platform cannot
overwrite it, because it has no scan equivalent. Timing up to the tree is at SS only, with clock
wires estimated at M5's resistance.

``make signoff`` runs every check even when one fails, and fails at the end if any failed:
``signoff run signoff/abg_tile.toml --out build/signoff/full``, then the scan shift simulation
on the final netlist, the four-state reset simulation, insertion delay and skew with the final
SPEF, the SLVT share of the final database, the floorplan and chain check, the grid track share
and the M8/M9 check of the GDS.

``scripts/check_floorplan.py`` holds the placed database and ``flow/settings.tcl`` to the
floorplan and scan targets: utilization 48% within 3 points, aspect 1.4 within 1%, routing
layers M2 to M7 and no layer above M7, the macro regions and orientations above, the 15 um
spacing rule, the keep-out, the pin edges and layers, and the eight chains (each traced from
``scan_in`` to ``scan_out``, through any hold buffers on its links, chains 0 to 6 on ``clk`` within one flop of each other, chain 7 on
``reg_clk``, every scan flop in a chain, no chain ending on a synchronizer's first stage)
(``make check-floorplan``).
