Serin-PPK integration notes
===========================

Serin-PPK (``serin_ppk``) is a hardened block of about 722 by 242 um that sits
between the buffer fabric on its north edge and the LDPC engines on its south edge.
That outline comes from the first placement and is fixed at RTL freeze. It contains
four hardened lanes (``ppk_lane``) and a fabric column with the codeword banks and
crossbars. These notes tell you how to connect, clock, reset and program it, what
the host must do to read sectors back, and which views you receive. The signals and
their meaning are in *Serin-PPK interface*.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 50 8 34

   * - Edge
     - Ports
     - Pins
     - Budget
   * - North
     - ``bf<i>_pk_*``, ``bf<i>_up_*``, ``bf<i>_ur_*``, above lane i
     - 2,564
     - 420 ps in and out
   * - North
     - ``clk_core``, at the middle of the edge
     - 1
     - clock
   * - South
     - ``fs<j>_tx_*``, ``fs<j>_rx_*``, under the fabric column on M5 and M7
     - 1,136
     - 515 ps in and out
   * - West
     - ``ring_in_*``, ``ring_out_*``
     - 18
     - 2 ns in and out
   * - West
     - ``clk_ring``, ``rst_core_n``, ``rst_ring_n``
     - 3
     - clock, asynchronous resets
   * - West
     - ``scan_en``, ``scan_in[53:0]``, ``scan_out[53:0]``
     - 109
     - as the SDC gives

Budgets count from the mean clock arrival at the block's port registers. Every
port is registered next to its pin. The block assumes a ``BUFx2_ASAP7_75t_R``
driver on every input and loads of 4 fF on the north and ring outputs and 8 fF on
the south outputs. Lane i's north pins lie above lane i (west to east, lanes 0 to
3), and port j's south pins lie in order under the column. Signals route up to M7
inside the block. The power mesh is on M8 and M9, and the supply pins are on M9.

Clocks and resets
-----------------

``clk_core`` runs at 1,066.7 MHz and is the buffer fabric's clock. The block's
tree is built for at most 595 ps from the ``clk_core`` pin to every flop and SRAM,
so that you can balance it with the buffer fabric and the flash-side neighbours.
``clk_ring`` runs at 200 MHz and is asynchronous to ``clk_core``. In scan shift
both clocks run at 100 MHz with ``scan_en`` high, and in functional modes you must
hold ``scan_en`` low.

Bring the block up in this order:

#. Start both clocks.
#. Hold ``rst_core_n`` and ``rst_ring_n`` low for at least 20 ns (four
   ``clk_ring`` cycles) with both clocks running.
#. Release both resets, in either order. Each domain leaves reset after the fourth
   rising edge of its clock after the pin rises. The ``ready`` outputs of the
   ``bf`` and ``fs`` ports first rise at the fifth ``clk_core`` edge, so their
   first transfer is at the sixth. The ring takes a frame that starts in the
   cycle after the fourth ``clk_ring`` edge.
#. Read ``ID`` of node 0 over the ring. A ``CORE_RESET`` status means the
   ``clk_core`` logic is still in reset, so repeat the access until it answers
   ``OK``.
#. Write ``ROUTE`` if lane i's pages must not go to port i, then start traffic.

You can reset one domain alone. A core reset loses every codeword, sector and
request in flight and returns ``ROUTE`` and the counters to their reset values,
so you must program ``ROUTE`` again afterwards. A ring reset loses only a frame in
flight and leaves the configuration and the data paths running. A domain's ports
can still transfer up to the fifth edge of its clock after its pin falls, and such
a transfer is lost with the rest in flight. *Serin-PPK interface* (Clocks and
resets) gives the exact edges.

Ring programming
----------------

The ring runs from ``ring_in`` through the top node (node 0) and lanes 0 to 3
(nodes 1 to 4) to ``ring_out``. Send one 6-byte frame at a time with ``valid``
high, and wait for its response at ``ring_out`` before you send the next. The
response has bit 7 of byte 0 set and carries the status in bits 2:0.

``ROUTE`` (node 0, address 0x01) picks the write port of each lane's pages, two bits
a lane. Its reset value 0x0000_00E4 sends lane i to port i. The port of a page is
taken from ``ROUTE`` when the page's first codeword is granted a port, so a new
value takes effect at every page whose first codeword has not been granted yet, and
a page never splits across ports. Several lanes can share a port, and they are then
served round-robin one codeword at a time.

=========================================  ==================================  ===================================
Access                                     Request bytes 0 to 5                Response bytes 0 to 5
=========================================  ==================================  ===================================
route lanes 0 and 1 to port 0, lanes 2     ``08 01 A0 00 00 00``               ``88 01 A0 00 00 00``
and 3 to port 2 (``ROUTE`` = 0xA0)
read ``STATUS`` of lane 2 (node 3)         ``30 01 00 00 00 00``               ``B0 01`` and the status word
=========================================  ==================================  ===================================

