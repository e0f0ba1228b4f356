release_1_4: the compact outline, from a clean checkout
=======================================================

Release 1.4 is a derivative of release 1.3 with a compact outline: the same RTL, ports, function,
clocks, modes and limits, the netlist of synth_r10 (``runs/synth_r3.rst``) and a die of 267.840 x
190.080 um fixed from it (``doc/compact.rst``). Its first full run is route_r15, its release build
route_r16 with the sign-off signoff_r10, and its release run release_1_4.

First full run (route_r15)
--------------------------

A fresh clone of commit a0e51a8 into an empty build folder ran

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS="--record -j 7"

The flow reached the views in 71 minutes. Sign-off (signoff_r9) failed one check:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 896 s
   SIGNOFF FAIL abg_tile_compact (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``466 of 10858 registers' next states differ from the RTL``. The points that it listed trace to
registers that the compact synthesis removes, merges or renumbers (design review DR-70):

- the sign bits of P in the gradient unit's operand registers (``dp_reg_p``, ``group_p_high``,
  ``beat_p_pipe``, bits 31 and 63), whose D input is constant since the exponential is never
  negative, and with them the two FP32 multipliers' sign registers, which then read only their
  other operand's sign;
- bit 13 of the exponent unit's low product register: the lowest bit of the high product is
  constant 0 (its factor 2,954 is even), so bit 13 of the low product can no longer carry into the
  fraction and its register is removed as unused;
- the probability queue ``queue_p``, four 32-bit words a slot, which loses its four constant sign
  bits a slot and is renumbered without them: its netlist bits 0 to 123 are the RTL's bits 0 to 30,
  32 to 62, 64 to 94 and 96 to 126, so that netlist bit k is RTL bit k + 1 to k + 3 from 31 on;
- bits 23 to 30 of the LSE subtracter's stage-1 special value, which share one D input (the
  exponent field of infinity, NaN or zero) and are kept as one register, named after bit 29.

The check compares next states from matching start states, where a removed register of the RTL
starts from a free value. The configuration lists these registers under ``[[retimed]]`` with
their reasons (commit 413bb91), so that what they feed is compared over sign-off's random runs.
Three runs of ``signoff run --only rtl`` on route_r15's netlist, each with its own ``--out``,
found them in turn; the third passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 523 s
         note: not a full proof: 597 of 32796 compare points rest on 20000 random cycles

Every other check of signoff_r9 passed, and every project check passed on route_r15.

Release build (route_r16)
-------------------------

A fresh clone of commit 413bb91 into an empty build folder ran the same command:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS="--record -j 7"      # at 413bb91, 1 h 51 min

Stage for stage, the flow reran route_r15 from the same inputs: the final DEF, the netlist and the
abstract of route_r16 and route_r15 have the same SHA-256, the SPEF files differ only in their date
line, and the GDS files differ only in the time stamps of their library and structure records (a
record-by-record comparison of their 19,002,569 records). The flow reached the views in 81
minutes on 15 cores beside the drc draws of route_r15's GDS below.

Sign-off (signoff_r10) took about 26 minutes at 7 jobs, and every figure of its report equals
signoff_r9's but the RTL simulation's run time. The lock and record checks are not applicable
outside the project's folder. ``make signoff`` ended with ``signoff: PASS``. Sign-off gave

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1174 s
         note: not a full proof: 597 of 32796 compare points rest on 20000 random cycles
   SIGNOFF PASS abg_tile_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and every project check passed: scan shift (8 chains, 9,721 flops, 1,416 shift cycles), the reset
check (322 checks), the clock report (291.4 ps from the pin at SS, skew 42.2 ps), the SLVT share
(4.2%), the floorplan check, the grid share (M6 39.7%, M7 39.8%), the GDS layers, every view
read-back and the V1 pair check (0 pairs under 23 nm on the whole die, without any ECO).

