power-1: idle and full-load power on the placed netlist
=======================================================

``scripts/power_ratio.py`` ran the bench's workload and idle runs on the RTL
(commit d0d8735), dumped a VCD of each window and annotated the placed
netlist of place-2 by register name, at the typical corner with placement
parasitics. Register outputs and clock-gate outputs take their activity
from the trace (8,976 of 8,978 registers, 37 of 37 gates); the rest is
propagated, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Window
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Standard cells (mW)
   * - full load (``workload``)
     - 24.450
     - 10.132
     - 1.756
     - 36.338
   * - idle
     - 6.667
     - 4.151
     - 0.074
     - 10.891

::

    FIGURE idle_power_ratio_pct 29.97
    POWER FAIL

Every clock gate is closed in the idle window. The idle power comes from what
the specification leaves on the free clock: the 768 flops of the 16 front
ends (sample, baseline accumulator, pulse-height register and state) draw
about 6.1 mW, and the logic they and the time base feed draws most of the
4.15 mW of combinational power, among it the sorter's idle term, which
follows the time base in every cycle. The ratio is 29.97% against the
target of 18%.

The fixes that the figures point to are a smaller free-clock share in the
front end (the 13-bit pulse-height register of each channel can move behind
the accumulator gate, and the baseline can be updated at a lower rate) and
holding the watermark logic still while the sorter is empty. Each changes
the specification or the reference model, so none is made in this run. The
clock tree is not in this estimate; it adds the free-clock branch at idle.
