Rebuild on a new machine
========================

The build folder of the bea7aa3 sign-off did not survive a change of
machine, so both levels were built again from an empty folder at commit
3796e02 and signed off at commit 5117270. The two commits differ only in
signoff/pending. This record covers the fast-corner SRAM pin check that
3796e02 added to the chip's fourth ECO stage, the sign-off run that found
the SRAM slew miss gone, and how far the new build differs from the old.

SRAM input slew at the fast corner
----------------------------------

The bea7aa3 chip failed sign-off on one SRAM input::

    fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_decode_path.u_metric_store.g_memory[2].u_sram.u_macro/A_BIST_ADDR[5] 0.381 ns (at most 0.38)

The SRAM views allow 0.5952 ns of input slew at the slow corner and
0.38 ns at the fast one. The third chip ECO stage buffers SRAM inputs above
0.56 ns at the slow corner, and a cell's slew at the fast corner is not a
fixed share of its slew at the slow one, so a pin under 0.56 ns there can
still break the fast limit. The fourth ECO stage, which loads the fast
corner alone, now buffers every SRAM input above 0.36 ns at that corner
before it places its hold cells, with the procedure that the third stage
uses for the slow corner. It writes its electrical violators after its
extraction.

In the new build no SRAM input stood above 0.36 ns at the fast corner, so
the new step changed nothing::

    before hold_fast_worst 0.013 tns 0.000
    0 RM_IHPSG13_* pins above 0.36 ns or 1.0 pF
    0 macro outputs and 0 macro inputs buffered
    hold pass 1: 3 endpoints delayed
    after hold_fast_worst 0.054 tns 0.000

The miss went with the rebuild, not with the repair, and the step has not
yet buffered a pin in any build. Its stage report lists only the output
pads, which sign-off holds to their tables' range.

Pending rows and the second sign-off run
----------------------------------------

The first ``make signoff SIGNOFF_RECORD=--record`` on the new folder, at
3796e02, failed the chip's electrical group on the five pending slew rows
alone::

    fail pending/slew/func/fast_1p32V_m40C: nothing fails under the pending row erdenet_chip:electrical:slew/func/fast_1p32V_m40C: remove the row

That run was stopped during its DRC, the rows were removed at 5117270, and
``make signoff SIGNOFF_RECORD=--record`` ran again on the same folder, with
every stage up to date, in 70 minutes. Every chip sign-off group passed but
routing, which stays open on the command's count of the bond pads' ports
above Metal5 (signoff/pending). The engine ended SIGNOFF PASS.

How the new build differs
-------------------------

The placed engine's picture came out byte for byte as the committed one,
which agrees with the record "Rebuild from an empty build folder": the
flow repeats up to the clock tree at a fixed thread count. The old folder
was lost, so the databases themselves could not be compared. After the
tree the engine differs. Its routed database read -0.226 ns of setup at
the slow corner, and the first ECO stage brought that to +0.061 ns::

    10_route_detail func setup_slow_worst -0.226 wns -0.226 tns -0.381 hold_fast_worst -0.033 wns -0.033 tns -0.165
    before setup_slow_worst -0.226 hold_fast_worst -0.033
    after setup_slow_worst 0.061 hold_fast_worst 0.050

The chip, built on the new engine's views, came out of its four ECO stages
with more setup slack than before::

    12_eco          after setup_slow_worst -0.043 hold_fast_worst 0.047
    13_eco_pins     after setup_slow_worst -0.019 hold_slow_worst 0.116 hold_fast_worst 0.054
    14_eco_limits   after setup_slow_worst 0.381 hold_slow_worst 0.116 hold_fast_worst 0.054
    15_eco_hold_fast after hold_fast_worst 0.054 tns 0.000

Results
-------

Sign-off figures of both runs. Where a mode is not named, func, capture,
mbist and jtag read alike, and shift reads more.

==============================  ===========================  ===========================
engine figure                   bea7aa3 build                5117270 build
==============================  ===========================  ===========================
setup, slow                     +0.350 ns                    +0.057 ns
setup in shift, slow            +12.467 ns                   +13.445 ns
setup, fast                     +2.746 ns                    +2.746 ns
hold, fast                      +0.045 ns                    +0.050 ns
hold, slow                      +0.204 ns                    +0.231 ns
cells, sign-off size check      23,758                       23,758
utilization, sign-off figure    66.4%                        66.3%
power, IR drop (VDD)            54.8 mW, 0.041%              54.8 mW, 0.041%
verdict                         SIGNOFF PASS                 SIGNOFF PASS
==============================  ===========================  ===========================

==============================  ===========================  ===========================
chip figure                     bea7aa3 build                5117270 build
==============================  ===========================  ===========================
setup, slow                     +0.229 ns                    +0.381 ns
setup in shift, slow            +2.359 ns                    +2.606 ns
setup, fast                     +3.431 ns                    +3.599 ns
hold, fast                      +0.040 ns                    +0.054 ns
hold, slow                      +0.133 ns                    +0.116 ns (func, capture)
hold, typical                   +0.078 ns                    +0.101 ns
flat timing, setup and hold     +0.229, +0.043 ns            +0.057, +0.050 ns
SRAM input slew, fast           0.381 ns, over 0.38          none over
electrical                      41 of 46                     46 of 46
DRC, LVS                        3 of 3, 26 of 26             3 of 3, 26 of 26
IR drop (VDD), power            1.055%, 162.3 mW             1.055%, 162.2 mW
utilization, plan's count       52.9%                        52.8%
link_clk insertion, slow        1.823 ns                     1.831 ns
chains, lockup latches          1,319 to 1,321, 16           1,319 to 1,321, 16
BIST cycles, netlist            10,336                       10,336
frame cycles                    130,444                      130,444
verdict                         SIGNOFF FAIL                 SIGNOFF OPEN (routing)
==============================  ===========================  ===========================

The chip's flat timing now finds its worst setup path inside an engine,
the path that the engine's own sign-off reads at +0.057 ns. Every project
check and every planted fault passed in the 5117270 run.

Not checked
-----------

The chip's flow was not run twice on one machine, and the engine's
stages after the tree were not compared with the old build's, whose
databases are gone. The new fast-corner step has not met a pin to buffer,
so its insertion has run only in the third stage's form at the slow
corner.
