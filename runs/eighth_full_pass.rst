Eighth full pass: the scan stitch fix
=====================================

Run: ``make eco`` with the flow of commit f18cbaa (router on 14 threads, the rest on 8), from the seventh pass's
floorplan. The pass carries the stitch fix (commit b0592a7: a chain's tail stops below the first buffer that also
feeds other pins) and the reorder that follows from it (commit f18cbaa: the last flop's link to scan_out is left as
it is and checked by the read-back). A first start of the tree stopped with ``FLW-0937 chain 1: its last flop
changed``, since the tail of chain 1 now sits on a buffer shared with the function; f18cbaa was the answer.

``signoff run --only equiv`` on this pass's ``3_3_place_gp.odb`` (after the stitch) passed: every register's next
state matches the synthesised netlist, where the seventh pass failed on 175.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - clock tree, after repair
     - +37.4
     - +12.8
     - mean register arrival 286.7 ps at SS, 169.4 ps at FF; 1,094 leaf changes along the chains after the
       reorder (4,430 before)
   * - global route, after repair
     - +36.0
     - +9.1
     - 177 hold buffers added, no overflow, 661,843 um, M2 and M3 at 60.2% and 57.2%
   * - detailed route, flow's extraction
     - +12.2
     - +9.0
     - 0 slew and 0 capacitance violations; the ECO round had nothing to repair

The router ended at 0 violations after 7 iterations (16,343, 2,702, 2,172, 43, 1, 1, 0) in 25 minutes 54 seconds,
with 532,820 um of wire and 765,406 vias.

Running ``make views`` while ``make eco`` was still writing its final report started the same report a second time
(``views`` depends on the ECO round's GDS), and the two wrote one SPEF at once (``STA-1670`` syntax error). The
round was run again alone. Make targets of one build folder are run one at a time.
