Run 10: capture registers at their pins, fitted wire RC, trial global route
==========================================================================

A trial to global route only (``make build/iecc_checker/5_1_grt.odb
THREADS=8``) on the frozen RTL (3d53c58), with the flow of commit 740aa3e
and the global-route change of commit e8eee95 (every net on the
FastRoute-fragile cells held). It tried three changes at once, judged at
global route: the input and read-data capture registers beside their pins
with a buffer in front of each macro address and enable pin (cf09579), a
planned scan-enable tree (429ef67), and wire RC fitted to run 09's
extraction (6ac8c3f). Its verdict was a fail, and it decided the channel
blockages of run 11.

Wire RC
-------

We fitted run 09's routed nets (every third signal net of
``5_route.odb``, 10,470 of them at least 20 um long) by length on each
layer against the nominal extraction that its ECO stage wrote
(``5_3_eco_before.spef``). The platform's table differs from it in both
directions:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform C (fF/um)
     - Extracted C (fF/um)
     - Platform R (ohm/um)
     - Extracted R (ohm/um)
   * - Metal2
     - 0.169
     - 0.161
     - 2.54
     - 0.44
   * - Metal3
     - 0.183
     - 0.177
     - 1.54
     - 0.44
   * - Metal4
     - 0.166
     - 0.144
     - 0.63
     - 0.44
   * - Metal5
     - 0.086
     - 0.162
     - 0.68
     - 0.44

The fit puts each via at 20 ohm, which is the technology LEF's figure; the
platform's table has 2. ``flow/layer_rc.tcl`` now carries the fit scaled by
1.11 to the slow corner, as the sign-off extracts it. On run 09's tree
database the worst setup slack read -0.376 ns on the placement estimate,
-0.739 ns at global route with the platform's table and -1.110 ns with the
fit, so the fit does not by itself explain the step to global route; it
makes the global-route view nearer the extraction.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Notes
   * - Placement repair, ideal clocks
     - +0.034
     -
     - run 09: +0.203
   * - Tree and repair (519 s)
     - -0.004 after repair
     -
     - 1,694 hold buffers
   * - Placement estimate at the start of the global-route stage
     - -0.466 / -0.5
     - +0.080 / +0.069
     - worst on ``csr_rdata[17]_reg/SCD``; core_clk -0.03
   * - Global route, before repair
     - -2.646 / -614.0
     - -0.096 / -0.223
     -
   * - Global route, after repair (2,376 s)
     - -1.765 / -409.6
     - -0.130 / -0.279
     - overflow 204; verdict fail

Cause
-----

We compared each net's wire capacitance on the placement estimate with
the global route's on this run's tree database. The nets with the largest
ratio were short two- to five-pin nets whose global route read 0.29 to
0.56 pF against 0.03 to 0.10 pF estimated, for example::

   net18208  2 pins  0.035 pF estimated  0.496 pF routed  place18208 -> g_slot[16].u_count_gate GATE
   net21908  5 pins  0.049 pF estimated  0.372 pF routed  place21911 -> g_slot[10].count_value RESET_B

Their loads sat at y = 1,228 to 1,251 um, inside the north channel between
a staging macro and its check-line macro, and their drivers at y = 1,047
um, in the middle band just below the check-line macro. The placer had
filled the channels with directory logic (count gates, count registers and
their reset buffers). The estimate runs such a net straight across the
macro; the router has to leave the channel at its end or at the central
gap, and the gap is crowded by the read data, so some went round the
macro's far end. The same holds in the south channel (net24068, y = 219 to
393 um).

Fix
---

Soft placement blockages over the four channels (commit add2bfe) keep
global placement out of them. The registers and drivers that belong there
are moved in after global placement and legalized there. Run 11's global
route before repair, with the RTL changes of the read-back and region
compare as well, read -0.795 / -111.8 ns with hold met at both corners.

Not checked
-----------

The run stopped at global route, so nothing here was routed or signed off.
The read-data capture registers' own output nets also leave their channel;
the placement estimate still does not see that, and their setup is judged
by run 11.
