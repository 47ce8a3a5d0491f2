rebuild-6: a second checkout of eco-16's flow through the tree stage
===================================================================

``git clone`` of commit ``e0359b6`` into a checkout of its own, ``build`` a link to an empty folder of its own, then ``make cts`` from 10:56 at nice 10, beside eco-16's mend step (12 routing threads), at the flow's pinned thread count of 4. ``scripts/compare_builds.sh`` then compared its results with eco-16's build (``rebuild-6/compare.txt``).

Every database and constraint file of synthesis, floorplan, placement and the tree stage is byte for byte eco-16's, and so are ``clock_period.txt`` and ``scan_chains.txt``. ``1_2_yosys.v`` differs only in the checkout path that synthesis writes into its source attributes: with both paths replaced by one string the files are equal. The tree stage's key is the same in both builds.

Not run: global and detailed routing, the ECO rounds, the mend step, the views and the sign-off of this checkout. The script's exit status is 1, since it counts ``1_2_yosys.v`` as different.
