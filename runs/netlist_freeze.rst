Netlist freeze of the base revision
===================================

The base revision is frozen at commit d0a2e0f, whose make built the layout
that passed sign-off (`Base revision sign-off <signoff_base.rst>`_). From
there the RTL, synthesis, floorplan, pins, grid, scan, placement, clock tree
and routing scripts and settings stay as they are, so that make rebuilds the
same routed database, and the ECO rounds of the 900 MHz revision start from
it.

We checked that the build repeats exactly. Two fresh clones of commit
d7d7fd2 (the frozen scripts, with the locked limits added) each ran
``make route gds THREADS=4`` side by side, each from an empty build folder,
in 5 minutes 40 seconds and 5 minutes 52 seconds. The routed DEFs came out
equal to each other and to the DEF of the signed-off build of d0a2e0f.
The DEF that the router writes has no date line, so its digest is taken
whole::

    f205536a33251e22e04fa19741fbb73a466c997c71ce62a4ee4debb9d0040661  detA/build/flow/7_route.def
    f205536a33251e22e04fa19741fbb73a466c997c71ce62a4ee4debb9d0040661  detB/build/flow/7_route.def
    f205536a33251e22e04fa19741fbb73a466c997c71ce62a4ee4debb9d0040661  rel2/build/flow/7_route.def (d0a2e0f, signed off)

This digest is committed as ``eco/base.sha256``. The ECO's make rules refuse
to start round 1 from a base DEF of any other digest, and each round's change
list names the digest of its start layout, which ``eco/apply.tcl`` checks
before it applies anything. Both refusals were seen once: a wrong digest in
``eco/base.sha256`` stopped make with "base layout build/flow/7_route.def
differs from the one the ECO rounds start from", and round 1's list applied
to round 1's own result stopped with "start layout ... has digest 63a2a2c2...,
the change list was derived from 'f205536a...'".

Not checked: a build at another thread count, which is not expected to repeat
the placement, and the GDS, whose digest follows from the DEF and the cell
layouts.
