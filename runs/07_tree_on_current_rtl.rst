Run 07: scripted tree on the current RTL, and the global-route cuts
====================================================================

The scripts of run 06 on the RTL of commit 3d55734 (the early tag compare
of the directory), in ``build/run07`` with eight placement threads. The
tree stage took 434 s, against 1,109 s in run 06.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS (ns)
   * - Placement, ideal clocks
     - +0.131 / 0.0
     - not measured
   * - After the tree, before repair
     - -0.731 / -3.4
     - not measured
   * - After tree repair (1,500 hold buffers)
     - -0.495 / -0.8
     - +0.080 (repair margin)
   * - Global route, cuts 0.65/0.5/0.15, before repair
     - -4.291 / -515
     - -0.575 slow, -0.701 fast
   * - Global route, cuts 0.45/0.35/0.1, before repair
     - -1.696 / -359
     - -0.228

The directory's clock gates, which run 06 missed by 1.66 ns, now pass after
the tree (worst slot tag gate -0.02 ns): the early compare took the tag
comparators off their enable paths. The worst endpoint moved to the
window's head gate::

   u_ordered_window.look_select[0]_reg/CLK        2.171
   ... 40-to-1 multiplexer for the check slot     5.041
   ... 64-to-1 present lookup                     7.046
   u_ordered_window.u_head_gate.u_cell/GATE       8.671
   gate clock pin                                 0.934 (+7.52)
   slack                                         -0.475

The gate drives 46 registers through two buffer levels and receives its
clock 1.24 ns before the candidate registers. Commit 3d53c58 keeps the
candidate's check slot in a register of its own, so the present lookup
starts from a flop. ``chk_inv_ready`` missed its 4.9 ns output budget by
0.32 ns through two placement buffers between its register and the pin,
and ``req_ready`` by 0.05 ns. Commit 1959a6d moves the output registers
of the request, R-channel and fetch ports beside their pins before repair
and builds the east branch for 1.45 to 1.60 ns.

Global routing with the cuts of run 06 left Metal4 and Metal5 at a quarter
of their capacity and spent 31 minutes in overflow iterations::

   Metal2          208266        123063           59.09%
   Metal3          360578        225155           62.44%
   Metal4          512202        128456           25.08%
   Metal5          592130        164556           27.79%
   [INFO GRT-0303] Global routing runtime = 00:31:27
   Global route, before repair: setup WNS -4.291 ns, TNS -514.9 ns, hold WNS -0.575 ns (slow) -0.701 ns (fast)

The same tree routed without overflow in 2 minutes with cuts of 0.45 on
Metal2, 0.35 on Metal3 and 0.1 above, and read 2.6 ns better. Its worst
path still ends in a buffer of size 1 driving 0.23 pF at a slew of
1.46 ns, which the repair after global routing is there to fix. Commit
c90de98 takes these cuts. The router dropped the trunk rule of two clock
nets under the old cuts (GRT-0273 on ``clock_level_2_35`` and
``clock_level_2_10``) and of none under the new ones.

The repair after global routing was stopped when the cuts were changed, and
the detailed route of this run started from the unrepaired global route of
the second setting, only to try the detailed-route, fill and view scripts
ahead of the run of record. Placement repair on the later RTL also showed
that setup repair with the mode pins free strings buffers on ``scan_en``
(25 in a row, 1,317 scan-enable pins at -0.48 ns); commit 666f488 repairs
setup with them held as in the functional mode.
