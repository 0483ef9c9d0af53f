Interface of iecc_checker
=========================

This note defines what is seen at the ports and registers of ``iecc_checker``.
The testbench, the reference model and the RTL are all written from it.
A cycle ``t`` is the core_clk period that ends with rising edge ``t``, and an
input "in cycle t" is the value sampled at that edge.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``WINDOW_DEPTH``
     - 64 (40 to 64)
     - Window entries, so the highest data tag is ``WINDOW_DEPTH - 1``
   * - ``CHECK_SLOTS``
     - 64
     - Check-line buffer slots
   * - ``RESET_DRAIN_CYCLES``
     - 64
     - Cycles after a core reset in which returns are dropped

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 133 MHz; scan clock (25 MHz) in shift mode
   * - ``lite_clk_en``
     - in
     - 1
     - core
     - Phase of the SoC's divided clock, high in the core cycle that ends with a lite_clk rising edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``lite_rst_n``
     - in
     - 1
     - async
     - Control-port reset, active low
   * - ``req_valid``, ``req_id``, ``req_addr``
     - in
     - 1, 8, 32
     - core
     - Read request: AXI ID and byte address of a 64-byte line (bits 5:0 are ignored)
   * - ``req_ready``
     - out
     - 1
     - core
     - Request accepted when ``req_valid`` and ``req_ready`` are both high
   * - ``req_slot``
     - out
     - 6
     - core
     - Window slot that the next accepted request takes, valid while ``req_ready`` is high
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - out
     - 1, 128, 8, 2, 1
     - core
     - AXI4 R channel, four beats a line
   * - ``axi_rready``
     - in
     - 1
     - core
     - AXI4 R channel ready
   * - ``phy_valid``, ``phy_tag``, ``phy_data``
     - in
     - 1, 7, 128
     - core
     - Read return beat from the scheduler and PHY; no backpressure
   * - ``chk_req_valid``, ``chk_req_addr``, ``chk_req_tag``
     - out
     - 1, 26, 7
     - core
     - Check-line fetch: 64-byte line address and return tag
   * - ``chk_req_ready``
     - in
     - 1
     - core
     - Fetch accepted by the scheduler
   * - ``chk_inv_valid``, ``chk_inv_addr``
     - in
     - 1, 26
     - core
     - Check-line update from the write path: line address
   * - ``chk_inv_ready``
     - out
     - 1
     - core
     - Invalidation accepted
   * - ``csr_awvalid``, ``csr_awaddr``, ``csr_awready``
     - in, in, out
     - 1, 12, 1
     - lite
     - AXI4-Lite write address
   * - ``csr_wvalid``, ``csr_wdata``, ``csr_wstrb``, ``csr_wready``
     - in, in, in, out
     - 1, 32, 4, 1
     - lite
     - AXI4-Lite write data
   * - ``csr_bvalid``, ``csr_bresp``, ``csr_bready``
     - out, out, in
     - 1, 2, 1
     - lite
     - AXI4-Lite write response
   * - ``csr_arvalid``, ``csr_araddr``, ``csr_arready``
     - in, in, out
     - 1, 12, 1
     - lite
     - AXI4-Lite read address
   * - ``csr_rvalid``, ``csr_rdata``, ``csr_rresp``, ``csr_rready``
     - out, out, out, in
     - 1, 32, 2, 1
     - lite
     - AXI4-Lite read data
   * - ``csr_irq``
     - out
     - 1
     - lite
     - Interrupt, level, high while an enabled status bit is set
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - core
     - Scan shift enable and test mode, both low in functional operation
   * - ``scan_in``
     - in
     - 8
     - core
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core
     - Scan chain outputs, low while ``test_mode`` is low

The AXI4-Lite port has no ``prot`` signals. All valid/ready pairs follow the
AXI rules: a source holds valid and its payload until the handshake, and
ready may wait for valid.

Clocks and resets
-----------------

lite_clk is core_clk with every other pulse removed. A lite_clk rising edge
coincides with core edge ``t`` when ``lite_clk_en`` was high in cycle ``t``
and low in cycle ``t - 1``. The SoC toggles ``lite_clk_en`` every cycle. If
it is high in two cycles in a row the second high cycle makes no lite edge,
and ``IRQ_STATUS.PHASE`` is set.

