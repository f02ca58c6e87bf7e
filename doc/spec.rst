Serin-PPK specification
=======================

Serin-PPK is the compressed-sector page packer of the enterprise SSD controller.
On the write path it takes compressed sectors of up to 4 KiB from the buffer
fabric and lays them back to back into 4 KiB codewords for the LDPC encoders.
On the read path it takes decoded codewords from the LDPC decoders, finds the
sectors that the host asks for, checks them and returns them to the buffer
fabric. The block is built in ASAP7 for 1,066.7 MHz at the slow corner (SS,
0.63 V, 100 C) with end-of-life derates.

The block (``serin_ppk``) holds four copies of one hardened lane partition
(``ppk_lane``, instances ``u_lane0`` to ``u_lane3``) and a top level with eight
codeword banks, the crossbars to the four flash-side ports, the register ring and
the reset logic. Each lane moves 16 bytes a cycle in each direction. You will
find every port, data format, register and outcome in *Serin-PPK interface*, and
this document does not repeat those tables.

Design
------

Units
~~~~~

=====  ==============================================  ============================================
Level  Module                                          Contents
=====  ==============================================  ============================================
lane   ``ppk_pack``                                    ingress, header and CRC, aligner, codeword
                                                       buffer and drain
lane   ``ppk_unpack_locate``                           slot memories, slot ring, header walker,
                                                       sector queue
lane   ``ppk_unpack_deliver``                          merge aligner, request queues, sector checker
lane   ``ppk_ring_node``, ``ppk_reg_port``,            ring node and lane registers
       ``ppk_lane_regs``
top    ``ppk_fs_rx_port``, ``ppk_fs_tx_port``          south port registers
top    ``ppk_inbound_xbar``                            fills the lanes' slots from the read ports
top    ``ppk_codeword_skid``                           register slice on each lane's codeword stream
top    ``ppk_outbound_xbar``                           sends complete codewords to the write ports
top    ``u_bank0`` to ``u_bank7``                      codeword banks, 2i and 2i+1 for lane i
top    ``ppk_top_regs``, ``ppk_reg_port``,             ring node, top registers, reset synchronizers
       ``ppk_ring_node``
both   ``ppk_sram_256x128``                            256x128 SRAM macro (``fakeram_256x128``)
both   ``ppk_clock_gate``                              ICG, test enable on ``scan_en``
both   ``ppk_sync``                                    two-flop synchronizer
both   ``ppk_reset_stage``                             one stage of the reset pipeline
=====  ==============================================  ============================================

Every flop has a synchronous reset or none. Control registers are reset and wide
data registers are not. The sideband of the ``bf_up`` port register is reset as
well, because a four-state simulation showed it unknown at the pins after reset
while ``valid`` was low. The only parameter is ``SECTOR_QUEUE_DEPTH`` of
``ppk_lane`` (4 to 16, default 4).

Pack pipeline
~~~~~~~~~~~~~

The ingress stage registers each beat at the ``bf_pk`` port and checks the
descriptor. A bad transfer is consumed and counted, so a length or raw code that
could be read as a pad header never reaches the media. For a good sector the
ingress builds the 8-byte header with its CRC-8 and shifts the payload by 8 bytes,
so that the record (header, payload, CRC-32C) leaves as 16-byte chunks with a byte
count. The CRC-32C is seeded with the full 48-bit LBA and runs at 16 bytes a cycle.
The last partial beat is folded in steps of 8, 4, 2 and 1 bytes, and the payload
waits in a short delay line until the CRC is ready. A record is up to one chunk
longer than its payload. The ingress hands the aligner that last partial chunk (at
most 12 bytes) together with the next beat's chunk, up to 28 bytes in one cycle,
so a sector takes exactly its beats and the port takes no idle cycle between
sectors (see `Throughput`_ for why the planned idle cycle was removed).

The aligner writes the record stream into codeword words at any byte offset, with no
idle byte between records. Word 0 takes 14 stream bytes and words 1 to 255 take 16.
Records cross codeword boundaries freely. The window is 48 bytes instead of the
planned 32. The largest write into it is 28 bytes plus the 2 offset-field bytes at a
codeword wrap, and to take that write and still hold a full word for the next cycle
the window needs 16 + 30 - 1 = 45 bytes, which is three words. The offset field of
the open codeword is kept in a register that holds 0xFFFF until a header starts in
the codeword. A flush travels in order with the records and closes the open codeword
with a pad header as *Serin-PPK interface* (Codeword and page) describes.

Two SRAMs hold alternate codewords. The aligner fills one while the drain reads
the other. The drain starts a codeword only once it is complete, reads it from
word 0 at one word a cycle into a small register FIFO that drives ``tx_*``, and
puts the held offset field into bytes 0 and 1 of word 0 on the way out. The offset
field therefore never has to be known before the codeword is written. The drain
reads word 0 of the next complete codeword in the cycle after the last write, so
back-to-back raw sectors keep the port busy. ``tx_page`` counts codewords modulo 4
from reset. Clock gates sit on the wide register groups (ingress data, delay line,
window) that load only with valid data.

Outbound crossbar
~~~~~~~~~~~~~~~~~

Each write port has its own arbiter. A lane offers the first codeword of a page
(``tx_page`` 0) to the port that ``ROUTE`` names for it, and the page port is
latched when that codeword is granted and kept for the page's other codewords. It
was planned to be latched when the codeword was offered. Reading ``ROUTE`` at the
grant lets a new value reach every page whose first codeword has not been granted
yet, and a page still never splits. A port is granted only to a lane that offers a
complete codeword (``tx_valid`` with ``tx_first``), in round-robin order among the
lanes routed to it, and keeps that lane for the 256 words. No grant is given ahead
of time, so a lane that is still filling a codeword never blocks another lane's
complete one. When a complete codeword already waits at the end of a transfer, the
next grant must follow without an idle cycle, because one lost cycle a codeword uses
up the throughput margin (see `Throughput`_).

Each lane's ``tx_*`` stream enters the top through a two-entry register slice
(``ppk_codeword_skid``), and the crossbar arbitrates among the slices' head words.
The lane's ``tx_ready`` is driven by a register of the slice that is high while
the slice's second entry is free, so the grant logic never reaches the lane. That
register has a twin that serves only the slice's own logic, so the one that drives
``tx_ready`` can be placed toward the lane. Lanes 0 and 3 lie about 300 um from the
column where their slices sit, so their streams pass a second slice of the same
kind (``u_relay``) first, which the flow places in the strip below the lane's
``tx`` pins. No wire then crosses the whole distance between registers, and those two
lanes deliver a codeword word one cycle later than lanes 1 and 2. While
the crossbar takes a word every cycle, the slice passes one word a cycle. When the
crossbar stops, the word already under way waits in the second entry, and the
slice resumes without a gap. A first word at the head therefore still means that
the rest of the codeword waits in the lane, and a granted codeword moves in 256
consecutive cycles while its port is ready. Should a lane's stream pause within a
codeword, the port stays with its owner and waits, and no other lane is granted.
The slice adds one cycle between the lane's codeword buffer and the port register.
Its ``ready`` is low while the top's logic is in reset.

