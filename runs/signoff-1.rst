signoff-1: sign-off of the sources
==================================

``signoff run signoff/brx.toml --only lock,design,bench,coverage,mutants,size --record`` at commit ``bd63372`` (``signoff-1/sources.txt``). These checks need only the RTL, the bench and the synthesized netlist, and they ran while the block was routed. All six pass, and their figures are the first rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - ten runs pass, 206 s of simulation
   * - coverage
     - 98.1% of lines, 97.0% of branches (limit 90%)
   * - mutants
     - 26 of 30 over all modules (limit 85%), 18 of 20 in control logic (limit 70%)
   * - size
     - 81,705 cells, buffers and ties aside, against 93,000 (62,000 planned)

The six surviving mutants are the ones listed in the verification chapter. The record check failed in this run only because the pending list still held a row for it, which has been removed. An earlier run of the gate-level check on the synthesized netlist passed all 40 of its runs (ten cases from three random starts and from all ones, 1,065 s), and stopped at the missing final netlist.

Not run: every check of the routed block, because no routed database existed.
