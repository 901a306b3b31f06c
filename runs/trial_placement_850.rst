Trial placement at 1.176 ns
===========================

Run: ``make place`` at commit 30400f5 (the 850 MHz constraints and the throttle folded into the
RTL), with the flow's settings as in release 1.2. SS corner in mode ``func``, scan flops, clock
gates, 5% derates and 40 ps setup uncertainty, ideal clocks, placement parasitics. Paths are read
from ``3_place_paths.rpt``, whose histogram and class sections were added for this run
(``flow/report_place.tcl``) and rerun on the same placed database. The histogram stops the report
when a line of the timer's endpoint list is not parsed (seen with a broken pattern: "0 of 148
endpoint lines parsed"), when nothing is constrained, or when its lowest slack is not the worst.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.176 ns (this run)
     - 1.25 ns (release 1.3 base)
   * - synthesized cells, ABC's buffers taken out
     - 50,611
     - 51,171
   * - placed standard cells
     - 59,314
     - 59,425
   * - placed cell area (um2)
     - 8,358
     - 8,331
   * - setup WNS before the placement repair (ps)
     - -40.8
     -
   * - setup WNS after it (ps)
     - +11.6
     - +34.5
   * - setup TNS (ps)
     - 0
     - 0

The placement repair aims 10 ps above zero (``PLACE_SETUP_MARGIN``) and reached it from -40.8 ps
with 111 fewer cells than release 1.3's base placement and 27 um2 more area. Placed timing is
inside the 5% of the period (59 ps) that a trial placement may miss, so the full flow was started
from this placement with no change.

**Endpoint slack.** Of 26,558 timed endpoints:

.. list-table::
   :header-rows: 1

   * - setup slack below
     - 0 ps
     - 25 ps
     - 50 ps
     - 75 ps
   * - endpoints
     - 0
     - 11
     - 123
     - 148

**Worst path of each class.**

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - slack (ps)
   * - select loop to ``rfr_*``
     - ``wake_tag[168]`` to ``issue_stage.rfr_tag[67]``
     - +11.6
   * - RAM read address
     - ``wake_tag[95]`` to queue 1's side 0 RAM
     - +136.0
   * - RAM write port
     - queue 2's ``entry[0].state[1]`` to its side 1 RAM
     - +164.3
   * - clock-gate enables
     - queue 2's ``entry[0].state[1]`` to ``entry[12].field_gate``
     - +178.4
   * - dispatch inputs
     - ``disp_uop[45]`` to ``dispatch.disp_ready``
     - +28.0
   * - wakeup, notice and kill inputs
     - ``wk_valid[0]`` to ``wake_valid[12]``
     - +206.5
   * - reset input
     - ``rst_n`` to ``dispatch.disp_ready`` (the throttle's wait register: +278.4)
     - +229.7
   * - read grants
     - ``rfg_avail[9]`` to ``rf_arbiter.offered[9]``
     - +557.7
   * - calendars
     - ``wake_tag[168]`` to queue 3's ``calendar.unit_free``
     - +39.7
   * - port outputs
     - ``scan_out[1]`` in mode ``func`` (every ``iss_*`` and ``rfr_*`` output leaves a register)
     - +258.4

The select loop stays the block's worst class, as at 1.25 ns. Its worst path starts at a queue's
wakeup register copy, whose x1 scan flop drives 18.5 fF at a 235 ps slew and takes 153 ps to its
output, then passes two placement buffers, the tag compare (XOR and two OR4), the ready and age
select and the lane crossbar. The path crosses three AND4 and OR4 stages that the repair left
at x1, with SLVT on most of the tail:

.. code-block:: text

   wake_tag[168]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    152.6   152.6 ^
   place10571/Y (BUFx6f_ASAP7_75t_L)                 58.6   211.1 ^
   place10570/Y (BUFx3_ASAP7_75t_L)                  43.5   254.6 ^
   _062362_/Y (XOR2x2_ASAP7_75t_L)                   34.6   289.2 v
   ...
   _066356_/Y (AND2x2_ASAP7_75t_SL)                  61.5   528.8 ^   13 loads
   ...
   _080336_/Y (AND4x1_ASAP7_75t_SL)                  80.7   846.0 ^   12.6 fF
   _080337_/Y (INVx2_ASAP7_75t_SL)                   71.0   917.0 v   16 loads
   _085957_/Y (AO222x2_ASAP7_75t_R)                  90.5  1007.5 v
   ...
   issue_stage.rfr_tag[67]$_DFF_P_/D                       1100.4 v   slack +11.6

The dispatch input path to ``disp_ready`` (+28.0 ps) runs on RVT cells through the class count of
the offered group. The throttle's own logic is far from critical: ``disp_valid[0]`` to the wait
register has +335.8 ps.

No fix was put in before the first full pass, since every class met at placement. What the tree,
global route and routing make of these paths decides the fixes (the first full pass at 1.176 ns).

Not run
-------

- Hold at placement (-13.0 ps with ideal clocks) is repaired after the tree and is not judged here.
- Only mode ``func`` was timed. The early sign-off run on this placement passed ``sdc``,
  ``constrained`` and ``exceptions`` with the new period and budgets.
