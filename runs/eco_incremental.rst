Incremental ECO round
=====================

The ECO round again routes only the nets that its repair changed. It destroys the wires of every net whose pins
changed or moved, finishes global route incrementally and runs ``detailed_route`` on the database with all other
wires in place. Since release 1.0 the round had destroyed every signal wire and routed the whole design again,
after the first release attempt's incremental route stopped with DRT-1231 (record "First release attempt: stopped
in the ECO round", section "ECO round").

The round now fails, and never falls back to a full route, in these cases:

- the router stops with an error (``FLW-0986`` repeats the router's error line, with the pin it names),
- a net with two or more pins has no wire afterwards (``FLW-0984`` names the nets),
- the router's last violation report is missing (``FLW-0987``) or lists violations (``FLW-0988`` names the nets).

Each of the four was seen to fail once. We ran the route and check section of ``flow/eco.tcl`` on the release 1.0
run's routed database with a stand-in for the router that raised DRT-1231, wrote no report, wrote one violation, or
left one net without its wire. A fifth stand-in that wrote an empty report passed (``FLW-0989``).

Run
---

We ran ``flow/eco.tcl`` on a scratch copy of the release 1.0 run's routed database, commit 8bcd5c9, with its
technology set-up, as the Makefile's ``eco`` target runs it but on 6 threads, and then the final report of that
variant. Other runs shared the machine (load 20 to 24 on 15 cores), so the times are rough. From the log::

    [INFO FLW-0981] routed: setup WNS -5.1 TNS -8.4 ps, hold WNS 8.9 TNS 0.0 ps, 0 slew, 0 capacitance violations
    [INFO RSZ-0045] Inserted 4 buffers, 4 to split loads.
    [INFO RSZ-0051] Resized 39 instances: 4 up, 0 up match, 0 down, 35 VT
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0983] 40 cells new, resized or moved, 101 nets lose their wires and are routed again
    [INFO FLW-0989] 101 nets routed again, no violations and no unrouted nets left
    [INFO ANT-0002] Found 0 net violations.

The repair is the same as in the release 1.0 run's own round, so the two rounds differ only in their routing. The
full route's figures are from that run's logs and final report (router on 14 threads).

.. list-table::
   :header-rows: 1

   * -
     - full route (release 1.0 run)
     - incremental route (this run)
   * - wires destroyed
     - 61,651
     - 101
   * - wires that differ afterwards from the routed database
     - 18,310
     - 78
   * - violations after each router iteration
     - 16,444, 2,710, 2,304, 79, 8, 4, 4, 0
     - 646, 14, 6, 0
   * - router threads
     - 14
     - 6
   * - router time, pin access included
     - 30 min 26 s
     - 31 min 48 s
   * - router CPU time in its iterations
     - 4 h 55 min
     - 1 h 45 min
   * - setup WNS, repair's own figure (ps)
     - +12.79
     - +12.79
   * - setup WNS / TNS, final report (ps)
     - +6.05 / 0
     - +2.90 / 0
   * - hold WNS / TNS, final report (ps)
     - +8.80 / 0
     - +8.42 / 0

A wire counts as different when odb's entry count or data length for it changed. The script does no extraction
of its own. The after-route figures are the final report's, which extracts the routed database and times it per
corner.

Timing
------

The incremental round lost 9.9 ps of setup against its repair, and the full route 6.7 ps. The worst endpoint,
``issue_stage.rfr_tag[78]``, read +2.90 ps after the incremental route and +10.06 ps after the full route. Its path
runs through both of the repair's split buffers. The output net of ``split16160`` is new. Routed among the kept
wires, its wire holds 345 entries against 159 in the full route, at nearly the same load (15.94 against 15.95 fF).
The next cell's delay, wire included, rose from 74.1 to 80.9 ps, so the extra delay is the wire's resistance. The
path arrived 7.1 ps later in all::

    15.94  108.28   66.93 1165.44 ^ split16160/Y (BUFx2_ASAP7_75t_L)
                                    net16144 (net)
     1.00   20.46   80.93 1246.37 ^ _080120_/Y (OA22x2_ASAP7_75t_R)

