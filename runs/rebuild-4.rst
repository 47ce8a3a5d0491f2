rebuild-4: the second checkout through the mend step, beside signoff-15
=========================================================================

rebuild-3's checkout (``/work/rebuild14``, a clean clone of ``8b68847`` that built every stage through the second ECO round beside signoff-13) was brought to ``90b65b0`` by ``git pull``, and ``make views`` ran there from 04:33 to 05:17, beside the first stages of signoff-15 on the same 15-core machine at the flow's pinned thread counts. No input of the stages through the second ECO round changed between the two commits, so their keys held, and only the mend step and the views ran. Its build folder had not been touched since rebuild-3 stopped in the mend step; the stamps and results of the stopped try were replaced by this run.

The mend step read the same list as signoff-14's (four leaf buffers of ``core_tap_9`` and ``core_tap_10`` to ``sg13g2_buf_8``, a delay cell in front of the path memory's ``A_DIN[52]``).

.. list-table:: rebuild-4 against signoff-14's build (``scripts/compare_builds.sh``, ``scripts/gds_compare.py``)
   :header-rows: 1

   * - Files
     - Result
   * - 93 result files of the variants ``base``, ``eco_1``, ``eco`` and ``eco_mend``, from ``1_synth.odb`` to ``eco_mend/6_final.odb``, with DEF, netlists, SDC, scan chains, the mend list, Liberty, LEF and pin order
     - byte for byte equal
   * - ``1_2_yosys.v``
     - differs only in the checkout path of its ``src`` attributes
   * - ``eco_mend/6_final.gds``
     - equal record for record (14,567,398 records) but for 503 header dates; the GDS of the other variants differ in their header dates as in rebuild-3
   * - ``build/views/``: ``brx_slow.lib``, ``brx_fast.lib``, ``brx.lef``, ``brx_pins.csv``
     - byte for byte equal to the committed views (``views/``, commit ``7c69d2d``)

signoff-15 then built every stage from nothing in a clean checkout of ``90b65b0``, beside this build for its first 44 minutes. The same script on its build folder and this one:

- 85 result files compared: 76 byte for byte equal, every database, netlist, SDC, DEF, scan chain file, mend list, Liberty, LEF and pin order among them, ``eco_mend/6_final.odb`` included.
- ``base/1_2_yosys.v`` differs only in the checkout path; the eight GDS files differ in header dates, and ``eco_mend/6_final.gds`` is equal record for record (14,567,398 records) but for 503 header dates.
- The views of both, and the netlist ``brx.v``, are byte for byte equal.

So two clean checkouts, one built through the second ECO round at ``8b68847`` and through the mend step at ``90b65b0``, the other built whole at ``90b65b0``, give eco-14 and its views, and signoff-14's build, the first layout named eco-14, is the third. This is the second checkout of release 1.3.
