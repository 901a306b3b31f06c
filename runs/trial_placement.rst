Trial placement at 1.25 ns
==========================

Runs: ``make place`` on the L floorplan, SS corner in mode ``func``, with scan flops, clock gates,
5% derates and 40 ps setup uncertainty, ideal clocks. Paths read from ``3_place_paths.rpt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - N
     - setup WNS (ps)
     - setup TNS (ps)
     - worst endpoint
   * - placement 1
     - 24
     - -133.1
     - -19,091
     - select loop
   * - placement 2
     - 16
     - -49.1
     - -65.3
     - ``rst_n`` to ``disp_ready``
   * - placement 3 (pins on the notch edges)
     - 16
     - -41.8
     - -643.2
     - ``rst_n`` to ``disp_ready``
   * - placement 4 (both RTL changes below)
     - 16
     - -22.6
     - -445.9
     - select loop to ``rfr_*``

At N = 24 the select loop missed by 133 ps, which with the cell count led to N = 16
(the first synthesis record). At N = 16 placed WNS is within the 5% of the period that a trial
placement may miss, and the remaining paths are these.

**Reset qualifier into ``disp_ready``.** The worst path started at ``rst_n`` with its 625 ps
catch-all input delay, went through the transfer qualifier (``rst_n && disp_ready``) into the class
counts of the group and ended at the ``disp_ready`` register, -49 ps. We changed dispatch so that
the room is computed both for the offered group and for no group, and the transfer only picks one
at the last gate. The function is the same and the bench passes unchanged.

**Select loop to ``rfr_*``.** -22 ps in placement 3:

.. code-block:: text

   wake_tag[20]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)     137.9  137.9 v
   place13881/Y (BUFx6f_ASAP7_75t_L)                 49.5  187.4 v
   place13871/Y (BUFx5_ASAP7_75t_L)                  83.6  271.1 v
   place13866/Y (BUFx6f_ASAP7_75t_L)                 70.0  341.1 v
   _077662_/Y (XOR2x2_ASAP7_75t_R)                   93.7  434.8 v
   ...
   _080254_/Y (NAND2x2_ASAP7_75t_SL)                 74.5  841.5 ^
   ...
   _111946_/Y (OR4x1_ASAP7_75t_SL)                   41.8 1208.1 v
   issue_stage.rfr_tag[70]$_DFF_P_/D                        1208.5 v
   data required time                                       1186.3
   slack (VIOLATED)                                          -22.2

The wakeup register and its buffer tree take 435 ps before the first tag compare, because one
register drives the comparators of all four queues and dispatch. The compare, ready and age select
take 407 ps and the grant, lane crossbar and OR tree 367 ps. The RAM read address ends the same
cycle with +52.8 ps, so the ``rfr_*`` endpoint is the one to work on. The next RTL change is to
copy the wakeup and kill registers once per arm, which cuts the fan-out tree by about two buffer
stages (about 150 ps) without changing the function.

**Clock gate on ``iss_lane``.** The trial clock tree showed the enable checks of the clock gates
on the ``iss_lane`` registers as the worst endpoints (-124 ps before repair), because their enable
was the grant. The registers now load every cycle, which gives the same outputs.

Placement 4 carries both RTL changes. Its worst endpoint is the select loop to ``rfr_*`` at
-22.6 ps, and the RAM read address has +33.4 ps. Hold at the fast corner is -0.4 ps before the
tree's hold repair. Utilization is 49.4% over the L and 45.5% to 53.8% by region
(``check_floorplan.py``), and SLVT is 20.9% of the cells (``vt_share.py``).
The picture in runs/pictures is of placement 4.

After placement 4 the dispatch source registers were folded into one module with the same
function (the bench, coverage and mutants pass on it). Placement 5 is that RTL: WNS -27.8 ps,
TNS -768.9 ps, hold -0.5 ps, utilization 49.0% over the L. Its worst endpoint is ``iss_lane[8]``
from the registered kill tag, an x1 scan flop driving 21 fF at 270 ps slew, and the loop to
``rfr_*`` is at -19.1 ps with 303 ps in the wakeup buffer tree (each of the 48 tag bits fans out
to 277 loads). The wakeup registers sit about 43 um from the inside corner. Synthesis gave SLVT
to 29.4% of cells, over the 28% limit, which placement's resizing brought to about 21%.

Not run here: the clock tree and routing, which give the figures that sign-off reads.
