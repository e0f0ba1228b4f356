abg_tile integration notes
==========================

abg_tile is a flat hard block in ASAP7 on a seven-layer stack (M1 to M7), with 23 SRAM macros
inside. The chip places one tile beside each matrix engine. The tile's dP and dS ports face the
engine on the north edge, the load port is on the west edge, the drain on the east edge and the
register port on the south edge. The ports and registers are specified in the interface
specification (abg_tile interface).

These notes describe the main line, the 1 GHz speed grade, and give release 1.4's figures beside it
where they differ. The speed grade is release 1.4's compact tile with ``clk`` at 1.000 ns in place
of 1.111 ns. It is signed off and not released; release 1.4 is the released design. It keeps
release 1.4's function, ports, modes, register map, outline, pin layers and edges and bump lattice.
It adds an abort guard to ``ld_ready`` and ``dp_ready`` and closes the load port after a reset of
one domain alone until the host's next start (Resets), and its shift mode times the change of
``scan_en`` (Clocks). Release 1.4 builds from its tag ``v1.4``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - speed grade (1 GHz, main line)
     - release 1.4 (compact outline)
   * - builds from
     - the main line (route_r21, commit 8919971)
     - the tag ``v1.4`` (route_r16, built from commit 413bb91)
   * - ``clk`` period
     - 1.000 ns
     - 1.111 ns
   * - die
     - 268.272 x 190.080 um (1.411:1), 50,993 um2
     - 267.840 x 190.080 um (1.409:1), 50,911 um2
   * - cells placed, cell area
     - 96,946, 13,100 um2
     - 95,768, 12,925 um2
   * - routed wire
     - 490,573 um
     - 484,944 um
   * - sign-off
     - SIGNOFF PASS (signoff_r15, run record route_r21)
     - SIGNOFF PASS (signoff_r10) and ``--release`` PASS (release record release_1_4)
   * - setup, hold
     - +2.8 ps (SS), +4.1 ps (FF)
     - +37.0 ps, +5.7 ps
   * - static IR drop VDD, VSS (limit 3%)
     - 2.76% (17.4 mV), 2.59% (16.3 mV)
     - 2.79% (17.6 mV), 2.33% (14.7 mV)
   * - power, sustained workload
     - 150.4 mW
     - 135.1 mW
   * - clock insertion from the pin, skew (SS)
     - 316.9 ps, 49.1 ps
     - 291.4 ps, 42.2 ps
   * - V1 pairs under 23 nm
     - 0, routed with V1's corner rule from the start
     - the same

The speed grade was built by one ``make signoff`` from a clean checkout of commit 8919971 into an
empty build folder (route_r21), with the bump feed points and the outline goal of commit ba66b41,
and judged on ``signoff/abg_tile_1ghz.toml``, which gave SIGNOFF PASS (signoff_r15), with every
project check passing (run record route_r21). The release bars were not run on these views.
Release 1.4 was built in the same way (route_r16) and judged on ``signoff/abg_tile_compact.toml``,
which gave SIGNOFF PASS (signoff_r10) with every project check passing, and ``signoff run
--release`` on the same views passed too.
``signoff/pending`` is empty in both.

Release 1.3, the larger outline that release 1.4 replaced (61,639 um2), builds from the tag
``v1.3``, and its figures are in its release record (release_1_3).

Views
-----

