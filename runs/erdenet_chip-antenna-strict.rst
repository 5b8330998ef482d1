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

=============  ======================================  ==========  =====
level          net                                     ratio       limit
=============  ======================================  ==========  =====
viterbi_engine one net of two gates at (524.2, 108)    208.2       200
erdenet_chip   one net of two gates at (813.3, 1430)   202.6       200
=============  ======================================  ==========  =====

Nothing else was marked. The engine's net is inside the engine (its place
is in the engine's coordinates) and appears
once for its cell, not for each placed copy. No net across an engine's edge
was marked, so the diodes at the engine inputs and the check of the gates
that the engines drive did their work.

The kit's own deck marks nothing on the chip, engines included, and the
sign-off run's antenna check, which reads the database, passes at both
levels. In the stricter reading the two marked nets stand within about 4%
of the kit's limit, and they were left as they are.

Not checked
-----------

Neither deck is part of ``make signoff``. The chip's flow at commit
da90862, run by ``make signoff`` from an empty build folder, gave a final
netlist and DEF identical to those of the 898f505 build, so the reading
stands for that build too, but it was not run on it.
