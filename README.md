# Erdenet-MLC

Erdenet-MLC is the channel decoder of a multichannel DRM30/DRM+ monitoring
receiver. It takes frames of equalised cells from an FPGA front end over a
25 MHz forwarded-clock link, decodes the one to three levels of DRM's
multilevel-coded main service channel with hardened Viterbi engines in a
first pass and up to two iterations, and streams the decoded bytes out on an
8-bit bus. It is built in IHP SG13G2 at 103 MHz inside a 67-pad ring. The
design has two levels: `viterbi_engine`, hardened once and placed
`NUM_ENGINES` times, and `erdenet_chip`, the top with the pads, the chip
units and the SRAMs.

![Placed chip](runs/pictures/erdenet_chip_placed.png)

The placed chip, 3,280 um square: cell SRAMs in the west column, metric and
decision SRAMs around the chip logic in the middle, the two engines east,
and the 67-pad ring. Standard cells are drawn as density. The placed engine
is in runs/pictures/viterbi_engine_placed.png.

## Targets and measured figures

Figures from the commit that holds this README. Placement figures come from
ideal clocks with wire estimates, and the engine's figures at the chip level
rest on its abstract views from placement, so they are estimates until the
clock tree, routing and sign-off runs exist.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) at slow, 1.08 V, 125 C | engine placed WNS +1.716 ns (func), +0.190 ns (capture), +1.716 ns (mbist), +12.306 ns (shift), TNS 0; chip placed WNS +0.217 ns in func, capture, mbist and jtag, +3.137 ns in shift, TNS 0 (global route reads -6.206 ns on detoured nets, unrepaired) | `make viterbi_engine-place`, `make erdenet_chip-place`, runs/ |
| hold at fast | no negative slack | engine -0.142 ns, chip -0.187 ns, both before the clock tree | same |
| frame period, 8,192-cell 64-QAM, two iterations | at most 160,000 cycles | 130,156 (two engines) | chip bench, `+test=workload` |
| memory BIST | all memories, at most 40,000 cycles | 10,594 cycles, RTL | chip bench, `+test=bist` |
| utilization | square core, 53% | engine 61.5% (cell density 51.7%), chip 56.1% (die 3,280 um, core 2,560 x 2,555 um) | placement runs |
| cells | about 31,000 (8,000 an engine, 7,000 the rest) | engine 17,708, chip outside the engines 13,321, two engines | Yosys mapping of the RTL |
| scan | eight placement-ordered chains, lengths within 1%, lockup latches | 8 chains of 1,220 to 1,221 flops (0.08% apart), 2 lockup latches and 2 engine segments each | chip placement |
| link | 26.0/1.0 ns in, 26.0 ns ready into 10 pF, insertion at most 3.5 ns | constrained; not yet timed with a clock tree | open |
| IR drop | 2% at 1.25 times workload power (0.5% engine, 1.1% chip) | not yet measured | open |
| DRC, LVS, sign-off | SIGNOFF PASS at both levels | engine: SIGNOFF FAIL, DRC 0, LVS 0, routing and antennas clean, setup +0.036 ns (capture) and hold +0.052 ns; final-netlist bench, power and IR listed in signoff/pending (runs/viterbi_engine-signoff.rst); chip not yet routed | open |

The bench figures come from commit ea65099, the engine's placement from
f9f3383 and the chip's placement from a71568d, each rebuilt by `make` from
that commit. `make ci` passed on a clean clone of commit 344902a with an empty HOME in 901 s.

## Closed and open

Closed: the specification and interface, the bit-exact reference model and
its cases, the full RTL at both levels with `NUM_ENGINES` = 2, the engine
bench (12 runs, 100% of lines, 27 of 30 and 20 of 20 mutants) and the chip
bench (12 runs, 99.2% of lines and 96.7% of branches, 26 of 30 and 17 of 20
mutants), both in CI, and both levels placed with setup met at the slow
corner, on the plan's floorplan with the engine grown to 900 x 1100 um.

Open: the chip's clock tree, routing and GDS, and a passing `signoff run`
at both levels (the design is not signed off; the engine's first whole run
fails on the final-netlist bench, see runs/); hold, which waits for the clock tree;
the look-ahead check at rate 8/9 (457 bit errors against 414 for full
trace-back over 362,400 bits, above its stated margin of 440, listed in
signoff/pending); the cell count, which is about 48,700 against the planned
31,000 because an engine maps to about 17,700 cells; and utilization, 3.1
points above 53% because the core cannot be narrower than its three macro
columns.

## RTL freeze

The RTL of both levels is frozen at commit f2d0b50, the last commit that
changed `rtl/`, from which both levels were first taken through routing, GDS
and sign-off. From then on a change to `rtl/` needs a reason from a report,
a design review row or a failing test, named in its commit (the
specification, "RTL freeze").

## Documents

The specification is in `doc/` (reStructuredText): the specification with
its floorplan and clocking, the interface (pins, registers and ordering
rules), the decoding arithmetic, the unit boundaries, the design review
table and the verification plan. Run records are in `runs/`.

## Tools

The project needs the machine's tool set: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff
run` is signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench` at both levels, the mutants
of both benches, the model's self-tests, the engine flow through placement
with its checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), the floorplan and scan target script with a
planted-fault run that must fail, and `signoff run --early` at each level.

Other targets:

| target | what it builds |
|---|---|
| `make viterbi_engine-place` | the engine through detailed placement, a database a stage |
| `make viterbi_engine-views` | the engine's abstract LEF and Liberty for the chip |
| `make erdenet_chip-place` | the chip through detailed placement |
| `make model` | the model's self-tests and the look-ahead check |

`build/` is a link made by hand to a folder outside the checkout and is never
committed. Every stage reruns when the content of its inputs changes.