``make views`` runs the flow through the final stage and writes every hand-off view into
``build/flow/results/asap7/abg_tile/base``. Release 1.4's views are built from its tag in the same
way. The GDS, the netlist and the SPEF are build products and are never committed.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - contents
   * - layout
     - ``6_final.gds``
     - streamed by KLayout from the final DEF with the stack's layer map, filler cells included.
       The SRAM macros have no layout in the kit and are empty cells, to be replaced by the macro
       layouts at chip level
   * - abstract
     - ``abg_tile.lef``
     - signal pins on their edges and layers, the VDD and VSS pins on the M7 straps, and an
       obstruction over the whole block on every layer from M1 to M7
   * - timing model
     - ``abg_tile_slow.lib``, ``abg_tile_typical.lib``, ``abg_tile_fast.lib``
     - functional mode at SS, TT and FF, each written in a session that loads its own corner
       only, with the final SPEF and the propagated clocks. The SDC's driving cells are left out,
       because ``write_timing_model`` would add the driving cell's delay to every arc from a port
   * - netlist
     - ``6_final.v``
     - the routed netlist with scan chains, without filler, tap and antenna cells
   * - parasitics
     - ``abg_tile_slow.spef``, ``abg_tile_typical.spef``, ``abg_tile_fast.spef``
     - OpenRCX extraction of the final database. The kit has one set of extraction rules, so
       the three files carry the same parasitics under the name of each corner
   * - constraints
     - ``abg_tile.func.sdc``, ``abg_tile.shift.sdc``
     - each mode's constraints (``constraints/abg_tile.MODE.sdc``) read on the final database
       with the final SPEF at SS and FF, as sign-off reads them, and written out. The port
       budgets name the register chosen as the mean clock arrival (``-reference_pin``), so the
       files apply to this netlist only

There is no timing model of the shift mode. Scan shift at chip level is timed with the netlist,
the SPEF and ``abg_tile.shift.sdc``.

Read-back
~~~~~~~~~

``make views-check`` reads each view once with the tool that consumes it and fails on any
warning or error of that tool. Its inputs default to the views above and can be named on the
command line (``VIEWS_DIR``, or each check's own variables in ``mk/views.mk``).

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - target
     - tool
     - what must hold
   * - ``lef-check``
     - OpenROAD
     - the abstract reads into a fresh database with the stack's technology LEF. The macro is
       CLASS BLOCK, its size equals the final DEF's die, its signal pins are exactly the
       netlist's ports, each on its edge and layer (``clk`` within 5 um of the south-west
       corner), VDD and VSS are M7 straps only, and M1 to M7 are obstructed over the whole block
       with nothing above M7
   * - ``liberty-check``
     - OpenSTA
     - each corner's model links under a wrapper that instantiates ``abg_tile`` with the
       netlist's ports, the functional SDC applies without a warning, and every data pin has an
       arc except ``scan_en``, which the mode holds at 0. A few paths are reported
   * - ``gds-check``
     - KLayout
     - one top cell, ``abg_tile``, with shapes on M1 to M7 and none on V7, M8, V8, M9 or V9. The
       layers that hold shapes are listed (``scripts/gds_layers.py``)
   * - ``netlist-check``
     - OpenSTA
     - the netlist links with the corner's cell and macro Liberty, the SPEF annotates every net
       that has a load, and the mode's SDC applies without a warning. It runs slow with
       ``func``, typical with ``func`` and fast with ``shift``, so each SPEF and each SDC is read
       once

On the speed grade's views (route_r21), every read-back passes (``make signoff`` of that run). The
abstract has 490 signal pins and 147 M7 supply straps (release 1.4: 148, route_r16), and each
model times 487 data pins in both designs. The netlist has 96,969 instances (release 1.4: 95,791),
and 175 drivers without a load have no parasitics (release 1.4: 175).

``make views-check-cases`` runs each read-back on a small good input, which must pass, and on a
bad one, which must fail with its own message: a LEF without one pin, a Liberty with a group left
open, an SDC naming a port that the block does not have, a GDS with an M8 shape and a SPEF without
one net. The inputs and their generator are in ``tests/cases/views``.

Pins
----