A write to a counter clears it. Read the error counters of each lane
(``PACK_DESC_ERRORS``, ``UNPACK_HEADER_ERRORS`` and the others) and
``RX_ORDER_ERRORS`` of node 0 to monitor the media and the flash side.

Reading sectors back
--------------------

A read is a run of codewords of one lane that one flash-side port sends in
order. The flash side marks its first codeword with ``sor`` and its last with
``eor``, counts ``index`` from 0, and gives every codeword the read's 4-bit
``tag``. ``bf<i>_ur`` has one request channel for each flash-side port, and
channel j (``bf<i>_ur_valid[j]``, ``bf<i>_ur_ready[j]`` and field j of
``bf<i>_ur_lba``, ``bf<i>_ur_tag``, ``bf<i>_ur_index`` and ``bf<i>_ur_last``)
carries the requests for the reads of port j. The host must follow these rules:

- Have each port send every codeword of a read before any codeword of another
  read. A lane is held from ``sor`` to ``eor``, so two ports that interleave the
  reads of two lanes in opposite order wait for each other for ever.
- Send one request for every sector whose record starts and ends within the read,
  including sectors that you do not need, on the channel of the read's port.
- Drive each port's channel in that port's stream order, and do not make one
  channel's requests wait for a transfer on another channel. The lane answers
  sectors in stream order across ports, so such a wait can stop the lane.
- Give each request the sector's full 48-bit LBA, the read's tag, and the
  ``fs<j>_rx_index`` of the codeword in which the sector's header starts.
- Mark the last request of each read with ``last``. Every read needs at least one
  request, so a read that holds no whole sector gets one request, which is
  answered ``NOT_FOUND``.
- Send no request for a sector whose record runs past the read's last codeword.
  Extend the read instead if you need that sector.
- Do not reuse a tag on a port while a read with that tag still has an open
  request. The flash side must deliver the reads of one lane on one port in the
  order in which they were issued.
- Send a read's requests with its codewords or ahead of them. A sector waits for
  its request and holds the lane's slots meanwhile, which stops the read port.

Each channel has its own input register and a queue of four open requests, and
``bf<i>_ur_ready[j]`` is low while port j's queue is full. A request waits only for
its own port's queue, so every request order that follows these rules completes.
Every request is answered exactly once, with the request's LBA, port and tag on
``bf<i>_up``. Responses of one port and tag come in request order, and the order
between ports is free, so match them by port and tag. A response with data and
status ``OK``, ``CRC_ERROR`` or ``LBA_ERROR`` carries the sector. ``NOT_FOUND``
is a single beat with no data.

A read port that offers a codeword for a lane held by another port's read takes
up to two words of that codeword into its own registers, then drops ``ready`` and
holds them until the lane is free. The codewords behind it on that port wait too.
Spread the reads of one lane over ports only where this stall is acceptable.

Hand-off views
--------------

The flow builds each level with OpenROAD-flow-scripts under ``build/flow/``. A
lane's results are in ``build/flow/ppk_lane/results/asap7/ppk_lane/base/``, its
abstract views in ``build/flow/ppk_lane/views/``, and the block's results in
``build/flow/serin_ppk/results/asap7/serin_ppk/base/``.

======================  ======================  =====================================
View                    Built by                File
======================  ======================  =====================================
GDS                     ``make lane-final``,    ``6_final.gds``
                        ``make top-final``
netlist                 as GDS                  ``6_final.v``
SPEF                    as GDS                  ``6_final.spef``
lane LEF and Liberty    ``make lane-abstract``  lane's views, one Liberty a corner
SDC, by mode            in the repository       ``constraints/serin_ppk.sdc`` and
                                                ``constraints/ppk_lane.sdc``
grade set-up script     in the repository       ``constraints/grade.tcl``
======================  ======================  =====================================

The SDC serves all four modes. Set ``SIGNOFF_MODE`` to ``func``, ``func_eol``,
``shift`` or ``shift_eol`` before you read it from the repository root (the
default is ``func_eol``). It sources the clock definitions and the grade's set-up
script, which applies the derates of the mode, and it takes the port budgets from
the mean clock arrival through the sign-off tool's SDC procedures. The Liberty views
are written one corner to a session and without a driving cell on the inputs, so
that your own driver is timed once. OpenSTA's ``write_timing_model`` leaves the
derates out, so each input pin's setup and hold values are then moved by what the
``func_eol`` derates take from the lane's own paths behind that pin (in a session of
its own a corner, ``flow/scripts/view_derates.tcl``; the figures of each pin are in
``ppk_lane_CORNER.derates.txt`` beside the views). The same script makes each check a
table over the input pin's transition (0, 20, 40 and 80 ps), timed again with each
transition set on the lane's inputs, since ``write_timing_model`` times its scalar checks
from an ideal edge: a slow edge lengthens the lane's setup checks (lane 0's ``tx_ready`` by
about 12 ps at 32 ps of transition at SS) and shortens most hold checks. The clock pin's
own transition is not in the tables. Apply your derates to the views'
clock-to-output arcs as to any cell, and none to their checks. In the other modes the
checks are pessimistic by the difference in derates. The Makefile does not yet write
the block's own LEF and Liberty.

