Antenna ratios without diffusion credit
=======================================

The chip's GDS holds the engines as placed copies of their own GDS, while
the chip's flow sees each engine only through its abstract, which carries no
gate or diffusion areas. ``check_antennas`` in the chip's flow therefore
cannot judge a wire that runs into an engine input, and the kit's antenna
deck, which the sign-off run uses, gives a gate credit for any driver that a
higher metal joins to it. A wire across an engine's edge could break the
antenna rule in the GDS with both of those checks passing.

The chip's flow guards against this with a diode beside each engine input,
placed ahead of global routing (the chip's global-route stage). The engines'
outputs need none, because ``check_antennas`` judges the chip gates that they
drive as if nothing protected them.

Reading
-------

To see whether that guard holds, the final GDS of both levels of the
898f505 build was read once with a stricter copy of the kit's antenna
deck. In the copy, a gate's ratio at a metal level is cleared only by more
than 0.16 um2 of diffusion that the metals up to that level join to it,
where the kit's deck clears it for such diffusion anywhere on the net. The copy
was made at run time outside the repository and is not part of
``make signoff``. KLayout took 40 minutes and 3.2 GB on the chip, and
6 minutes on the engine, with 15 threads. The kit's own deck was run on the
chip's GDS as well, for comparison (51 minutes on 8 threads).

==============  ======================================  ==========  =====
level           net                                     ratio       limit
==============  ======================================  ==========  =====
viterbi_engine  one net of two gates at (524.2, 108)    208.2       200
erdenet_chip    one net of two gates at (813.3, 1430)   202.6       200
==============  ======================================  ==========  =====

Nothing else was marked. The engine's net is inside the engine (its place
is in the engine's coordinates) and appears
once for its cell, not for each placed copy. No net across an engine's edge
was marked, so the diodes at the engine inputs and the check of the gates
that the engines drive did their work.

The kit's own deck marks nothing on the chip, engines included, and the
sign-off run's antenna check, which reads the database, passes at both
levels. In the stricter reading the two marked nets stand within about 4%
of the kit's limit, and they were left as they are.

Reading of the 176-step build
-----------------------------

The strict copy was run again on the final GDS of both levels that ``make
signoff`` built at commit dbc7d0d, the 176-step engine of 900 x 1,180 um
and the chip of the 3,460 um die. KLayout took 6 minutes on the engine and
40 minutes on the chip, where it used one thread for most of the run. It
marked one net, once in each level's GDS, since the chip holds the engine's
cell::

    'Ant.b_Metal3' polygon (216.46,132.035;216.46,133.02;216.59,133.02;216.59,132.035)
      [#m1_ratio] 0.906  [#m2_ratio] 41.417  [#m3_ratio] 173.905  [#sum_m1_m3] 216.229

The gate lies inside the south survivor SRAM, behind its pin ``A_DIN[1]``
at (216.7, 148.1). The net comes from the buffer ``wire4072`` at (477, 382),
mostly on Metal3, and the deck finds no diffusion joined to the gate below
Metal4. The SRAM's LEF gives the pin 0.20085 um2 of gate, and the flow's
``check_antennas`` and the sign-off antenna check, which judge the net from
the LEF, pass it. The kit's deck gives the gate credit for the buffer's
drain, which Metal4 joins, and passes it too. The deck's own gate area for
the pin was not read out.

==============  =========================================  ==========  =====
level           net                                        ratio       limit
==============  =========================================  ==========  =====
viterbi_engine  ``A_DIN[1]`` of the south survivor SRAM    216.2       200
erdenet_chip    none of its own, the engine's net above    216.2       200
==============  =========================================  ==========  =====

The net of the 898f505 engine at 208.2 and the chip's own net at 202.6 are
gone with the new placements. No net across an engine's edge was marked. The
ratio stands within 9% of the limit and the net was left as it is, since
the sign-off check and the kit's deck both pass it. A diode beside the
SRAM's data inputs, or a LEF gate area taken from the SRAM's layout, would
be the fix if this reading became a rule.

Reading of the rebuild on a new machine
---------------------------------------

The strict copy was run once more on the final GDS of both levels that
``make signoff`` built at commit 3796e02 (record "Rebuild on a new
machine"). KLayout took 9 minutes on the engine and 57 minutes on the
chip, beside the chip's sign-off run. The engine's net into ``A_DIN[1]`` of
the south survivor SRAM came out at the same place and ratio, 216.2, in
both GDS files. The chip's GDS also marked one net of its own, near
(1614.5, 1495) in the core, at a cumulative ratio of 200.9 on TopMetal2
(198.9 of it on Metal2)::

    'Ant.b_TopMetal2' polygon: (1614.41,1493.82;1614.41,1494.82;1614.54,1494.82;1614.54,1493.82)
      [#m2_ratio] 198.877  [#m3_ratio] 1.118  [#sum_m1_tm2] 200.949

==============  =========================================  ==========  =====
level           net                                        ratio       limit
==============  =========================================  ==========  =====
viterbi_engine  ``A_DIN[1]`` of the south survivor SRAM    216.2       200
erdenet_chip    one net of its own at (1614.5, 1495)       200.9       200
==============  =========================================  ==========  =====

No net across an engine's edge was marked. The chip's net stands 0.5% over
the limit in this reading and passes the sign-off antenna check. Its
gates and driver were not read out, and both nets were left as they are.

Not checked
-----------

Neither deck is part of ``make signoff``. The kit's own deck was not run
again on the 176-step build. The strict copy was read at run time from the
kit's deck outside the repository, as before.
