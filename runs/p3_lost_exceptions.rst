P3: crossing exceptions lost in the scan swap
=============================================

With the scan swap and stitch hooked into the flow, placement ended 380 ps
short on ``core_clk``:

.. code-block:: text

   worst setup slack core_clk at slow: -380.7 ps

The worst paths ended on SRAM clock pins and on synchronizer first stages,
which the crossing exceptions should have covered. The swap destroys every
plain flop and creates its scan twin under the same name. OpenSTA dropped the
exceptions' endpoints with the old instances, and the written SDC carried
``set_max_delay -from core_clk`` without its ``-to``, a blanket bound that
also timed the SRAM clock pins as data.

Fix: after the floorplan stage the Makefile restores the floorplan's SDC from
the synthesis SDC, since the swap keeps instance names, and
``flow/place_repair.tcl`` stops the flow (FLW-0933) when the exceptions in the
written SDC name fewer objects than after synthesis. Seen to stop on P3's
database:

.. code-block:: text

   FLW-0933 exceptions name 27 objects after placement, 976 after synthesis

P4 then met timing at +6.6 ps. The early sign-off of P4 noted hold false paths
inside one clock, because the crossing exceptions named whole cells and so
also covered the scan input of synchronizer flops. P5 names the D pins only.