Scan shift check
----------------

The scan shift check simulates a netlist in Icarus with ``scan_en`` high and
both clocks running, and compares every chain with the chain report that
``flow/scripts/scan_insert.tcl`` writes (``scan_chains.txt`` in the level's ORFS
reports folder). Use it on the routed netlists before you build scan patterns,
because the patterns must follow the reported lengths and parities. After
``make lane-final top-final`` run:

.. code-block:: shell

   make scan-shift
   make scan-shift-bad

``scan-shift`` runs ``scan-shift-lane`` (the lane's 12 chains) and then
``scan-shift-top`` (all 54 chains of the block). At the block the top's netlist is
read with the lane's netlist in each of the four lane instances, so the lanes'
chains are shifted through the block's own pins. Lane i's chains are expected on
``scan_in[12i+11:12i]`` with the lengths of the lane's report, and chains 48 to 53
with those of the top's report. To check other netlists, for example ones written
from a placed database with ``write_verilog``, set these variables:

=====================  ==================================================================
Variable               Default
=====================  ==================================================================
``SCAN_LANE_NETLIST``  ``build/flow/ppk_lane/results/asap7/ppk_lane/base/6_final.v``
``SCAN_LANE_REPORT``   ``build/flow/ppk_lane/reports/asap7/ppk_lane/base/scan_chains.txt``
``SCAN_TOP_NETLIST``   ``build/flow/serin_ppk/results/asap7/serin_ppk/base/6_final.v``
``SCAN_TOP_REPORT``    ``build/flow/serin_ppk/reports/asap7/serin_ppk/base/scan_chains.txt``
=====================  ==================================================================

The testbench is generated from the netlist's ports. Every input other than the
clocks, ``scan_en`` and ``scan_in`` is held low, and both clocks run in phase at
100 MHz. Each ``scan_in`` bit starts at a random value and then flips with a chance
of one in 16 each cycle, which keeps the functional logic quiet enough for Icarus.
The shift lasts twice the longest
chain plus 128 cycles, so every chain shifts out more bits than it holds. A chain
passes when its ``scan_out`` equals its own ``scan_in`` delayed by exactly the
reported length on every cycle after that length, inverted when the reported
inversion count is odd. For a failing chain the check names the ``scan_in``, delay
and polarity that ``scan_out`` follows instead, if any. The run prints one line
for each chain and ends with ``SCAN PASS`` or ``SCAN FAIL``. A missing netlist or
report, a chain without a report entry, an unreadable report line, a failed build
and a time-out (1,500 s for each step) all fail.

The netlists use the kit's cell models, with the other thresholds mapped to the
RVT models by ``tests/xcheck/prepare_netlist.py``, and the SRAMs use
``tb/models/fakeram_256x128.sv``. The sequential models are a copy written at run
time without their timing sections and with a 10 ps delay on every flop and latch
output. The simulation has no other delays, so without it a flop at the end of a
deeper clock tree would take its neighbour's new value on the same edge.

``scan-shift-bad`` copies the lane netlist, swaps the ``SI`` connections of the
flop 300 places before the end of chain 3 and the flop 500 places before the end
of chain 7, and runs the check on the copy. It passes only when exactly those two
chains fail, each following the other's ``scan_in`` after the length that the swap
gives (619 and 1,019 cycles on the placed lane).

So far the check has been run on placed netlists only, written with
``write_verilog`` from ``3_place.odb`` of the lane of the ``make flow-ci`` run
recorded with ``top-place-3`` and of the block of ``top-place-3``. With the check
of commit 9e10518 all 12 lane chains and all 53 block chains pass. The lane takes
about 2 minutes and the block about 10 minutes (1 minute to compile, 1 minute to
load and 8 minutes to shift 1,810 cycles) on one core of a busy 15-core machine.
The routed netlists have not been checked.

A pass shows that every chain runs from its ``scan_in`` pin to its ``scan_out``
pin through exactly the reported number of flops, with the reported polarity,
that no chain is cut or crossed with another, and that the clock gates pass the
clock while ``scan_en`` is high. It does not show:

- shift timing, which sign-off checks in the ``shift`` and ``shift_eol`` modes
- capture with ``scan_en`` low, or the fault coverage of any pattern set
- that each flop is on a chain of its own clock, because both clocks run together
- the order of the flops within a chain, or the last flop named in the report

Once both levels are routed, the checks in *Serin-PPK hand-off checks* time the
block flat across its lanes in every mode and report the ``clk_core`` insertion
delay and skew, the cell mix and the clock layers. Run them with ``make handoff``.
