Layout after the SPI, output stream and test clock mends
========================================================

Commit 3af2d5b changed three chip units, each for a chip bench run that
failed. The SPI target ignores a transaction that began while ``rst_n`` was
low, the output stream's byte queue holds eight bytes and streaming starts
when it is full, and the stream's clock mux selects ``clk`` on
``test_mode`` alone, so the output port registers capture on ``clk`` in
capture mode. The capture-mode constraints now time those registers and
``out_clk`` on ``clk``, and the flow's fast-corner hold stage after the
tree repairs capture as well as func and shift. The engine's RTL did not
change.

The machine was new, so the build folder started empty. The engine was
built from its sources at 3af2d5b with ``make -j4 viterbi_engine-handoff``,
and ``make signoff SIGNOFF_RECORD=--record`` then built the chip from
synthesis to its GDS and ran both sign-off runs and the project's checks.
That run ended with the chip failing two checks of the project's own
making, described below. After their fixes ``make signoff
SIGNOFF_RECORD=--record`` ran again at commit b695b0f on the same folder,
with every stage up to date.

Chip flow
---------

The chip's flow from synthesis to GDS took 55 minutes. Global routing ended
without overflow and with one setup miss of 1.96 ns on the cell SRAM enable
path that earlier builds also showed at this stage::

    9_route_global func setup_slow_worst -1.959 wns -1.959 tns -31.648 ...
    -1.959 u_decode_path.u_demapper.frame_modulation[1] -> u_decode_path.u_cell_store.g_memory[3].u_sram.u_macro

Detailed routing ended with no violations in 12 minutes. The four ECO
stages then ran::

    12_eco           before setup_slow_worst -2.268 hold_fast_worst -0.266
                     after setup_slow_worst 0.012 hold_fast_worst 0.051
    13_eco_pins      after setup_slow_worst 0.012 hold_slow_worst 0.120 hold_fast_worst 0.042
    14_eco_limits    17 RM_IHPSG13_* pins above 0.56 ns or 0.058 pF
                     after setup_slow_worst 0.117 hold_slow_worst 0.120 hold_fast_worst 0.040
    15_eco_hold_fast 1 RM_IHPSG13_* pins above 0.36 ns or 1.0 pF
                     0 macro outputs and 1 macro inputs buffered
                     after hold_fast_worst 0.040 tns 0.000

The fourth stage's fast-corner SRAM step buffered a pin for the first time
in any build.

The capture-mode hold stage after the tree found nothing to repair, since
the port registers' functional inputs come from flops beside them::

    before hold_fast_worst 0.050 tns 0.000      (8_hold, capture)
    after hold_fast_worst 0.050 tns 0.000

The stage reports of the flow's sessions with both corners loaded show
capture-mode misses of up to -2.0 ns setup and -4.0 ns hold at the
``out_data`` ports after the tree. There ``out_clk`` takes the fast
corner's pad delay in a slow-corner check and the reverse, as
``out_clk_div`` did in func before the tree's hold stage was split off.
The same paths read +0.117 ns and +0.040 ns in the one-corner sessions of
the ECO stages and pass at sign-off.

Checks that failed in the first run
-----------------------------------

The chip's gate-level run of ``jtag`` failed on the final netlist::

    fail final/jtag: fails from seed1, seed2, seed3, ones: BENCH FAIL: ...u_metric_store.g_memory[0].u_sram.u_macro.u_model has a memory enable high in the cycle after A_BIST_EN changes

The run's new check of ``out_clk`` in test mode also raised ``scan_en``.
On a netlist that shifts every chain, and what the shifted flops did to the
SRAMs broke the model's rule. The check now keeps ``scan_en`` low, the
capture case that the RTL change is about. Built from the same netlist,
the run passed at two seeds and with flops reset to ones.

The target check's planted fault ``chain_cut`` was not caught::

    target checks did not miss 'scan chains' with the planted fault chain_cut

The plant cut the SCD pin on the last lockup latch's net, and in this
layout a repair buffer stands between that latch and the next flop, so it
cut nothing. It now cuts every load of the latch and stops when there is
none. On the same database the copy then failed the scan chain target
(chain 7 of 39 flops), and all six planted faults were caught.

Results
-------

The second run ended with the engine SIGNOFF PASS (28 passed) and the
chip SIGNOFF OPEN (29 passed), open only on the routing check's count of
the bond pads' ports above Metal5, the command's item in signoff/pending.
Its chip lines read::

    PASS  gatesim      24 of 24 items passed, 791 s
    PASS  lvs          26 of 26 items passed, 1868 s
    OPEN  routing      5 of 6 items passed, 632 s
    SIGNOFF OPEN erdenet_chip (not signed off): 29 passed; open: routing; ...

Every project check and planted fault passed, the capture cycle of the
chip's scan check among them. Figures of the 5117270 build (record "Rebuild
on a new machine") against this one:

===========================================  ==================  ==================
figure                                       5117270 build       b695b0f build
===========================================  ==================  ==================
chip setup at slow, func and capture (ns)    +0.381              +0.117
chip setup at slow, shift (ns)               +2.606              +1.477
chip setup at fast (ns)                      +3.599              +3.719
chip hold at fast (ns)                       +0.054              +0.040
chip hold at slow (ns)                       +0.116              +0.120
flat timing, setup and hold (ns)             +0.057 and +0.050   +0.057 and +0.040
chip IR drop at the workload's power         1.055%, 162.2 mW    1.058%, 162.8 mW
both levels at 1.25 times the power          1.370%              1.374%
chip utilization by the plan's count         52.8%               52.9%
chip synthesis cells (sign-off)              17,835              18,212
chip wire length (um)                        2,835,520           2,721,502
chip scan chains (flops)                     1,319 to 1,321      1,326 to 1,328
``link_clk`` insertion at slow, most (ns)    1.831               0.938
``workload`` frame period (cycles)           130,444             130,432
memory BIST on the final netlist (cycles)    10,336              10,336
engine setup and hold (ns)                   +0.057 and +0.050   +0.057 and +0.050
===========================================  ==================  ==================

The engine's figures are those of the earlier build to the picosecond, as
its sources did not change. The chip's worst setup path at slow now runs
inside the demapper's interleaver, ``part_b`` to ``entry[3][0]`` at
+0.117 ns, in every mode but shift. In capture the output ports are timed
against ``out_clk`` on ``clk``::

    output_setup/capture/slow_1p08V_125C 2.4339 ns (at least 0), ...out_data[7]$_DFF_PN0_/Q to out_data[7]
    output_hold/capture/fast_1p32V_m40C 0.072728 ns (at least 0), ...out_data[4]$_DFF_PN0_/Q to out_data[4]

Why the ``link_clk`` tree came out 0.9 ns shorter than in the earlier build
was not traced.

The output stream's queue and the SPI target's select flag added 377 cells
to the flow's synthesis of the chip. The frame period of the ``workload``
run fell by 12 cycles to 130,432, since the stream now waits for a full
queue before its first byte.

Not checked
-----------

The stricter antenna deck of the record "Antenna ratios without diffusion
credit" was not run on this build, nor was the kit's own antenna deck. The
per-unit cell counts of the specification's unit table are those of the
RTL before 3af2d5b. The flow was run once on this machine, so how far it
repeats after the tree was not measured again.
