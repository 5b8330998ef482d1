Rebuild from an empty build folder
==================================

``make signoff`` was run on a fresh clone of commit 8839fdc with a build
folder that started empty, to see that the committed files alone give the
signed-off design of the 176-step record. They did not. The engine came out
with hold misses at sign-off, the chip's synthesis failed once more on the
flow's memory report, and the chip around the new engine had a removal
check 1 ps short. This record covers those faults, their fixes and the
sign-off run that followed.

The engine's flow does not repeat exactly
-----------------------------------------

The engine's stages up to detailed placement gave databases identical to
those of the dbc7d0d build. The clock tree stage, with the same input hash
and a log identical byte for byte, gave a database in which two of the
trunk's delay buffers are mirrored the other way::

    <     - delaybuf_12_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 466560 642600 ) S ;
    <     - delaybuf_13_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 466560 650160 ) FS ;
    ---
    >     - delaybuf_12_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 466560 642600 ) FS ;
    >     - delaybuf_13_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 466560 650160 ) S ;

Every later stage then differed. The cause of the different mirroring was
not found. Runs at a fixed thread count therefore repeat only up to the
clock tree, and a stage after it has to close on any of its outcomes.

Engine hold at the fast corner
------------------------------

On the rebuilt engine the first ECO stage found 27 hold misses and reported
them mended, but the extraction after its routing did not agree::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0046] Found 27 endpoints with hold violations.
        final |       0 |      21 |            0 |    +0.1% |   0.051 |   0.000 | u_survivor_memory.u_south.u_macro/A_BIST_DIN[15]
    after setup_slow_worst 0.339 hold_fast_worst -0.081

Sign-off agreed with the extraction::

    fail hold/func/fast_1p32V_m40C: -0.08053 ns (at least 0), u_engine_bist.bist_write_data$_DFF_PN0_/Q to u_survivor_memory.u_south.u_macro/A_BIST_DIN[15]; 17 of 7011 endpoints miss, by 0.1989 ns in all

The stage repairs on the filled database's extraction, and the nets that a
hold buffer splits have no parasitics at all. The repair put its delay cell
on ``bist_write_data`` ahead of some loads and judged the rest by wire load
models, so the buffer ``fanout2143`` and the SRAM's BIST data pins behind
it kept their short path. In the dbc7d0d build the same repair had put the
delay ahead of ``fanout2143`` and hold ended at +0.048 ns.

A second ECO stage, ``13_eco_hold``, now reads the first stage's extraction
and puts a delay cell beside each endpoint still under the hold margin of
0.05 ns that has at least 1 ns of setup slack, with the procedure that the
chip's third ECO stage uses. Those procedures moved to ``flow/common``. On
the rebuilt engine it inserted 34 cells in two passes and rerouted 40 nets
in 9 minutes::

    before setup_slow_worst 0.339 hold_slow_worst -0.040 hold_fast_worst -0.081
    hold pass 1: 25 endpoints delayed
    hold pass 2: 9 endpoints delayed
    after setup_slow_worst 0.336 hold_slow_worst 0.204 hold_fast_worst 0.051

Where nothing is short, the stage adds no cell and routes nothing.

Chip removal at the fast corner
-------------------------------

The chip, rebuilt around the new engine, came out of its third ECO stage
with the decode reset's removal check at the output stream's flops 1 ps
short in the one-corner mode report, while the stage itself, with both
corners loaded, read hold at +0.040 ns and left the endpoints alone::

    14_eco_limits func fast hold_worst -0.001 tns -0.004 parasitics extracted clocks propagated
    Endpoint: u_decode_path.u_output_stream.out_data[7]$_DFF_PN0_
              (removal check against rising-edge clock out_clk_div)

With both corners loaded, the divided output clock takes the slow corner's
latency up to its divider at the fast corner too, so the stage's view of
this clock's hold is not sign-off's. The chip's hold stage after the tree
already loads the fast corner alone for that reason. A fourth ECO stage,
``15_eco_hold_fast``, now does the same on the routed chip: it reads the
third stage's fast extraction, puts a delay cell at each endpoint under
0.03 ns with 3 ns of setup slack at that corner, routes the changed nets
and extracts the result::

    before hold_fast_worst -0.001 tns -0.004
    hold pass 1: 3 endpoints delayed
    round 1: 4 nets routed again
    after hold_fast_worst 0.040 tns 0.000

