rebuild-1: clean checkout of f5e345c to the routed database, and the trim step's picks
=====================================================================================

A probe, not a sign-off run. ``git clone`` at commit ``f5e345c``, ``build`` a link to an empty folder, ``make final`` (synthesis to the routed database and GDS, 63 minutes, from 01:56 to 02:59, alone on the machine), then the sign-off extraction of that database (``signoff run signoff/brx.toml -D variant=base --only parasitics -j 12``) and ``flow/eco_trim.tcl`` on it, as the first ECO round would run them. The ECO rounds, the views and the sign-off were not run, since they would not have ended before this session's landing time.

Result
------

- Synthesis, floorplan and global placement repeat signoff-8 byte for byte: ``1_synth.odb``, ``2_floorplan.odb`` and ``3_4_place_resized.odb`` equal route-7's.
- Detailed placement does not: it legalized with 286,998.7 um of displacement, route-6's figure, where route-7 had 287,000.7 um. Of the seven runs of this step from that database that are recorded (route-6, route-7, the four repeats in signoff-8 and this run), only route-7's gave 287,000.7 um.
- Detailed routing then gave 756,412 vias and 5,373,122 um of wire, route-6's figures (route-7: 756,565 vias, 5,372,399 um), with 0 violations. The routed database differs from route-7's, so a whole ``make signoff`` from this checkout would build another layout than eco-9, whose Liberty views may differ from the committed ones past the rebuilt check's 1%, as in signoff-8.
- The trim step picked the same six buffers as on route-7 (``rebuild-1/eco_trim.txt``): ``delaybuf_64`` (up to 2.772 ns), ``delaybuf_172`` (2.741 ns), ``delaybuf_24`` (2.697 ns), ``delaybuf_51`` (2.663 ns), ``delaybuf_68`` (2.662 ns) and ``delaybuf_61`` (2.658 ns), driving the same six buffers. So ``[frozen]`` ``except`` would hold for this layout too. The last two lie within 0.012 ns of the 2.65 ns threshold, and the next group (``delaybuf_70``) ends under it, so a layout that moves them by that much would pick five or seven.
