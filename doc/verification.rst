Verification plan
=================

Erdenet-MLC is verified against a reference model of the chapter "Decoding
arithmetic". Two self-checking benches drive the RTL, one for the engine and
one for the chip, and compare every output with what the model predicts.
The same bench runs are repeated on the netlists, and a few scripts of our
own cover what the benches and the ``signoff`` command do not. The model
and both benches are written and every bench run passes. The gate-level
runs and most of our own scripts wait for the netlists that they need.

Reference model and cases
-------------------------

The reference model ``model/erdenet_model.py`` implements the chapter
"Decoding arithmetic" and nothing else: interleaver, mapping, soft metrics,
puncturing, the Viterbi decoder with its block trace-back rule,
re-encoding, passes and output order. Decisions only change between passes,
so the model has no cycle timing and a frame's output bytes follow from its
cells and its configuration alone. The model stops with an error when a
state-metric spread or a candidate difference reaches 512 (DR-3 in the
chapter "Design review"). ``model/firmware.py`` holds the firmware's side,
the DRM code rates, step counts and tail patterns.

The case generator ``model/make_cases.py`` builds frames from seeded random
information bits. It encodes, punctures, interleaves and maps them, adds
noise and a channel state, quantizes I and Q to 6 bits, and writes each case
to ``tests/cases/chip/`` or ``tests/cases/engine/``: the register writes of
the frame's configuration, the cells or metrics, and what the model decodes
from them. The expected output is the model's and not the transmitted bits,
so frames with decoding errors are checked bit for bit too. One case is not
random. A beam search builds the rate-1/4 metric sequence that drives the
state-metric spread furthest, to 138, and the ``adversarial`` runs of both
benches decode it. ``model/check_cases.py`` checks every committed case
against the model. The benches read the cases and write no files.

``model/lookahead_study.py`` checks the trace-back rule (DR-14). It decodes
100 noisy 4-QAM frames of 2,048 cells at each of the rates 7/8 and 8/9,
with the same noise at both rates (a decoded bit error ratio near 1e-3 at
rate 8/9), and traces every frame back four ways: with the engine's
176-step rule, with the earlier 128-step and 64-step rules, and over the
whole frame. It fails when the 176-step rule makes more than 1.05 times the
errors of the full trace-back plus 5. It runs in ``make model`` and in CI,
in about 20 s. With the model's look-ahead set back to 128 steps it failed
at rate 8/9, which is the figure in the right-hand columns.

=====  =========  ===============  ========  ========  =======  =====  ======
rate   bits       full trace-back  176-step  128-step  64-step  limit  result
=====  =========  ===============  ========  ========  =======  =====  ======
7/8    357,000    61               61        61        195      69     pass
8/9    362,400    414              414       457       814      440    pass
=====  =========  ===============  ========  ========  =======  =====  ======

Engine bench
------------

The engine bench tests ``viterbi_engine`` alone through the ports given in
the chapter "Unit boundaries". The runs decode the model's four engine
cases and noiseless levels that the bench encodes itself, since a noiseless
codeword decodes to its own bits. In every run the bench checks the address
and data of every decision write, that no metric word is taken beyond those
the level needs, that ``ctl_done`` comes exactly once and after the last
write, that the decision outputs hold between writes, and that ``scan_out``
stays low.

================  ===========================================================================
run               what it checks
================  ===========================================================================
``rate12``        a noisy rate-1/2 level of 256 cells from the model, with metric words
                  offered half the time
``rate89``        a noisy rate-8/9 level of 900 cells from the model in the final pass, so
                  information bits are written
``parts``         two protection parts at rates 4/7 and 8/11 and the tail pattern, from the
                  model, with metric words offered a quarter of the time
``adversarial``   the model's spread-maximizing rate-1/4 sequence (DR-3)
``workload``      a level of 14,570 trellis steps at rate 8/9 with no gaps, printing the
                  cycles from ``ctl_start`` to ``ctl_done`` as ``FIGURE cycles``
``rate14``        a level of 4,096 trellis steps at rate 1/4 (16,384 coded bits), printing
                  its cycles the same way
``short``         levels of 6 to 1,206 steps that end one, two or three blocks after the
                  last best state, partial blocks and decision words, and a level whose
                  survivor paths never merge, so that one wrong bit of the best-state search
                  changes the decisions
``back_to_back``  decodes started in the cycle after ``ctl_done`` with new ``cfg_*`` and
                  ``ctl_enable`` held, then one after ``ctl_enable`` has dropped