Each pin is 0.024 um wide and reaches 0.2 um in from the die edge, centred on a routing track of
its layer (M4 rows and M5 columns at 0.012 um plus a multiple of 0.048 um). The pins of a group
are spread evenly over their span in the dictionary order of their names, from south to north on
the west and east edges and from west to east on the north and south edges. The spans below are
measured between pin centres in the abstract of route_r21. The pin scripts place each group from
the macros and the core's corners that they find, so the groups keep their edges and order. The
speed grade's core is 0.432 um wider than release 1.4's, so the ends of the north and south groups
that follow the core's east corner lie up to 0.432 um further east than in route_r16's abstract
(release 1.4), the drain pins sit on the east edge at x = 268.172 um, and the other spans are the
same.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - pins
     - edge
     - layer
     - span (um from the south-west corner)
   * - ``clk``
     - west
     - M4
     - y = 1.020
   * - ``ld_*`` (132)
     - west
     - M4
     - y = 3.228 to 59.340, below the lowest cluster macro
   * - ``dp_*`` (66)
     - north
     - M5
     - x = 119.388 to 162.540
   * - ``ds_*`` (66)
     - north
     - M5
     - x = 163.164 to 206.364
   * - ``db_*`` (130)
     - east
     - M4
     - y = 3.228 to 59.340, below the lowest bank
   * - ``rst_n``
     - south
     - M5
     - x = 62.364
   * - ``scan_*`` (17)
     - south
     - M5
     - x = 63.900 to 88.332
   * - ``reg_rst_n``, ``reg_clk``, ``reg_*`` (77)
     - south
     - M5
     - x = 89.868 to 205.932, the register port at the east end beside the LSE/D register file

The load pins stand 8 or 9 M4 tracks of 0.048 um apart (0.428 um on average) and the drain pins 9
or 10 tracks (0.435 um).

Clocks
------

``clk`` (1.000 ns, 1.111 ns in release 1.4) enters at the south-west corner, where the chip's
clock spine ends. Inside, a trunk takes it to the centre of the core, where the tree begins, and
the macro clock pins are balanced in the same tree as the registers. ``reg_clk`` (5 ns) is
asynchronous to ``clk``, enters on the south edge beside the register port, and has a small tree
of its own. In shift mode both clocks run at 10 ns.

The SDC sets ``BUFx4_ASAP7_75t_L`` as the driving cell of every input. On ``clk`` it models the
last buffer of the chip's clock spine, whose delay (20.6 ps at SS on the final SPEF of route_r21
and of route_r16) belongs to the chip. The chip balances its spine to the tile's ``clk`` pin, and
the tile's insertion delay counts from that pin: each clock pin's late arrival with the SDC's
derates, less the late arrival at the ``clk`` port (``make clock-report``), which prints the figure
from the input of the modelled driver as well. The specification's limits of 350 ps and 80 ps
apply at SS.

