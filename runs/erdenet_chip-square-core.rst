Chip core sized for 53% utilization
===================================

The requirements ask for a square core at 53% utilization. The chip built
on the first floorplan, a 2,560 um core in a 3,280 um die, missed both
targets in ``make check-targets``: 59.0% utilization by the plan's count
(3.86 mm2 of cells and SRAMs over 6.54 mm2 of core) and a core of
2,559.84 x 2,555.28 um, 4.56 um from square against the one 3.78 um row
allowed. Both had stood in ``signoff/pending``.

Causes
------

The core was sized from the plan's estimate of 31,000 cells, and the
design has about 48,700. The standard cells of both levels take about
1.2 mm2 against the 0.81 mm2 estimated, so the same core holds 6 points
more than the target.

The square core was missed by the row grid. The core area asked of
``initialize_floorplan`` was 2,560 um on each side from (360, 360), but
rows start on the 3.78 um grid above 360 um and end below 2,920 um, which
left 676 rows (2,555.28 um) against 5,333 sites (2,559.84 um) across.

Fix
---

The core is now sized from the measured area, 3.86 / 0.53 = 7.28 mm2, a
2,700 um square, and the die grows to 2,700 + 2 x 360 = 3,420 um. The core's
bottom edge is put on the row grid (359.10 um) and its height is a whole
number of rows, 714 rows or 2,698.92 um, so that it lies 1.08 um from
square. The columns, channels and engines are placed from the core's
edges as before. The gap between the SRAM columns, which holds wires alone,
keeps its 41 um, and the other 140 um of new width go to the gap before the
engines, which is now 190 um wide. The 140 um of new height go to the
middle column's logic, to the west column between the cell SRAM banks, and
above and below the engine stack.

Three more changes followed the first build on this core, each from a
report of that build:

* Its third ECO stage ended at -0.014 ns of setup at the slow corner, in
  the bit interleaver of level 2 (``u_interleaver_21.part_b`` to
  ``entry[7][13]``), after its ``repair_timing`` at a margin of 0.0 had met
  it on the second stage's wires. The path had an ``sg13g2_o21ai_1``
  driving 0.107 pF at 1.61 ns of slew. The stage now repairs setup to a
  margin of 0.1 ns.
* Sign-off DRC failed TM2.bR once: the top VDD strap of TopMetal2 ran
  4.02 um from the core ring, against the 5.0 um that a wide TopMetal2
  line needs. The TopMetal2 straps now start 8.0 um up instead of 13.6 um,
  which leaves 9.6 um.
* Sign-off DRC failed M3Fil.h once, at 24.24% of Metal3 in the 800 um
  window at (1600, 1200), which holds the middle column's east part, the
  gap before the engines and the engines' west edge. The chip's own fill
  now also puts 1.2 um Metal3 squares between the core's routes, as it
  already did on Metal2. On the first build's stream the window then held
  27.47%.

Both floorplans were also placed and globally routed with the placed
engine's views before the real run, as a quick check that the larger core
placed and routed at all.

The run
-------

Both chips were built from an empty build folder on the same engine build,
each with four flow threads and eight in the ECO stages. Figures of the old
floorplan come from ``make signoff`` at commit fd97bb3, whose chip stages
reproduced the committed ECO figures exactly. The new floorplan's come from
the same make targets at commit e368084 in a build folder of its own, with
the engine's views and sign-off run taken from the first.

Global routing of the new floorplan found no overflow, where the old one
needed all its rounds and kept 688::

    old  Total          2255348        386520           17.14%            12 /  4 / 688
    new  Total          2834398        368248           12.99%             0 /  0 /  0

Detailed routing then took 842 s for five passes to no violation, against
1,171 s and over twenty passes on the old floorplan, which left 10 for the
ECO stages. The ECO stages of the second build ran::

    12_eco          before setup_slow_worst -1.281 hold_fast_worst -0.134
                    after setup_slow_worst -0.028 hold_fast_worst 0.051
    13_eco_pins     after setup_slow_worst -0.022 hold_slow_worst 0.083 hold_fast_worst 0.051
    14_eco_limits   after setup_slow_worst 0.089 hold_slow_worst 0.079 hold_fast_worst 0.051