The lane's ``tx_*`` outputs keep their 470 ps budget. Inside the lane they start
at the codeword buffer's queue registers, and at the top only the wire, the slice's
input multiplexer and its clock-gate enable follow them, far less logic than the
crossbar that the budget was first set for. The ``tx_ready`` budget is the slice
register's clock-to-output time and the wire, 250 ps in all.

Inbound crossbar and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The inbound crossbar writes each decoded codeword into the next free slot of its
lane. A lane is held by one read port from the first word of a read's first codeword
(``sor``) to the last word of its last codeword (``eor``). Another port that offers
the same lane waits, and waiting ports are granted round-robin between reads. A port
also waits while its lane has no free slot. Because ``ready`` comes from a register,
a waiting port's own registers take up to two words of its codeword before ``ready``
falls, and they hold those words until the codeword can go on. Word k of a codeword
is written at address k, into a local slot over the lane's fill port or straight
into a top bank. The crossbar keeps bytes 0 and 1 of word 0 as the slot's offset
field and reports the filled slot (``slot_done``) one cycle after the last word,
with the read's port, tag, index, ``sor`` and ``eor``. A codeword whose index breaks
the read's order is still delivered and is counted in ``RX_ORDER_ERRORS``.

Banks 2i and 2i+1 belong to lane i. A bank is written only while its slot is free
and read by the lane only while the slot is held, so the bank port needs no
arbitration. Its read data is registered at the lane's input.

Four-slot ring
~~~~~~~~~~~~~~

Each lane reads its codeword stream through four slots in ring order:

- slot 0, local SRAM A
- slot 1, top bank 2i
- slot 2, local SRAM B
- slot 3, top bank 2i+1

Fill, walk and merge read run at once in three different memories, and the fourth
slot holds the rest of a sector that spans three codewords. Slots are identified by
a 3-bit sequence number whose low two bits are the slot, and at most four are held.

The lane releases the oldest held slot (one ``slot_release`` pulse) when that slot
lies before both of the following marks:

- the walker mark, which is the slot of the oldest header that the walker still
  needs (while it seeks, the slot it waits for)
- the merge mark, which is the slot of the next word that the merge reads while it
  is busy with a sector, otherwise the sequence number of the entry at the head of
  the queue, of either kind, and otherwise the walker mark

A slot that yields no sector (a 0xFFFF codeword, a skipped codeword, or a first
codeword that holds only a dropped tail) is released as soon as the walker has
passed it, so it never hangs the lane. The merge mark was planned to come only
from a sector entry at the head. An END entry at the head then left the sector
entry behind it without a mark, and its slot could be released before the merge
read it, so an END entry at the head now holds its slot too.

Header walker
~~~~~~~~~~~~~

The walker follows the chain of headers through the slots and pushes one entry
for each located sector. Its position is a slot and a codeword byte address (2 to
4,095).

In its loop the walker reads the word that holds the header and takes the length and
raw flag from it. The next position is n = offset + 12 + length. Below 4,096 the
next header is in the same slot, below 8,190 it is in the next slot at byte
n - 4,094, and otherwise it is two slots on at byte n - 8,188. A header that lies
within one word costs two cycles in a local slot and three in a top slot. In the
read-data cycle the memory's output goes, by one-hot lines that the header offset
set up a cycle before, straight into a header register and a 13-bit copy of the
length. In the address cycle one 12-bit prefix adder for each of the four memories
adds the length to the base of the candidate that lands in that memory
(offset + 12, + 14 or + 16, modulo 4,096), and its sum drives that memory's address,
so no select stands between the adder and the address pins. Each memory's enable
comes from its own carry-out and its neighbour's, and the position register loads at
the edge at which the memory takes the address. A local SRAM's read data enters the
loop without a register, so the loop cannot be pipelined further. A top bank's read
data is registered at the lane's input, because its route from the fabric column
takes most of the period. A top slot's data therefore reaches the walker one cycle
later, and the walker waits for it without a new request. A header whose 8 bytes
straddle two words costs one more read, and the second word can be word 0 of the
next slot (from byte 2). The header CRC-8, the slot checks and the push of the entry
follow the loop in later stages. The rates that these loops give are derived in
`Sector queue depth`_.

A located sector whose record ends in the same read is checked against the offset
fields of the slots it crosses. Every slot strictly between its first slot and the
slot of the next header must hold 0xFFFF, and that slot must point exactly at the
next header. When these hold, a sector entry is pushed. Otherwise the walker
handles the case as follows:

- A damaged header (CRC-8 or length code) counts one header error, and the walker
  seeks the next slot after the header's own slot.
- A chain that disagrees with an offset field counts one header error and drops
  the sector, and the walker seeks the next slot after the header's own slot.
- A pad header ends the chain in its codeword with no error, and the walker seeks
  the next slot.
- A record or header that runs past the read's last codeword is dropped with no
  error.
- The first codeword of a read (``sor``) always starts a new chain at its offset
  field.

To seek, the walker waits until the slot is filled and starts a chain at its
offset field. A field of 0xFFFF, or any value outside 2 to 4,095 (which also
counts one header error), moves it to the next slot. Before the walker leaves a
read's last slot for any reason it pushes one END entry with the read's port and
tag. END entries close the requests of a read that ends, which would otherwise
never be answered when the read's last sectors are lost.

The walker stalls while the sector queue is full, while a slot it needs is not
filled, and while the merge reads the memory it wants.

Sector queue
~~~~~~~~~~~~

The sector queue holds ``SECTOR_QUEUE_DEPTH`` entries in flops. An entry holds
the END flag, the slot sequence number, the header offset, the length, the raw
flag, LBA bits 31:0, and the port, tag and index of the codeword where the header
starts. The depth sets the shortest sector at which unpack keeps full rate (see
`Sector queue depth`_).

Merge aligner
~~~~~~~~~~~~~

The merge pops an entry and reads the sector's payload and CRC in stream order, one
word a cycle across up to three slots, skipping bytes 0 and 1 of every word 0. Its
own 32-byte window assembles the 16-byte payload beats and takes the 4 CRC bytes. A
word shared by the end of one sector and the start of the next is kept in the window
and read once, so every stored word is read exactly once and the merge keeps pace
with the fill. The merge moves from one sector to the next without an idle cycle. It
issues a read only while the output side has room for everything in flight, because
``bf_up_ready`` can stop the output in any cycle. Local and top reads return after
the same three cycles, because the local SRAMs' read data is registered in the cycle
in which the bank read data is registered at the lane's input. END entries pass to
the checker in order, and one at the head of the queue holds its slot (see
`Four-slot ring`_). The merge has priority on every slot memory.

Request queues and checker
~~~~~~~~~~~~~~~~~~~~~~~~~~