The core reset is asserted asynchronously and released through a two-flop
synchronizer, so a release is seen two core edges after the pin rises. The
lite reset is sampled by two flops on lite_clk for both assertion and
release, so it takes effect only on lite_clk edges, and only while
``lite_clk_en`` toggles. A lite reset pulse that no lite_clk edge samples
has no effect.

Core reset (``core_rst_n`` low):

- The window, the check-line directory, the retire pipeline, the R FIFO,
  the layout table, ``CTRL``, ``IRQ_STATUS``, ``IRQ_ENABLE``,
  ``CE_THRESHOLD``, the counters and the error log clear. ``axi_rvalid`` and ``chk_req_valid`` go low
  within two core cycles of the assertion. ``csr_irq`` falls at the first
  lite edge at or after edge ``S + 3``, where ``S`` is the first cycle in
  which ``core_rst_n`` is low.
- After the release, the block drains. Counted from ``R``, the first cycle
  in which ``core_rst_n`` is high, the drain ends after a cycle from
  ``R + 63`` to ``R + 67``. Until then every beat is dropped, and
  ``req_ready``, ``chk_req_valid`` and ``chk_inv_ready`` are low. A beat
  dropped in the drain is not counted, and it is dropped as it is sampled at
  the pins. Every pre-reset return must reach the pins by cycle ``R + 63``.
- ``req_ready`` then also waits for ``CTRL.TABLE_EN``, which software sets
  after it has written the table.
- The control port sees the core reset through two core flops, two to
  four cycles late. A lite edge at core edge ``L`` sees it when
  ``core_rst_n`` was low in any of cycles ``L - 4`` to ``L - 2``. From the
  lite edge after one that saw it, all ``csr_*ready`` are low, so a
  handshake at lite edge ``c`` is refused whenever ``core_rst_n`` was low in
  any of cycles ``c - 6`` to ``c - 4``. The port accepts again within eight
  core cycles of ``core_rst_n`` rising, during the drain.
- A transfer that meets a core reset is answered with SLVERR and has no
  effect. For a write with its first handshake (AW or W) in cycle ``F``
  and its last in cycle ``C``, that is when ``core_rst_n`` was low in any
  cycle from ``F - 4`` to ``C + 2``. Such a write may be answered from lite
  edge ``C`` on. For a read with its AR handshake in
  cycle ``A`` it is when ``core_rst_n`` was low in any cycle from ``A - 4``
  to ``A + 2``, and ``csr_rdata`` is then 0. So a read accepted just before
  ``core_rst_n`` falls, in cycle ``A + 1`` or ``A + 2``, ends with SLVERR.
  Every other transfer is answered with OKAY. A write answered with OKAY
  took effect, and a later core reset clears it with the rest; a read
  answered with OKAY returns the values held in cycle ``A + 1``.
- The R response of a read is driven from lite edge ``A + 4``, one lite
  cycle after its values are taken, so that a core reset that falls up to
  cycle ``A + 2`` has reached the lite side by then. A core reset that
  falls in cycle ``A + 3`` or later meets a read that has already taken
  its values and has no effect on it.

Lite reset (``lite_rst_n`` low):

- Number the lite_clk edges at which ``lite_rst_n`` is sampled low 1, 2, 3
  and so on. From edge 2 on, ``csr_awready``, ``csr_wready``,
  ``csr_arready``, ``csr_bvalid``, ``csr_rvalid`` and ``csr_irq`` are low,
  so no handshake completes after edge 2. Transfers not answered by then
  are lost, and a write whose last handshake was at edge 1 or 2 may or may
  not take effect.
- Requests, returns, the R channel, the table, the counters,
  ``CE_THRESHOLD`` and the log go on unchanged.
- Number the lite_clk edges at which ``lite_rst_n`` is sampled high 1, 2,
  3 and so on. The ``csr_*ready`` outputs are low up to edge 3, and the
  port can first complete a handshake at edge 4.

Addresses and regions
---------------------

A request's line address is ``req_addr[31:6]`` (26 bits). The layout table
has 16 regions, each with a base line, a last line (inclusive), the line
address of its first check line and a mode.