The table gives the figures of ``make clock-report CLOCK_REPORT_CORNER=SS`` (then TT and FF) on
each design's final database with its final SPEF: route_r21 for the speed grade and route_r16 for
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 15 15

   * - corner
     - latest clock pin from the pin (from the driver's input), speed grade
     - release 1.4
     - earliest pin from the pin, skew, speed grade
     - release 1.4
   * - SS
     - 316.9 ps (337.5 ps), ``reducer/bank_wdata[127]``
     - 291.4 ps (312.0 ps), ``g_lane[0].lane_group/k_word[0][92]``
     - 267.8 ps, 49.1 ps
     - 249.2 ps, 42.2 ps
   * - TT
     - 267.5 ps (281.6 ps), the same pin as at SS
     - 243.6 ps (257.7 ps), the same pin as at SS
     - 225.1 ps, 42.4 ps
     - 205.4 ps, 38.2 ps
   * - FF
     - 244.1 ps (254.5 ps), the same pin as at SS
     - 221.6 ps (232.1 ps), the same pin as at SS
     - 204.8 ps, 39.3 ps
     - 183.9 ps, 37.7 ps

The port budgets count from the mean clock arrival at the block's registers, not from the pin.
The chip's clock spine must therefore deliver ``clk`` to the tile's pin earlier than to the
partner registers of the engine, the load sender and the drain receiver, by that mean arrival.
Sign-off gives the mean arrival of ``clk`` as 288.0 ps at SS, 238.6 ps at TT and 214.5 ps at FF
(signoff_r15, both modes; release 1.4: 271.4, 222.6 and 198.6 ps, signoff_r10), and that of
``reg_clk`` at its registers as 152.2, 112.1 and 89.8 ps (release 1.4: 153.7, 112.2 and 89.0
ps). ``make clock-skew`` reproduces the figures of ``clk`` (288.006 ps at SS on route_r21,
271.425 ps on route_r16) as the mean of the early and the late arrival over the register clock
pins, with the SDC's derates and its driving cell on the clock port. They therefore count from
the input of the modelled driver, and the advance at the pin is smaller by the driver's delay
(20.6 ps at SS). The timing models are written without the SDC's driving cells and count their
arcs from the clock pins, so they include the tree and not the spine's last buffer. Read with the
block's own SDC and a clock that reaches the pin without that advance, the slow model of the
speed grade gives a setup slack of -223.1 ps and a hold slack of -199.2 ps at its ports (the Liberty
read-back of ``make views-check`` on route_r21). Release 1.4's slow model gives -66.1 and -178.8
ps (route_r16).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - clock
     - budget outside the block
   * - ``ld_*``
     - ``clk``
     - 555 ps
   * - ``dp_*``, ``ds_*``
     - ``clk``
     - 445 ps
   * - ``db_*``
     - ``clk``
     - 500 ps
   * - ``reg_*``
     - ``reg_clk``
     - 2.0 ns
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 500 ps, half the period (functional mode, 555.5 ps in release 1.4)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 2.5 ns (functional mode)

An input may reach the pin up to its budget after the clock edge, and an output leaves enough of
the period for its budget outside. Every input is driven and every output loaded as by the
neighbouring tiles (``BUFx4_ASAP7_75t_L``, 10 fF). The budgets of the ``clk`` ports keep release
1.4's values, because they are the neighbours' own delays, so the block's share of each such path
is 111 ps shorter than in release 1.4. In shift mode every port has 5 ns.

``scan_en`` must be held low in functional mode. The shift mode leaves it free and times its
change, the fall before a capture edge and the rise after it, to all 10,242 endpoints that it
reaches (9,743 scan flops, 453 clock gates and 46 macro enables). The change is timed at the 10 ns
shift period from ``clk`` and, for chain 7, from ``reg_clk``, reaching the pin between 0 and 5 ns
after the clock's mean arrival. On route_r21's final database and SPEF (``make port-figures``) it
arrives inside the block at most 2,098.0 ps after the pin at SS, with 2,662.4 ps of setup slack,
and at least 39.2 ps after it at FF, with 23.3 ps of hold slack. The chip's ``scan_en`` network
must deliver the change to the pin within that window. The timing models have no ``scan_en`` arc,
because the functional mode holds it at 0, so these figures come from ``make port-figures`` alone.
Release 1.4 did not time this change.

The eight chains hold 9,743 flops: 1,354 or 1,355 in each of chains 0 to 6 on ``clk`` and 259 in
chain 7 on ``reg_clk``. ``make scan-shift`` shifts through every chain of route_r21's netlist
(1,419 shift cycles).

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both are active low and
asynchronous at the pin, and each enters a two-stage reset synchronizer of its domain. The path
from each pin to its synchronizer is bounded to one period of its clock.

Both clocks must run while a reset is held, because every flop other than the reset synchronizers
resets synchronously. Each reset alone aborts a run in progress, and every beat not yet delivered
is lost. The host waits for STATUS.core_ready, reads and clears ERROR (``aborted`` shows the lost
run), tells the load sender and the matrix engine of the abort and then starts a new run. The
sender then starts again with the bias of the new run and the engine with the first dP group. The
block does not signal the abort on the streams, so the sender and the engine learn of it from the
host. The outcome at each port is given in the interface specification (abg_tile interface,
Resets).

After a reset of one domain alone, a beat that the sender or the engine offers before it learns of
the abort is never taken into the next run, whether it was held through the reset or first offered
during or after it. ``ld_ready`` stays low until the core has accepted the next start, and
``dp_ready`` until the started run's first group can be accepted, so the host must tell the sender
and the engine before it writes start. A beat offered when the reset reaches the logic also waits
until the port's valid has been low at a ``clk`` edge.

A reset of both domains together is taken as a reset of the whole system, as at power-up.
``ld_ready`` rises when the core leaves abort, without a start, so the sender and the engine must
be reset with the tile or held off until the host has told them.

Release 1.4 has neither the closing of the load port nor the guard, and takes a held or newly
offered beat into the next run, so with release 1.4 a sender and an engine must drop valid at a
reset and offer nothing until the host has told them of the abort and started the new run.

``ld_ready`` and ``dp_ready`` are each a flop ANDed with the core's synchronized reset and with
the abort guard flop (``ld_ready`` also with the closing flop), and ``reg_ack`` is a flop ANDed with the register domain's synchronized
reset. The output flop of each reset synchronizer is cleared asynchronously, so these three
outputs fall as soon as their reset pin falls, without a clock edge and asynchronously to the
neighbours' clocks. The load sender, the matrix engine and the host must take that edge as
asynchronous, or be reset with the tile. The delays below run from the pin through the
synchronizer's clear on route_r21's final database and SPEF (``make port-figures``), with the
delay from the input of the modelled driver in parentheses. The timing models have no arc from a
reset pin to an output. Release 1.4's readies fall in the same way, and their delays were not
measured.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - reset pin
     - output
     - latest, SS
     - earliest, FF
   * - ``rst_n``
     - ``ld_ready``
     - 361.2 ps (376.9 ps)
     - 163.3 ps (170.7 ps)
   * - ``rst_n``
     - ``dp_ready``
     - 432.2 ps (447.8 ps)
     - 214.3 ps (221.7 ps)
   * - ``reg_rst_n``
     - ``reg_ack``
     - 248.0 ps (263.7 ps)
     - 107.7 ps (115.0 ps)

Register-port sequence
----------------------

The register map and the access rules are in the interface specification (abg_tile interface,
Register port). A run is driven as follows:

#. After a reset, poll STATUS until ``core_ready`` is 1, read and clear ERROR, and tell the sender
   and the engine of the abort.
#. Write ``PASSES`` and ``SCALE`` if they change.
#. Load LSE/D half 0 for pass 0 (and half 1 for pass 1), writing the LSE and then the D of each
   row, and write CONTROL with the ``lsed_full`` bit of each loaded half.
#. Write CONTROL with ``start``. The bits of steps 3 and 4 may go in one write.
#. The sender sends the run's 256 bias beats and then the Q and K of each pass in order, and the
   engine sends dP.
#. For each pass p from 2 on, poll STATUS until ``lsed_writable`` of half p mod 2 is 1, load that
   half with the values of pass p and write its ``lsed_full`` bit.
#. Poll STATUS until ``done`` is 1, then read ERROR.

Power
-----

The chip feeds the block from package bumps on M7 on a 40 um checkerboard centred on
(20 + 40i, 20 + 40j) um from the die origin, VDD where i + j is even and VSS where it is odd. Each
bump lands on a 15 um square that holds an M7 strap of its net. The die holds 18 VDD and 17 VSS
bumps in both releases: the last column (x = 260 um) and row (y = 180 um) of the lattice still lie
inside the die. ``make bumps`` writes them as the feed points of the IR analysis
(``signoff/abg_tile_1ghz.bumps.toml``, and release 1.4's ``signoff/abg_tile_compact.bumps.toml`` at
the tag ``v1.4``). The feed points differ between the releases because the M7 straps moved.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - y \\ x (um)
     - 20
     - 60
     - 100
     - 140
     - 180
     - 220
     - 260
   * - 180
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 140
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 100
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 60
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 20
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The speed grade draws 150.4 mW at 1 GHz with the sustained workload's activity at SS (signoff_r15),
239 mA a rail at 0.63 V, or about 13 mA a VDD bump and 14 mA a VSS bump on average. Release 1.4
draws 135.1 mW at 1.111 ns (signoff_r10). Of the 150.4 mW, the macros take 112.3 mW (release 1.4:
101.5), the clock network 10.2 mW (9.2), the rest of the logic 27.9 mW (24.5), and leakage, inside
those groups, 4.8 mW (4.5). A pass of 8,192 cycles takes 1.232 uJ (release 1.4: 1.230 uJ). Macro power
rests partly on the specification's stated figure per macro, scaled to 1 GHz for the speed grade, so
the current is an estimate.

The block's limit on static IR drop is 3% of 0.63 V (18.9 mV) on each rail, measured from the
bumps as ideal sources. In a hierarchy the drops of the levels add, so the drop above the bumps
(package and bumps) and the block's own drop together must stay within the chip's budget for a
cell. The speed grade (signoff_r15) drops 2.76% (17.4 mV) on VDD, at the Q macro of lane group 3's
half 1, and 2.59% (16.3 mV) on VSS, at the Q macro of lane group 2's half 0. Release 1.4
(signoff_r10) drops 2.79% (17.6 mV) on VDD, at the LSE/D register file, and 2.33% (14.7 mV) on
VSS, at a Q macro of lane group 2. The worst VDD point left the register file because the speed
grade's grid doubles the VDD straps over the file and moves the M7 straps that fell on macro halos
at row ends into the rows (1 GHz speed grade, IR drop). The chip's budget may take the block's own
drop at these figures, or at the 18.9 mV limit on each rail where the block's margin is not to be
relied on.

Routing over the block
----------------------

The block's grid has M1 follow-pin rails, M7 straps 0.544 um wide with VDD and VSS alternating at a
pitch of 2 to 5 um a net, and up to three sets of M6 tie straps 0.288 um wide, each alternating
every 2.43 um, which also run over the SRAMs. Each of the three VDD straps over the LSE/D register
file has a second VDD strap 0.7 um east of it. In the speed grade the grid takes 39.7% of the M6
and 39.5% of the M7 track length inside the core, the M6 pads of the via stacks counted, against
the specification's 40% (``make grid-share`` on route_r21's final database). Release 1.4 takes 39.7% and 39.8% (route_r16, ``make grid-share``).
The grid script places its M7 bands and M6 tie sets from the macros it finds. The other tracks
carry the block's own signals.