=====================================  ===================  ===================
figure                                 2,560 um core        2,700 um core
=====================================  ===================  ===================
die (um)                               3,280                3,420
core (um)                              2,559.84 x 2,555.28  2,700.00 x 2,698.92
global-route overflow, 9_route_global  688                  0
global-route wire length (um)          3,383,272            3,230,236
setup at 9_route_global, slow (ns)     -2.223               -0.555
detailed routing                       1,171 s, 10 left     842 s, 0 left
detailed-route wire length (um)        2,813,279            2,682,536
setup after 12_eco, slow (ns)          +0.094               -0.028
setup after 14_eco_limits, slow (ns)   +0.090               +0.089
hold after 14_eco_limits, fast (ns)    +0.014               +0.051
=====================================  ===================  ===================

Stage figures are the stages' own extraction.

Sign-off
--------

The chip's whole sign-off run, with ``--record``, on the second build
ended::

    PASS  slack        99 of 99 items passed, 218 s
    OPEN  routing      5 of 6 items passed, 687 s
    PASS  ir           2 of 2 items passed, 1263 s
    PASS  lvs          26 of 26 items passed, 1765 s
    PASS  drc          3 of 3 items passed, 2620 s
    SIGNOFF OPEN erdenet_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

The record item is not applicable in a run that writes the row. The
routing item is the top_layer tool row of ``signoff/pending``, unchanged.

=====================================  ===================  ===================
sign-off figure                        2,560 um core        2,700 um core
=====================================  ===================  ===================
setup, slow, func (ns)                 +0.090               +0.089
setup, slow, shift (ns)                +1.879               +1.703
setup, typical (ns)                    +3.441               +3.383
hold, slow / typical / fast (ns)       +0.091 / +0.070 /    +0.079 / +0.081 /
                                       +0.014               +0.034
IR drop, chip, at workload power       0.82% at 151.5 mW    0.72% at 155.1 mW
wire length (um)                       2,857,395            2,699,130
DRC / LVS                              3 of 3 / 26 of 26    3 of 3 / 26 of 26
verdict                                SIGNOFF OPEN         SIGNOFF OPEN
=====================================  ===================  ===================

The project's checks on the second build all passed but one target: flat
timing (setup +0.095 ns at slow, hold +0.034 ns at fast), both scan checks
(chip chains of 1,220 to 1,221 flops), both four-state checks and the BIST
cycle check (10,336 cycles), and ``make check-faults`` caught all 7 planted
faults. The target check passed utilization and the square core::

    PASS utilization            53.0%, 3865327 um2 of cells and SRAMs (26661 chip cells, 2 engines of 26913 cells, 14 SRAMs) over 7287084 um2 of core (requirements: 53%, to the percent)
    PASS square core            2700.00 x 2698.92 um, 1.08 um apart (requirements: square, to one 3.78 um row)
    MISS die                    3420.00 x 3420.00 um, core to pads west 40.0, east 40.0, south 39.1, north 42.0 um (plan: 3420 um square, 40 um for the core ring)

What failed or went unchecked
-----------------------------

* The die check misses by 0.9 um. The core's bottom edge was put on the
  row grid line below the 360 um margin, and the south pads lie 320 um
  from the die's edge. The core ring itself needs 16.5 um, so nothing
  breaks, but the plan's gap is not met. It is listed in
  ``signoff/pending``.
* The chip is not signed off while the routing tool row stands.
* The Metal3 fill was tried on the first build's stream before the second
  build, and the TopMetal2 offset was checked by the strap positions in
  the second build's power grid stage. Both were then judged by the second
  build's sign-off run. The first build's sign-off run also failed its
  record item, since its figures differed from the old core's row, which
  the second run rewrote.

Trial: the core 3.78 um higher for the die gap
----------------------------------------------

To meet the plan's 40 um gap at the south pads, a trial on branch commit
f3c3928 put the core's bottom edge on the row line above the margin
(362.88 um) and made the die 3,422 um square, which leaves 40.0 um west,
42.0 um east, 42.88 um south and 40.2 um north. Placement and routing
started again from the floorplan, and the layout came out different
throughout. Global routing left an overflow of 3 and detailed routing
ended clean, but the ECO stages did not close setup::

    12_eco          after setup_slow_worst -0.299 hold_fast_worst 0.051
    13_eco_pins     after setup_slow_worst -0.061 hold_slow_worst 0.073 hold_fast_worst 0.038
    14_eco_limits   after setup_slow_worst -0.089 hold_slow_worst 0.074 hold_fast_worst 0.038