.. list-table::
   :header-rows: 1

   * - ``MODE``
     - Meaning
   * - 0
     - Region off
   * - 1
     - Plain: (72,64) code, eight lines per check line
   * - 2
     - Packed: (137,128) code, fourteen lines per check line
   * - 3
     - Unprotected: data is returned unchecked

A region matches a line ``L`` when its mode is not 0 and
``BASE <= L <= LIMIT`` (unsigned). The lowest-numbered matching region
is used. A line that matches no region is returned unchecked with OKAY,
and sets ``IRQ_STATUS.UNMAPPED``.

With ``o = L - BASE``, the check line and the field index are:

- plain: check line ``CHECK + o / 8``, field ``f = o mod 8``;
- packed: check line ``CHECK + o / 14``, field ``f = o mod 14``.

The check line address wraps modulo 2^26.

Line and check-line layout
--------------------------

A 64-byte line is four 128-bit beats. Beat ``b`` carries bytes ``16b`` to
``16b + 15`` of the line, least significant byte in bits 7:0. The same
order holds on ``phy_data`` and ``axi_rdata``. A check line is 512 bits,
bit ``i`` in beat ``i / 128`` at bit ``i mod 128``.

- Plain field ``f`` is check-line bits ``64f + 63`` to ``64f``. Data word
  ``j`` of the line (bits ``64j + 63`` to ``64j`` of the 512-bit line, so
  beat ``j / 2``, half ``j mod 2``) is protected by field bits ``8j + 7`` to
  ``8j``.
- Packed field ``f`` is check-line bits ``36f + 35`` to ``36f``. Beat ``b``
  of the line (128 bits) is protected by field bits ``9b + 8`` to ``9b``.
  Bits 511 to 504 of a packed check line are unused. Fields 3, 7 and 10
  cross a 128-bit beat boundary.

Codes
-----

Both codes are extended Hamming codes. Number the positions of the
Hamming part from 1. Check bit ``c[i]`` sits at position ``2^i``, and the
data bits fill the remaining positions in increasing order, so ``d[0]`` is
at position 3, ``d[1]`` at 5, ``d[2]`` at 6, ``d[3]`` at 7 and ``d[4]`` at 9.

.. list-table::
   :header-rows: 1

   * - Code
     - Data
     - Hamming positions
     - Check bits
     - Overall parity
   * - (72,64)
     - 64
     - 1 to 71
     - ``c[6:0]``
     - ``c[7]``
   * - (137,128)
     - 128
     - 1 to 136
     - ``c[7:0]``
     - ``c[8]``

``c[i]`` (Hamming bits) is the XOR of the data bits whose position has bit
``i`` set. The overall parity bit is the XOR of all data bits and all
Hamming check bits. Check bits are stored as ``c[7:0]`` in one field byte
(plain) or ``c[8:0]`` in nine field bits (packed), ``c[0]`` lowest.

Decoding computes the syndrome ``s`` (Hamming check bits received XOR
recomputed) and the parity ``p`` (XOR of every received bit, data and check):

.. list-table::
   :header-rows: 1

   * - ``p``
     - ``s``
     - Result
   * - 0
     - 0
     - Clean
   * - 1
     - 0, a power of two, or a data position
     - Corrected (CE). A data position flips that data bit, the others leave data as received
   * - 1
     - beyond the last position (72 to 127, or 137 to 255)
     - Uncorrectable (UE)
   * - 0
     - not 0
     - Uncorrectable (UE)

The logged syndrome is 9 bits: ``{p, s[6:0]}`` zero-extended for the
(72,64) code and ``{p, s[7:0]}`` for the (137,128) code.

Request, return and retire
--------------------------