The abstract obstructs M1 to M7 over the whole block, so the chip routes no wire across a tile.
Chip nets reach the pins from outside the die edge. The supply comes from the bumps above the M7
straps, which are also the abstract's VDD and VSS pins.

SRAM views
----------

The macros (``fakeram_256x64``, ``fakeram7_128x64``, ``fakeregfile_64x64``) have one typical
Liberty view, used at every corner. The SDC derates their arcs late by 50% and early by 10%
(abg_tile specification, SRAM derate). Every figure that rests on a macro arc or on a macro's pin
capacitance is an estimate: the slack of paths to and from the macros, and the clock arrival at
the macro clock pins. In both designs the latest pin of the insertion table is a register's at
every corner, so the insertion delay does not rest on a macro's pin capacitance. Sign-off counts each macro's power as the
specification's figure for the macro added to the macro's Liberty power at the workload's
activity (Physical design, Derivation). Every port is registered at the pin, so the timing
models' port arcs cross no macro.

Placing 64 tiles
----------------

Every tile is placed R0. The clock pin then sits at the south-west corner where the spine ends,
and each port group faces its partner: the engine to the north, the load sender to the west, the
drain receiver to the east and the register network and the spine to the south. Every edge
carries pins and the chip routes no wire across a tile, so tiles do not abut each other, and each
edge needs room for the chip's routes to its pins. On the west and east edges the pins lie
between y = 3.2 and 59.3 um and the rest of the edge is free.