The worst path is the same one as on the first build of the 2,700 um
core: ``u_interleaver_21.part_b`` through ``_13829_``, an
``sg13g2_o21ai_1`` (the kit's only o21ai) that drives 0.096 pF of seven
loads at 1.45 ns of slew and takes 1.20 ns. ``repair_timing`` neither
buffers nor splits that net, and the third ECO stage's repair made the
path 28 ps worse after its reroute. The trial was therefore not signed off as it stood.

The die gap, with the slow gate buffered
----------------------------------------

The third ECO stage now looks along each path within 0.1 ns of failing for
a gate whose own delay exceeds 0.8 ns, and buffers its output net with an
``sg13g2_buf_4`` beside the gate (``buffer_slow_gates_on_paths``, commit
898f505). On the trial's database it found the one gate::

    before setup_slow_worst -0.061 hold_slow_worst 0.073 hold_fast_worst 0.038
    slow gate _13829_: net _09960_ buffered
    1 slow gates buffered above 0.8 ns
    after setup_slow_worst 0.236 hold_slow_worst 0.074 hold_fast_worst 0.038

Adding the procedure to the shared file also reran the second ECO stage,
whose figures came out as before. The whole sign-off run with ``--record``
on this build ended::

    PASS  slack        99 of 99 items passed, 135 s
    OPEN  routing      5 of 6 items passed, 1144 s
    PASS  lvs          26 of 26 items passed, 1692 s
    PASS  drc          3 of 3 items passed, 2666 s
    SIGNOFF OPEN erdenet_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

=====================================  ===================  ===================
sign-off figure                        3,420 um die         3,422 um die
=====================================  ===================  ===================
setup, slow, func (ns)                 +0.089               +0.236
setup, slow, shift (ns)                +1.703               +1.495
setup, typical (ns)                    +3.383               +3.513
hold, slow / typical / fast (ns)       +0.079 / +0.081 /    +0.074 / +0.079 /
                                       +0.034               +0.011
IR drop, chip, at workload power       0.72% at 155.1 mW    0.75% at 154.9 mW
core to pads, least (um)               39.1 (south)         40.0 (west)
=====================================  ===================  ===================

The project's checks on this build: flat timing passed every mode (setup
+0.186 ns at slow, hold +0.011 ns at fast), both scan checks, both
four-state checks and the BIST cycle check (10,336 cycles). The target check passed every target, the die
at 40.0 um west, 42.0 east, 42.9 south and 40.2 north, utilization at
52.9%, and ``make check-faults`` caught all 7 planted faults.

The hold at the fast corner, +0.011 ns in func mode, is thin. This build
is the one merged, and the die-gap row leaves ``signoff/pending``.

Rebuilt by ``make signoff``
---------------------------

``make signoff`` at commit da90862 rebuilt both levels from a build folder
that started empty, in just under three hours. The chip's final netlist and
DEF came out identical to those of the 898f505 build, and so did every
sign-off figure. The engine ended as before, and the chip's run ended::

    OPEN  routing      5 of 6 items passed, 770 s
    PASS  lvs          26 of 26 items passed, 1989 s
    PASS  drc          3 of 3 items passed, 2970 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN erdenet_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults

The run then printed ``signoff: both levels signed off and every project
check passed``. The command exits 0 on SIGNOFF OPEN, and the target judged
each level by that exit code alone. It now ends with ``signoff-verdicts``,
which reads each level's verdict from its report and passes only on SIGNOFF
PASS. On the same build folder it gives::

    viterbi_engine: sign-off verdict PASS (build/signoff/viterbi_engine/report.json)
    erdenet_chip: sign-off verdict OPEN (build/signoff/erdenet_chip/report.json)
    signoff-verdicts: not signed off: erdenet_chip

The new step was first run by hand on this build folder and, with no
reports, on an empty one, where it failed on both levels.

``make signoff`` ran again at commit a1d804f on the same build folder. Every
flow stage of both levels was up to date, since no input had changed, so the
run was the two sign-off runs and the project's checks, in 48 minutes. The
chip's configuration now lists the clock gating bench as an extra bench,
which this was the first whole run to include. Every figure equals the
da90862 run's, and the chip's control mutants rose from 17 to 18 of 20. The
routing check was also run alone beforehand with sign-off 1.6d, and gave the
same top_layer item. The run ended::

    SIGNOFF PASS viterbi_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  mutants      2 of 2 items passed, 1303 s
    PASS  lvs          26 of 26 items passed, 1512 s
    PASS  drc          3 of 3 items passed, 2437 s
    SIGNOFF OPEN erdenet_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults
    check_targets: 0 misses, see build/checks/timing/targets.txt
    erdenet_chip: sign-off verdict OPEN (build/signoff/erdenet_chip/report.json)
    signoff-verdicts: not signed off: erdenet_chip
    signoff: failed, see the steps above

Every project check and every planted fault passed as before. The only
failing step is the verdict step, on the chip's open routing item.