Stage by stage (8 threads, ``build/flow/logs/asap7/abg_tile/base/times.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - peak memory (GB)
   * - synth
     - 100
     - 0.6
   * - 2_1_floorplan
     - 9
     - 0.8
   * - 2_2_macros
     - 3
     - 0.2
   * - 2_3_pins
     - 1
     - 0.2
   * - 2_4_taps
     - 1
     - 0.2
   * - 2_5_pdn
     - 42
     - 0.7
   * - 3_1_scan_swap
     - 10
     - 0.6
   * - 3_place
     - 71
     - 2.0
   * - 3_resized
     - 206
     - 2.3
   * - 4_1_cts
     - 78
     - 1.7
   * - 4_2_repair
     - 443
     - 2.8
   * - 5_1_grt
     - 1,121
     - 4.0
   * - 5_2_route
     - 1,373
     - 10.7
   * - 5_3_eco
     - 844
     - 14.4
   * - 5_4_fill
     - 63
     - 3.1
   * - 6_final
     - 173
     - 5.7
   * - gds
     - 15
     - 1.3
   * - 6_liberty slow
     - 46
     - 2.1
   * - 6_liberty typical
     - 47
     - 2.1
   * - 6_liberty fast
     - 49
     - 2.1
   * - 6_sdc func
     - 76
     - 3.3
   * - 6_sdc shift
     - 69
     - 2.6

The global-route stage routed 739 clock nets first and ended its first repair round at setup
+17.7 ps and hold +15.0 ps, without overflow. The routed extraction read setup +37.0 ps and hold
-3.3 ps; the ECO stage's round inserted hold buffers on 6 nets and saved the database at setup
+37.0 ps and hold +5.7 ps, with no slew violation and no clock net over 55 ps. The fill stage's
clean-up found no marker.

Release run
-----------

The release bars were applied to the same views from a checkout of commit 85da8cf inside
the project's folder, so that the lock check could compare the locked files, and with the rows
that route_r16's ``--record`` wrote into ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/abg_tile_compact.toml --release --out build/signoff/release -j 7

It ran beside the project checks of route_r16's ``make signoff`` and two drc draws, and took
1,276 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS abg_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (route_r13, signoff_r8)
     - release 1.4 (route_r16, signoff_r10)
   * - cells at synthesis
     - 133,653 (synth_r2)
     - 83,883 (synth_r10)
   * - standard-cell area at synthesis
     - 15,607 um2
     - 10,533 um2
   * - cells placed, cell area (sign-off)
     - 142,703, 17,711 um2
     - 95,768, 12,925 um2
   * - die
     - 294.192 x 209.520 um, 61,639 um2
     - 267.840 x 190.080 um, 50,911 um2 (target at most 54,000)
   * - routed wire length
     - 783,452 um
     - 484,944 um
   * - setup WNS (func, SS)
     - +10.5 ps
     - +37.0 ps
   * - hold WNS (FF)
     - +5.3 ps
     - +5.7 ps
   * - clock insertion delay at SS from the ``clk`` pin (limit 350)
     - 319.1 ps
     - 291.4 ps
   * - clock skew at SS (limit 80; ``make clock-report``)
     - 45.0 ps
     - 42.2 ps
   * - sign-off's ``clock_skew_ns``
     - 79.8 ps (not reproduced)
     - 36.2 ps (the spread of the mean arrival over the registers, ``make clock-skew``)
   * - IR drop VDD, VSS (limit 3%)
     - 2.58% (16.3 mV), 2.55% (16.1 mV)
     - 2.79% (17.6 mV, at the LSE/D register file), 2.33% (14.7 mV)
   * - SLVT share (limit 35%)
     - 34.0%
     - 4.2%
   * - grid track share M6, M7 (limit 40%)
     - 39.7%, 39.7%
     - 39.7%, 39.8%
   * - V1 pairs under 23 nm
     - 0 after the V1 ECO
     - 0 without an ECO
   * - power on the sustained workload (SS)
     - 148.1 mW
     - 135.1 mW
   * - macros
     - 101.5 mW
     - 101.5 mW
   * - clock network
     - 9.7 mW
     - 9.2 mW
   * - other logic
     - 36.9 mW
     - 24.5 mW
   * - leakage (inside the groups above)
     - 6.8 mW
     - 4.5 mW

Release 1.3's power shares are signoff_r8's groups. In release 1.4 sign-off's groups are
``macro_power_mw`` 101.50, ``clock_power_mw`` 9.17, ``combinational_power_mw`` 14.67 and
``sequential_power_mw`` 9.79, which add up to ``power_mw`` 135.13, with ``leakage_power_mw``
4.45 inside them.

The setup margin grows from +10.5 to +37.0 ps with an eighth of release 1.3's SLVT share: the
compact synthesis maps to LVT alone, the repair stages take SLVT only where a path needs it, and
the wires are 38% shorter. VDD gives away 0.21 points against release 1.3: the register file, release 1.3's VDD
figure of 9.9 mV inside a bump's landing square, lies about 14 um from the nearest VDD square on
the compact die (design review DR-64, open).

Clock skew as sign-off forms it
-------------------------------

``make clock-skew`` on route_r16's final database and SPEF at SS:

.. code-block:: text

   clock_skew: clk at SS, 9464 register and 23 macro clock pins
   clock_skew: mean arrival 271.425 ps over the registers, mean of early and late
   clock_skew: late - early, registers     80.702 ps (g_lane[0].lane_group/k_word[0][92]$_DFF_P_/CLK at 311.992, loader/bias_count[5]$_SDFFE_PP0P_/CLK at 231.290)
   clock_skew: late - early, with macros   80.702 ps (g_lane[0].lane_group/k_word[0][92]$_DFF_P_/CLK at 311.992, loader/bias_count[5]$_SDFFE_PP0P_/CLK at 231.290)
   clock_skew: late - late, registers      42.170 ps (g_lane[0].lane_group/k_word[0][92]$_DFF_P_/CLK at 311.992, sequencer/k[4]$_SDFFE_PP0P_/CLK at 269.822)
   clock_skew: early - early, registers    32.024 ps (grad/group_p_high[37]$_DFFE_PP_/CLK at 263.314, loader/bias_count[5]$_SDFFE_PP0P_/CLK at 231.290)
   clock_skew: mean - mean, registers      36.154 ps (reducer/ds_hold[54]$_DFFE_PP_/CLK at 287.050, loader/bias_count[5]$_SDFFE_PP0P_/CLK at 250.896)
   clock_skew: mean - mean, with macros    36.154 ps (reducer/ds_hold[54]$_DFFE_PP_/CLK at 287.050, loader/bias_count[5]$_SDFFE_PP0P_/CLK at 250.896)

Sign-off's ``clock_arrival_clk_func_SS_ns`` is 0.2714254 and its ``clock_skew_ns`` 0.036154:
the mean arrival over the registers and the spread of that mean ("mean - mean, registers"). On
release 1.3's database the same spread read 39.0 ps against sign-off's 79.8 ps; that database
was not rebuilt in this release, so release 1.3's figure stays unexplained.

Drawn windows
-------------

Sign-off's drc draws 108 of the die's 540 windows a run. Besides the default draw, it ran on
24 further draws of route_r15's GDS (``--only drc --seed N -j 3``, each with its own ``--out``,
two at a time, 754 to 910 s each), whose layout is route_r16's (above). Every draw passed with
no marker outside the stock classes. ``scripts/drawn_windows.py`` placed each window that a run
clipped on the die's grid of 27 by 20 windows:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not drawn before
     - drawn in all
   * - default (signoff_r9, signoff_r10 and the release run)
     - 108
     - 108
     - 108
   * - seed 1
     - 108
     - 72
     - 180
   * - seed 2
     - 108
     - 45
     - 225
   * - seed 3
     - 108
     - 33
     - 258
   * - seed 4
     - 108
     - 21
     - 279
   * - seed 61
     - 108
     - 31
     - 310
   * - seed 11
     - 108
     - 18
     - 328
   * - seed 18
     - 108
     - 13
     - 341
   * - seed 68
     - 108
     - 9
     - 350
   * - seed 65
     - 108
     - 7
     - 357
   * - seed 64
     - 108
     - 6
     - 363
   * - seed 27
     - 108
     - 7
     - 370
   * - seed 15
     - 108
     - 5
     - 375
   * - seed 35
     - 108
     - 8
     - 383
   * - seed 38
     - 108
     - 6
     - 389
   * - seed 40
     - 108
     - 5
     - 394
   * - seed 20
     - 108
     - 4
     - 398
   * - seed 16
     - 108
     - 3
     - 401
   * - seed 51
     - 108
     - 5
     - 406
   * - seed 28
     - 108
     - 3
     - 409
   * - seed 52
     - 108
     - 3
     - 412
   * - seed 14
     - 108
     - 3
     - 415
   * - seed 53
     - 108
     - 3
     - 418