Unpack requests arrive on four channels, one for each flash-side port (``bf_ur``
bit or field j for port j). A request carries the LBA, the read tag, the index of
the codeword where the sector's header starts, and a flag on the last request of a
read. In ``ppk_request_queue`` each channel has its own input register and a queue
of 4 entries. Reads of one lane on two ports and the requests after a
resynchronization therefore pair correctly, and an LBA that occurs twice in a read
can never pair with the wrong version. ``bf_ur_ready[j]`` is high while queue j
has room, counting the request held in the input register. A port's requests wait
only for its own queue, and requests for different ports never wait for each
other.

The checker pairs each sector with the oldest request of its port by tag and index
as *Serin-PPK interface* (Requests and responses) gives. It recomputes the CRC-32C
seeded with the request's full LBA over the payload beats and puts the status on
the last beat. A header LBA that differs in bits 31:0 gives ``LBA_ERROR``, and
otherwise a CRC mismatch gives ``CRC_ERROR``. An END entry answers ``NOT_FOUND``
to every open request of its port and tag, up to and including the one marked
last, and waits for that request when it has not yet arrived. A sector waits at
the checker until a request of its port is open. The output register lies next to
the lane's ``bf_up`` pins and never withdraws a beat.

Ring and registers
~~~~~~~~~~~~~~~~~~

The register ring is a byte-wide daisy chain on ``clk_ring``. It enters the top
node (node 0), passes lanes 0 to 3 (nodes 1 to 4) and leaves at ``ring_out``. A
node forwards every frame with one register stage and takes a request to itself
off the ring. The access itself is made in the ``clk_core`` domain by
``ppk_reg_port`` through a four-phase handshake. The request level is held with
stable address and data, and the acknowledge comes back through ``ppk_sync``. The
node then sends the response in place of the request. While the ``clk_core`` logic
is in reset the node answers at once with ``CORE_RESET`` and starts no handshake.
Counters are 16 bits wide and a write that meets an increment wins. The frame
format and both register maps are in *Serin-PPK interface* (Register ring).

Resets
~~~~~~

``rst_core_n`` and ``rst_ring_n`` are synchronized at the top by ``ppk_sync`` in
their own domains and then pass one ``ppk_reset_stage`` at the top and one in each
lane. The core reset has a top stage of its own for each lane (``g_lane_reset``),
which is placed beside the lane, and one for the top's logic. The top and every
lane therefore leave reset on the same edge, the fourth after the pin rises. The
``ready`` outputs of the ``bf`` and ``fs`` ports first rise at the fifth edge, so
the first transfer on those ports takes place on the sixth. The ring nodes take a
frame offered in the cycle after the fourth edge. A falling pin passes the same
pipeline. Counting its edges in the same way, those ports can still transfer at
edges 1 to 5, and their ``ready`` and ``valid`` outputs are low after the fifth
edge, as is ``ring_out_valid`` after ``rst_ring_n`` falls. A transfer in that
window is lost with the rest in flight.

A core reset alone returns every ``clk_core`` register to its reset value and
loses what is in flight, while the ring keeps answering. A ring reset alone resets
only the ring nodes. The registers live in ``clk_core``, so the configuration and
the data paths are unchanged. *Serin-PPK interface* (Clocks and resets) gives the
exact effect at the ports.

Floorplan
---------

The block is a 3:1 rectangle with the lanes in a row. From west to east it holds:

===========================  ==========  ==================================================
Region                       Width, um   Contents
===========================  ==========  ==================================================
lane 0                       131.8       ``u_lane0``
channel                      12          lane 0's buses down to the strip
banks 0 and 1                16.7        ``u_bank0`` under ``u_bank1``, pins facing east
bank channel                 12          lane 0's bank wires and the column's writes
lane 1                       131.8       ``u_lane1``
channel                      6           lane 1's buses into the column
fabric column                100.2       banks 2 to 5, crossbars, top node, port registers
channel                      6           lane 2's buses into the column
lane 2                       131.8       ``u_lane2``, mirrored about the y axis
bank channel                 12          lane 3's bank wires and the column's writes
banks 6 and 7                16.7        ``u_bank6`` under ``u_bank7``, pins facing west
channel                      12          lane 3's buses down to the strip
lane 3                       131.8       ``u_lane3``, mirrored about the y axis
===========================  ==========  ==================================================

From south to north a bus strip of 34.56 um runs along the south edge under the
lanes, the lanes take 193.32 um, and an 8 um north channel carries the top clock
trunk. With a 1.08 um margin on every side the block is 723.2 by 238.7 um
(``top-place-10``). Every plain channel (the six beside the lanes and banks, and the
north channel) is at most 12 um wide, which the floorplan check holds. The lanes, channels and outer banks are fixed first, and the
column takes up the width that the 3:1 ratio leaves, but never less than 100 um.
The channels carry buses and their repeaters only. The bus strip carries the buses
of lane 0 (and lane 3) and the west-edge nets to the column, with their repeaters.

The ``bf<i>`` pins lie on the north edge above lane i, ``clk_core`` at the middle of
the north edge, and the ``fs<j>`` pins on the south edge under the column on M5 and
M7. The ring, ``clk_ring``, reset and scan pins lie on the west edge, and their
nets reach the column through the strip. Each lane's bank pins lie at the south end
of its fabric edge, and bank 0 of each lane is the lower of its two. Every bank
is flipped about the x axis, so that its address and enable pins, which lie at one
end of the SRAM's pin edge, face down toward the lane's bank pins. The banks of
lanes 0 and 3 stand beside their lanes between two 12 um channels, pins facing the
far one, so that the lane's strip nets and the bank wires use separate channels.
The column holds the banks of lanes 1 and 2 in two rows of one back-to-back pair,
bank 2 and bank 3 facing lane 1 and bank 4 and bank 5 facing lane 2, with a logic
channel on each side that holds the crossbars and the top node. The south port
registers lie under the banks, next to the ``fs`` pins.

A lane's bank address leaves the walker's adder late in the cycle and has 200 ps
to reach the bank. The floorplan check therefore holds every bank's address pins
within 200 um of its lane's. With all eight banks in the column (``top-final-1``), lane 3's address
crossed lane 2 through the strip to ``u_bank6``, about 700 ps of buffered wire,
and missed by 494 ps at placement. With the banks beside their lanes but not yet
flipped, the upper banks' addresses came from 130 to 150 um below the pins and
missed by up to 99 ps after the tree (``top-final-2``).

Inside a lane the pack pair of SRAMs lies west and the unpack pair east, each pair
back to back with pins facing the logic, about 10 um above the south edge. The port
logic lies in the north band under the ``bf`` pins, and ``clk_core`` enters at the
middle of the north edge. The pins that face the top (codeword out, fill, bank
reads, slot reports, ring, scan) lie on the east edge from the south corner up, so
that lanes 1 and 2 reach the column straight across a 6 um channel.

Lanes route on M1 to M6 and the top up to M7. The power grid has M1 and M2 rails,
M5 and M6 straps in the lanes and in the top's cell areas, and an M8 and M9 mesh
at a 10 um pitch over the whole block that reaches the lanes through via stacks. M5 straps cover the
M4 supply pins of every SRAM.

Clocking and scan
-----------------

