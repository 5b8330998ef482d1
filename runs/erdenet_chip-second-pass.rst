Chip second pass: routing to convergence, ECO and sign-off
==========================================================

This pass took the chip again from its sources to the GDS, on the engine
rebuilt from an empty build folder. The engine's flow repeated its earlier
figures exactly, and its whole sign-off run on that build ended::

    SIGNOFF PASS viterbi_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The chip's changes since the record "Chip back end and first sign-off run"
follow that record's list of what the next pass must change, and each is
described below with its cause. The figures of the first pass are that
record's. Trial figures come from runs of the chip on the placed engine's
views in a build folder of their own, and are named as such.

Clock tree
----------

The first tree put the SRAMs, clock gates and engines on a macro tree in
clusters of four up to 2,200 um across, about 1.5 ns early against the
registers at the slow corner, and its nets routed at 2.6 to 2.8 ns. The
chip's tree stage now builds that tree in small local clusters and then
moves each such sink onto the register-tree net whose arrival best matches
the registers' median arrival less the sink's own insertion delay
(``flow/erdenet_chip/clock_graft.tcl``). The engine's insertion comes from
its Liberty view. Idle macro-tree buffers are removed. In this pass 49 sinks
moved and 39 buffers went. Every register-tree net within the 400 um reach
of decision SRAM 2 was full, and the nearest with room, 409 um away, was
taken.

Hold before repair went from -1.87 to -0.93 ns on the placed chip when the
graft was first run. The tree stage's hold repair then inserted 1,511
buffers, and the fast-corner hold stage took func from -0.817 to +0.030 ns
and shift from +0.036 to +0.050 ns.

Floorplan and global routing
----------------------------

Engine 0's 205 input ports face the 50 um gap beside the middle column.
With the decision SRAMs at that column's east side, every wire into them ran
down that gap, and global routing after the tree overflowed there. The
decision SRAMs now sit at the middle column's west side.

The resizing stage now repairs to a slew target of 1.5 ns, below the kit's
2.5 ns. On a trial route 520 pins broke the kit's limit after detailed
routing, on 180 nets such as the cell loader's store data to the west
column's SRAMs. They had met it with placement wires and routed up to
1.3 mm across at 6.9 ns and 0.7 pF, and no repair runs on extracted wires.
The target added 175 buffers and resized 164 cells at resizing, with setup
after placement unchanged at +0.684 ns.

With those buffers in the west column, the global router sent about ten
nets out through the pad ring's fillers and supply pads, which carry the
ring's supply shapes but no obstruction, and along the bond pads outside the
ring. Detailed routing stood at 534 markers after 20 passes, 481 of them
shorts with the IOVSS, IOVDD and VSS ring shapes at the west side::

    violation type: Short
            srcs: net:IOVSS net:net6045
            bbox = (174.5000, 919.2800) - (200.0000, 919.4800) on Layer Metal3

That run was stopped. Routing obstructions on Metal2 to Metal5 now cover
every I/O cell but the signal pads, and the zone between the ring and the
die's edge, and the final stage removes them before the stream. A first
attempt covered only the fillers and corners, and the same nets then left
through the supply pads. It was stopped after six passes with 660 markers
outside the core.

Global-route overflow after the tree was 16,464 gcells in the first pass.
The graft and the floorplan then changed it as follows.

======================================  ===========  ==========  ==========
global route after the tree             tree graft   SRAMs west  this pass
======================================  ===========  ==========  ==========
overflow (gcells)                       10,288       578         1,148
setup, slow corner (ns)                 -7.08        -1.81       -1.995
setup TNS (ns)                          -53.3        -10.0       -7.09
======================================  ===========  ==========  ==========

The first two columns are from the runs that introduced each change, without
the slew target. Global-route figures come from one session with both
corners, whose hold figures for the divided clock are not meaningful.

Detailed routing
----------------