The 25 draws covered 424 of the 540 windows (drc_r5). To choose the seeds, seeds 5 to 77 were
started and stopped once sign-off had clipped their windows, before its deck ran, and no result
of theirs is counted; each further full draw took the screened seed that added the most windows
to those drawn or being drawn. The default draw and seeds 1 to 77 together reach 450 windows.
Sign-off's drc weights its draw by the signal wire in each window (the installed check's source
says that in a large block the draw favours windows that hold more wires), so windows with
little signal wire come seldom. Of the 116 windows not drawn, 72 lie more than half over a macro
(81 such windows were drawn), 21 on the die's edge and 23 elsewhere. Drawing every window would
take many more draws than this release could run; those 116 windows stay undrawn.

Release 1.3's GDS was not rebuilt in this release (the machine that held route_r13's build was
replaced), so its draws stay at the 499 of 630 windows of ``runs/release_1_3.rst``: the 8 windows
that seeds 27, 22, 5, 12 and 28 would add were not drawn, and the same weighting explains why 123
of its windows were in none of 30 draws.

What was not checked
--------------------

116 of the 540 windows of route_r16's GDS were not drawn by sign-off's drc (above); release 1.3's
131 undrawn windows stay as recorded. Design review DR-64's VDD straps between the register file
and its nearest VDD bump were not added or run, so VDD keeps 0.21 points of margin. The match
with the RTL rests on random runs for 597 of 32,796 compare points and for what the registers
under ``[[retimed]]`` feed. The SRAM timing views are typical only, so the macro paths and the
macro power are estimates. Release 1.3's ``clock_skew_ns`` was not looked at again, since its
database was not rebuilt.