The bumps are fixed by the block's grid, so a tile's origin must sit on the chip's 40 um bump
lattice with VDD on its even sites. A shift by one bump pitch in one direction swaps VDD and VSS,
so tiles in a row stand a multiple of 80 um apart, unless neighbours are also shifted by 40 um in
the other direction. A plain row takes an east-west pitch of 320 um, which leaves a channel of
51.728 um between tiles (52.160 um with release 1.4), and a north-south pitch of 240 um, which leaves a gap of 49.920 um. The
tile also fits a pitch of 280 um east-west, with neighbours 40 um apart north-south (a channel of
11.728 um), or of 200 um north-south, with rows 40 um apart east-west (a gap of 9.920 um). Whether
those channels hold the load, drain and register routes is the chip's to judge. No such placement
was routed.

Seven-layer stack
-----------------

The other blocks of the chip use the same stack, generated from the installed kit by
``flow/make_stack.py``. The script reads nothing of this block and can be copied and run from
any folder::

    python3 flow/make_stack.py --out DIR [--kit KIT]

``KIT`` defaults to ``$FLOW_HOME/platforms/asap7``. The script deletes ``DIR/asap7`` if it exists
and writes an ORFS platform folder there, whose technology LEF gives V1 the deck's corner rule
(below). Release 1.4 and the speed grade route with it from the start. ``--v1-rule kit`` writes the
kit's V1 rule instead, with which release 1.3's frozen stages were built. No new block should use
it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file in ``DIR/asap7``
     - contents
   * - ``lef/asap7_tech_7m.lef``
     - the kit's technology LEF without the layers V7, M8, V8, M9, V9 and Pad and without every
       via and via rule on them, with 6 nm M2 end caps on ``VIA12`` and on the ``M2_M1`` rule, and
       with V1's corner rule: a ``LEF58_CUTCLASS`` for the kit's 18 x 18 nm and 18 x 19 nm cuts
       and a ``LEF58_SPACINGTABLE`` that asks 23 nm between cuts unless their sides overlap by
       more than 17 nm
   * - ``openRoad/make_tracks.tcl``
     - the kit's routing tracks without M8, M9 and Pad
   * - ``setRC.tcl``
     - the kit's wire and via resistances without the removed layers
   * - ``KLayout/asap7.lyp``
     - the kit's layer properties without GDS layers 75, 80, 85, 90 and 95 (V7 to V9)
   * - ``KLayout/asap7.lyt``
     - the kit's KLayout technology, its LEF/DEF layer map and connectivity cut to M7, reading
       the stack's technology LEF
   * - ``KLayout/asap7_7m.map``
     - a LEF/DEF to GDS layer map of M1 to M7 and their vias
   * - ``config.mk``
     - the kit's platform settings with ``TECH_LEF`` on the stack's technology LEF
   * - every other file and folder
     - a link into the kit (cell LEF, Liberty, GDS, extraction rules, decks), so the kit's decks
       still apply

