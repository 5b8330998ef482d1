Chip back end and first sign-off run
====================================

The chip was taken from its placed database through the clock tree, a
fast-corner hold stage, global and detailed routing, fill and the ECO stage
to ``final.odb`` and a GDS with seal ring and density fill, on the routed
engine's views (``build/viterbi_engine/views_final``, written one corner a
session). The engine itself passed its whole sign-off run first (SIGNOFF
PASS, 29 checks, figures in ``runs/signoff.csv``).

Clock tree
----------

The first tree put 5.6 ns of hold misses on ``out_*`` and 2.2 ns of removal
misses on the output stream's port registers, and repair strung up to six
delay cells into their reset, which then missed recovery by 0.57 ns. A
session with the fast corner alone showed neither miss::

    8_cts func ... hold_fast_worst -5.632      (both corners in one session)
    WORST func fast min 2.5e-11                 (fast corner alone)

With both corners loaded, ``out_clk_div`` takes the slow corner's latency up
to its divider at the fast corner too. The flow's own SDC mode now leaves
the hold and removal of that clock to a stage of its own, ``8_hold``, which
reads the fast corner alone in func and then in shift mode and repairs hold
there, as sign-off times it. In func it found the real misses of the divided
clock (-1.011 ns, at ``out_valid`` and the port registers' reset) and mended
them with 62 delay cells.

In shift mode the link receiver's D pins missed hold by 2.0 ns, because the
``link_clk`` tree is about 2 ns shorter than the ``clk`` tree and the two
clocks run in phase there. ``scan_en`` makes every flop take its scan input
in shift, so those D pins capture nothing and their hold is released in
shift alone. The scan inputs' own path into each chain's first flop missed
hold by 0.51 ns against the ``link_clk`` tree. The flow's mode holds the two
clocks apart, so it did not see this, and it now times that hold against
``link_clk``.

Two other trees were tried and dropped. Rebuffering the trunk every 200 um
in place of 100 um put the register file's gated branches 2 ns after the
ungated ones, and hold repair stopped at -0.96 ns. Moving the decision SRAMs
80 um in from the engines' port gap changed the placement so that repair
needed 2,464 hold buffers and global routing overflowed more (41,950).

=====================  ===============  ===============  ================
tree                   setup slow (ns)  hold fast (ns)   hold buffers
=====================  ===============  ===============  ================
100 um, kept           +0.100           +0.034           756 + 68
200 um                 -0.796           -0.955           34
100 um, SRAMs moved    -0.788           -1.362           2,464
=====================  ===============  ===============  ================

Setup and hold here are from a session of one corner in func mode with
placement parasitics. ``link_clk`` reaches its registers within 1.11 to
2.26 ns at the slow corner, inside the 3.5 ns of the requirements.

Global routing
--------------

Global routing overflowed after the tree, where it had not before
(16,464 against 0 at ``7_global_route``). The overflow lies around the two
decision SRAMs beside engine 0 and in the 50 um gap before its ports, where
the register file's configuration wires meet the engine, and most of it is
in gcells over the SRAMs, which have no horizontal capacity. After the
first tree 375 of its buffers stood in that gap, and with the clock nets'
double-spacing rules the router dropped those rules net by net and started
its extra iterations again. The clock nets now route without those rules, and the
stage accepts the overflow after ten extra iterations and leaves it to the
detailed router.

Repair with global-route wiring made no progress on this chip:
``repair_design`` stood at its first iteration over 26,855 nets for 25
minutes, and ``repair_timing`` at -5.0 ns on 563 detoured endpoints for 10.
Antenna repair placed 166 diodes and was still rerouting 2,212 nets after
12 minutes. The stage now routes and checks only, and repair moves to the
detailed-routing and ECO stages, which see extracted wires.

Detailed routing
----------------

Detailed routing ran two passes in 68 minutes on four threads and left
25,944 markers, nearly all shorts and spacing on Metal2 to Metal5 in the
overflowed region before engine 0::

    [INFO DRT-0199]   Number of violations = 64609.
    [INFO DRT-0199]   Number of violations = 25944.
    Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing     2488      0     83      0   1943      0    548
    Short             6623     18   2825      1   8298      1   2894
    [INFO ANT-0002] Found 213 net violations.

The stage's timing, extracted, with both corners in one session (so the
divided clock's hold figures carry the mixing described above)::

    10_route_detail func  setup_slow_worst -3.798 tns -147.714 hold_fast_worst -6.485 tns -1452.539
    10_route_detail shift setup_slow_worst  2.296 tns    0.000 hold_fast_worst -1.992 tns -1098.357

The worst setup path is the recovery of the output stream's port registers
from the decode reset, at the slow corner. The 8_hold stage had delayed that
reset for removal at the fast corner, and the same delay cells are about
twice as slow at the slow corner. The clock nets of the macro tree grew
from about 0.4 ns at placement to 2.6 and 2.8 ns once routed: the tree
builder clusters the SRAMs, clock gates and engines in groups of four up
to 2,200 um across, and those long nets detour round the SRAMs. That skew
is behind most of the hold misses.

Where the pass stops
--------------------

The report stage after detailed routing extracts the chip once for each of
its five modes and took 25 minutes, and the fill, final and GDS steps were
then run by their scripts by hand (``flow/common/fill.tcl``,
``flow/erdenet_chip/final.tcl``, ``flow/common/stream_gds.sh``,
``flow/erdenet_chip/seal_fill.sh``) without their stage reports, so
``make`` runs them again. The stream's own check, ``gds_check.py``, failed
on the chip: it counts pins on Metal3 and TopMetal1, where the engine has
its ports, and the chip's ports are its pads. The chip's fill first stopped
because the engines' GDS already holds cells named ``fill_metal2`` and so
on; the chip's fill cells now carry the top cell's name. The chip's ECO
stage was not run.

The sign-off command ran on the routed chip group by group, each with its
own output folder, and the groups that had ended by the time of this record
gave::

    PASS  placement    3 of 3 items passed
    PASS  crossings    22 of 22 items passed
    PASS  grid         11 of 11 items passed
    FAIL  antenna      0 of 1 items passed
            fail nets: 213 nets break an antenna rule
    PASS  structure    7 of 7 items passed       (lockup latches allowed)
    PASS  equiv        6 of 6 items passed       (scan declared as inserted)
    PASS  rtl          6 of 6 items passed       (scan declared as inserted)
    PASS  power        4 of 4 items passed       160.7 mW, each engine at its own 51.8 mW
    PASS  ir           2 of 2 items passed       1.02% (at most 1.1)
    FAIL  gatesim      0 of 24 items passed

The function groups ran earlier on the frozen RTL: design, size, coverage,
bench and mutants pass (``bench_frame_cycles`` 130,156, ``bench_mbist_cycles``
10,594).

Both gate-level failures are real findings. From the all-ones start every
run stops at 0 ns, because the chip bench's output monitor reads
``out_frame_start`` before ``rst_n`` has cleared it (a bench fault). From
the second and third random starts every run stops in mid-decode on the
engine's assertion that a new block reaches the bit-reverse buffer only
once the last one has moved on. The chip has 2,012 flops without a reset,
the engine's ``bit_valid`` among them, and an unreset register whose value
reaches the decode from a random power-up is the likely cause. The first
random start passes. This needs an RTL change, made under the freeze rule
with this report as its reason.

The layout and timing groups then ended as follows (the structure, equiv
and rtl lines of that run predate the scan and latch entries, and structure
and equiv pass with them, as above)::

    PASS  macros       15 of 15 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      21 of 21 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  40 of 40 items passed
    PASS  sdc          54 of 54 items passed
    PASS  levels       1 of 1 items passed
    FAIL  routing      3 of 19 items passed   (2,457 Metal2 shorts, 2,441 Metal2 spacing, 2,069 Metal4 spacing, ...)
    FAIL  electrical   16 of 46 items passed  (585 slew misses at slow, worst 6.96 ns at an engine-input diode; 10 pF on the output pads over their Liberty limit)
    FAIL  clocks       28 of 34 items passed  (clock slew 1.22 ns at typical at the decision SRAMs' read flops; port skew 1.29 ns in shift)
    FAIL  slack        71 of 99 items passed

===========  ==================  ==================  ==================
mode         setup slow (ns)     hold slow / typ     hold fast (ns)
===========  ==================  ==================  ==================
func         -3.798, TNS -147.7  -2.624 / -2.106     -1.992, TNS -1,099
capture      -3.798, TNS -147.7  -2.624              (as func)
shift        met                 -2.624 / -2.106     -1.992, TNS -1,098
mbist, jtag  met                 met                 met
===========  ==================  ==================  ==================

Removal at the register file's bank configuration from the core reset
misses by 1.32 to 1.83 ns at every corner. The worst setup path runs from
the pass scheduler into engine 0's configuration port, and the worst hold
paths into engine 0's ports and into the bank configuration's scan inputs,
all in the overflowed region, on the macro tree's late clock nets.

The GDS with seal ring and fill took 10 minutes to write (peak 1.5 GB).
Its own area sums over the die give every layer within the kit's global
limits but Metal2, at 33.3% against the minimum of 35% (19.8% drawn and
13.5% fill), because the chip's Metal2 fill keeps 1 um from a Metal2 that
the router used densely::

    layer        drawn    fill   total   kit limits
    Activ       32.32%   6.76%  39.07%      35..55%
    Metal1      29.10%  14.58%  43.69%      35..60%
    Metal2      19.77%  13.52%  33.30%      35..60%
    Metal3      34.78%  12.51%  47.29%      35..60%

The kit's drc and lvs decks started on that GDS as this record was
written, and their result is not part of it.

What the next pass must change
------------------------------

* The macro tree: cluster the SRAMs, clock gates and engines by distance
  (``-macro_clustering_max_diameter`` well under 2,200 um), or hang them on
  the register tree, so that no clock net detours round the SRAMs.
* The gap before engine 0's ports: global routing overflows there only
  after the tree and hold repair, which add hundreds of buffers to it.
  Fewer hold buffers (a balanced macro tree) and a wider gap are the two
  levers.
* The divided clock's reset: a removal fix at the fast corner that does
  not break recovery at the slow one, for instance a reset for the port
  registers taken from the divided clock's own synchronizer.
* Repair at global route and antenna repair need the overflow gone first,
  after which the ECO stage can run on the chip.
