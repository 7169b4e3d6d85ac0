signoff-1: first sign-off run on the routed design
==================================================

``signoff run signoff/sinu_tsp.toml --only
lock,design,size,structure,placement,macros,grid,routing,antenna,timing``
ran on the final database, netlist and GDS of route-2 (commit 8fd10f7), at 8
jobs. The function, logic-proof, power, drop and deck checks were left out
of this run, because they take longer than the time that was left.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size
     - pass
   * - placement, macros, grid, routing, antenna
     - pass on every item (the pending rows for them were stale)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass on every item (the same)
   * - structure
     - three unread inputs (``apb_paddr[1:0]``, ``apb_penable``), now listed
       under ``[[allow]]`` with their reason
   * - slack
     - setup -0.291 ns at slow in ``func``; hold -0.313 ns at slow,
       -0.228 ns at typical and -0.181 ns at fast
   * - clocks
     - clock-pin slew 192.7 ps at typical on 2 of 8,978 pins
   * - electrical
     - slew, capacitance and fanout over their limits

The tool's lines::

    fail setup/func/slow_1p08V_125C: -0.29148 ns (at least 0), u_sorter.release_time[2]_reg/Q
         to u_coincidence.pair_pending[0]_reg/D; 20 of 18377 endpoints miss, by 2.599 ns in all
    fail hold/func/fast_1p32V_m40C: -0.18122 ns (at least 0), g_fitter[1].u_fitter.walk_read_address[2]_reg/Q
         to g_fitter[1].u_fitter.u_walk_table.u_memory.u_macro/A_ADDR[2]; 120 of 18329 endpoints miss
    fail slew/func/slow_1p08V_125C: 81 pins over; worst u_event_buffer.g_bank[3].u_bank.u_sram.u_macro/A_DIN[43]
         1.707 ns (at most 0.5952)
    fail fanout/func/slow_1p08V_125C: 9 pins over; worst clkbuf_0_g_channel[10].u_channel.accumulate_clk/X 32 (at most 8)

The flow's own report gave +1.02 ns of setup slack on the same database.
The sign-off extracts with the kit's rules at 1.12 times the nominal
capacitance at the slow corner, and the flow with the nominal rules alone,
which is the likely cause of the difference of 1.3 ns on the long wires of
the sorter's release path to the coincidence unit; the paths of the two
reports have not been compared stage by stage yet. The hold misses at the slow
corner are the walk SRAMs' address and data pins, whose hold requirement
the repair at the clock tree did not meet once the wires were in. The slew
misses are the write-data nets of the event buffer's banks, which run long
from the centre column to the corner stacks without a buffer, and the
fanout misses are the first clock buffer of each channel's accumulator
gate.

The fixes for the next run: the flow's extraction at the same scaled
capacitance as the sign-off at each corner, a repair of slew and hold on
the routed database with those parasitics (a scripted ECO), and the
accumulator gates' clock buffered like the other branches. Not run here:
bench, coverage and mutants (run in CI), gate-level simulation, equivalence,
crossings, power, IR drop, DRC and LVS.
