r02: first placement and the loop filter crossing
=================================================

The first placement at 128 lanes met ``clk_core`` with 0.12 ns to spare after repair, but ``clk_quarter`` missed by 2.07 ns
(TNS -92.7 ns). The five worst paths were all alike:

.. code-block:: text

   Startpoint u_code_tracking.loop_k2[0] (rising edge of clk_core)
   Endpoint   u_loop_filter.agg_rate[19] (rising edge of clk_quarter)
   86 cells, 57 levels, arrival 32.69 ns, required 30.61 ns

The loop filter runs on ``clk_quarter``, but its gains, base rate and offset came straight from core registers.
A path from a core register to a quarter register is timed over one core period, not a quarter period, since
some core edge comes one core cycle before each quarter edge. The synthesis run shows the same path, and it drew the
whole core clock with it.

The fix takes the settings onto the quarter clock while the loop is cleared at the tracking start, so the arithmetic starts
from quarter registers. The proportional term is added to the base rate, with and without the aggressor offset, in parallel with
the integrator, so each rate is one add after the integrator. The loop behaviour is unchanged, and the bench and the loop unit bench
pass with it.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_quarter`` worst slack at placement
   * - r02, before the fix
     - -2.07 ns
   * - r04, after the fix
     - +1.71 ns