Detailed routing runs on eight pinned threads to convergence, bounded at 64
passes. With the obstructions its markers fell quickly, and no marker lay
outside the core after the fifth pass::

    [INFO DRT-0199]   Number of violations = 16271.
    [INFO DRT-0199]   Number of violations = 5659.
    [INFO DRT-0199]   Number of violations = 4908.
    [INFO DRT-0199]   Number of violations = 683.
    ...
    [INFO DRT-0199]   Number of violations = 22.

Of the 500 markers left after five passes, 422 lay within 1,000 to 1,400 um
in x and 1,200 to 1,400 um in y, on Metal2 to Metal5, and the other 78
within 1,700 to 2,000 um in x and 700 to 1,000 um in y, before engine 0's
ports. From the 41st pass on the count
stood between 18 and 22, and the 49th pass spent over 25 minutes on one
stubborn tile. That run was stopped there, in favour of the floorplan change
below, so the fill, ECO, final and GDS steps of this pass, and the chip's
sign-off run on them, are not part of this record. The chip's routing now
stops after 40 passes and leaves what is left to the ECO's routing.

ECO stage
---------

The chip's ECO stage repairs setup and hold on the extracted wires of the
filled database, places a diode beside each gate pin that the antenna check
names, routes the changed nets in one incremental session and fills again.
``repair_antennas`` routes its diodes' nets through an incremental global
route of its own, which had stalled on this chip, so the stage inserts the
diodes itself. Rerouted nets, the hold buffers' among them, can break the
rule anew, so up to two more rounds of diodes and rerouting follow. Its only
complete run so far is a trial on the placed engine's views, before the slew
target and the obstructions:

=====================================  ===========  ==========
trial ECO                              before       after
=====================================  ===========  ==========
antenna nets                           250          0
setup, slow corner (ns)                -3.505       -1.091
hold, fast corner (ns)                 -0.629       -0.152
=====================================  ===========  ==========

The antenna rounds named 272, 25 and 6 gate pins, and rerouted 644, 23 and
4 nets. The setup and hold figures after the ECO are from the stage's
extraction, one corner a session. The worst setup path there ends at an SRAM
enable behind a ``sg13g2_nand2_1`` driving 0.31 pF at a 3.2 ns slew, the kind
of net that the slew target now repairs at placement. Hold repair took about
35 minutes of that run for 187 buffers, because each buffer reroutes its nets
globally at once. Placement estimates for the changed nets instead stopped
the resizer with ``EST-0104 inconsistent parasitics state`` while the
incremental global route was open.

Floorplan for the next run
--------------------------

Both detailed-routing spots match global routing's congestion reports.
Bank A's pin channel (y 1,198 to 1,300 um) lies 145 um below the decision
SRAMs' channel (1,344 to 1,444 um), and the wires between the two jog in the
40 um gap between the columns. Bank A now sits with its channel level with
the decision channel. The same flow, through global route on the routed
engine's views, then gave:

======================================  ===========  ===========
global route after the tree             bank A low   bank A level
======================================  ===========  ===========
overflow (gcells)                       1,148        688
congestion reports                      641          402
reports at the columns' gap             338          0
reports before engine 0's ports         297          54
reports at bank A's west end            3            307
setup, slow corner (ns)                 -1.995       -2.223
setup TNS (ns)                          -7.09        -18.4
======================================  ===========  ===========

The regions are x 1,000 to 1,400 um and y 1,200 to 1,400 um for the gap,
x 1,800 to 2,100 um and y 700 to 1,000 um before engine 0's ports, and x 300
to 600 um and y 1,200 to 1,600 um at bank A's west end, where the moved
channel meets the core's edge. A trial with the engine stack moved to the
core's bottom edge, which would bring engine 0's metric ports level with the
metric channel, stopped in the tree stage: its constraints found two
``clock_mux`` cells in the output stream where they expect one. It was not
pursued.

