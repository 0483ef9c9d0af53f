Integration notes for iecc_checker
==================================

One ``iecc_checker`` serves each LPDDR4 x16 channel. It sits between the
controller front end, the scheduler and the PHY read path, and its
AXI4-Lite port hangs on the SoC control bus. It is delivered as a hard
block. The behaviour at its ports and registers is defined in *Interface of
iecc_checker*, and its internal design in *Specification of iecc_checker*.
This note lists what the SoC must do around the block.

Requests and tags
-----------------

The front end presents each read on ``req_*``. In the cycle of acceptance
``req_slot`` shows the window slot that the request takes. The front end
sends the data read to the scheduler with tag ``{0, req_slot}``, exactly
once for each accepted request.

The block sends its own check-line fetches on ``chk_req`` with
``chk_req_tag = {1, k}``, where ``k`` is a check slot. The scheduler
returns each fetch once, with that tag on ``phy_tag``.

On ``phy_tag`` bit 6 gives the kind of line and the low six bits give the
slot. A line returns as four beats in order, with ``phy_valid`` high for
each, and no other line's beat may come between them. ``phy_valid`` may be
low between beats. The port has no backpressure. The scheduler may return
data and check lines in any order, and a data beat may arrive in any cycle
after its request was accepted. Outside the drain that follows a core
reset, a beat that matches no waiting request or fetch is dropped and
counted in ``PROT_COUNT``, which always points to an integration fault.

Control port and lite_clk_en
----------------------------

The control port runs at 66.5 MHz on lite_clk, which the block makes from
core_clk by removing every other pulse. ``lite_clk_en`` carries the phase of
the SoC divided clock. It is high in the core cycle that ends with a
lite_clk rising edge and low in the cycle before, so it toggles every
cycle. The SoC control clock must be that divided clock, with its rising
edges on the core edges that ``lite_clk_en`` marks. In the SoC constraints
the ``csr_*`` paths are then two-cycle paths of core_clk in that phase.

- ``lite_clk_en`` must never be high in two cycles in a row. If it is, the
  second cycle makes no lite edge and ``IRQ_STATUS.PHASE`` is set.
- ``lite_clk_en`` must toggle while ``lite_rst_n`` is asserted and while it
  is released, because the lite reset is sampled on lite_clk.
- In shift mode the clock gate is held open and ``lite_clk_en`` is ignored.

Port timing
-----------

Input delays count from the mean clock arrival inside the block. Output
delays count from the ``core_clk`` pin, so the Liberty output arcs include
the insertion delay. Each port is driven by an sg13g2_buf_4 and loaded with
15 fF. In shift mode every port is held to 20 ns against scan_clk (40 ns).

======================  =====  ============================  ============================
Ports                   Edge   Input delay (func)            Output delay (func)
======================  =====  ============================  ============================
``phy_*``, ``chk_*``    East   4.9 ns                        4.9 ns
``req_*``               West   3.4 ns                        3.4 ns
``axi_r*``              West   3.0 ns                        3.0 ns
``csr_*``               South  7.52 ns on lite_clk           7.52 ns on lite_clk
``lite_clk_en``         South  3.76 ns
``scan_*``              South  3.76 ns                       3.76 ns
======================  =====  ============================  ============================

Resets
------

Each reset may be asserted alone, asynchronously, at any time. Its release
is synchronized inside the block. The SoC must keep these rules.

- The scheduler is reset whenever ``core_rst_n`` is asserted, so that no
  command for the block's tags is issued after the reset.
- Every return of a command issued before ``core_rst_n`` rose ends within
  ``RESET_DRAIN_CYCLES`` (64 core cycles, 481 ns) after it rises. The
  specification derives that figure assuming at most eight reads past the
  point where a scheduler reset can cancel them, and at most 12 core cycles
  in the PHY read path. If the SoC exceeds either, the constant is raised.
- Requests accepted before a core reset never return on the R channel, so
  the R-channel master must be reset with the block or treat them as lost.
- After a core reset the table is empty. Software writes it and sets
  ``CTRL.TABLE_EN`` before ``req_ready`` rises.
- A lite reset loses the AXI4-Lite transfers in flight, so the control
  interconnect must be reset with it or time such transfers out. Traffic
  goes on through a lite reset.
- The lite reset is sampled on lite_clk for both assertion and release.
  ``lite_clk_en`` must toggle for at least three lite cycles (six core
  cycles) while ``lite_rst_n`` is low, at power-on as well, or the reset
  does not take effect.
- A control transfer that meets a core reset is answered with SLVERR and
  has no effect. Software that sees SLVERR waits for ``STATUS.DRAINING`` to
  clear and then writes the table again.

Invalidation ordering
---------------------

A write elsewhere in the controller changes both a data line and its check
line in DRAM. The block pairs each read with check bits from the same side
of every write only when the SoC keeps these rules.

1. Before the write path changes a check line, it presents the check
   line's address on ``chk_inv`` and waits for the handshake.
2. It sends the write's check-line update and its data write to the
   scheduler only after that handshake.
3. The front end raises ``chk_inv_valid`` only in a cycle in which it
   presents no read on ``req_*``, and presents no new read from then until
   the scheduler has taken both the data write and the check-line update.
4. The scheduler keeps same-address order among data reads and writes, and
   among check fetches and updates.
5. The front end sends the data read of every accepted request to the
   scheduler before the next ``chk_inv`` handshake.

Rule 2 applies to the data write as well as the update. If the data write
reached the scheduler before the handshake, a read accepted in between
would fetch its check line before the update and its data after the write,
and a correct line would be "corrected" and returned with OKAY.

Rule 3 closes the window between the handshake and the update. Take lines
X and Y on one check line C. If a read of Y were accepted after the
handshake for a write of X but before the scheduler took C's update, its
fetch could overtake the update and bring the old C into a slot that is
valid and not stale. Later reads of X would then check new data against
old check bits until the slot is evicted. With rule 3 every fetch after the
handshake comes from a read accepted after the update. The rule also keeps
a stream of reads from holding off ``chk_inv_ready``. The testbench drives
its front end and write path this way, with the scheduler taking a write up
to 12 cycles after its handshake.

Power
-----

The block supply pins (VDD and VSS) are on TopMetal1. The block routes
signals on Metal1 to Metal5 and its grid on Metal5 and TopMetal1, and it
leaves TopMetal2 to the SoC, which connects to the pins from there. The
SRAM supplies VDD! and VDDARRAY! are joined to VDD inside the block.

The block keeps its static IR drop to 2% per rail (24 mV at 1.2 V) from its
TopMetal1 pins, at the activity of the workload run. The drop of the SoC
grid up to those pins adds to it, so the SoC budgets its own share such that
the two together meet the chip limit.

Hand-off views
--------------

Every view is built by make from the routed database of a clean checkout.
None is committed.

=========  =========================================================================
View       Contents
=========  =========================================================================
GDS        Full layout
LEF        Abstract with pins on the east, west and south edges, obstructions on
           Metal1 to Metal5 and supply pins on TopMetal1
Liberty    Timing at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V,
           -40 C), with the aging derate applied
Netlist    Verilog after routing, scan chains included
SPEF       Parasitics at max RC (slow) and min RC (fast)
SDC        One file per mode (``func`` and ``shift``)
=========  =========================================================================

The kit has fast views of the SRAM macro at -55 C only, while the cells'
fast corner is at -40 C. Fast-corner hold on the macro pins is therefore
computed with the -55 C macro view beside the -40 C cells, in the block
sign-off and in the fast Liberty view. Figures that rest on this pairing are
marked as estimates, and the SoC fast-corner analysis inherits the same
pairing.