``clk_core`` (0.9375 ns) enters at the middle of the north edge. The top tree runs
its trunk on M6 along the north channel to each lane's clock pin and on M7 down
the column to the banks and the top registers. Inside a lane the trunk runs on M5
and M6 to the leaf buffers. Above the leaf buffers no clock segment uses M1 to M4
except in via stacks. The top's own sinks are balanced to the lanes' total
insertion delay, each clock gate's branch on its own. Each bank has a clock buffer
beside its clock pin: the column's banks take it from the column trunk, and the
banks of lanes 0 and 3 from the north channel's branch, repeated down the channel
beside the bank, so that no bank clock crosses a lane.

``clk_ring`` (5.0 ns, asynchronous) enters on the west edge. A chain of repeaters
runs from its pin along the bus strip and up each lane's channel to the lane's
``clk_ring`` pin, with the same depth to every lane. The block's own ring
registers have a tree of their own from the pin, padded to the lanes' ring
registers, so that the mean ``clk_ring`` arrival from which the ring and scan
budgets count is the same for the block alone and for the flat design.

Data crosses between the two clocks only at the register handshake and at the
resets:

- ``reg_req`` into ``clk_core`` and the acknowledge back into ``clk_ring``, each
  through ``ppk_sync``
- address, write data, read data and status, held stable while the handshake
  is open and sampled only after the synchronized edge
- the core-reset indication into ``clk_ring`` through ``ppk_sync``
- the two reset pins, each through ``ppk_sync`` in its own domain

Every flop is a scan flop, and no flop has an asynchronous reset because the kit's
scan flops have none. Chains are split by clock domain. A lane's chains hold at
most about 900 flops, and a lane has twelve (chain 0 on ``clk_ring``, chains 1 to 11 on
``clk_core``) on ``scan_in[12i+11:12i]`` and ``scan_out[12i+11:12i]``. The top has
six, on bit 48 for ``clk_ring`` and bits 49 to 53 for ``clk_core``, so the block
has 54. The lane was planned with eight chains, but at the measured flop count
(9,356 in ``lane-place-1``) its seven ``clk_core`` chains held 1,326 flops each.
The kit's scan flop (``SDFHx1``) has a QN output only, so every flop of a chain
inverts the data it shifts, and a chain of odd length shifts its data out
inverted. The lengths vary from run to run (even in ``lane-place-1``, three of four
odd at the top in ``top-place-1``), so scan patterns must follow the parity in
the run's chain report. Shift runs at 100 MHz on both clocks.

The codeword slices added 1,068 flops to the top, and its four ``clk_core``
chains then held 1,107 to 1,109 flops each (``top-final-1``), over the planned
length of about 1,000. The top's fifth ``clk_core`` chain brought them to about
890. The relay slices of lanes 0 and 3 add 536 flops (5,051 in the synthesized
top of a021beb), about 107 a chain, so each holds about 995.

Clock gates (``ppk_clock_gate``) sit on the wide data register groups that load
only with valid data, and each has its test enable on ``scan_en``. A lane has 43:

=============  =====  ==================================================================
Side           Gates  Register groups
=============  =====  ==================================================================
pack           10     ingress data, delay line, window
locate         1      fill port register
deliver        32     merge request, tag and window stages, window accumulators, beat
                      FIFO slots, checker delay line, request queue entries
=============  =====  ==================================================================

The top has twelve, on the head and second entry of each codeword and relay slice.

Modes and derates
-----------------

One SDC set serves all four modes. The grade's set-up script applies the derates
by mode, and ``scan_en`` is held by case analysis.

=============  ================  ========  =====  ==========  =========  ===========
Mode           Clocks            scan_en   Early  Late cells  Late nets  SRAM model
=============  ================  ========  =====  ==========  =========  ===========
``func``       0.9375 ns, 5 ns   0         0.95   1.05        1.05       0.90, 1.10
``func_eol``   0.9375 ns, 5 ns   0         0.95   1.10        1.05       0.90, 1.15
``shift``      10 ns, 10 ns      1         0.95   1.05        1.05       0.90, 1.10
``shift_eol``  10 ns, 10 ns      1         0.95   1.10        1.05       0.90, 1.15
=============  ================  ========  =====  ==========  =========  ===========

The late cell derate of 1.10 in the ``_eol`` modes is the 5% on-chip variation plus
the 5% end-of-life derate. Setup then sees it on the data and the launch clock,
and hold sees it on the capture clock (an aged capture clock). The SRAM model is
typical only and gets 10% instead of 5%. Setup uncertainty is 28 ps and hold
uncertainty 8 ps in every mode. Setup is checked at SS and hold at SS and FF, fresh
(``func``, ``shift``) and aged (``func_eol``, ``shift_eol``).

Sizes and margins
-----------------

Throughput is derived here and measured in the testbenches. Cell counts and outlines
are measured in the first placement of each level. The clock, IR drop and bus strip
figures are still budgets, because no clock tree or route has been built. Figures
that rest on an unrouted layout or on the typical-only SRAM model are estimates,
marked with the run they come from.

Throughput
~~~~~~~~~~

The throughput figures (``pack_gbps``, ``unpack_gbps``) count codeword bytes a
cycle at the four flash-side ports in steady state, times 1.0667. A port that
carries one word a cycle gives 16 x 4 x 1.0667 = 68.27 GB/s, against the goal of
68.0.

A codeword carries 4,094 stream bytes, so a lane keeps its port busy while its
stream brings at least 4,094 / 256 = 15.99 bytes a cycle. A sector of L bytes is a
record of L + 12 bytes and takes ceil(L / 16) beats, because the record's last
partial chunk shares a cycle with the next beat. A raw sector brings 4,108 bytes in
256 cycles (16.05 a cycle) and a 512-byte sector 524 bytes in 32 (16.38 a cycle),
so the port limits both. Only lengths just past a multiple of 16 bring less. A
513-byte sector brings 525 bytes in 33 beats, 15.91 a cycle, which fills the port
to 525 / 33 / 15.99 = 99.5%.

The ingress was planned with one idle cycle a sector. At 512-byte sectors that
gave 524 bytes in 33 cycles, 99.3% of the port and 67.79 GB/s, below the goal, so
the record's tail is now merged with the next beat.

========================================  ===========  ===========
Sectors, back to back                     Port busy    Pack figure
========================================  ===========  ===========
raw                                       100%         68.27 GB/s
4,096 bytes                               100%         68.27 GB/s
2,048 bytes                               100%         68.27 GB/s
1,000 bytes                               100%         68.27 GB/s
512 bytes                                 100%         68.27 GB/s
lengths drawn evenly from 512 to 4,096    99.999%      68.27 GB/s
513 bytes                                 99.5%        67.91 GB/s
========================================  ===========  ===========

The busy fractions of the first six rows were measured in the pack unit
testbench, and the 513-byte row is the input limit above. The drain must also move
from one complete codeword to the next without an idle cycle. One idle cycle a
codeword would give 4,096 / 257 x 4 x 1.0667 = 68.00 GB/s and leave no margin.