The mode reports after it read setup +0.229 ns at slow and hold +0.040 ns
at fast in every mode.

The flow's synthesis race
-------------------------

The chip's synthesis failed in this rebuild as it had once before::

    ERROR: TCL interpreter returned an error: Traceback (most recent call last):
    json.decoder.JSONDecodeError: Expecting ',' delimiter: line 33047 column 104 (char 1118296)

The flow's Makefile builds ``1_2_yosys.v`` and ``1_2_yosys.sdc`` with one
rule of two targets. ``make signoff`` runs its steps with ``-j 4``, the
flow's make inherited the jobserver, and it ran the rule once for each
target at the same time. Both runs of synth.tcl wrote ``mem.json`` into one
results folder, and the memory report read it half written. Stages now run
with ``MAKEFLAGS`` unset, so the flow's make runs one synthesis. The stage
log of the next run shows one call of synth.tcl where the failed one had
two.

Results
-------

Engine figures from sign-off at slow and fast, in every mode alike except
where given.

==============================  ======================  ======================
figure                          8839fdc, rebuilt        572d090, same folder
==============================  ======================  ======================
setup, slow                     +0.339 ns (flow)        +0.350 ns
hold, fast                      -0.081 ns, 17 misses    +0.045 ns
hold, slow                      -0.040 ns, 2 misses     +0.204 ns
setup in shift, slow            not read                +12.467 ns
cells, sign-off size check      23,758                  23,758
utilization, sign-off figure    not read                66.4%
power and IR drop (VDD)         not read                54.8 mW, 0.041%
verdict                         SIGNOFF FAIL (slack)    SIGNOFF PASS
==============================  ======================  ======================

The 572d090 engine was judged by ``signoff run --record`` in the rebuilt
folder, so the record check had nothing to compare.

``make signoff SIGNOFF_RECORD=--record`` at commit bea7aa3 then ran in the
same folder in 70 minutes. The engine ended SIGNOFF PASS with the figures
above. The chip ended SIGNOFF FAIL on one electrical item::

    fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_decode_path.u_metric_store.g_memory[2].u_sram.u_macro/A_BIST_ADDR[5] 0.381 ns (at most 0.38)

The same pin fails in every mode. The ECO stages buffer SRAM inputs above
0.56 ns of slew at the slow corner, which left this pin 1 ps over the
SRAM's limit at the fast corner. It stands in signoff/pending and was not
repaired in this run.

==============================  ======================  ======================
chip figure                     dbc7d0d build           bea7aa3, rebuilt
==============================  ======================  ======================
setup, slow                     +0.350 ns               +0.229 ns
hold, fast                      +0.009 ns (removal)     +0.040 ns
hold, slow                      +0.132 ns               +0.133 ns
setup in shift, slow            +2.553 ns               +2.359 ns
flat timing, setup and hold     +0.060, +0.013 ns       +0.229, +0.043 ns
electrical                      46 of 46                41 of 46
DRC, LVS                        3 of 3, 26 of 26        3 of 3, 26 of 26
IR drop (VDD), power            1.055%, 162.2 mW        1.055%, 162.3 mW
utilization, plan's count       52.8%                   52.9%
chains, BIST cycles             1,319 to 1,321, 10,336  1,319 to 1,321, 10,336
frame cycles                    130,444                 130,444
verdict                         SIGNOFF OPEN            SIGNOFF FAIL
==============================  ======================  ======================

Every project check and every planted fault passed in the bea7aa3 run.

Not checked
-----------

Why the clock tree stage mirrors two buffers differently was not found, and
other stages may vary in the same way. The chip's flow was not run twice
from the same inputs to see whether it repeats. The strict antenna deck was
not run on this build. The SRAM pin's slew miss was not repaired.
