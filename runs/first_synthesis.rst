First synthesis and the choice of N
===================================

Run: ``make synth`` at N = 24 with the flow's synthesis settings (ORFS Yosys with ``read_slang``,
SS LVT/RVT/SLVT Liberty, empty adder map, ``-noabc``), before scan replacement.

What the tool printed (``synth_stat.txt``):

.. code-block:: text

   79241 1.16E+04 cells
    8662 2.53E+03   DFFHQNx1_ASAP7_75t_L
     132   34.642   ICGx1_ASAP7_75t_L
       8  659.304   fakeregfile_32x46
   Chip area for module '\dorris_iq': 11585.337300

The plan expected about 60,000 cells at N = 24, and the target is about 50,000. Two things were
larger than estimated. Dispatch alone maps to about 14,300 cells, because its class buffers, D1
register and transport registers snoop 72 sources with seven tag comparators each (504
comparators against the plan's 590 with cheaper mapping assumed). Each queue came to about
11,700 cells against 11,500.

A hierarchical estimate at N = 16 (Yosys ``synth`` and ABC against the SS LVT cells, no
buffering) gave:

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flops
   * - ``issue_queue`` (each of four, with its calendar)
     - 8,090 to 8,180
     - 966
   * - ``dispatch``
     - 16,033
     - 1,909
   * - ``issue_stage``
     - 3,024
     - 272
   * - ``rf_arbiter``
     - 959
     - 130
   * - top (reset and port registers)
     - 192
     - 93
   * - total
     - about 52,900
     - 6,268

N = 16 is the bottom of the allowed range and comes nearest 50,000, so we set
``dorris_iq_pkg::ENTRIES`` to 16. The interface specification and the model trace followed.
The bench's sustained rate on the balanced mix stays at 4.0 micro-ops a cycle at N = 16.

The flow's synthesis at N = 16 (same settings, 14 minutes) then gave:

.. code-block:: text

   60921 9.01E+03 cells
    6266 1.83E+03   DFFHQNx1_ASAP7_75t_L
     100   26.244   ICGx1_ASAP7_75t_L
       8  659.304   fakeregfile_32x46
   Chip area for module '\dorris_iq': 9009.663660

That is 22% over the 50,000 target and well inside the specification's ceiling of 100,000 cells
(150,000 for the synthesized netlist). The rest of the gap is the snoop comparators in dispatch and
the queues, which the plan requires.

Not done: storing one triangle of the age matrix would save 480 flops at N = 16 with the same
behaviour. We kept the plan's N x N matrix.