Unpack is set by the read ports, which carry one word a cycle. The merge reads
every stored word once and changes sector without an idle cycle, so it keeps pace,
and the unpack figure is 68.27 GB/s while all four ports stream. The ``bf_up`` port
needs ceil(L / 16) beats for a sector that takes (L + 12) x 256 / 4,094 cycles of
its read port, so it limits unpack only on a run of lengths just past a multiple
of 16 (513-byte sectors alone give 67.91 GB/s).

The ``workload`` run of the top-level testbench measures 68.27 GB/s for pack and
68.27 GB/s for unpack (commit 189f541 onwards).

Sector queue depth
~~~~~~~~~~~~~~~~~~

The merge owns a memory's port in every cycle that it reads it. To keep the merge
busy, the walker must push the entries of every header in slot k+1 before the
merge leaves slot k, and those entries must fit in the queue. With records of R
bytes at most ceil(4,094 / R) headers start in one codeword, so full rate needs
``SECTOR_QUEUE_DEPTH`` >= ceil(4,094 / R).

================  ====================  =====================
Depth             Shortest record       Shortest sector
================  ====================  =====================
4 (default)       1,024 bytes           1,012 bytes
8                 512 bytes             500 bytes
================  ====================  =====================

A codeword of 1,024-byte sectors (1,036-byte records, 4,094 / 1,036 = 3.95) holds
at most 4 sector starts, so with 4 entries unpack keeps full rate down to about
1,024-byte sectors. That floor is twice the 500 bytes of 8 entries. Below the
floor the walker waits for the memory that the merge reads, the merge runs out of
entries and unpack slows down. It never hangs, because the walker reads as soon as
the merge is idle.

The queue was planned with 8 entries. It has 4, the depth nearest the planned
cell count among those that the requirements accept (4 to 16), because the lane
came out at 2.4 times its planned cells (see `Area and outline`_).

The walker's own rate lies far below this. At two cycles a header in a local slot
it can locate 128 headers in the 256 cycles that a codeword takes to arrive, which
holds down to 20-byte sectors. At three cycles a header in a top slot it locates
85, which holds down to 36-byte sectors. A codeword of 512-byte sectors holds at
most 8 headers, which take the walker 24 of its 256 cycles in a top slot, or 48 if
every header straddles two words. The floor is therefore still set by the queue
depth and stays at 1,012 bytes.

Unpack latency
~~~~~~~~~~~~~~

From the merge's read request to the checked beat in the lane's port register the
unpack path takes 8 cycles, against the 10 allowed.

======  ====================================================
Cycle   Stage
======  ====================================================
0       read request register
1       SRAM or bank read
2       bank read data register at the lane's input, or
        local read data register
3       window
4 to 6  CRC fold
7       compare
8       port register
======  ====================================================

The window takes its word straight from the lane's three read data registers
through a 3:1 select, and its tag is registered beside them, so the merge keeps
no read data register of its own. The select and the window's rotate share cycle
3. Placed alone (``lane-place-4``), the lane then missed setup by 11.4 ps at
placement parasitics on that path (+2.0 ps before); it has not yet been given a
clock tree or routed with this change. A beat that waits in the beat FIFO,
behind the second beat of a word or while the checker matches a new sector with
its request, reaches the port one or two cycles later, at 10 cycles at most.
``make latency`` measures every beat (see *Unpack latency check*).

Walker loop
~~~~~~~~~~~

The second cycle of the walker loop starts at the SRAM's clock and ends at the
position register. The SRAM model gives a clock-to-output time of 218 ps, derated
as in `Modes and derates`_. A gate level is taken as an RVT NAND2 at SS with a
fanout of two (34 ps), derated.

==================================  ===========  ============
Item                                ``func``     ``func_eol``
==================================  ===========  ============
period                              937.5 ps     937.5 ps
setup uncertainty                   -28 ps       -28 ps
SRAM clock to output, 218 ps        -240 ps      -251 ps
flop setup                          -30 ps       -30 ps
left for logic and wire             640 ps       629 ps
gate level                          35.7 ps      37.4 ps
levels that fit                     17           16
==================================  ===========  ============

The read-data cycle holds only the placement of the header bytes (7 cells on the
worst path), and the address cycle the adder and the memory enables (13 to 17
cells). Placed in the lane at SS in ``func_eol`` (``lane-place-2``, with the bank
read data still unregistered and a 350 ps budget on it), the read-data cycle has
+70 ps of slack and the address cycle +66 ps, against -199 ps in
``lane-place-1`` when one cycle held the select, the add and the position select
together. These figures rest on the typical-only SRAM model and are estimates.

In a top slot the bank's read data also crosses from the fabric column into the
lane, over a buffered route of up to about 300 um for lanes 0 and 3. The block's
first placement (``top-place-1``) timed that data at 941 ps at lane 3's pins
(-693 ps), from a bank 375 um away in the far half of the column. With each lane's
banks in the column half on its side it still arrived at 811 ps, 295 ps late
(``top-place-2``), and at 777 ps against 515 ps required at lane 0 (-262 ps, 291 um
from ``u_bank0``, ``top-place-3``). The bank read data is therefore registered at
the lane's input, and the loop takes three cycles in a top slot. Its read-data
cycle then starts at that register instead of the bank's clock.

The lane's input budget on ``bank0_rdata`` and ``bank1_rdata`` is 700 ps. It
holds the bank's clock-to-output time (218 ps, 240 ps derated) and 460 ps of wire
and repeaters, and leaves 237 ps in the lane for the setup uncertainty, the flop
setup and the wire from the pin to the flop. Neither level has been placed with
the registered input yet.

Fabric budget at the lane pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's ``bf`` pins lie under the block's ``bf<i>`` ports, whose budget is 420 ps
in and out. The block keeps 60 ps of the cycle between its port and the lane pin,
so the lane's fabric inputs and outputs take 480 ps.

=====================================================  ======
Item, at SS in ``func_eol``                            Share
=====================================================  ======
port buffer and wire to the lane pin                   20 ps
derates on the block's clock path to the lane pin      25 ps
derates that the lane's views add to its pin checks    8 ps
margin                                                 7 ps
block share                                            60 ps
=====================================================  ======

The clock path to a lane pin is about 175 ps long, and the spread between its
late (1.10) and early (0.95) derates is about 25 ps. The lane's own timing starts
from an ideal clock at its pin and does not see it. With the lane at 420 ps, the
block's request inputs ``bf_ur_valid[3]`` missed setup by up to 18 ps behind one
input buffer (``top-final-5``).

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every flop and SRAM must see its clock within 595 ps of the ``clk_core`` pin.

===========================================  ======
Item                                         Budget
===========================================  ======
pin to a lane's clock pin (top tree)         230 ps
lane clock pin to a sink (lane tree)         300 ps
total                                        530 ps
total with the late derate of 1.10           583 ps
limit                                        595 ps
===========================================  ======

12 ps remain with the end-of-life derate.

The skew limit is 100 ps. Two sinks in different lanes share only the top trunk,
so their unshared paths are at most about 400 ps long (the lane tree and the
top branch). The spread between early (0.95) and late (1.10) derates on that
length is 60 ps, which leaves 40 ps for the built tree. Each tree is therefore
built for at most 40 ps of skew at SS without derates, and the top's own sinks are
balanced to the lanes' 530 ps. Port registers must also lie close to the mean
clock arrival, because the port budgets count from it.

