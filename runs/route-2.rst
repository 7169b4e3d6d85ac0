route-2: the whole flow with scan chains, to GDS
================================================

``make finish`` at commit 13a3056 rebuilt every stage in the main build
folder, from synthesis through placement, scan chain stitching (chains-1
figures repeat exactly), clock tree, global and detailed routing to fill
and GDS, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold, fast (ns)
     - Overflow
     - Router violations
   * - 7_cts
     - +0.01
     - +0.03
     - n/a
     - n/a
   * - 8_groute
     - -0.08 (TNS -0.28)
     - -0.12
     - 0
     - n/a
   * - 9_route, extracted
     - +1.02
     - -0.36
     - n/a
     - 0

The routed design has 78,176 cells and 1,220,024 um2 of standard cells
(52% of the core with the macros), among them 2,216 clock buffers, 7,598
repair buffers and 213 antenna diodes, and no antenna violation remains.
Clock arrival at the register clock pins, from the pin, own measurement::

    clock  corner  sinks   least   mean   most   spread (ns)
    clk    slow     8893   2.391   2.823  3.123  0.732
    clk    fast     8893   0.950   1.150  1.375  0.426
    pclk   slow       91   1.056   1.068  1.087  0.031
    pclk   fast       91   0.409   0.418  0.426  0.017

As in route-1, hold misses remain at the fast corner after routing (worst
-0.36 ns), at the SRAM inputs, the event buffer's queue and link stage and
the sorter's input queue. They need a hold ECO on the routed database.