With bank A level, the chip's own build routed in detail as follows, on
eight threads in 46 minutes for its 40 passes::

    [INFO DRT-0199]   Number of violations = 15679.
    [INFO DRT-0199]   Number of violations = 5123.
    [INFO DRT-0199]   Number of violations = 4560.
    [INFO DRT-0199]   Number of violations = 313.
    ...
    [INFO DRT-0199]   Number of violations = 10.
    [INFO ANT-0002] Found 262 net violations.

The ten markers left are Metal5 shorts with the VDD and VSS straps within
x 384 to 510 um and y 1,316 to 1,475 um, at bank A's west end, where global
routing had its new spot.
Design area is 70%. The fill stage followed.

=====================================  ==============  ==============
detailed routing                       bank A low      bank A level
=====================================  ==============  ==============
markers after the first pass           16,271          15,679
markers after the fifth pass           500             118
markers at the end                     22 (stopped)    10 (pass 40)
time on eight threads                  over 2 hours    46 minutes
=====================================  ==============  ==============

ECO on the routed chip
----------------------

The extracted, filled chip read setup -3.539 ns and hold -0.249 ns before
the ECO (both corners in one session). A first run of the stage was
stopped in its first rerouting: its database showed 193 pins over the
kit's 2.507 ns slew limit and the TAP clock's root buffer driving 16
branches against the fanout limit of 8, and the stage had no step for
either. The slow nets were gates of the smallest strength driving 300 to
1,100 um of wire, at up to 4.4 ns::

    _26603_/Y   sg13g2_nand3_1   slew 4.25   fanout 1   hpwl 409.8
    _19108_/Y   sg13g2_o21ai_1   slew 4.12   fanout 1   hpwl 412.5
    _16726_/Y   sg13g2_inv_1     slew 3.14   fanout 4   hpwl 1097.3

The stage now puts a ``sg13g2_buf_4`` beside each driver whose net is over
1.8 ns on the extracted wires, splits each clock net over the fanout limit
into groups of eight behind a buffer each, and takes up the wires of the
nets that detailed routing left markers on, so that they are routed again
with the ECO's own nets. Its first complete run had three rounds and took
60 minutes on eight threads. Round 1 buffered 145 slow nets, split the TAP
clock's root with two buffers, resized 36 cells for setup and inserted 143
hold buffers.

That run's incremental routing lengthened some nets a great deal. Against
the filled database, 81 nets grew by over 1 mm and 127 by over 300 um, and
the signal wiring from 2,813,280 to 3,027,063 um::

    _03786_                          816 ->  5625 um
    net4948                         2158 ->  6672 um
    u_decode_path.output_address[8]  521 ->  4903 um

At sign-off those nets gave 182 slew and 80 capacitance misses, -0.651 ns
of setup at three endpoints and -0.242 ns of hold at ten. A fourth round
now follows the diode rounds. It extracts the routed wires, buffers what is
over 1.8 ns again, repairs setup and hold on those wires, gives the last
antenna pins a diode, and routes the changes. The stage's run on the chip,
75 minutes on eight threads, then gave:

=====================================  =========  =========  =========  =========
ECO round                              1          2          3          4
=====================================  =========  =========  =========  =========
gate pins given a diode                293        33         4          2
slow nets buffered                     145                              78
cells resized for setup                36                               2
hold buffers                           143                              31
nets routed again                      851        30         4          218
router markers at the round's end      10         19         27         32
=====================================  =========  =========  =========  =========

The markers left are Metal5 shorts with the supply straps on the nets that
routing had left there. On its own extraction the stage read setup
+0.094 ns and hold -0.108 ns after the fourth round, against -0.652 and
-0.192 ns after the third.

Sign-off runs after the ECO
---------------------------

The chip's sign-off groups were run one by one on the ECO's database and
GDS (``signoff run signoff/erdenet_chip.toml --only ...``, each in a folder
of its own), first after the three-round ECO and then after the four-round
one that the flow now runs.