A request is accepted in the cycle in which ``req_valid`` and ``req_ready``
are high, and takes the window slot that ``req_slot`` shows in that cycle.
Slots are taken in order, ``0, 1, ... WINDOW_DEPTH - 1, 0, ...``, and the
block accepts up to one request a cycle. The scheduler returns the line
with ``phy_tag = {1'b0, slot}``.

For a protected line the block needs the line's check line. If a copy of
it is buffered or being fetched, the request shares it. Otherwise the block
takes a free check slot ``k`` and issues a fetch on ``chk_req`` with
``chk_req_tag = {1'b1, k}``, and the scheduler returns the check line with
``phy_tag = {1'b1, k}``. Fetches leave in the order of the requests that
caused them. Which slot is chosen is free, so a testbench must follow the tags. A miss
takes an empty slot while one exists. A slot is empty after a core reset,
and again once a stale copy has no request left that holds it. So the
first 64 distinct check lines used after a core reset all stay buffered,
and none is fetched twice, until one of them is invalidated or a 65th
distinct check line is used.

A line returns as four beats in order (beat 0 first), each in a cycle with
``phy_valid`` high and the line's tag. ``phy_valid`` may be low between
beats, but no other line's beat comes between them. A beat is dropped, and
``PROT_COUNT`` and ``IRQ_STATUS.PROTOCOL`` count it, when:

- it is a data beat whose slot is not below ``WINDOW_DEPTH``, holds no
  request, or already has four beats;
- it is a check beat whose slot has no fetch outstanding, or already has
  four beats.

A data beat may arrive in any cycle after the request's acceptance cycle,
before or after its check line.

Lines leave on the R channel in request order, four beats each, with
``axi_rid`` the request's ID and ``axi_rlast`` on beat 3. ``axi_rresp`` is
per beat: SLVERR (2'b10) when a codeword of the beat is uncorrectable,
otherwise OKAY. Corrected words are returned corrected, uncorrectable
words as received. Unprotected and unmapped lines return OKAY as received.
A request's window slot becomes free when its beat 3 is read from the
staging buffer, which is before the beat leaves the block.

Invalidation
------------

When ``chk_inv_valid`` and ``chk_inv_ready`` are high in cycle ``I``, every
buffered or pending copy of check line ``chk_inv_addr`` becomes stale.
Requests accepted before cycle ``I`` keep the copy that they already hold.
Requests accepted in or after cycle ``I`` never use a copy fetched before
``I``, so they cause a new fetch. The block raises ``chk_inv_ready`` only
when every request accepted before it has passed the directory and had its
fetch, if any, accepted on ``chk_req``. No fetch for a request accepted
before ``I`` is therefore accepted in or after cycle ``I``. ``req_ready``
is low from the second cycle after ``chk_inv_valid`` is first seen up to the
second cycle after the handshake, so a stream of requests cannot hold off
an invalidation.

The block can keep this order only if the parts around it keep theirs:

- the write path sends both its data write and its check-line update to the
  scheduler after the ``chk_inv`` handshake, and no request is accepted
  from the cycle in which ``chk_inv_valid`` rises until the scheduler has
  taken both, so the update is ordered ahead of every fetch accepted after
  the handshake;
- the front end passes each accepted read to the scheduler so that it is
  ordered against writes to its line as its acceptance cycle is ordered
  against their handshakes;
- the scheduler keeps the order of commands to one address.

Timing at the ports
-------------------

Retire latency is defined at the ports. For the line of request ``n``:

- ``A(n)``: its acceptance cycle;
- ``D(n)``: the cycle of its fourth data beat;
- ``K(n)``: the cycle of the fourth beat of the check line that it pairs
  with (left out for an unprotected or unmapped line);
- ``F(n)``: the cycle of its first R beat (``axi_rvalid`` high).

The line is complete at the head in cycle
``H(n) = max(A(n) + 8, D(n) + 2, K(n) + 2, F(n - 1) - 1)``, and its retire
latency is ``F(n) - H(n)``. It must be at most 6 cycles while ``axi_rready``
is high from ``H(n)`` on. The block gives 5, also when the check line's
fourth beat is the last term of ``H(n)``, and the bench holds it to 5.
Lines leave at one line
every four cycles while their data beats arrive back to back and their
check lines are already buffered.

The R FIFO holds at least eight beats. With ``axi_rready`` low the block
stops reading the staging buffer before the FIFO overflows, and nothing
is lost or reordered. How many lines the block moves into the FIFO while
``axi_rready`` is low is free.

Registers
---------

The control port decodes ``csr_awaddr[11:2]`` and ``csr_araddr[11:2]``.
Every response is OKAY except for a transfer that meets a core reset (see
*Clocks and resets*). Reads of an address with no register return 0 and
writes to one are ignored. Byte lanes with ``csr_wstrb`` low are not
written. A write with its last handshake at lite edge ``c`` takes effect in
core cycle ``c + 2``, and its B response is driven from lite edge ``c + 4``,
so the earliest B handshake is at lite edge ``c + 6``.

A read with its AR handshake at lite edge ``A`` returns the values held in
core cycle ``A + 1``, for the table as for every other register. Its R
response is driven from lite edge ``A + 4``, one lite cycle after the
values are taken, so that a core reset falling after the AR handshake is
answered with SLVERR (see *Clocks and resets*); the earliest R handshake
is at lite edge ``A + 6``. The next AR handshake can come at the lite edge
after the R handshake, so back-to-back reads complete once every four lite
cycles.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``TABLE_EN``: requests are accepted only while set
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``DRAINING``: core reset or drain in progress, [1] ``IDLE``: window empty and no fetch outstanding, up to three cycles late. Beats past the staging buffer do not count
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - [0] ``CE``, [1] ``UE``, [2] ``PROTOCOL``, [3] ``PHASE``, [4] ``UNMAPPED``
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - Same bits as ``IRQ_STATUS``
   * - 0x010
     - ``CE_COUNT``
     - RO, write clears
     - Corrected codewords, 32 bits, saturating
   * - 0x014
     - ``UE_COUNT``
     - RO, write clears
     - Uncorrectable codewords, 32 bits, saturating
   * - 0x018
     - ``PROT_COUNT``
     - RO, write clears
     - Dropped beats, 32 bits, saturating
   * - 0x01C
     - ``CE_THRESHOLD``
     - RW
     - [15:0] ``THRESHOLD``: count that a CE event must bring ``CE_COUNT`` to before it sets ``IRQ_STATUS.CE``
   * - 0x020
     - ``LOG_STATUS``
     - RO, W1C on [0]
     - [0] ``VALID``, [1] ``OVERFLOW``, [2] ``CLASS`` (0 CE, 1 UE), [3] ``PACKED``, [4] ``WORD``, [6:5] ``BEAT``, [15:7] ``SYNDROME``, [23:16] ``ID``
   * - 0x024
     - ``LOG_ADDR``
     - RO
     - [25:0] line address of the logged error
   * - 0x028
     - ``INFO``
     - RO
     - [6:0] ``WINDOW_DEPTH``, [15:8] 0x02 (register map version, release 1.3)
   * - 0x100 + 16r
     - ``REGION_BASE[r]``
     - RW
     - [25:0] first line of region ``r``
   * - 0x104 + 16r
     - ``REGION_LIMIT[r]``
     - RW
     - [25:0] last line of region ``r``
   * - 0x108 + 16r
     - ``REGION_CHECK[r]``
     - RW
     - [25:0] first check line of region ``r``
   * - 0x10C + 16r
     - ``REGION_MODE[r]``
     - RW
     - [1:0] mode

Bits that no field names read 0 and ignore writes. All registers reset to
0 on a core reset, except ``INFO``.

Register map version 0x02 is release 1.3. It adds ``CE_THRESHOLD``, which
is written through byte lanes 0 and 1. In
version 0x01 (release 1.2) offset 0x01C has no register, so a read returns 0,
a write is ignored and every CE event sets ``IRQ_STATUS.CE``.

Error events
~~~~~~~~~~~~

Every decoded codeword is one event: a plain beat gives two (word 0 is the
low half), a packed beat one. The events of a beat happen in one cycle.
While ``axi_rready`` has been high in every cycle since ``axi_rvalid`` was
last low, that is the cycle before the beat is offered on the R channel.
Otherwise the beat may wait in the R FIFO and be offered later.

``CE_COUNT`` and ``UE_COUNT`` add every event, so a plain beat can add 2 in
one cycle. A write with at least one byte strobe set clears a counter, and a
write with none leaves it. A counter write and events in the same cycle
leave the counter at the number of those events. ``IRQ_STATUS``,
``IRQ_ENABLE``, ``CTRL`` and the clear bit of ``LOG_STATUS`` are written
through byte lane 0.

For a write whose last handshake is at lite edge ``c``, a counter clear and
a ``CE_THRESHOLD`` write count as writes of cycle ``c + 1``, and every other
register write as one of cycle ``c + 2``. So a new threshold applies to the
CE events of cycle ``c + 2`` onwards. The counter itself changes at edge
``c + 2`` like the other registers, but it takes each event one cycle after
the event happens.

The log takes the first event after ``VALID`` was cleared: class, mode,
word (0 for packed), beat, syndrome, request ID and line address. Two
events in one beat log word 0 and do not set ``OVERFLOW``. Any event in a
later beat while ``VALID`` is set sets ``OVERFLOW``. Writing 1 to
``LOG_STATUS[0]`` clears ``VALID`` and ``OVERFLOW``, the other fields and
``LOG_ADDR`` keep the logged values until the next event is logged, and an
event in the same cycle as the clear is logged. The log takes an event in
the event's cycle.

``IRQ_STATUS`` bits are set by: a CE event that passes the threshold, a
UE event, a dropped beat, a ``lite_clk_en`` phase error, and an unmapped
request. Each bit is set in the cycle of its event. A dropped beat is an
event of the second cycle after the beat, and an unmapped request one of
the second cycle after its acceptance. A set and a write-1-to-clear in the
same cycle leave the bit set. ``csr_irq`` is high while
``IRQ_STATUS & IRQ_ENABLE`` is not zero. ``csr_irq`` changes at the first
lite edge at or after edge ``t + 2``, where ``IRQ_STATUS & IRQ_ENABLE``
changes at edge ``t``.

Corrected-error threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

``CE_THRESHOLD`` lets software take the CE interrupt only once corrected
errors have built up. Let ``e(t)`` be the number of CE events in cycle
``t`` (0, 1 or 2) and ``C(t)`` the count after them. ``C(t)`` is
``C(t - 1) + e(t)``, saturated at 2^32 - 1, or ``e(t)`` alone when a counter
clear falls in cycle ``t``. A CE event in cycle ``t`` sets ``IRQ_STATUS.CE``
when ``C(t)`` is at least ``THRESHOLD`` as it stood before any write of
cycle ``t``. So:

- the bit is set in the cycle of the event for every threshold, and a
  write-1-to-clear in the next cycle clears it;
- a plain beat that takes the count from ``THRESHOLD - 1`` to
  ``THRESHOLD + 1`` sets it;
- once the count has reached the threshold, every later CE event sets the
  bit again until ``CE_COUNT`` is cleared;
- a count of 0x10000 or more, a saturated one included, passes every
  threshold;
- with ``THRESHOLD`` at 0 or 1 every CE event sets the bit, as in release
  1.2.

A threshold write applies to the events of later cycles, so a CE event in
the cycle of the write is judged against the old value. A counter clear in
the cycle of a CE event leaves the count of that cycle's events, and the
event is judged against that count alone. The control port makes one write
at a time, so a threshold write and a counter clear never fall in one
cycle. UE, PROTOCOL, PHASE and UNMAPPED do not depend on the threshold.

Register writes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table write and requests meet on the table. A request accepted after the
write's B response uses the new value. A request accepted before the
write's W handshake uses the old value. For a request accepted in between
either value may be used. Clearing ``CTRL.TABLE_EN`` stops acceptance
within four cycles of the write's last handshake and lets accepted requests
finish. Setting it lets ``req_ready`` rise within 12 cycles of the write's B
response (lite edge ``c + 4``), once the drain has ended.

Scan
----

In shift mode (``test_mode`` and ``scan_en`` high) the eight chains shift
from ``scan_in[i]`` to ``scan_out[i]`` on core_clk and every clock gate is
open. While ``test_mode`` is high the core reset synchronizer passes
``core_rst_n`` straight through, so that the tester controls the core
reset. The lite reset has no such bypass, because its two run flops are
scan flops.

With ``test_mode`` high and ``scan_en`` low, as in the capture cycles of a
scan test, the block works as in functional operation, except that the
release of a core reset is seen at the first core edge after
``core_rst_n`` rises. The drain and the control port therefore come out of
the reset two cycles sooner than in functional operation.

With ``test_mode`` low, ``scan_out`` is 0. Before scan insertion the RTL
ties ``scan_out`` to 0.