``bist``          engine BIST from idle with ``ctl_enable`` low, exactly 2,567 cycles to
                  ``mbist_done``, a decode, and BIST again
``bist_fault``    a survivor memory cell stuck at 1, which must raise ``mbist_fail``
``bist_abort``    ``mbist_start`` 500 cycles into a decode, which must stop it, then a
                  passing BIST and an exact decode
``reset``         ``rst_n`` in mid-decode with a ``ctl_start`` in the first cycle after it,
                  then ``mbist_start`` in the first cycle after another reset
================  ===========================================================================

All twelve runs pass in CI. The ``workload`` run takes 14,890 cycles and
the ``rate14`` run 4,416, the steps plus 320 cycles in both, which the
chapter "Erdenet-MLC specification" uses for its cycle budget.

Chip bench
----------

The chip bench tests ``erdenet_chip`` at its pins and is written from this
specification and the chapter "Erdenet-MLC interface", independently of the
RTL. A front-end model drives the cell link on its own 25 MHz clock, stops
when it samples ``link_ready`` low and then sends exactly four more cells. A
firmware model writes and commits every frame's set over SPI. A TAP driver
changes ``tms`` and ``tdi`` on the falling edge of ``tck``. In every run the
bench checks that ``link_ready``, ``out_valid``, ``out_frame_start`` and
``spi_miso`` are low during ``rst_n`` and reads ``CHIP_ID`` in the first
cycles after it. It checks that ``out_clk`` runs at a quarter of ``clk``
and that ``out_*`` change only just after its rising edge, and compares
every byte with the case. A run that decodes frames reads the sticky
``STATUS`` bits and ``FRAMES_DECODED`` at its end. A run ends with ``BENCH PASS`` only if every
check held.

The bench also holds ``link_ready`` to its threshold wherever the FIFO's
fill can be known from the pins. While a frame start waits at the FIFO head
for a commit that firmware has not begun to write, the loader takes nothing.
The frame start sits in the head register, so every cell sent behind it is
one of the 16 FIFO entries. From the edge at which the FIFO takes its tenth
entry, ``link_ready`` must be sampled low within four ``link_clk`` cycles.
If every earlier frame start had been taken and ``link_ready`` was high when
the frame start was sent, the FIFO held nothing else, and ``link_ready``
must also stay high until that tenth entry. In every run that sends frames
at least one frame start waits in this way, and the run fails if no such
fill was measured. The response is counted from the edge that writes the tenth
entry to the first edge at which the front end samples ``link_ready`` low.
Each run prints its worst response as ``link_ready response N link
cycles``, and N is 1 in every run. The ``jtag`` and ``registers`` runs send
no frames and print that nothing was measured.

================  ==================================================================  ==============
run               what it does                                                        covers
================  ==================================================================  ==============
``workload``      three 8,192-cell 64-QAM frames with two iterations, levels at       DR-1, DR-6,
                  rates 2/3, 4/5 and 8/9, the link always offering cells. The third   DR-14,
                  frame's commit is held until its start has waited behind a full     throughput
                  FIFO. Prints ``FIGURE frame_cycles`` and fails above 160,000. Its
                  activity gives the power.