=========================================  ================  ================
sign-off item                              three rounds      four rounds
=========================================  ================  ================
setup, slow corner (ns)                    -0.651            +0.094
setup TNS, slow corner (ns)                -1.571            0
hold, slow / typical / fast (ns)           -0.242 / -0.244   -0.225 / -0.151
                                           / -0.192          / -0.108
hold endpoints missing                     8 to 10           2 or 3
slew misses at the slow corner             182               44
capacitance misses at the slow corner      80                57
clock sinks over 150 ps at typical         72                70
antenna nets                               2                 15
Metal5 shorts (router markers)             5 (8)             4 (5)
LVS items passed                           25 of 26          25 of 26
DRC rules failed                           3 (density)       none
power (mW), static drop                    151.5, 0.82%      151.4, 0.82%
=========================================  ================  ================

In both, the logic group (size, equiv, structure, crossings, rtl), the
timing group's parasitics, corners, constrained, exceptions and sdc checks,
and placement, grid, macros, power and ir passed. The simulation group
passed on the three-round netlists, with all 24 gate-level runs, where its
only failed item was the pending row that this pass has since removed, and
passed again on the four-round netlists (bench 17 of 17, coverage, gatesim
24 of 24). Setup at
the typical and fast corners, shift-mode setup, every output budget,
recovery and removal pass in every mode. The core's utilization by
sign-off's count is 70.0%. The tool's own lines for the four-round ECO::

    fail hold/func/slow_1p08V_125C -0.22539 ns (at least 0), u_decode_path.u_cell_loader.store_data[44]$_DFFE_PP_/Q
         to u_decode_path.u_cell_store.g_memory[0].u_sram.u_macro/A_DIN[44]; 2 of 9477 endpoints miss, by 0.3237 ns in all
    fail slew/func/typ_1p20V_25C 530.67 ps (at most 150), u_decode_path.u_cell_loader.store_data[56]$_DFFE_PP_/CLK; 70 of 3774 pins over
    fail slew/func/slow_1p08V_125C 44 pins over; worst u_decode_path.u_metric_store.g_memory[0].u_sram.u_macro/A_BIST_ADDR[0]
         0.9204 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C 57 pins over; worst u_decode_path.u_decision_store.g_memory[2].u_sram.u_macro/A_DOUT[3]
         372.2 fF (at most 64)
    fail nets 15 nets break an antenna rule: _03089_ on Metal2 at hold7163/A (ratio 218.50, at most 200.00),
         _08475_ on Metal3 at _25940_/A1 (ratio 265.96, at most 200.00), ...
    fail shorts 4 shorts: VSS to _05470_ on Metal5 at 484.820 1327.260 um, VDD to _05470_ on Metal5 at 484.820 1339.260 um, ...
    fail top_layer 43 nets above Metal5: clk on TopMetal2 at 1743.000 3175.000 um, ...

Every slew and capacitance miss left is at an SRAM pin, whose own limits
(0.595 ns on inputs, 64 fF on outputs at the slow corner) are far below
the kit's, and which the ECO does not yet treat apart. The hold misses are
the cell store's data inputs. The clock slew misses lie on 18 leaf nets of
the register tree that reach sinks up to 1.8 mm apart. The fourth round's
rerouting broke the antenna rule on 13 more nets, since no round of diodes
follows it.

The routing check's ``top_layer`` item counts each signal port, whose pin
``place_bondpad`` puts on its bond pad's TopMetal2, as a net above Metal5.
A bonded pad has to reach the top metal, and the requirements' rule is for
signal wiring, so that item stands in the pending list as the command's,
and the target check gained an item that reads every signal and clock
net's wires: on the final database 0 of 26,006 routed nets have a wire
above Metal5, and a copy with a TopMetal1 strap on a clock net misses.

LVS and DRC
-----------

On the three-round ECO's GDS, LVS passed 25 of its 26 items in 67 minutes,
with the engines, SRAMs and pads as black boxes. The one that failed is
the Metal5 shorts::

    fail shorts: 1 shorts: VDD [_13121_/VDD (1794.48, 1279.53)] with VSS [_13121_/VSS (1794.48, 1279.53)]
         with _03627_ [_20083_/A2 (750.96, 1423.17)]

