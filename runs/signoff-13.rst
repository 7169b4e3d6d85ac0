signoff-13: sign-off of route-11
================================

Run signoff-13 is ``signoff run signoff/sinu_tsp.toml --only`` with every
group but ``drc`` and ``frozen``, at six jobs, on the final database and
the views of run route-11 (commit 60ca241). ``drc`` was left out because the
kit's extra rules take over 80 minutes. It took 21 minutes.

::

    PASS  slack        42 of 42 items passed, 329 s
    PASS  electrical   19 of 19 items passed, 326 s
    FAIL  clocks       14 of 16 items passed, 594 s
            fail slew/func/typ_1p20V_25C: 181.11 ps (at most 150), u_event_buffer.record_word[40]_reg/CLK; 8 of 10376 pins over
            fail slew/shift/typ_1p20V_25C: 181.11 ps (at most 150), u_event_buffer.record_word[40]_reg/CLK; 8 of 10376 pins over
    PASS  lvs          11 of 11 items passed, 953 s
    PASS  ir           2 of 2 items passed, 1258 s
    OPEN  mutants      1 of 2 items passed, 1283 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    SIGNOFF FAIL sinu_tsp (not signed off): 27 passed; failed: clocks; open: mutants; not applicable: levels, faults, record; not run: frozen, drc

Setup came out at +0.351 ns and hold at +0.051 ns, ``power_mw`` at
17.012 mW, and 157,950 cells were synthesized. Every group but ``clocks``
and the pending mutant bar passed, ``crossings`` with the new clocked reset
synchronizer among them.

The clocks group failed on the clock slew at eight register pins of the
event buffer's record register, at the typical corner. Two leaf buffers
of that register's gated tree, both ``sg13g2_buf_4``, stood 220 and 310 um
from some of their registers: ``clkbuf_4_8_0_u_event_buffer.record_clk``
at (1663, 1334) drove four registers near (1800, 1162) with 181 ps at their
pins. The tree stage does not judge this limit, and the ECO held every
clock net. The ECO now gives such a leaf the largest buffer (commits
0782034 and 0891331, then the commit that judges register pins alone),
and runs route-12 and route-13 make route-11's repair again with that step
(record route-12).