``qam``           the 16-QAM case (two frames with two and one iterations, levels     two-level and
                  using each other's decisions) and the 4-QAM case, then two frames   one-level
                  made by the bench in which a decision word that a frame writes      paths
                  only in part must hold none of the last frame's bits. The second
                  frame's commit is held.
``alternate``     16-QAM and 4-QAM frames back to back with different settings,       DR-2, DR-15,
                  staging sets written during decode, and one commit held back until  DR-16
                  the frame start has waited at the FIFO head with ``link_ready``
                  low. Then the longest frame (N) and a frame of the other
                  modulation and other part lengths (N+1): N+1's set is written
                  while N decodes, and N+1 is committed at N's first byte.
                  ``STATUS`` must show N+1 taken into the bank that N freed while
                  N still streams, and N's bytes must follow N's own settings.
``parts``         16-QAM frames with parts A and B on every level at different        DR-4,
                  rates, a 64-QAM frame made by the bench whose part A gives each     output stream
                  level four information bits, and a 40-cell 64-QAM frame whose
                  parts B of 4, 4 and 3 bits straddle a decision word and end the
                  frame, which must leave on 25 consecutive ``out_clk`` cycles.
                  The second frame's commit is held.
``adversarial``   the model's ``short`` case, then the rate-1/4 4-QAM frame whose     DR-3
                  metrics drive the spread to 138, with its commit held
``skip``          the model's ``short`` case, then a 1,000-cell 64-QAM frame with     DR-1
                  parts of 150 and 850 cells, at whose lengths the interleavers of
                  both ``t0`` skip values, with its commit held
``backpressure``  frames sent in random bursts with held commits, cells sent in the   link target
                  skid, then a front end that ignores ``link_ready``. A 17-cell
                  frame waits for its commit, its start in the head register and
                  16 cells in the FIFO. It must come out whole, every cell after it
                  is lost, ``OVERFLOW`` is set and ``CELLS_DISCARDED`` is not.
``reset_link``    ``LINK_RESET`` while one frame decodes, the next loads and a        DR-5, DR-17
                  commit is pending: ``COMMIT_CANCELLED``, ``FRAMES_DROPPED``,
                  ``link_ready`` low until the next commit, an SPI read and stray
                  cells in the first cycles after it ends. The decoding frame still
                  comes out exactly, and so do two frames after the reset.
``reset_decode``  ``DECODE_RESET`` in mid-decode and again in mid-output, each        DR-5,
                  followed by an SPI read and stray cells in the first cycles after   chip reset
                  it ends, then a frame decoded exactly. Then ``rst_n`` while one
                  frame decodes and the model's ``short`` frame loads, with an SPI
                  read and stray cells in the first cycles after it, and the
                  ``short`` frame and a 4-QAM frame decoded exactly after it.
``bist``          memory BIST through the TAP with every engine idle, a frame, BIST   DR-6, DR-7,
                  again in mid-decode, then a frame. Prints ``FIGURE mbist_cycles``   BIST target,
                  and fails above 40,000. Then ``rst_n`` for 10 to 50 cycles in       chip reset
                  BIST, once after the engines' own BIST has ended and once while
                  it runs, so that their clocks stop with the reset. Each time
                  ``MBIST_STATUS`` must read 0 and a frame must decode exactly,
                  the second time a 16-QAM frame that restarts both engines.
                  Then ``DECODE_RESET``, alone or with ``LINK_RESET``, written
                  300 to 1,500 cycles into BIST while the engines' own BIST
                  runs and cleared 20 to 400 cycles later. ``MBIST_STATUS`` must
                  read ``fail`` and the fail bits of engines 0 and 1, and a
                  16-QAM frame must decode exactly with the SRAM models'
                  checks on.
``jtag``          IDCODE after ``rst_n`` and by instruction, IR capture, BYPASS for   DR-13, TAP,
                  every code without an instruction, the register lengths, IR and     BIST faults
                  DR scans that stop in Pause-IR and Pause-DR, scans with nothing
                  shifted (an empty IR scan loads 0101 and so selects BYPASS),
                  memory BIST with faults in the SRAM models (coupling in a cell
                  memory, stuck-at-0 in a metric and a decision memory, a stuck
                  cell in every survivor memory) that ``MBIST_STATUS`` must report,
                  Test-Logic-Reset by ``tms`` and by ``rst_n``, ``tdo`` changing
                  only on the falling edge of ``tck``, and ``out_clk`` following
                  ``clk`` with ``test_mode`` high and ``scan_en`` low
``registers``     reset values at every address, staging writes read back in their    register map,
                  field widths, read-only and unlisted addresses, a transfer cut      DR-17, SPI
                  short and one of 32 bits, commit, ``WRITE_REJECTED``, and both      after reset
                  path resets cancelling a commit. Then four SPI writes whose
                  ``spi_cs_n`` falls while ``rst_n`` is low, released before the
                  first, second and third rising edge of ``spi_sck``, which must
                  write no register that any count of their bits would address.
================  ==================================================================  ==============

All twelve runs pass, in 12 to 15 s of simulator time together (depending
on the machine's load) of the 40 s that the command allows. The
``workload`` run measures ``frame_cycles``, whose figure the
specification gives in "Cycle budget", and the ``bist`` run memory BIST
within 10,594 core cycles. ``rst_n``, both reset bits and memory BIST each
meet a frame in mid-decode, and the model's ``short`` case is used by three
runs.

These checks were also run on copies of the RTL with one fault planted. A
FIFO whose ``link_ready`` falls one entry early fails the fill check in all
ten runs that send frames. A FIFO of 15 entries with the same threshold
loses the 16th cell behind every held frame start, because the skid and the
two cells in flight need all six free entries, and the same ten runs fail.
With both faults ``backpressure`` also loses the 17th cell of its overflow
frame. An output stream that reads its bank's live set in place of its copy
fails only in ``alternate``, at the byte where frame N's first level ends.

SRAM models
-----------

Both benches replace the kit's SRAM macros with models of our own, which
behave as the kit's models do and also check the datasheet's rule around
memory BIST: every memory enable of a macro is low in the cycle before and
the cycle after its ``A_BIST_EN`` changes. A model judges each edge of the
memory's clock against the edge before it, and only when the BIST
controller that drives the memory was out of its reset at both. A reset
clears ``A_BIST_EN`` and the BIST memory enables in the same instant, which
no sequence can order. BIST is then abandoned, and after a reset every
memory is written before it is read, so the rule has nothing to protect
there. The check therefore covers every change that a BIST controller makes
out of its reset.

The macros' pins have no reset, so the models read their controllers'
resets from the package ``sram_model_reset``. The models of the chip's
memories follow the chip's ``rst_n``, which every chip bench sets there.
The survivor memories' model comes with a probe that is bound into every
``viterbi_engine`` and registers that engine's ``rst_n``, which in the chip
``rst_n``, ``DECODE_RESET`` and memory BIST's engine hold all drive, and
each survivor memory follows the engine whose instance holds it. A model
also stops judging when its reset starts, since an engine's clock gate
closes with the engine's reset and its survivor memories see their next
edge only when the engine next decodes. On copies of the RTL in which the
chip's BIST controller lowers ``A_BIST_EN`` in the cycle after its last
read, or the engine's BIST lowers it at the end of its March, the ``bist``
runs of both benches stop at the model's message.

The probe finds the engine in the RTL and in both levels' netlists. The
flat netlist of the whole chip that the command's mutant runs simulate has
no engine module, so there each survivor memory's model prints that no
engine probe holds it and judges no edge. The four-state check's bench sets
no reset for the models and Icarus cannot bind the probe, so its models
judge no edge either.

Coverage and mutants
--------------------

CI runs ``signoff run --only lock,design,bench,coverage`` on both levels at
every landing, so line and branch coverage of 90% is held in CI, and the
mutants of both benches. A surviving mutant is answered with a better test.
CI also runs the engine flow through placement with its checks, and the
command's ``--early`` run holds each level's constraints to the
specification's limits. The figures below come from the command's coverage
and mutant checks on the frozen RTL.

The chip has a second bench of the same top, compiled with
``ENGINE_GATE_PROBES`` and listed as an extra bench in the chip's sign-off
configuration, which counts for coverage and mutants. The requirements gate
the clock of every idle engine, and an engine left clocked changes nothing at
the pins, so this bench binds probes to the engines' clock gates and control
ports. It checks that ``ctl_enable`` falls in the cycle after ``ctl_done``
unless engine 0 starts a second level three cycles later, that it leads
``ctl_start`` by two cycles and is low otherwise while the engine is idle,
that the gate opens only one cycle behind ``ctl_enable``, in BIST or in test
mode, and that both engines' gates stay closed between frames. It runs the
``qam``, ``parts``, ``reset_decode`` and ``bist`` cases, in about 4 s of
simulator time on the RTL. It fails when its probes find fewer than two
engine gates, as it did on a copy whose probes looked for a wrong instance
name, and on the mutant described below. The design's own bench stays at the
pins.

==============================  ======================  ======================  =========
figure                          engine bench            chip bench              bar
==============================  ======================  ======================  =========
lines covered                   100% (626 of 626)       99.5% (1,690 of 1,699)  90%
branches covered                99.6% (261 of 262)      99.2% (726 of 732)      90%
mutants caught                  27 of 30                27 of 30                26 of 30
control-logic mutants caught    20 of 20                18 of 20                14 of 20
==============================  ======================  ======================  =========

The engine's one missed branch is the test-mode bypass of the datapath's
reset synchronizer, which the bench never drives. Its three surviving
mutants change no output: a lost reset of the ACS decisions, the
synchronizer's first stage stuck at 1, and a trace-forward start flag that
is lost only on its way into the best-state search. That search is read
only in sample cycles, at step 47 of a block, and a start flag is high only
at step 1, so the two never meet (read from the RTL of the step control
and the best-state search). The chip bench
catches 27 of its 30 mutants, one more than the bar, and the command proves
one more equivalent. Of its control-logic mutants the
design's own bench catches 17 and the gating bench one more, an idle engine
left clocked, which ``parts`` catches with an engine's gate open between
frames. The five survivors change no byte at the chip's pins: a register
loaded before every use loses its reset (two mutants), an engine's
survivor write address follows its step count during a restart or abort,
when the write enable is low, so that only an idle RAM's pins change (read
from the RTL of the step control and the survivor memory), the engine
settings are latched every cycle but never change in a decode, and an
address generator runs when unused. Neither the requirements nor the
specification state the behaviour that the last two change, so no test of
the chip reaches them. The command's proofs of these stopped at its time
limit, so they stand as survivors and not as proved equivalent.

Gate-level simulation
---------------------

The command repeats every bench run on the synthesized and on the final
netlist of each level, from three random starts and from all ones. In the
sign-off runs of ``make signoff`` at commit dbc7d0d the check passed all 24
of its items at both levels, on the netlists of the 176-step engine and on
the chip's of the 3,460 um die, as it had at commit da90862 on the 128-step
design.

In the chip's runs each engine is its routed gate netlist, named as the
engine's model in the chip's sign-off configuration. The command clears a
netlist's flops at power-up while their reset is low, as a level-sensitive
reset does in silicon. Simulated from its RTL instead, the engine depended on
Verilator, which applies an asynchronous reset only on an edge. When the
engine's reset synchronizer powered up low, the datapath behind its closed
clock gate kept its random power-up state, and the bit-reverse buffer's
assertion fired in mid-decode. CI's RTL runs never simulate the model and
name the engine's RTL in its place. The chip bench judges its outputs only
from the release of ``rst_n``, and the SRAM models judge the BIST enable rule
only out of reset (section "SRAM models").

Scripts of our own
------------------

These scripts cover the targets that the command does not measure. Each
fails when it cannot run, and each has a fault target that plants a bad
input and passes only when the check fails on it. ``make checks`` runs them
all and ``make check-faults`` their fault targets.

==============================  ==================================================================
target                          what it checks
==============================  ==================================================================
``check-scan-viterbi_engine``   traces the engine's eight chains in its final netlist and shifts
                                through them: a flush, all ones, every register at 1, then
                                ``rst_n`` in test mode with every reset flop read back (DR-8)
``check-scan-erdenet_chip``     the same on the chip's final netlist with both engines' netlists
                                inside, across every lockup latch, and no synchronizer's first
                                stage at a segment's end. Then one capture pulse of ``clk`` with
                                ``scan_en`` low, which the output port registers at the chains'
                                ends and ``out_valid`` and ``out_frame_start`` must take from the
                                stream's next byte and flags, with one pulse of ``out_clk``
``check-four-state``            a short Icarus run of the chip RTL in which no output is unknown
                                after reset
``check-four-state-netlist``    the same on the chip's final netlist
``check-bist-cycles``           memory BIST over the TAP on the chip's final netlist, within
                                40,000 core cycles
``check-flat-timing``           the chip timed in OpenSTA with the engines' netlists and
                                parasitics flat, every mode, one corner a session
``check-targets``               utilization as the plan defines it, square core, ``link_clk``
                                insertion, chain count, lengths and lockup latches from the
                                database, and the IR-drop shares from sign-off's report
``check-output-stream``         ``output_stream`` alone over 193,215 frames of every shape of
                                short parts on each level and of random lengths, each byte for
                                byte with ``out_valid`` unbroken; its fault counts the queue full
                                at two bytes
==============================  ==================================================================

Icarus does not elaborate some of the RTL's SystemVerilog (unpacked array
parameters in ``register_file``), so ``check-four-state`` lists Icarus's
errors on the RTL as written and then simulates the RTL as Yosys's slang
front end elaborates it, written as plain Verilog. There an ``if`` on an
unknown becomes a multiplexer, which is more pessimistic than the RTL.
``check-four-state-netlist`` runs on the final netlist with the kit's
four-state cell models. The engine's target check also runs in CI on the
placed engine, with planted faults that must fail. ``check-output-stream``
and its fault read only the RTL, so they run in CI and not in ``make
checks``. Run with the queue counted full at three to six bytes, the same
frames left without a gap, so the eight bytes that the bound in
``output_stream`` asks for hold margin over every shape that the check
holds.