IR drop
~~~~~~~

The static drop is limited to 3% of the supply on each rail, with 3 mW for each
SRAM. The lane and the top drops add, because the top feeds the lanes through its
mesh and via stacks. The limit is therefore shared:

======  =====  ===============  ====================================
Level   Share  At 0.63 V        Measured from
======  =====  ===============  ====================================
lane    1.5%   9.5 mV           the lane's M6 supply pins
top     1.5%   9.5 mV           the block's M9 supply pins
======  =====  ===============  ====================================

The 24 SRAMs draw 72 mW (4.8 mA each at 0.63 V). The logic power comes from the
workload run's activity.

Area and outline
~~~~~~~~~~~~~~~~

The RTL is frozen at commit 427fdcc, whose ``rtl/`` is the design described here.
From that commit on, a change to the RTL needs a reason from a report, a review
or a failing test, named in the change. The outlines below are fixed with it.
Changes since the freeze:

=========  ===================================================================
Commit     Change and the reason for it
=========  ===================================================================
bd4d6d9    The merge window takes its word from the lane's read data registers
           (*Unpack latency*). ``make latency`` failed: four beats took 11 cycles
           against the 10 allowed.
95fc87f    Each lane takes its core reset from a top stage of its own (design
           review row 26), and the top has a fifth ``clk_core`` scan chain, since
           its four held 1,108 flops each.
61c0fc8    The codeword slice keeps a second ready flop that drives the lane's
           ``tx_ready`` alone (design review row 27).
a021beb    Lanes 0 and 3's codeword streams pass a relay slice near the lane
           (design review row 33). The block placed at -104.8 ps at
           ``u_lane3/tx_ready`` when built again from synthesis.
=========  ===================================================================

==================================  ==================================================
Frozen figure                       Value
==================================  ==================================================
lane netlist (``lane-place-3``)     56,199 cells of 7,361 um\ :sup:`2`, and 4 SRAMs of
                                    5,618 um\ :sup:`2` by their LEF
lane outline                        131.76 by 192.24 um (25,329 um\ :sup:`2`), core
                                    129.60 by 190.08 um (24,634 um\ :sup:`2`)
lane starting utilization           52.7% of the core (53% before the outline is rounded
                                    to the placement grid)
block outline                       708.912 by 237.6 um (168,437 um\ :sup:`2`), core
                                    706.752 by 235.44 um
==================================  ==================================================

The sizes below come from the first placement of each level. Both rest on an
unrouted layout and the typical-only SRAM model, so they are estimates, and the
frozen figures above replace them.

=============================  ==========  ======  ======================================
Level                          Cells       Flops   Run
=============================  ==========  ======  ======================================
lane, synthesized              63,025      9,356   ``lane-place-1`` (RTL d5e3ae5, depth 8)
lane, placed                   67,446      9,356   ``lane-place-1`` (RTL d5e3ae5, depth 8)
top without lanes, placed      35,990      3,439   ``top-place-1`` (RTL 189f541)
=============================  ==========  ======  ======================================

The lane was planned at 26,000 cells and the top at 14,000, about 118,000 cells
with 24 SRAMs in all. The lane came out at 2.4 times its plan, because the
estimate had no room for the per-port request queues (16 entries of 61 bits), the
48-byte pack window with its 28-byte input stage, the CRC delay lines, the
deliver side's beat FIFO and delay line (5,080 flops on that side) and the output
skids. With the kit's ABC mapping the same lane synthesizes to 58,022 cells, so
the count follows the logic and not the mapping. Four placed lanes and the top
come to about 306,000 cells.

The lane's outline is derived from its synthesized area and 53% starting
utilization. An SRAM macro is 16.72 by 84 um (1,404 um\ :sup:`2`).

==================================================  ====================
Lane item (``lane-place-1``)                        Area
==================================================  ====================
cells after synthesis                               8,028 um\ :sup:`2`
4 SRAMs                                             5,618 um\ :sup:`2`
total                                               13,646 um\ :sup:`2`
core at 53% utilization                             25,747 um\ :sup:`2`
==================================================  ====================

The lane's core takes the shape that puts four lanes, the channels and a column of
100 um into a 3:1 block with a 20 um strip, which gives a core of about 132.6 by
194.2 um. With a 1.08 um margin on every side and the outline rounded to the
placement grid, the lane is 134.8 by 196.6 um. Its core of 25,782 um\ :sup:`2`
starts at 52.9% utilization, and after placement, with scan flops and buffers, its
cells take 9,297 um\ :sup:`2` (57.8%). The SRAM pairs and their 10 um south margin
take 94 um of the core's height and leave about 100 um to the north band.

The block's height is the strip, the lane and the north channel, 34.56 + 196.56 +
8 = 239.12 um, or 239.76 um on the row grid. A 3:1 ratio then gives 719.3 um of
width, and the column takes the 144.3 um that four lanes (539.1 um) and four
channels (36 um) leave. With its margin the block is 721.9 by 241.9 um
(``top-place-1``). The column's eight banks take 11,236 um\ :sup:`2` of its
34,600 um\ :sup:`2`, and the top's placed cells 5,375 um\ :sup:`2`.

Bus strip and channels
~~~~~~~~~~~~~~~~~~~~~~

The lane's ports that face the top, other than the clocks, come to 627 nets, and
130 more nets leave the west edge (ring, ``clk_ring``, resets, ``scan_en`` and the
54 scan chains). Under lane 1, where the strip is fullest, it carries 600 of lane
0's nets (all but ``lane_id`` and scan) and the 104 west-edge nets that do not end
at lane 0, 704 in all.

=======================================  ==============
Horizontal layer                         Tracks per um
=======================================  ==============
M2, 6 tracks in a 0.27 um row            22.2
M4, 48 nm pitch                          20.8
M6, 64 nm pitch                          15.6
after the kit's 25% capacity reduction   44.0
less the M6 power straps                 42.1
=======================================  ==============

The strip is sized so that its nets take at most half of its usable tracks, which
leaves room for the repeaters' pin access and the turns at both ends. The
generator counts every lane port that faces the top (627) and 94 west-edge nets,
721 in all, which gives 721 / (42.1 / 2) = 34.3 um, or 34.56 um on the 1.08 um
grid. The fullest point then uses 48% of the tracks.

The channel between lane 0 and its banks takes the lane's 600 strip nets down from
its fabric edge, and the bank channel beyond the banks takes the lane's 274 bank wires
(which reach it through the strip or over the banks) and the column's write nets to the banks. The block
reduces M3 by 0.15 and M5 and M7 by 0.05 instead of the kit's 0.25
(``PPK_VERTICAL_ADJUSTMENT``), which gives about 700 vertical tracks in a 12 um
channel. With one 12 um channel for all of these nets, about 1,000 vertical routes,
global routing overflowed at the banks' pin edge and over the lower bank (747 units,
``top-place-10``). With two it ended without overflow. The
channels between lanes 1 and 2 and the column are 6 um, since those lanes reach
the column straight across. The ring, ``clk_ring``, reset and scan pins lie on the
west edge beside the strip, below lane 0, which leaves 0.2 um to the core's edge
and no room for their nets to turn down beside it.

