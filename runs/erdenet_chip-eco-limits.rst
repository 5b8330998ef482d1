Chip third ECO stage: SRAM pins, clock sinks and hold near their limits
=======================================================================

After the second ECO stage (``13_eco_pins``, record "Chip second ECO stage:
SRAM pins, clock sinks, hold and shorts"), sign-off found small misses
only: hold at three endpoints, 6 SRAM inputs up to 2.7 ps over their slew
limit, 2 SRAM outputs over 64 fF, and 7 clock sinks over 150 ps at the
typical corner. A third stage, ``14_eco_limits``
(``flow/erdenet_chip/eco_limits.tcl``), now works on the second one's
routed database, and the final stage reads its result. Figures below come
from commit d2020d7.

Causes
------

A probe of the second stage's database with its own extraction gave the
same figures as sign-off. The six slow SRAM inputs are data inputs of
metric SRAM 2 that one ``sg13g2_buf_2`` fanout buffer drives together, at
0.595 to 0.598 ns. The two heavy outputs were under their limit on the
first stage's wires and grew when nets beside them were routed again.

The worst clock sink, a link_clk register of the FIFO's write pointer,
hangs directly on a trunk net 1.1 mm from its driver. The other six are on
one register-tree leaf whose buffer stands 640 um from its sinks. At the
slow corner these sinks read 165 to 270 ps, against 150 ps at typical for
the limit, about 1.23 times less.

The hold misses are a scan path into a cell store read register whose
clock a far-sink buffer of the second stage delays, and the cell loader's
store data bit 47 into cell SRAMs 0 and 1.

Fix
---

The stage reads the second stage's SPEF, and every edit is local:

* SRAM inputs above 0.56 ns and outputs above 58 fF get the second
  stage's pin buffers, so that rerouting leaves some room under the
  limits.
* Clock sinks above 165 ps at the slow corner get the far-sink buffers,
  link_clk's too this time, except its port registers, whose skew sign-off
  judges.
* Each hold endpoint within 0.03 ns with over 1 ns of setup slack gets a
  delay cell. The stage runs no hold repair over the whole design, since
  a trial at a 0.1 ns margin rerouted 685 nets and lost 2 ns of setup.

The shared procedures moved from ``eco_pins.tcl`` to
``eco_limit_procs.tcl``. The second stage was run again after that move
and wrote a database identical to the earlier one (same SHA-256).

The run
-------

The stage took 10 minutes on eight threads::

    before setup_slow_worst 0.090 hold_slow_worst -0.004 hold_fast_worst -0.058
    17 RM_IHPSG13_* pins above 0.56 ns or 0.058 pF
    8 macro outputs and 9 macro inputs buffered
    4 clock nets with slow sinks, 6 sink buffers inserted
    hold pass 1: 10 endpoints delayed
    33 cells added or resized
    round 1: 57 nets routed again
    round 2: 0 gate pins break an antenna rule
    after setup_slow_worst 0.090 hold_slow_worst 0.091 hold_fast_worst 0.014

On its own extraction every mode meets setup (+0.090 ns at slow, +1.879 ns
in shift) and hold (+0.014 ns at fast), and no SRAM pin is over its own
slew or load limit.

Sign-off
--------

The chip's whole sign-off run was started on this build with ``--record``
on eight threads. By the time of this record its timing, electrical,
clock, power, macro and routing groups had ended. Slack, electrical and
clocks now pass, and their only failing item was the pending row each
still had, which is removed::

    FAIL  electrical   46 of 47 items passed, 308 s
            fail pending/*: nothing fails under the pending row erdenet_chip:electrical: remove the row
    FAIL  slack        99 of 100 items passed, 314 s
            fail pending/*: nothing fails under the pending row erdenet_chip:slack: remove the row
    FAIL  clocks       34 of 35 items passed, 630 s
            fail pending/*: nothing fails under the pending row erdenet_chip:clocks: remove the row
    OPEN  routing      5 of 6 items passed, 1027 s
    PASS  power        4 of 4 items passed, 1224 s

=========================================  ================  ================
sign-off item                              second stage      third stage
=========================================  ================  ================
setup, slow corner, func (ns)              +0.090            +0.090
setup, slow corner, shift (ns)             +1.882            +1.879
hold, slow / fast (ns)                     -0.004 / -0.058   +0.091 / +0.014
SRAM pins over slew / load limit           6 / 2             0 / 0
clock sinks over 150 ps at typical         7                 0
=========================================  ================  ================

The worst slacks are read from sign-off's own reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

What failed or went unchecked
-----------------------------

* The routing check's top_layer item stays open as a tool row. It was
  tried again with signoff 1.6d and still counts the 43 bond-pad ports.
* Later groups of the same run passed: gatesim (24 of 24), ir, rtl,
  mutants, lvs (26 of 26) and drc (3 of 3, after 73 minutes). The run
  wrote the chip's row of ``runs/signoff.csv`` and ended::

      SIGNOFF FAIL erdenet_chip (not signed off): 26 passed; failed: slack, clocks, electrical;
          open: routing; not applicable: frozen, rebuilt, faults, record

  slack, clocks and electrical failed only on their stale pending rows,
  removed during the run. No run has yet followed without them, so the
  chip is not signed off; the next whole run should end SIGNOFF OPEN on
  the routing tool row alone.
* ``make check-flat-timing`` on both levels' final netlists and this
  stage's SPEF passed all 10 sessions (setup +0.090 ns at slow, hold
  +0.017 ns at fast), and its pending row is removed. ``make checks``
  then passed both scan checks (chip chains of 1,220 to 1,221 flops), both
  four-state checks and the BIST cycle check (10,336 cycles). The target
  check missed utilization (59.0%) and the square core (4.56 um) as
  before, and could not form the chip's IR-drop share, since the chip's
  sign-off report.json is written only when the running sign-off run
  ends; that part was not rerun.
* The 0.014 ns of hold at the fast corner is thin.

Whole run from an empty build folder
------------------------------------

``make signoff`` was then run at commit fd97bb3 on a build folder that
started empty, so both levels were rebuilt from their sources. Every chip
stage reproduced the figures above (12_eco setup +0.094 ns and hold
-0.108 ns, 13_eco_pins 57 SRAM outputs and 46 inputs buffered, flat timing
setup +0.090 ns and hold +0.017 ns), and the record item found every one of
the 17 figures of the chip's row in ``runs/signoff.csv`` unchanged. The
engine ended SIGNOFF PASS, and the chip::

    PASS  drc          3 of 3 items passed, 2228 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN erdenet_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults

The routing check's top_layer item is the only open one, as the tool row
in ``signoff/pending`` says. The netlist checks and their planted faults
all passed. The target check missed utilization (59.0%) and the square
core (4.56 um) and passed the rest, IR-drop shares included (1.066% on
VDD). Its planted faults were caught when run by hand afterwards, since
the target then stopped at the first failing command.

=========================  ==========================================
step                       time (four flow threads, eight in ECO stages)
=========================  ==========================================
engine flow                45 minutes (detailed routing 28)
engine sign-off            8 minutes at eight jobs
chip flow                  95 minutes (12_eco 36, 13_eco_pins 21)
chip sign-off              45 minutes at eight jobs, DRC the last
=========================  ==========================================

These times are much shorter than the ones given earlier in this record
on another machine of the same kind, with the same results.
