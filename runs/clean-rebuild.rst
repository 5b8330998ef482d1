Rebuild from an empty build folder
==================================

``make signoff`` was run on a fresh clone of commit 8839fdc with a build
folder that started empty, to see that the committed files alone give the
signed-off design of the 176-step record. They did not. The engine came out
with hold misses at sign-off, and the chip's synthesis failed once more on
the flow's memory report. This record covers both faults and their fixes.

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
folder, so the record check had nothing to compare. The chip's figures of
this folder are in the README and in the record "176-step look-ahead".

Not checked
-----------

Why the clock tree stage mirrors two buffers differently was not found, and
other stages may vary in the same way. The chip's flow was not run twice
from the same inputs to see whether it repeats.