Verification
------------

A Python reference model packs and unpacks at byte level from *Serin-PPK
interface* and gives the expected codewords, sectors, responses and counters. The
top-level testbench is self-checking, is written from the interface and the model,
and drives ``serin_ppk`` only through its ports. Each run prints its progress and
ends with ``BENCH PASS`` or ``BENCH FAIL``. The host side drives the four request
channels of each lane on their own, each with its port's requests in stream order,
and holds an offered request until it is taken, also while that channel's ready is
low.

=================  ==================================================================
Run                Covers
=================  ==================================================================
``workload``       sustained traffic both ways on all four lanes, sectors of 512 bytes
                   to raw, every word and response compared with the model, and the
                   figures ``pack_gbps`` and ``unpack_gbps``
``core_reset``     ``rst_core_n`` alone in mid-traffic, ``CORE_RESET`` on the ring,
                   registers back at reset values, an access in the first cycle after
``ring_reset``     ``rst_ring_n`` alone in mid-traffic and mid-frame, data unharmed,
                   configuration kept, a frame in the first cycle after
``header_errors``  damaged headers at several positions, a wrong offset field,
                   request matching after a dropped chain with a rewritten LBA,
                   sectors lost at the end of a read, the error counters, and a
                   tag used again after its last request was answered ``NOT_FOUND``
``two_ports``      two ports offering one lane at once, no more than two words
                   taken by the waiting port, requests sent before the grant order
                   is known, an out-of-order index
``flush``          flush at every remainder from 0 to 15 bytes, bad descriptors and
                   stray beats
``reads``          reads that start and end mid-chain, single-codeword reads, a
                   0xFFFF codeword at a read start, a first codeword that holds
                   only a dropped tail, and in lane 0 paced and held requests,
                   held responses, records on codeword boundaries and an entry
                   FIFO that takes a push and a pop in one cycle
``raw_stream``     back-to-back raw sectors with 256 words in 256 consecutive cycles
                   on each port, and two lanes on one port while one stops
                   mid-codeword
``backpressure``   random gaps in ``valid`` and ``ready`` on every port
``registers``      every register of every node, ``NO_REG``, a write to a read-only
                   register, frames to nodes 5 to 7, and a read and a write with each
                   status from 1 to 7 to each node, which must pass unchanged and
                   leave ``SCRATCH`` as it was
``cross_ports``    a read on port 1 whose requests come first, waiting for an earlier
                   read on port 0 of the same lane, with the port 1 channel holding a
                   request while the port 0 requests pass
=================  ==================================================================

The sign-off command runs the testbench on the RTL and on the netlists, coverage,
mutants, equivalence, clock-domain crossings, timing in every mode at both
corners, and the layout checks. Short project scripts cover the rest:

- a scan shift simulation through every chain
- a four-state simulation (Icarus) in which no control output is unknown after
  reset
- the unpack latency of every beat at the lane ports, with a probe inside the
  lanes (*Unpack latency check*)
- flat timing across the hierarchy, which also gives the insertion delay and skew
  to the lanes' flops
- a routed-database report of the clock layers above the leaf buffers
- the targets that the command does not measure (SLVT share, hold-buffer area)
- a check of the placed design and the flow settings against the floorplan and
  scan targets (utilization, keep-outs, pin sides, macro orientation, chains,
  routing layers)

The pack, locate and deliver sides were also run in unit testbenches of their own
while they were written. These testbenches are not kept in the repository.

At commit 1a85344 the testbench passes all 11 runs on the RTL (``backpressure`` runs
with two seeds), and the mutant check catches 28 of 30 at the block (18 of 20 in the
control draw) and 24 of 30 at the lane, where 26 are needed. The four-state check
passes from commit 189f541. Both levels have been placed once (``lane-place-1``,
``top-place-1``), and the runs are recorded in ``runs/``. The testbench on the
netlists, equivalence, clock-domain crossings, the clock tree, routing, timing in
every mode and corner, IR drop and the layout checks have not been run. The scan
shift simulation passes on the placed netlists of both levels and has not been run
on routed netlists. Flat timing, the insertion delay and skew, the cell mix and the
routed clock-layer report are written (*Serin-PPK hand-off checks*) and wait for the
routed levels.

Code coverage
~~~~~~~~~~~~~

``make coverage`` measures how much of the RTL the testbench reaches. It builds
``serin_ppk_tb`` with Verilator's line coverage, runs the 12 runs of
``designs/serin_ppk.json`` two at a time, merges their counts with
``verilator_coverage`` and holds each level to 90% of its lines and 90% of its
branches. The lane's bench in ``designs/ppk_lane.json`` is the same testbench with
the same runs, so one build serves both levels, and the script stops with an error
if the two files ever differ. It prints each run as it finishes and writes
``build/coverage/report.txt`` with the figures of every file, the excluded points
and every point that was not reached.

Verilator gives a point to every block and to every arm of an ``if``, a ``?:`` and
a ``case``, and an ``if`` without ``else`` still has a point for its missing arm.
A branch is one such arm, so both arms of every ``if`` and ``?:`` and every case
item count, including a ``default`` where one is written. A line is reached when
any point that contains it was reached. ``verilator_coverage --write-info`` does
write ``BRDA`` records, but it makes a branch of every line that holds more than
one point, blocks and expressions included, and it adds up all instances of a
module. The script therefore counts branches from the points itself and writes its
own ``build/coverage/ppk_lane.info`` and ``build/coverage/serin_ppk.info``, which
``genhtml`` can read.

The bench is built with its own main (``tests/coverage/bench_main.cpp``), which
keeps one count per instance. The two levels are then split by hierarchy:

=============  ====================================================================
Level          Counts
=============  ====================================================================
``ppk_lane``   every point inside ``dut.u_lane0`` to ``dut.u_lane3``
``serin_ppk``  every other point in ``dut``: the six top modules and the ring node,
               register port, synchronizers and reset stages that the top places
               itself. Lane modules inside the lanes are not counted here.
=============  ====================================================================

Within a level, the instances and parameter variants of one module count as one.
The testbench and the cell and SRAM models are left out in
``tests/coverage/bench.vlt``. Files with neither a procedure nor a ``?:`` have no
points (``serin_ppk.sv``, ``ppk_lane.sv``, ``ppk_pack.sv``,
``ppk_unpack_deliver.sv``, ``ppk_clock_gate.sv``, ``ppk_crc32c_seed.sv`` and
``ppk_sram_256x128.sv``), and Verilator gives no point to the ``?:`` in the bank
address connections of ``serin_ppk.sv``. Toggle coverage is not measured.

