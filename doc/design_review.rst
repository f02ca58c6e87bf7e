Serin-PPK design review
=======================

The plan was reviewed against the requirements alone, by working concrete cases
through it and recomputing its budgets. Rows 1 to 11 are the findings of that
review, and rows 12 to 16 are cases found by a second reading of the plan. Rows 17
to 22 are faults that the first runs of the design found: the unit and top-level
testbenches, the four-state check and the first placement of each level. Rows 23
and 24 come from a later placement of the block, rows 25 to 27 from its
runs through the clock tree, rows 28 to 30 from the first sign-off runs of
both levels, row 31 from the block's timing ECO, row 32 from its sign-off runs and row 33 from
a rebuild of the block from synthesis. Row 38 comes from flat timing of the block's
sign-off layout. Rows 34 to 36 are faults found later by working cases
through the interface, the RTL and the floorplan generator. The fix in each row is the design
as it now stands, which the specification and *Serin-PPK interface* describe.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A header fails its CRC-8 in the codeword after the one being merged, and
       the next codeword with an offset field is two slots ahead. The walker may
       not go there, the merge never leaves its slot, no slot is released, and the
       read port that carries the lane's next codeword holds ``ready`` low for
       good. A raw sector whose CRC-8 byte lies in a 0xFFFF codeword hangs the
       same way.
     - serious
     - The walker seeks the next codeword of the read whose offset field is not
       0xFFFF. Slots are released by the walker and merge marks, so no slot waits
       for a sector that the merge will never read.
     - ``header_errors``
   * - 2
     - After a dropped chain the checker pairs every later sector with the wrong
       request, so every later check on the lane fails until reset.
     - serious
     - Requests carry port, tag and codeword index. A sector pairs with the
       request of the same tag and index, and older requests are answered
       ``NOT_FOUND``.
     - ``header_errors``
   * - 3
     - A lane's next codeword arrives on a second port while the first is in mid
       read, or is decoded first. Round-robin grants then reverse or interleave
       the lane's stream and sectors are lost.
     - serious
     - A lane is held by one port from the first to the last codeword of a read.
       The read ports carry tag, index, start and end of read, and a break in
       order is counted in ``RX_ORDER_ERRORS``.
     - ``two_ports``
   * - 4
     - A flush with 1 to 11 bytes left in the codeword cannot end on a whole pad
       header, and the next codeword's chain then disagrees with its offset field.
     - serious
     - The pad header has no payload and no CRC. With 1 to 7 bytes left it runs on
       into the next codeword, whose offset field points past it. Descriptors that
       could look like a pad are consumed and counted in ``PACK_DESC_ERRORS``.
     - ``flush``
   * - 5
     - One ``scan_in`` and one ``scan_out`` pin force a single chain of over 9,000
       flops that mixes both clocks.
     - serious
     - 54 chains split by clock domain, twelve in each lane (chain 0 on
       ``clk_ring``) and six at the top (one on ``clk_ring``), each of at most
       about 900 flops. The top's sixth chain came when its five reached
       1,108 flops (``top-final-1``).
     - scan shift simulation through every chain, and the placed-design check of
       chains and pin sides
   * - 6
     - A read starts at a codeword that does not follow the last one. The walker
       carries the old chain into it and builds a sector from two unrelated
       codewords. A read that ends in mid sector leaves the merge waiting for
       ever.
     - serious
     - The first codeword of a read starts a new chain at its offset field with no
       error. A sector whose record ends past the read is dropped without an
       entry, and the host requests only sectors that start and end in the read.
     - ``reads``
   * - 7
     - The word shared by one sector's CRC and the next sector's payload is read
       twice, so at 512 bytes the merge needs about 33.1 reads for every 32.8
       words filled and unpack falls 1.1% short of full rate.
     - serious
     - The shared word stays in the merge window, so every stored word is read
       exactly once.
     - ``workload`` (unpack figure)
   * - 8
     - At the pack ping-pong hand-over a request and grant at the codeword
       boundary lose two or more cycles a codeword, and raw sectors give 67.5 to
       67.8 GB/s.
     - serious
     - The drain reads word 0 of the next complete codeword in the cycle after the
       last write, and a port moves to a waiting complete codeword with no idle
       cycle.
     - ``raw_stream``, ``workload`` (pack figure)
   * - 9
     - Sector bytes at the buffer-fabric ports cannot reach 16 bytes a cycle
       because of the 12-byte record and 2-byte offset overheads, so a figure
       counted there misses 68 GB/s for any design.
     - minor
     - The figures count codeword bytes at the flash-side ports.
     - ``workload``
   * - 10
     - The bus strip was to carry lanes 0 and 1, the south port registers and the
       west-edge nets, about 1,260 nets, against about 850 tracks in 20 um and 290
       in a 6 um channel.
     - serious
     - The lanes' pins that face the top lie on their east edge, so lanes 1 and 2
       enter the column directly. The ``fs`` pins and port registers lie under the
       column. The strip carries only lane 0 (or 3) and the west-edge nets, about
       700 at its fullest point, and is sized so that they take at most half of
       its tracks (about 37 um).
     - global route of the top with its congestion map
   * - 11
     - In a top slot the walker loop took three cycles, against one header every
       two cycles in the requirements.
     - minor
     - Two cycles in either kind of slot, with the bank's read data used in the
       lane without a register. If that path does not close, the top-slot loop
       takes three cycles and the queue floor stays at 1,012 bytes.
     - placed timing of the lane-to-bank path at SS in ``func_eol``, and
       ``workload``
   * - 12
     - A slot yields no queued sector (a 0xFFFF codeword, a skipped codeword, or a
       read's first codeword that holds only a dropped tail). Releasing slots only
       when the merge leaves them then never frees it, and the unpack lane hangs.
     - serious
     - The oldest slot is released once it lies before both the walker mark and
       the merge mark.
     - ``reads``, ``header_errors``
   * - 13
     - The outbound port is granted to a lane before its codeword is full. A lane
       whose data stops then holds the port, and another lane's complete codewords
       wait behind it.
     - serious
     - A port is granted only to a lane that offers a complete codeword, and never
       ahead of time.
     - ``raw_stream`` (two lanes on one port, one stopping mid-codeword)
   * - 14
     - Reads of one lane arrive on two ports. Requests paired in arrival order then
       meet the sectors of the other read, and both reads answer with the wrong
       data.
     - serious
     - Requests carry their port, and each port has its own request queue in the
       lane.
     - ``two_ports``
   * - 15
     - After a skip the checker matches requests on LBA bits 31:0 alone. A sector
       rewritten within one read occurs twice, and the request can pair with the
       other version and return it as good.
     - serious
     - Pairing is by tag and codeword index, and the LBA is compared only to set
       ``LBA_ERROR``.
     - ``header_errors`` (rewritten LBA that occurs twice)
   * - 16
     - The last sectors of a read are lost (a damaged header or a tail past the
       read). Their requests are never answered, and the host waits for ever.
     - serious
     - The walker pushes an END entry when it leaves a read, and the checker
       answers ``NOT_FOUND`` to every open request of that read up to the one
       marked last.
     - ``header_errors``, ``reads``
   * - 17
     - Placed timing of the block misses by 693 ps on the bank read data to lanes
       0 and 3. Their banks lie in the wrong half of the column (375 um from
       ``u_bank6`` to lane 3's pins), and the walker uses the read data in the
       same cycle.
     - serious
     - Each lane's banks lie in the column half on its own side, with those of
       lanes 0 and 3 facing the outer channels. The lane registers the bank read
       data at its input, and the walker loop takes three cycles.
     - placed timing of the block (found in ``top-place-1``)
   * - 18
     - The lane synthesizes to 63,025 cells and places to 67,446, 2.4 times the
       26,000 planned. The lane outline grows from 110.6 by 164.2 um to 134.8 by
       196.6 um and the block from 622 by 207 um to 721.9 by 241.9 um.
     - serious
     - No cut in function, because the estimate had no room for logic that the
       design needs (request queues, pack window and its input stage, CRC delay
       lines, beat FIFO and delay line, output skids). ``SECTOR_QUEUE_DEPTH`` is
       4, and the outline follows the measured area until it is fixed at RTL
       freeze.
     - synthesis and placement of the lane (found in ``lane-place-1``)
   * - 19
     - A flash-side port that waits for a lane held by another port takes up to
       two words of its codeword into its registers before ``ready`` falls,
       which the interface did not allow.
     - minor
     - The interface now allows two words and requires them to be held until the
       codeword can go on. Reads still never interleave in a lane.
     - ``two_ports``
   * - 20
     - The pack port takes one idle cycle a sector. At 512-byte sectors the
       stream brings 524 bytes in 33 cycles, the port is 99.3% busy and pack
       gives 67.79 GB/s, below the goal.
     - serious
     - The ingress hands a record's last partial chunk to the aligner together
       with the next beat, and the aligner's window is 48 bytes.
     - pack unit testbench (port busy for each length), ``workload``
   * - 21
     - An END entry at the head of the sector queue gives no merge mark, so the
       slot of a sector entry behind it can be released before the merge reads
       it.
     - serious
     - The merge mark is the sequence number of the head entry, whatever its
       kind.
     - locate and deliver unit testbenches
   * - 22
     - The sideband outputs of the ``bf<i>_up`` port are unknown after reset in a
       four-state simulation.
     - minor
     - The port register's sideband is reset.
     - four-state check (``make xcheck``)
   * - 23
     - Placed timing of the block misses by 262 ps on the bank read data to lane
       0 (``u_bank0`` to ``u_lane0/bank0_rdata``, 291 um, arriving at 777 ps
       against 515 ps required). The walker loop still used the read data in
       the cycle in which it arrived, so the fallback of row 11 is needed.
     - serious
     - The lane registers ``bank0_rdata`` and ``bank1_rdata`` at its input. The
       walker loop takes three cycles a header in a top slot and two in a local
       slot, and the merge reads every slot with a latency of 9 cycles to the
       port. The lane's input budget on the bank read data rises from 350 to
       700 ps.
     - ``workload``, and placed timing of the block (found in ``top-place-3``)
   * - 24
     - Placed timing of the block misses by 148 ps from ``ROUTE`` through the
       outbound crossbar's grant logic to ``tx_ready`` of lane 3. ``tx_ready``
       depended on the lane's own ``tx_valid`` and ``tx_first``, so the handshake
       crossed the lane's boundary twice in one cycle. The lane's next-worst path
       also starts at ``tx_ready`` (+0.4 ps in ``lane-place-2``).
     - serious
     - Each lane's codeword stream enters the top through a two-entry register
       slice, and ``tx_ready`` comes from its register. The lane's ``tx_ready``
       budget falls from 470 to 250 ps. The pack path takes one more cycle at
       the same throughput.
     - placed timing of the block (found in ``top-place-3``), ``raw_stream``,
       ``backpressure``, ``workload``
   * - 25
     - Placed timing of the block misses by 494 ps at ``u_bank6``'s address
       (``top-final-1``). The eight banks stood in the column, so lane 3's
       address, which leaves the walker's adder late in the cycle, went round
       lane 2 through the strip, about 700 ps of buffered wire against the 110
       ps that the lane's 200 ps output budget leaves for it. Lane 0's banks
       missed the same way (-417 ps at ``u_bank0``).
     - serious
     - The banks of lanes 0 and 3 stand beside their lanes, across a 20 um
       channel from the lanes' bank pins, and the column keeps the banks of
       lanes 1 and 2. The floorplan check holds every bank within 200 um of its
       lane's bank pins.
     - ``make check-floorplan-top``, placed timing of the block (found in
       ``top-final-1``)
   * - 26
     - Placed timing of the block misses by 369 ps at ``u_lane3/rst_core``.
       One core reset stage drove all four lanes, whose reset pins lie up to
       450 um apart, against the lane's 375 ps input budget.
     - minor
     - Each lane takes its core reset from a top stage of its own
       (``g_lane_reset``), fed by the core synchronizer and placed beside the
       lane. Reset stages carry a keep attribute, since synthesis merges equal
       registers. The lanes and the top still leave reset on the fourth edge.
     - core reset release in the top-level testbench, placed timing of the
       block (found in ``top-final-1``)
   * - 27
     - After the tree, the addresses of ``u_bank1`` and ``u_bank7`` miss by 99
       and 86 ps and ``u_lane0/tx_ready`` by 116 ps (``top-final-2``). The
       SRAM's address and enable pins lie at the top of its pin edge, 130 to
       150 um above the lanes' bank pins, and the codeword slice's ready flop,
       which both the lane and the slice's own logic read, was placed with the
       slice's logic.
     - serious
     - Every bank is flipped about the x axis, which puts its address and
       enable at the bottom. The slice drives the lane's ready from a copy of
       its ready flop, which serves the lane alone. Placed again
       (``top-place-7``), the block misses by 58 ps at ``u_lane0/tx_ready``
       and by 7.5 ps at ``u_bank7``, against 211 ps and 190 ps.
     - placed timing of the block, ``make check-floorplan-top`` (found in
       ``top-final-2``)
   * - 28
     - The clock buffers of the banks beside lanes 0 and 3 (``clkbuf_sram_0``,
       ``_1``, ``_6`` and ``_7``) hung on the column trunk. Their nets crossed
       lane 1 or 2 and were moved round it into the strip, and their inputs
       reached 519.8 ps of transition at SS (``top-final-2``). The trunk carried
       the detours, and the flat insertion was 736.9 ps with 410.4 ps of skew.
     - serious
     - Each bank's clock comes from the nearest stage of the trunk or of the
       lanes' branches in the north channel that reaches it without crossing a
       lane, repeated down the bank's channel every 70 um
       (``sram_clocks.tcl``). The outer banks hang on ``clkbuf_west_4`` and
       ``clkbuf_east_4``. After the tree of ``top-final-3`` the banks arrive at
       448 to 494 ps against a target of 464.6 ps.
     - electrical and clocks in the block's sign-off, ``make handoff``
       (found in ``top-final-2``)
   * - 29
     - A register that stands apart from the others can be left by the tree
       builder on a net of an upper level of the tree. The lane's
       ``merge_late_source[1]`` had 101.2 ps of clock transition at TT
       (``lane-signoff-2``), and the block's ``u_rx_port0.entry[19]`` had 230.8
       ps and arrived 133.4 ps after the mean of the port registers
       (``top-final-2``), against limits of 60 ps and 46.9 ps.
     - minor
     - After the tree, and again in the ECO, a register clock pin over 60 ps
       moves to the nearest leaf of the same gate or root, or gets a repeater a
       quarter of the way along its wire where no leaf register lies within 15
       um (``clock_sinks.tcl``). The block's first tree of ``top-final-3`` moved
       25 pins.
     - clocks in the sign-off of both levels (found in ``lane-signoff-2`` and
       ``top-final-2``)
   * - 30
     - The block's static drop reached 1.60% on VDD at lane 1 against its 1.5%
       share (``top-final-2``). The drop analysis draws each lane's current at
       the lane's centre column, and the M8 straps carried up to 3.2 mA each
       from the M9 crossings 20 um apart.
     - minor
     - The M8 and M9 mesh has a 10 um pitch (``pdn_top.tcl``). No signal
       routes above M7, so the mesh takes no routing tracks.
     - ir in the block's sign-off (found in ``top-final-2``)
   * - 31
     - The block missed setup by 134.2 ps at SS (``top-final-3`` sign-off, 243
       endpoints). Lanes 0 and 3's ``tx_data`` reached the codeword slices
       through chains of up to 16 BUFx2 and BUFx3 cells, about 13 um apart over
       220 to 270 um, which placement's repair had laid at placement parasitics
       (711 ps from the lane's pin to the flop), and the tree's repair only
       sized them. The addresses of banks 1 and 7 from lanes 0 and 3 missed by
       up to 75.6 ps: the lanes drive them 934 ps after their clock pin. In the
       ECO, the transition repair stacked up to four buffers in a row beside a
       load whose driver kept its extracted long wire in the timer, and hold
       repair at a 15 ps margin broke setup again by up to 50 ps.
     - serious
     - The block's ECO (``eco.tcl``) rebuilds each chain of four or more
       single-fanout buffers on a path under 10 ps of slack as BUFx6f cells
       every 60 um (``rebuild_chains.tcl``: 125 chains, 1,528 buffers replaced
       by 382), delays the clocks of banks 1 and 7 by one BUFx2 (their read data
       had 122 ps of setup slack and their inputs 37.8 ps of hold slack at FF),
       buffers a transition miss at its driver and estimates both nets again,
       repairs hold to a 5 ps margin without breaking setup, and repairs setup
       and hold once more after the transition repair. Stopped before routing,
       it reached +5.2 ps setup, +5.3 ps hold and no transition miss at its own
       parasitics.
     - slack and electrical in the block's sign-off (found in ``top-final-3``)
   * - 32
     - The block's fabric inputs into lanes 0 and 3 missed setup at SS
       (``top-signoff-3``: -7.9 ps from ``bf0_up_ready`` through one BUFx6f
       input buffer to the lane pin), and ``bf_ur_port[1]`` into lanes 1 and 2
       missed hold at FF (-7.5 ps). The lane takes the block's whole 420 ps
       budget on its ``bf`` pins, which sit under the block's, so the block's
       input buffer and wire have no room. Lanes 0 and 3 clock their registers
       about 40 ps before the block's own registers, from whose mean the
       budgets count, and their outputs had 22.6 and 19.4 ps of setup room.
       The lane's views also timed their checks from an ideal edge: flat timing
       read lane 0's ``tx_ready`` about 12 ps worse than the view.
     - serious
     - The lane's views carry their checks as tables over the input transition
       (``view_derates.tcl``). The block's third ECO round makes the buffer
       before lane 0's clock pin a BUFx2_R and lane 3's a BUFx3_R (their
       clocks later by 16.1 and about 12 ps at SS, 4.6 and about 3 ps at FF).
       Lanes 0 and 3 take ``tx_ready`` from a relay slice beside them (row 33),
       and the request port has no ``bf_ur_port`` pin since row 34. Not done: a
       lane budget on the ``bf`` inputs that leaves the block room for its
       input buffer (a lane constraint change and rebuild); the margin left in
       ``top-signoff-5`` was 2.1 ps of setup.
     - slack in the block's sign-off (``top-signoff-5``: +2.1 ps setup, +4.3 ps
       hold; found in ``top-signoff-3``)
   * - 33
     - Built again from synthesis against the lane views whose checks are tables
       over the input transition, the block missed setup at placement at
       ``u_lane3/tx_ready`` by 104.8 ps and at ``u_lane0/tx_ready`` by 40.9 ps
       (``clean-rebuild-1``), and by 77.4 ps after the tree. The slice's ready
       flop sits in the column about 300 um from the lane's pin, and the lane's
       own logic takes 654 ps from that pin at SS. In ``top-final-4`` only the
       ECO's chain rebuild and SLVT repeaters had closed it, on the routed
       database. Moving the ready flop to the pin failed (-584.3 ps on its own
       input, which starts at the lane's ``tx_valid``).
     - serious
     - Lanes 0 and 3's codeword streams pass a relay slice (a second
       ``ppk_codeword_skid``) before the column's slice, so no wire crosses the
       whole distance between registers. Those lanes' words reach the crossbar one
       cycle later, which no requirement limits. The relays add 536 flops and
       four clock gates. The placer left each relay between the lane and the
       column, its ready flop's path still at -104.3 ps, so after global
       placement the block moves each relay's cells into the strip below its
       lane's ``tx`` pins (``relay_place.tcl``): placed again against views
       written from the rebuilt lane's tree, setup +35.9 ps, ``tx_ready`` +136.4
       and +88.6 ps (``top-place-9``).
     - slack in the block's flow and sign-off (found in ``clean-rebuild-1``)
   * - 34
     - Lane 0, every other port idle: read Y (one codeword, ten sectors) arrives
       on ``fs0_rx``, and read X (two codewords, seventeen sectors) on
       ``fs1_rx`` 30 cycles later, where it waits because port 0 holds the lane.
       The host offers X's seventeen requests and then Y's ten on the one
       request channel, each held until taken. X1 to X4 fill port 1's queue and
       X5 is held. Y's first sector waits for a port 0 request that cannot pass
       X5, and port 1's queue drains only through X's sectors, which lie behind
       Y's. Nothing moved for 60,000 cycles. Any read X of more than four
       sectors hangs the same way.
     - serious
     - Each read port has its own request channel into its own register and
       queue (``bf<i>_ur_valid[j]``, ``lba``, ``tag``, ``index`` and ``last``
       for port j), so that a port's requests wait only for that port's
       queue. ``bf<i>_ur_port`` is gone. No bounded queue behind one shared
       channel could serve every order that the host rules allow, since X's
       requests can run arbitrarily far ahead of Y's.
     - bench run ``cross_ports``: all 27 responses, port 1 holding X5 for 767
       cycles; through the one channel of be5bf6d no progress after 60,769
       cycles
   * - 35
     - After ``SCRATCH`` of node 0 is written with 0x0BADF00D, the frame
       ``09 03 79 56 34 12`` (bit 7 clear, node 0, write, status 1) enters
       ``ring_in``. It leaves ``ring_out`` as the response ``88 03 79 56 34
       12``, and ``SCRATCH`` then reads 0x12345679. Every node did the same for
       status 1 to 7, with reads and writes.
     - minor
     - A node takes a frame as a request only when bit 7 and the status are
       clear and the node number is its own. Any other frame passes on
       unchanged.
     - bench run ``registers``: 71 such frames to nodes 0 to 4 with status 1 to
       7, reads and writes; on the ring node of be5bf6d the first came out as
       ``88 03 79 56 34 12``
   * - 36
     - The channels between lane 0 and banks 0 and 1, and between banks 6 and
       7 and lane 3, were 20 um wide, over the 12 um that the requirements allow
       a plain channel, and the floorplan check bounded a bank's channel only
       from below.
     - serious
     - Each outer bank pair stands between two 12 um channels, pins facing away
       from its lane: the near channel carries the lane's strip nets, the far
       one the bank wires and the column's writes. With one 12 um channel
       global routing overflowed by 747 units there. The floorplan check fails
       a block with other than six channel blockages, with any of them wider
       than 12 um, or with more than 12 um between a lane and the core's north
       edge.
     - global routing of ``top-place-10`` (no overflow); ``make
       check-floorplan-top`` and ``check-floorplan-top-bad``
   * - 37
     - With the outer banks' pins facing away from their lanes (row 36), bank
       1's chip enable, the OR of lane 0's ``bank1_ce`` and the inbound
       crossbar's write, ran about 190 um round bank 0 and missed setup by 36.0
       ps at global routing of ``top-final-5``; the lanes' new request inputs
       ``bf_ur_valid[3]`` missed by up to 18.2 ps after the first ECO round,
       since the lane takes the fabric's whole 420 ps budget at its pin.
     - serious
     - The block's first ECO round puts a BUFx8_L delay buffer on the clocks of
       banks 1 and 7, whose read data has over 120 ps of setup room. The
       request inputs are row 38's.
     - ``make top-lane-pins`` on ``top-final-6``'s route fixes, and ``make
       flat-timing`` on ``top-final-6`` (bank 1's enable +4.1 ps at SS); the
       block's sign-off on ``top-final-6`` did not end
       (``runs/top_final_6.rst``)
   * - 38
     - With the lane at the whole 420 ps north budget, ``top-final-5`` met its
       sign-off only by delaying every lane's clock, and flat timing then
       failed: setup -20.1 ps at ``bf1_ur_valid[3]``, hold -127.2 ps at SS at
       ``scan_out[48]``, ``clk_core`` skew 160.8 ps. The tree builder left the
       lanes' ``clk_ring`` pins on one long net, which its clock net repair
       split into a chain of up to 39 repeaters (lane 3's ring registers near
       922 ps against 298 ps in lane 0), so the flat mean ``clk_ring``
       arrival lay far after the block's own ring registers. The ECO's
       transition repair put BUFx4f_L repeaters into 18 clock nets, and the
       block's registers were balanced 20 ps ahead of the lanes' flops.
     - serious
     - The lane's fabric pins take 480 ps, so that the block keeps 60 ps
       (specification, *Fabric budget at the lane pins*), and a lane ECO round
       repairs them. ``clk_ring`` runs along the bus strip and up each lane's
       channel at one depth, and the block's ring registers are padded to the
       lanes'. The block's registers are balanced to the lanes' mean flop
       arrival, 5 ps before the view's longest tree path. Clock-net transition
       repair sizes the driver first and then uses SLVT tree buffers. The
       block's former third and fourth ECO rounds are dropped.
     - ``lane-signoff-9``, ``make flat-timing`` and ``make clock-insertion``
       on ``top-final-6`` with ``lane-final-7`` (``runs/top_final_6.rst``);
       the block's sign-off on ``top-final-6`` did not end