Setup repair keeps aiming 12 ps above zero. That covered the 9.9 ps in this run, with 2.9 ps to spare.

DRT-1231
--------

None of five attempts reproduced the error. Each attempt ran the round or the router incrementally on a copy of the
same database, on 6 threads:

.. list-table::
   :header-rows: 1

   * - change
     - wires destroyed
     - violations per iteration
     - DRT-1231
   * - the round above (12 ps setup, 3 ps hold)
     - 101
     - 646, 14, 6, 0
     - no
   * - the round at 25 ps setup and 12 ps hold, which made 103 resizes (24 up), 8 split buffers and 15 hold
       buffers in 114 cells
     - 278
     - 1,630, 40, 19, 0
     - no
   * - only the wire of ``net13517`` destroyed, the scan enable net (22 flops) of the flop that the first attempt
       named, which stands at the same place in this database
     - 1
     - 11, 0
     - no
   * - 163 BUFx2 placed against the right edge of every 37th scan flop and legalised (at most 2.0 um moved). 82 take
       the flop's own scan enable pin. 81 buffer the output of the cell that the flop's QN drives, so those flops keep
       their nets and only gain a neighbour.
     - 313
     - 1,055, 113, 50, 0
     - no
   * - only the wire of the same flop's clock net (12 pins) destroyed, router only, so that the router routes again
       to that flop's clock pin, next to the scan enable wire described below
     - 1
     - 3, 0
     - no

On the last database, before its route, we ran ``pin_access`` (5 threads) with every kept wire in place. All
228,362 signal pins that were there before kept the preferred access points that the routed database stored. Only
the 326 pins of the new buffers got new ones. Both suspected causes need the router to find no access point for an
untouched pin, either because new neighbours changed its pin access or because kept wires covered its points. Pin
access gave every such pin the same points as before, so this database gives no support for either.

The router's source is not installed. In its binary, the text of DRT-1231 sits among the strings of the detailed
routing worker's net set-up, not among those of pin access. This suggests that the error comes up when a worker
builds the pins of a net that it routes or rips up. That would fit a stop well into the first iterations, on a net
that the round had not changed.

In this database the scan enable wire of the flop that the first attempt named does not reach the pin at the
pin's preferred access point, on M1 at 20.925 um. It comes down to M2 at x = 19.809 um, above the flop's clock pin,
and runs right on M2 to 19.953 um, where it overlaps the left end of the pin's M2 shape (from 19.921 um) by 32 nm::

    NEW M2 ( 19809 46485 ) ( 19953 * 0 )
    NEW M3 ( 19809 46332 ) ( * 46485 )

The global routing cells are 0.57 um wide, and one of their edges lies at x = 19.950 um, 3 nm short of the end of
that wire. A routing worker whose box ends at that edge holds the wire and most of its overlap with the pin, but not
the pin's preferred access point. If such a worker rips up the kept scan enable wire, it would have to rebuild the
pin from access points inside its box. This is the likeliest place for DRT-1231 that we found, but it stays
unproven. The fifth attempt, meant to make the router work beside that wire, routed clean, and we could not read the
pin's other access points from the database.

We did not find the cause, so the round has no step against it. It stops with ``FLW-0986``, which names the pin.

Not checked
-----------

- Every run here used 6 threads. The Makefile runs the round on 14, and the first attempt stopped on 14 threads.
- The first attempt's database (commit e72d797) is gone, so its repair could not be run again.
- We compared preferred access points only, not every access point of each pin. Whether the named scan enable pin
  has an access point left of 19.950 um is not known.
- The failure paths were tested with stand-ins for the router. The real router never failed here.
- Sign-off, the GDS and the views were not made from the incremental round's database.
- The 12 ps setup margin rests on this one round. We did not try a smaller margin.
