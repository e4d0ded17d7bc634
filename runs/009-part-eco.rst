009: partition ECO from sign-off's extraction
=============================================

The routed partition of run 007 met timing at sign-off but broke three limits there. At the slow corner 17 SRAM input pins were over their slew limit and 10 pins over their capacitance limit, nine of them SRAM read data outputs. At the typical corner five register clock pins were over 150 ps. The flow's own repair had not seen them, since it works from its own extraction and from wire-load estimates on the routed database.

flow/part_eco.tcl (``make part-eco``) is a last round on the routed database. It reads sign-off's extracted parasitics for the slow and the fast corner, changes only what those show, and then routes the changed nets as flow/route_repair.tcl does. The target first runs sign-off's timing to get that extraction, and writes the final stage, its GDS and the three views again afterwards.

Causes
------

We traced each miss on the routed database with sign-off's parasitics.

- The SRAM input slews came from ``sg13g2_buf_1`` placement buffers on long nets. ``u_coef1`` A_DIN[29] hangs on about 320 um of wire behind a hold delay cell, and the BIST data nets of ``u_dline`` and ``u_state`` each drive eight SRAM pins.
- The read data loads came from wire length alone. The three worst read registers stand 330 to 350 um (Manhattan) from their SRAM pins, and those nets carry no diode. The tenth pin over its limit was ``place9157``, a ``sg13g2_buf_1`` with 0.31 pF of BIST wiring against 0.3 pF.
- The slow clock edges came from ``sg13g2_buf_2`` padding buffers that clock balance had placed. ``clkpad_21_round_clk9880`` drives five registers of ``g_lane[2]`` and gave 0.29 ns at the slow corner.

Edits
-----

The script judges everything at the slow corner, with margins for the rerouted wires.

.. list-table::
   :header-rows: 1

   * - rule
     - edit
     - cells
   * - SRAM input slew over 0.55 ns
     - driving buffer one size up
     - 6
   * - SRAM output load over 0.045 pF
     - ``sg13g2_buf_4`` 22 um outside the pin's macro edge
     - 57
   * - ``sg13g2_buf_1`` load over 0.25 pF
     - one size up
     - 2
   * - register clock pin slew over 0.15 ns
     - padding buffer ``sg13g2_buf_2`` to ``sg13g2_buf_4``
     - 8

Resizing goes one step at a time. A first attempt went straight to ``sg13g2_buf_4`` on every SRAM input from 0.5 ns, which left hold into ``u_dline`` A_DIN[60] at -0.027 ns at the fast corner, where the SRAM's hold time is 0.36 ns. It also buffered only the outputs over 0.055 pF, and ``u_coef0`` A_DOUT[39], which had been inside the limit, came out of routing at 65.2 fF. Both thresholds were changed, and the round was run again from the database of run 007.

.. code-block:: text

   eco: 16 buffers resized, 57 inserted
   eco: 147 nets changed, 88 lose their wires
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The repair_antennas step added one diode. The round took 9 minutes on six threads, most of it in the two detailed routes, and the final stage, GDS and views about 3 minutes more.

Results
-------

Sign-off figures are from ``signoff run signoff/prx_part.toml --only timing,layout`` before and after the round. The flow's figures are its final report (one extraction, slow and fast).

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - after the ECO
   * - setup slack, sign-off
     - +0.084 ns
     - +0.079 ns
   * - hold slack, sign-off (fast)
     - +0.048 ns
     - +0.013 ns
   * - WNS, hold, flow
     - +0.429, +0.079 ns
     - +0.43, +0.02 ns
   * - SRAM input slew, slow
     - 0.640 ns, 17 pins over 0.595
     - 0.561 ns, none over
   * - load on a pin, slow
     - 88.8 fF, 10 pins over
     - 52.9 fF, none over
   * - register clock pin slew, typical
     - 174.6 ps, 5 pins over 150
     - 103.3 ps, none over
   * - register arrivals, slow
     - 2.17 to 2.44 ns
     - 2.16 to 2.44 ns
   * - register arrivals, fast
     - 0.97 to 1.11 ns
     - 0.97 to 1.11 ns
   * - standard cell area
     - 433,758 um2
     - 434,652 um2

The worst hold path is now ``u_ctrl/line_code[4]`` into ``u_dline`` A_DIN[60], whose driver went from ``sg13g2_buf_1`` to ``sg13g2_buf_2``. It keeps 0.013 ns at sign-off and 0.02 ns in the flow. Every path through the new read data buffers keeps at least 0.47 ns of setup slack at the slow corner, and the worst setup path (``u_ctrl/u_setup`` gain) is untouched.

The views were written again, one corner a session. Their clock tree arcs are 1.85 to 2.12 ns at the slow corner, 1.20 to 1.40 ns typical and 0.86 to 0.99 ns fast, within 0.001 ns of run 007's.

The round is not a fixed point. Run once more on its own result, with sign-off's extraction of it, it would resize two more buffers and insert four, on pins that lie inside the limits but past the margins above.

.. image:: prx_part_eco.png
