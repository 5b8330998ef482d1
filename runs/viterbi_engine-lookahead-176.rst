176-step look-ahead
===================

The model's look-ahead check (DR-14) failed at rate 8/9. Blocks decided
from the best state 128 steps beyond their end made 457 bit errors in
362,400 bits, where a trace-back over the whole frame makes 414 and the
check allows 1.05 x 414 + 5 = 440. This record covers the RTL change that
closes it and the two levels' flows and sign-off runs on the changed RTL.

Cause
-----

A sweep of the model's trace-back over the check's frames gave these
errors at rate 8/9, with 61 at rate 7/8 for every look-ahead::

    look-ahead   128   144   160   176   191   full
    errors       457   445   445   414   414   414

The 128-step rule kept four 64-step blocks in the survivor memory, and
trace-back had to finish a block before the ACS wrote the next pass over
its words, because both walked the words upwards while trace-back reads a
block downwards. A longer look-ahead therefore seemed to need a fifth block.

Fix
---

Each pass through the survivor memory now writes its blocks in the
direction opposite to the pass before (bit 8 of the step count inverts the
word address within the block). Block b + 4 then overwrites block b's words
in the order in which trace-back reads them, and trace-back may read block
b until step 64b + 255. The best state after step 64b + 239 decides block
b, 176 steps beyond its end. Three start-state arrays, each started at the
end of every third block, cover the 176 steps. The ACS credit now gains a
step for every word that trace-back reads and six when a block's reads end,
in place of 64 at the end of a block. The model's look-ahead is 176 steps.

The change cost area. The engine maps to 19,970 cells in the Yosys mapping
of the specification's "Units" (17,627 before), and the flow's synthesis
gives 23,758 cells, buffers and ties aside, against the sign-off bar of
24,000. The placed cells grew from 390,123 to 432,047 um2, 57.2% cell
density on the 900 x 1,100 um engine, so the engine grew to 900 x 1,180 um
(52.3%). The chip's utilization by the plan's count would then have been
about 54.2%, so its core grew by ten rows, half the strap pitch, to
2,737.8 um, in a 3,460 um die.

The first routed engine missed setup at the slow corner by 0.270 ns, on the
branch-metric registers' broadcast to the ACS array::

    Startpoint: u_branch_metric.branch_metrics[13]$_DFFE_PN0N_
    Endpoint: u_acs_array.g_state[52].u_acs.metric[7]$_DFF_PN0_
         4    0.150    0.776    0.881    2.957 v u_branch_metric.branch_metrics[13]$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_1)
         2    0.121    0.773    0.807    4.974 ^ _25271_/Y (sg13g2_inv_1)
                                        -0.270   slack (VIOLATED)

The ECO stage's repair had stopped at +0.087 ns on its global-route
estimate of those nets. It now repairs to a margin of 0.5 ns, changes 134
cells, and the final database has +0.061 ns.

The first sign-off run of the chip on the new die, at commit 69e716a,
passed DRC (3 of 3) and LVS (26 of 26) but failed electrical on slew::

    fail slew/func/slow_1p08V_125C: 8 pins over; worst _26836_/A1 3.214 ns (at most 2.507), _20300_/D 3.213 ns (at most 2.507)

Two ``decision_data`` nets, 60 and 43, ran about 800 um from the buffer
that the second ECO stage had put beside their SRAM read flops down to the
demapper's gates. A buffer beside the driver cannot help such a net, so the
third ECO stage now puts a buffer at the centre of the loads that lie more
than 300 um from the driver, on every net above 2.0 ns of slew.

Results
-------

Figures of the 176-step design from ``make signoff SIGNOFF_RECORD=--record``
at commit dbc7d0d, on a build folder that started empty at commit 34e0c5b
and redid each stage whose inputs the later commits changed. Figures of the
128-step design are those of ``make signoff`` at commit da90862.

==================================  ================  ================
figure                              128-step engine   176-step engine
==================================  ================  ================
look-ahead check, rate 8/9 errors   457 (fail)        414 (pass)
engine size                         900 x 1,100 um    900 x 1,180 um
engine cells, sign-off size check   21,870            23,758
engine scan chains                  375 to 376        425 to 426
engine setup, slow                  +0.036 ns         +0.061 ns
engine hold, fast                   +0.052 ns         +0.048 ns
engine power and IR drop (VDD)      51.8 mW, 0.040%   54.8 mW, 0.041%
engine bench cycles                 14,842            14,890
engine verdict                      SIGNOFF PASS      SIGNOFF PASS
chip die                            3,422 um          3,460 um
chip utilization, plan's count      52.9%             52.8%
chip chains                         1,220 to 1,221    1,319 to 1,321
chip setup, slow                    +0.236 ns         +0.350 ns
chip hold, fast (func removal)      +0.011 ns         +0.009 ns
chip power and IR drop (VDD)        154.9 mW, 0.75%   162.2 mW, 1.055%
IR drop, both levels at 1.25 x      0.983%            1.370%
frame cycles, chip workload         130,156           130,444
chip DRC, LVS                       3 of 3, 26 of 26  3 of 3, 26 of 26
chip verdict                        SIGNOFF OPEN      SIGNOFF OPEN
==================================  ================  ================

Both chips stay open only on the routing check's tool row for the bond
pads' ports. The chip's IR drop now takes 1.055% of its 1.1% share, the
engine's cells at the size check stand 242 below their bar of 24,000, and
the fast-corner removal margin at the output stream's flops fell to
+0.009 ns. The strict antenna deck of the run record "Antenna ratios
without diffusion credit", run later on this build's GDS, marked one net of
the engine at a ratio of 216 against 200, and none of the chip's own.
