Hand-off views from the first pass
==================================

Run: ``make views FINAL_ODB=.../base/6_final.odb NUM_CORES=2`` with the view scripts of commit
eeb8e08, on the first full pass's final database (routed with 12,589 violations, not signed off). No ECO round's database exists yet, so the views
have not been built from one. The run took 12 minutes on 2 threads.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
   * - GDS (copy of the stream)
     - ``dorris_iq.gds``
     - 122.0 MB
   * - LEF abstract
     - ``dorris_iq.lef``
     - 170 kB
   * - netlists without and with supplies
     - ``dorris_iq.v``, ``dorris_iq_supply.v``
     - 8.1 and 30.7 MB
   * - Liberty, mode func, SS and FF
     - ``dorris_iq_func_slow.lib``, ``dorris_iq_func_fast.lib``
     - 966 and 963 kB
   * - SPEF per corner
     - ``dorris_iq_slow.spef``, ``dorris_iq_fast.spef``
     - 147.8 MB each
   * - SDC of both modes
     - ``dorris_iq_func.sdc``, ``dorris_iq_shift.sdc``
     - copies of ``constraints/``

The read-back (``scripts/views_readback.py``) passed::

    ok   netlist ports: 1095 against 1095 signal pins
    ok   slow top: block LOCKED 10.8 10.8 179.28 179.28, 1097 pins, obstructions of the L's 21289.1 um2 on 15 layers
    ok   slow arcs: 1529 port arcs against the block's own, 0 off by more than 2 ps [], largest difference of the rest 1.71 ps
    ok   fast arcs: 1529 port arcs against the block's own, 0 off by more than 2 ps [], largest difference of the rest 1.39 ps
    VIEWS READBACK PASS

Its bad-input cases failed as they must: one pin moved 2.16 um along its edge in the abstract
(``VIEWS READBACK FAIL: pin shapes``), and the setup arc of ``disp_uop[0]`` cut from the slow
model (``VIEWS READBACK FAIL: slow arcs``).

The LEF's SIZE is the 168.48 um box, since the kit's technology LEF has no OVERLAP layer. The L
is carried by the obstructions over M1 to M8 and V1 to V7. The two SPEFs equal the flow's own
apart from the date line, because the kit's extraction rules have one model.

Two limits of OpenROAD's timing models matter at the top, and the read-back prints both as notes:

- The models carry no derate. Against the block with its 5% OCV they are optimistic at SS by
  35.4 ps on clock to output, 34.9 ps on setup and 20.9 ps on hold.
- One clock-to-output arc serves hold too, up to 38.1 ps (64.0 ps with OCV) above the block's
  shortest path at SS and 20.2 ps (39.0 ps) at FF, which hides hold misses at the top.

Not checked: routing a top to the pins, whether top-level tools accept a macro inside the
notch, the clock pin's insertion delay arcs against the block's latency, the supply netlist in
LVS, and a model for mode shift.