These figures come from ``make coverage`` at commit a021beb (the RTL with the
relay slices of lanes 0 and 3) with all 11 runs. At 48b4630 the
step took 2 minutes 35 seconds from an empty build folder on 2 threads, of which
99 seconds were the build and 55 seconds the runs. The sign-off tool's own coverage
check (``signoff run signoff/NAME.toml --only coverage``, which CI does not run)
counts the same points before the exclusions other than the constant functions:
1,191 of 1,210 lines and 589 of 596 branches for ``ppk_lane``, and 1,425 of 1,444
and 671 of 678 for ``serin_ppk``, where it counts every module once, the lanes'
modules included.

=============  ========================  ======================  ===============
Level          Lines                     Branches                Points excluded
=============  ========================  ======================  ===============
``ppk_lane``   1,223 of 1,226 (99.8%)    598 of 602 (99.3%)      10
``serin_ppk``  364 of 367 (99.2%)        148 of 152 (97.4%)      2
=============  ========================  ======================  ===============

Every file with points is at 100% except these:

===========================  ==========  ================  ================
File                         Level       Lines             Branches
===========================  ==========  ================  ================
``ppk_ring_node.sv``         lane, top   81 of 84 at each  45 of 49 at each
===========================  ==========  ================  ================

Exclusions are listed in ``tests/coverage/exclusions.txt`` and reasons for the
points left unreached in ``tests/coverage/unreached.txt``. Both name a construct (a
function, the header of a case, or the text on an arm's own line) rather than a
line number, so they follow the code when it moves. An exclusion that matches no
point stops the check, and an unreached point without a reason is reported as
such.

=====================  ===============================  ==============================================
Module                 Excluded construct               Reason
=====================  ===============================  ==============================================
``ppk_crc8``           function ``crc_mask``            constant function, evaluated at elaboration
``ppk_crc32c_bytes``   function ``crc_mask``            constant function, evaluated at elaboration
``ppk_ring_node``      ``default`` of ``case (state)``  defensive default, the state holds only its
                                                        five named codes
``ppk_ring_node``      ``default`` of                   a frame is complete at byte 5 and the node
                       ``case (byte_index)``            leaves ``IDLE`` at that edge
=====================  ===============================  ==============================================

=====================  =======================================  ==============================================
Module                 Arm not reached                          Reason or test to add
=====================  =======================================  ==============================================
``ppk_ring_node``      ``else`` of ``if (byte_index != 3'd7)``  a ring frame of eight or more bytes with
                                                                ``ring_in_valid`` held
``ppk_ring_node``      ``else`` of ``if (!reg_ack)``            not reachable at the stated clocks, where the
                                                                previous ack falls during ``ANSWER`` and
                                                                ``SEND``
``ppk_ring_node``      ``else`` of ``if (!ring_in_valid &&      a frame for another node passing while the
                       !ring_out_valid)``                       answer is ready
``ppk_ring_node``      ``if (state == REQUEST &&                a core reset while a ring access waits for its
                       core_in_reset)``                         ack
=====================  =======================================  ==============================================

The ring node's arms are missed in the lanes' nodes and in the top's own one. The
four tests named above have not been written. Note that the bar alone says little
about this bench: ``ring_reset`` on its own clears 90% at both levels (lane 94.1%
of lines and 90.7% of branches, top 96.2% and 93.0%). ``make coverage-bad`` shows
the check failing. It merges ``workload`` alone, which leaves the lane at 92.7% of
lines and 88.6% of branches and the top at 90.4% and 83.8%, and it passes only when
the check ends in ``COVERAGE FAIL`` with both levels under the bar.

Unpack latency check
~~~~~~~~~~~~~~~~~~~~

``make latency`` times every beat at the four lanes' ``bf_up`` ports in all 12 runs
of ``designs/serin_ppk.json`` and fails a run with ``BENCH FAIL`` when a beat takes
more than 10 cycles. It builds the testbench with a probe
(``tests/latency/ppk_latency_probe.sv``) as a second top level, which reads each
lane's merge and checker by hierarchical reference. The sign-off command rejects a
bench that reaches inside the design, and a netlist has no such names, so the
probe stays out of the bench files in ``designs/*.json`` and out of the sign-off
runs. It builds at ``-O0``, which takes about a minute, where ``-O1`` takes over ten.
The runs then take about a minute in all, against 15 seconds for the sign-off
build, and the script runs two at a time.

A beat is timed from the cycle in which ``mrd_valid`` requests the last word it
needs to the cycle in which the beat first stands in the port register. The probe gives every
beat that the window writes the request of the word in the window at that cycle,
which is the latest word the beat needs, since a beat that joins bytes of two
words is written with the second. It pairs window cycles with requests in order,
and beats with ``beat_pop`` and ``pass`` of the sector checker, which it follows
through to the port.

Only beats whose path saw no back-pressure are timed. A lane is under back-pressure
in any cycle in which its port holds a beat with ``bf_up_ready`` low, or in which
the checker holds an entry at its head while the request queue of that entry's
port is empty. Every beat in flight from read request to port at such a cycle is
left out, and so is every beat whose read is requested while anything left out is
still in flight. Each run prints, for every lane, the worst latency, the beats
timed and left out, and the count of beats at each latency.

With the window fed from the lane's read data registers, every run passes the
check (``make latency``, all 12 runs, a4e5143):

=================  ======  ===========  ========
Run                Worst   Beats timed  Left out
=================  ======  ===========  ========
``header_errors``  10      25,335       0
``reads``          10      62,984       2,533
=================  ======  ===========  ========

Four beats reach 10 cycles, one each in lanes 2 and 3 of ``header_errors`` and
two in lane 0 of ``reads``, the same counts that stood at 11 before. The other
runs reach 8 or 9 cycles, and ``flush`` and
``raw_stream`` carry no unpack beats. A run that fails the check stays listed in
``tb/pending`` under ``unpack_latency:bench``, and ``make latency`` passes while
exactly the listed runs fail. A listed run that passes stops the step, so its row
must then be removed.

Entry FIFO hand-over
~~~~~~~~~~~~~~~~~~~~

The ``handover`` phase of ``reads`` makes lane 0's entry FIFO take a push and a pop
in one cycle while it holds one entry, with the new head from another codeword.
A read of 24 sectors of 1 to 8 bytes fills the FIFO while requests are held back
for the first 600 cycles, so that every entry beyond the head holds the first
read's tag. A second read on the same port then carries one sector per codeword,
each ending one word earlier than the one two codewords before. The sector's last
beat leaves the FIFO a cycle earlier at every such step, while the next
codeword's header enters at the same point, so the two meet once in the local
slots and once in the bank slots. With ``next_valid`` stuck at 1, the checker
matches the new head against the stale entry behind it, drops the sector and
answers its request ``NOT_FOUND``, and the run fails.

With this phase, ``signoff run ... --only lock,design,bench,mutants`` at commit
066d13b catches 30 of 30 mutants at the block (18 of 20 in the control draw), the
stuck ``next_valid`` of lane 0 among them in ``reads``, and 28 of 30 (19 of 20) at
the lane. The bench runs take 13.4 seconds in all at the block and 14.7 seconds at
the lane, and both throughput figures stay at 68.27 GB/s.
With the window fed from the lane's read data registers the same check gives the
same counts at both levels, with ``next_valid`` still caught in ``reads``.