The kit's LEF gives V1 only ``SPACING 0.018``, so the router places ``VIA12`` cuts 18 to 20 nm
corner to corner from a cell's own V1 cut (the ``CLK`` cut of ``ICGx8DC``, the ``A`` or ``B`` cut
of ``XOR2x1``, ``XNOR2x1`` and ``NAND3x2``), which the deck's V1.S.2 flags (23 nm between V1 cuts
with M2 end caps). Sign-off's drc draws a fifth of a block's windows, so such a pair can pass it.
With the corner rule the router keeps its cuts 23 nm from every cut whose sides are not aligned
exactly with its own, and ``tests/cases/v1_corner`` shows the difference on a small routed case
(``make v1-corner-cases``: six pairs with the kit's rule, none with the corner rule).
``scripts/v1_pairs.py`` lists the pairs under 23 nm on a whole routed database.

The script fails when the kit is missing or when a generated file still names a removed layer.
A block uses the stack by setting ``PLATFORM_DIR`` to ``DIR/asap7`` in its ORFS configuration and
reading ``lef/asap7_tech_7m.lef`` in its own stages. ``make stack`` generates the default
folder into ``build/stack``. The script is unchanged since release 1.3. A copy of it run outside
the checkout of that release, with an empty environment and only ``--kit`` and ``--out``, wrote
the same files as the make target apart from the two absolute paths in ``KLayout/asap7.lyt``.

Rebuilding the views
--------------------

From a clean checkout, with the tools named in the README installed and ``FLOW_HOME`` set:

.. code-block:: sh

    make views THREADS=8
    make views-check
    make views-check-cases

``make views`` generates the stack and runs synthesis, every stage of the flow, the GDS, the three
timing models, the three SPEF files and the two SDC files. ``make views-check`` reads them back and
``make views-check-cases`` shows each read-back failing on its bad input. ``make signoff`` builds
the same views and runs the sign-off command and the project's own checks on them. In route_r21,
on 15 cores at 8 threads beside other runs, the flow took 238 minutes from an empty build folder
to the views. Global routing took 4,765 s, detailed routing 3,081 s at 11.1 GB and the timing ECO
stage 1,903 s at 14.7 GB. Release 1.4 builds its views from its tag the same way, and route_r16
took 81 minutes, with 1,373 s at 10.7 GB for detailed routing and 844 s at 14.4 GB for the timing
ECO stage.