DRC took 91 minutes and failed only three density windows of 800 um::

    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ... 25.00' at (2400.00, 1200.00)
    fail rule/M5Fil.h: 2 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ... 25.00' at (1600.00, 800.00), (1600.00, 1200.00)

The deck's own figures were 24.36% of Metal2 in the window over engine 0,
and 23.71% and 24.98% of Metal5 over the middle column's SRAMs. The SRAMs
draw nothing above Metal4, but the common fill kept off every macro, so
the chip's fill step now puts the common Metal5 square and bar over each
SRAM between the straps and routes. The window over engine 0 is 97.5%
engine, whose Metal2 fill kept 0.6 um from drawn metal; at 0.45 um (the
kit asks 0.42) the engine's share of that window went from 24.3% to 26.4%.
The engine's sign-off run on the refilled GDS ended SIGNOFF PASS, 29
passed. On the three-round ECO's stream, the changed fill left no Metal5
window under 34.65%.

On the final GDS, after the four-round ECO and with both fill changes, the
decks group took 93 minutes. DRC passed every rule of the kit's deck; its
only failed item was the pending row for DRC, which is now removed::

    FAIL  drc          3 of 4 items passed, 5589 s
            fail pending/*: nothing fails under the pending row erdenet_chip:drc: remove the row

LVS again passed 25 of 26 items, and failed on the shorts that join VDD,
VSS and ``_03627_``. The deck counts 878 markers where a bond pad meets its
I/O cell, inside the kit's black boxes, and leaves them out.

A second ECO trial
------------------

A run of the stage between the three-round and four-round ones tried three
changes together: global routing of the ECO's nets at an adjustment of 0.1
in place of the level's 0.3, a hold margin of 0.1 ns, and a buffer in front
of each group of far clock sinks (at most four within 100 um) on the nets
whose sinks saw over 0.18 ns of slew at the slow corner.

=======================================  ============  ===========
sign-off timing after the ECO            three rounds  trial
=======================================  ============  ===========
setup, slow corner (ns)                  -0.651        -3.191
hold, slow corner (ns)                   -0.242        -1.255
clock sinks over 150 ps at typical       72            10
link_clk port-register skew (ns)         met           1.473
slew misses at the slow corner           182           175
nets over 1 mm longer than before        81            88
hold buffers inserted                    143           441
nets routed again in round 1             851           1,502
=======================================  ============  ===========

The lower adjustment did not shorten the rerouted nets, so the length comes
from the rerouting itself and not from the planned capacity. The sink
buffers mended most clock slew, but with the wider margin they called for
three times the hold buffers, and the larger rerouting cost 2.5 ns of setup.
None of the three was kept.

What failed or went unchecked
-----------------------------

* Four Metal5 shorts with the supply straps remain at bank A's west end,
  and LVS fails on them. Nets that cross bank A between the rows below it
  and its pin channel pass through the 17 um between the bank and the
  core's west edge, and no routing or ECO round found room for the last
  two to four. A channel west of the bank in the floorplan is the fix,
  which means placing and routing again. Global-route adjustments around the
  markers, tried in a scratch session on the routed database, moved the
  shorts onto Metal4 over the SRAM and added markers.
* The ECO's incremental routing lengthens some nets by millimetres. The
  fourth round mends what that leaves over 1.8 ns, and its own rerouting
  breaks the antenna rule on 13 nets. Putting the diode rounds after the
  repair round is the next change.
* The SRAM pins' own slew and capacitance limits, the cell store's hold and
  the long register-tree leaves are not yet treated by the ECO.
* The clock-sink buffers were tried only together with the other two
  changes, so their own effect on hold is not known.
* Each incremental global route writes its congestion report to a file in
  the working folder whose name is garbled, not to the name given.
