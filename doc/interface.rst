Serin-PPK interface
===================

This document gives everything that is seen at the ports and registers of
``serin_ppk`` and of its lane partition ``ppk_lane``. A testbench can be written
from it alone. Bytes are numbered from 0. Byte *k* of a 128-bit bus lies on bits
``8k+7:8k``, and multi-byte fields are little-endian.

Clocks and resets
-----------------

``clk_core`` runs at 1,066.7 MHz (0.9375 ns) and clocks all data paths and every
register. ``clk_ring`` runs at 200 MHz (5.0 ns), is asynchronous to ``clk_core``,
and clocks only the register ring. Both clocks must run while their resets are
asserted.

``rst_core_n`` and ``rst_ring_n`` are active-low and asynchronous. Each is
synchronized in its own domain by two registers and distributed as a pipelined
synchronous reset through one register stage at the top and one in each lane,
so the top and every lane leave reset in the same cycle. A reset must be held
low for at least 4 cycles of the slower clock (20 ns in functional modes). Count the first rising
edge of a clock after its reset pin rises as edge 1. The logic behind the pin
leaves reset after edge 4. The ``ready`` outputs of the ``bf`` and ``fs`` ports
first rise at edge 5, so their first transfer is at edge 6. The ring takes a
frame whose first byte is offered in the cycle after edge 4.

=================  ============================================================
Reset              Effect
=================  ============================================================
``rst_core_n``     Every ``clk_core`` register returns to its reset value: the
                   route register, counters, scratch registers, the pack and
                   unpack pipelines, the slot rings and the crossbar grants.
                   Codewords, sectors and requests in flight are lost. Every
                   ``ready`` and ``valid`` output of the ``bf`` and ``fs``
                   ports is low after the fifth ``clk_core`` edge after the
                   pin falls, and a transfer before then is lost with the
                   rest in flight. Ring accesses are answered at once with
                   status ``CORE_RESET``.
``rst_ring_n``     Only the ring nodes are reset. A frame in flight is lost,
                   and ``ring_out_valid`` is low after the fifth ``clk_ring``
                   edge after the pin falls. The configuration and every
                   ``clk_core`` path are unchanged. An access that was under
                   way at the register side completes there once, and its
                   answer is dropped.
=================  ============================================================

A source can hold ``valid`` high through the release, and its beat is then
taken in the first cycle in which ``ready`` is high.

Ports of serin_ppk
------------------

``<i>`` is the lane (0 to 3) and ``<j>`` the flash-side port (0 to 3). Every
port is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - functional clock, north edge
   * - ``bf<i>_pk_valid``, ``bf<i>_pk_ready``
     - in, out
     - 1, 1
     - pack beat handshake
   * - ``bf<i>_pk_data``
     - in
     - 128
     - payload bytes, byte 0 first
   * - ``bf<i>_pk_first``
     - in
     - 1
     - first beat of a transfer, which carries the descriptor
   * - ``bf<i>_pk_desc``
     - in
     - 64
     - descriptor, read with the first beat only
   * - ``bf<i>_up_valid``, ``bf<i>_up_ready``
     - out, in
     - 1, 1
     - unpacked sector beat handshake
   * - ``bf<i>_up_data``
     - out
     - 128
     - sector payload
   * - ``bf<i>_up_first``, ``bf<i>_up_last``
     - out
     - 1, 1
     - first and last beat of a response
   * - ``bf<i>_up_bytes``
     - out
     - 5
     - valid bytes in this beat (16, fewer on the last beat, 0 for a
       not-found response)
   * - ``bf<i>_up_lba``
     - out
     - 48
     - LBA of the request that this response answers
   * - ``bf<i>_up_port``, ``bf<i>_up_tag``
     - out
     - 2, 4
     - port and read tag of that request
   * - ``bf<i>_up_raw``
     - out
     - 1
     - raw flag of the stored sector (0 for not-found)
   * - ``bf<i>_up_status``
     - out
     - 2
     - outcome, valid on the last beat: 0 ``OK``, 1 ``CRC_ERROR``,
       2 ``LBA_ERROR``, 3 ``NOT_FOUND``
   * - ``bf<i>_ur_valid``, ``bf<i>_ur_ready``
     - in, out
     - 4, 4
     - unpack request handshake, bit *j* for the channel of flash-side port *j*
   * - ``bf<i>_ur_lba``
     - in
     - 192
     - LBA of the wanted sector, bits 48j+47:48j for channel *j*
   * - ``bf<i>_ur_tag``
     - in
     - 16
     - read tag of the read that holds it, bits 4j+3:4j
   * - ``bf<i>_ur_index``
     - in
     - 32
     - the ``fs<j>_rx_index`` of the codeword in which the sector's header
       starts, bits 8j+7:8j
   * - ``bf<i>_ur_last``
     - in
     - 4
     - last request of that read, bit *j*
   * - ``fs<j>_tx_valid``, ``fs<j>_tx_ready``
     - out, in
     - 1, 1
     - packed codeword word handshake, south edge
   * - ``fs<j>_tx_data``
     - out
     - 128
     - codeword word
   * - ``fs<j>_tx_first``, ``fs<j>_tx_last``
     - out
     - 1, 1
     - word 0 and word 255 of a codeword
   * - ``fs<j>_tx_lane``
     - out
     - 2
     - lane that packed the codeword
   * - ``fs<j>_tx_page``
     - out
     - 2
     - position of the codeword in its 16 KiB page
   * - ``fs<j>_rx_valid``, ``fs<j>_rx_ready``
     - in, out
     - 1, 1
     - decoded codeword word handshake
   * - ``fs<j>_rx_data``
     - in
     - 128
     - codeword word
   * - ``fs<j>_rx_first``, ``fs<j>_rx_last``
     - in
     - 1, 1
     - word 0 and word 255 of a codeword
   * - ``fs<j>_rx_lane``
     - in
     - 2
     - lane that the codeword is for
   * - ``fs<j>_rx_tag``
     - in
     - 4
     - read tag, as the host gave it with the flash read
   * - ``fs<j>_rx_index``
     - in
     - 8
     - index of the codeword within its read, 0 for the first
   * - ``fs<j>_rx_sor``, ``fs<j>_rx_eor``
     - in
     - 1, 1
     - first and last codeword of a read
   * - ``clk_ring``
     - in
     - 1
     - ring clock, west edge
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - 1, 1
     - asynchronous resets, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring bytes into the first node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring bytes out of the last node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional modes
   * - ``scan_in``, ``scan_out``
     - in, out
     - 54, 54
     - one pair for each scan chain: bits 12i+11:12i are lane *i*'s, bit 48
       the top's ``clk_ring`` chain and bits 53:49 its ``clk_core`` chains

``lane``, ``tag``, ``index``, ``sor`` and ``eor`` of an ``fs`` port are
sampled on every word and must stay constant within a codeword.
Sideband outputs of the ``bf<i>_up`` port stay constant within a response.

Handshake rules
~~~~~~~~~~~~~~~

Every stream is valid and ready. A transfer takes place in a cycle in which both
are high. A source must hold ``valid`` and its data until the transfer. The
outputs of ``serin_ppk`` never withdraw a beat. ``ready`` may depend on nothing
but registered state, so ``ready`` can rise without ``valid``. ``bf<i>_ur`` is
four channels, one for each flash-side port *j*, and a request on channel *j*
is accepted when ``bf<i>_ur_valid[j]`` and ``bf<i>_ur_ready[j]`` are both high.

Data formats
------------

Descriptor
~~~~~~~~~~

==========  ======  ============================================================
Bits        Field   Meaning
==========  ======  ============================================================
47:0        lba     logical block address of the sector
60:48       length  payload bytes, 1 to 4,096
61          raw     payload is the uncompressed 4 KiB sector
62          flush   close the open codeword; the transfer has one beat and no
                    payload
63          --      0
==========  ======  ============================================================

A transfer is one beat for a flush and ``max(1, ceil(length/16))`` beats
otherwise. Payload byte *k* is in beat ``k/16`` at byte ``k mod 16``. Bytes past
``length`` in the last beat are ignored.

A descriptor without the flush flag is bad when it has length 0, length over
4,096, or the raw flag with a length other than 4,096. A flush is never bad, and
its other fields and bit 63 are ignored. A bad transfer is accepted, its beats are
discarded, and ``PACK_DESC_ERRORS`` counts it once. A beat with ``first`` low
while no transfer is open is discarded and also counted there. A beat with
``first`` high while a transfer is open is taken as a payload beat of that
transfer.

Sector record
~~~~~~~~~~~~~

Each good sector is written to the lane's stream as a record of ``length + 12``
bytes: an 8-byte header, the payload and a 4-byte CRC.

======  ===============================================================
Byte    Header contents
======  ===============================================================
0       length bits 7:0
1       bits 4:0 length bits 12:8, bit 7 raw flag, bits 6:5 zero
2 to 5  LBA bits 31:0
6       zero
7       CRC-8 of bytes 0 to 6
======  ===============================================================

The header CRC-8 uses the polynomial 0x07 with an initial value of 0x00, no
reflection and no final inversion. The record CRC is CRC-32C (reflected
polynomial 0x82F63B78, initial value 0xFFFFFFFF, final inversion) of the six
bytes of the full LBA, least significant first, followed by the payload. It is
stored least significant byte first.

A pad header has the raw flag set, length 0, and zero LBA bytes. It has no
payload and no CRC.

Codeword and page
~~~~~~~~~~~~~~~~~

A codeword is 4,096 bytes in 256 words of 16 bytes, word 0 first. Bytes 0 and 1
of word 0 hold the offset field, and bytes 2 to 4,095 hold 4,094 bytes of the
lane's stream. The records of a lane follow one another in the stream with no
gap, across codeword boundaries. The offset field is the codeword byte address
(2 to 4,095) of the first header (sector or pad) that starts in the codeword,
or 0xFFFF when no header starts in it.

A flush with *B* bytes left in the open codeword writes a pad header. With *B*
of 8 or more, the header is followed by *B* - 8 zero bytes and the codeword is
closed. With *B* from 1 to 7, the first *B* bytes of the pad header close the
codeword and its other 8 - *B* bytes open the next one, whose offset field then
points past the pad. A flush while no byte is open does nothing.

Four consecutive codewords of a lane make a 16 KiB page. ``fs<j>_tx_page`` is
the codeword's position in the page, counted from 0 after reset.

Pack
----

A lane takes sectors on ``bf<i>_pk`` and puts its codewords out in order. Every
word of one codeword goes to one port, without interleaving. A page goes to one
port, the one that ``ROUTE`` names for the lane when the page's first codeword
is granted a port. A change of ``ROUTE`` therefore takes effect at the next page
whose first codeword has not been granted yet. When several lanes are routed to one port they are granted in
round-robin order, one codeword at a time, and only a lane whose codeword is
complete is granted. A lane that waits never delays another lane's complete
codeword. A port with a codeword to send offers its 256 words on 256
consecutive cycles while ``fs<j>_tx_ready`` is high.

A lane accepts up to one beat a cycle. It waits while its codeword buffers are
full, and while its records bring more stream bytes than the aligner writes, one
codeword word a cycle (16 bytes, 14 into word 0). While the sectors offered
carry at least 4,094 stream bytes in 256 cycles, its port carries 256 words in
256 cycles. Every record adds 12 bytes to its payload, so this holds for raw
sectors and for most lengths from 512 bytes up. Lengths just past a multiple of
16 bytes bring fewer (513-byte sectors give 525 bytes in 33 beats, 99.5% of the
port).

Unpack
------

Reads
~~~~~

A read is a run of codewords of one lane that one flash-side port sends in
order. Its first codeword has ``sor``, its last ``eor``, and ``index`` counts
from 0. A single-codeword read has both. All codewords of a read carry the same
``tag``. Reads of one lane on one port arrive in the order in which they were
issued, and the host must not reuse a tag on a port while a read with that tag
still has an open request. A port sends every codeword of a read before any
codeword of another read.

Once a port starts a read for a lane, the lane is held by that port until the
read's last codeword ends. Another port that offers a codeword for the lane
waits until then. Between reads, ports that wait for one lane are granted in
round-robin order. A port also waits while its lane has no free slot. A waiting
port's own registers take up to two words of its codeword before its
``ready`` falls, and hold them until the codeword can go on.

The flash side opens every read with ``sor``, and a codeword without ``sor`` for
a lane that holds no read is not allowed. ``RX_ORDER_ERRORS`` counts such a
codeword, a codeword without ``sor`` whose ``index`` is not one more than that of
the previous codeword of the held read, and a ``sor`` codeword with ``index``
other than 0. Each is still delivered. A ``sor`` codeword with index 0 is not
counted, even when it ends an open read.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

The host sends one request for every sector that starts and ends within a read,
on the channel of the read's port, and marks the last request of each read with
``last``. Every read needs at least one request. Each channel has its own input
register and a queue of 4 open requests, and ``bf<i>_ur_ready[j]`` is low while
port *j*'s queue is full. A request waits only for its own port's queue.

Drive each port's channel in that port's stream order, and do not make one
channel's requests wait for a transfer on another channel. Every request order
that follows these rules completes.

The lane walks the chain of headers in each read and answers every request
exactly once. Responses leave in the order in which the lane reaches the
sectors. For one port and tag, this is request order.

==================================================  ====================
Case                                                Response
==================================================  ====================
Sector found, LBA bits 31:0 match, CRC good         data, ``OK``
Sector found, LBA bits 31:0 match, CRC bad          data, ``CRC_ERROR``
Sector found, LBA bits 31:0 differ                  data, ``LBA_ERROR``
No sector of the read matches the request           one beat, no data,
                                                    ``NOT_FOUND``
==================================================  ====================

A stored sector is matched to the oldest open request of its read's port as
follows. A request with the same tag and a lower ``index`` is answered
``NOT_FOUND`` and the next one is tried. A request with the same tag and the
same ``index`` is paired with the sector. A request with another tag or a higher
``index`` is left open, and the sector is discarded and counted in
``UNPACK_UNREQUESTED``. An ``LBA_ERROR`` is given whatever the CRC.

The CRC is computed with the request's full LBA, so a sector whose LBA bits
47:32 differ from the request's is delivered as ``CRC_ERROR``.

Damaged chains
~~~~~~~~~~~~~~

A header is damaged when its CRC-8 fails or when its length is 0 without the
raw flag, over 4,096, or other than 0 or 4,096 with the raw flag. Header byte 6,
bits 6:5 of byte 1 and the LBA bytes of a pad are not checked. A sector's record
disagrees with the offset fields when it crosses a codeword whose offset field is
not 0xFFFF, or when the next header after it lies in a later codeword at another
byte than that codeword's offset field gives. For either fault,
``UNPACK_HEADER_ERRORS`` counts one, the sector whose header is at fault is not
delivered, and the lane resumes at the first codeword after the one that holds
that header whose offset field is not 0xFFFF. An offset field that is neither
0xFFFF nor within 2 to 4,095 counts one more header error and is passed over as if
it were 0xFFFF. Sectors between the fault and that point are lost and their
requests are answered ``NOT_FOUND``.

A pad header ends the chain in its codeword, and the lane resumes at the next
codeword's offset field with no error, passing over 0xFFFF codewords. The first
codeword of a read always starts a new chain at its offset field. A ``sor``
codeword that arrives while a read is open ends that read. A sector whose record,
or whose header, runs past the read's last codeword is dropped with no error and
no response, and the host sends no request for it. This is decided before the
offset fields are compared. A damaged header is a header error even when its
length would run past the read. A read holds at most 256 codewords.

When the lane leaves a read, the open requests of that read's port and tag are
answered ``NOT_FOUND`` in order, up to and including the one marked ``last``. The
lane waits for that request if it has not arrived, unless the request of that
tag marked ``last`` was already answered. While a sector waits for a request, the
lane waits too, so the host must send every request that the rules above call for.

Register ring
-------------

The ring is a byte-wide daisy chain on ``clk_ring``: ``ring_in`` enters the top
node (node 0), then lanes 0 to 3 (nodes 1 to 4), then ``ring_out``. A frame is 6
bytes on 6 consecutive cycles with ``valid`` high. ``valid`` must be low for at
least one cycle between frames, and a partial frame is never taken as a
request. A node passes on the bytes of a partial frame to another node as it
received them, so such a frame leaves ``ring_out`` cut short. A partial
request to the node itself is dropped there. Send one frame at a time, and wait
for it at ``ring_out`` before sending the next.

======  =============================================================
Byte    Frame contents
======  =============================================================
0       bit 7 response, bits 6:4 node, bit 3 write, bits 2:0 status
1       register address
2 to 5  data bits 31:0, least significant byte first
======  =============================================================

A request has bit 7 and the status clear. A node forwards every frame that is
not a request to itself. It takes a request to itself off the ring, makes the
access in the ``clk_core`` domain, and sends the response in its place, with bit
7 set, the same node, write flag and address, the read data (for a write, the
data written) and a status. A frame to nodes 5 to 7 comes out unchanged.

========  ==============  =====================================================
Status    Name            Meaning
========  ==============  =====================================================
0         ``OK``          access made
1         ``CORE_RESET``  ``clk_core`` logic is in reset; no access, data 0
2         ``NO_REG``      no register at that address; no access, data 0
========  ==============  =====================================================

A node learns of a ``clk_core`` reset through a synchronizer, so an access can
get either answer when it arrives within 3 ring cycles of ``rst_core_n``
falling or of the core logic leaving reset, counted from the cycle in which the
request's last byte reaches its node.

A write to a read-only register returns ``NO_REG``. A write to a counter clears
it, whatever the data. Counters are 16 bits wide, wrap, and read with bits 31:16
zero.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

=======  ===================  ======  ===========  ==================================
Address  Name                 Access  Reset        Contents
=======  ===================  ======  ===========  ==================================
0x00     ``ID``               RO      0x5050_4B00  block identifier
0x01     ``ROUTE``            RW      0x0000_00E4  bits 2i+1:2i: port for lane *i*'s
                                                   pages; bits 31:8 read 0
0x02     ``RX_ORDER_ERRORS``  RC      0            codewords that broke read order
0x03     ``SCRATCH``          RW      0            free for software
=======  ===================  ======  ===========  ==================================

Lane registers (node 1 + i)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========================  ======  ============  =====================================
Address  Name                      Access  Reset         Contents
=======  ========================  ======  ============  =====================================
0x00     ``ID``                    RO      0x5050_4C0i   lane identifier
0x01     ``STATUS``                RO      0x0000_0003   bit 0 pack idle, 1 while no transfer
                                                         is open or in the pipeline and no
                                                         complete codeword waits or leaves
                                                         (a partly filled codeword may
                                                         wait), bit 1 unpack idle, 1 while
                                                         no slot is held and no sector is
                                                         being located, merged or checked
                                                         (open requests may wait), bits 6:4
                                                         slots held, bits 12:8 sector queue
                                                         entries
0x02     ``PACK_SECTORS``          RC      0             sectors written to the stream
0x03     ``PACK_DESC_ERRORS``      RC      0             bad transfers and stray beats
0x04     ``UNPACK_SECTORS``        RC      0             responses with data
0x05     ``UNPACK_HEADER_ERRORS``  RC      0             damaged headers and chain faults
0x06     ``UNPACK_CRC_ERRORS``     RC      0             responses ``CRC_ERROR``
0x07     ``UNPACK_LBA_ERRORS``     RC      0             responses ``LBA_ERROR``
0x08     ``UNPACK_NOT_FOUND``      RC      0             responses ``NOT_FOUND``
0x09     ``UNPACK_UNREQUESTED``    RC      0             sectors with no request
0x0A     ``SCRATCH``               RW      0             free for software
=======  ========================  ======  ============  =====================================

RO is read-only, RW read and write, RC read and clear on write. A counter that
counts in the cycle in which it is cleared reads 0 afterwards.

Where requests meet
-------------------

=========================================  =====================================
Case                                       Outcome
=========================================  =====================================
Two ports offer codewords for one lane     The first to start a read holds the
                                           lane to its end; in the same cycle,
                                           round-robin from the last holder.
Two lanes have complete codewords for one  Round-robin, one codeword at a time.
port
Walker and merge want the same slot        The merge reads first; the walker
memory                                     waits.
Ring access while ``clk_core`` logic is    Answered at once with
in reset                                   ``CORE_RESET``; no access.
Ring write and a counter increment in one  The write wins; the counter reads 0.
cycle
A request that matches no sector           ``NOT_FOUND`` when a later sector of
                                           its read is reached or the read ends.
Requests for several ports at once         Each channel takes its own request,
                                           and none waits for another.
``rst_core_n`` alone                       See the reset table.
``rst_ring_n`` alone                       See the reset table.
=========================================  =====================================

Ports of ppk_lane
-----------------

The lane's ``bf_*`` ports are the top's ``bf<i>_*`` ports without the lane
number, wired straight through. The other ports face the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``clk_ring``
     - in
     - 1, 1
     - clocks
   * - ``rst_core``, ``rst_ring``
     - in
     - 1, 1
     - synchronous resets from the top's pipeline, active high. The lane adds
       one register stage, so its logic leaves reset at the first edge after
       ``rst_core`` falls, and its ``ready`` outputs first rise at the second.
   * - ``lane_id``
     - in
     - 2
     - lane number, tied at the top
   * - ``tx_valid``, ``tx_ready``
     - out, in
     - 1, 1
     - packed codeword stream to the top's register slice; ``tx_ready`` comes
       from a register and is low while the top is in reset
   * - ``tx_data``, ``tx_first``, ``tx_last``, ``tx_page``
     - out
     - 128, 1, 1, 2
     - as on ``fs<j>_tx``; ``tx_valid`` with ``tx_first`` means a complete
       codeword waits, and its words follow without a gap while ``tx_ready``
       is high
   * - ``fill_valid``, ``fill_sel``, ``fill_addr``, ``fill_data``
     - in
     - 1, 1, 8, 128
     - a word for local slot memory A (``fill_sel`` 0, slot 0) or B (1, slot 2)
   * - ``slot_done``
     - in
     - 1
     - the next slot in ring order is filled; sideband below is valid
   * - ``slot_offset``, ``slot_sor``, ``slot_eor``
     - in
     - 16, 1, 1
     - offset field, start and end of read of that codeword
   * - ``slot_port``, ``slot_tag``, ``slot_index``
     - in
     - 2, 4, 8
     - its port, read tag and index
   * - ``slot_release``
     - out
     - 1
     - the oldest held slot is free again
   * - ``bank0_ce``, ``bank0_addr``, ``bank0_rdata``
     - out, out, in
     - 1, 8, 128
     - read port of top bank 2i (slot 1); read data registered at the lane's
       input
   * - ``bank1_ce``, ``bank1_addr``, ``bank1_rdata``
     - out, out, in
     - 1, 8, 128
     - read port of top bank 2i+1 (slot 3)
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - in, in, out, out
     - 1, 8, 1, 8
     - the lane's node in the ring
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - scan; chain 0 on ``clk_ring``, chains 1 to 11 on ``clk_core``

Slots are filled and released in ring order 0, 1, 2, 3. The top sends
``slot_done`` at least one cycle after the last word of a local slot was sent on
the fill port, or after the last word was written into a top bank. It fills a
slot only after the lane released it, and it never writes a top bank that holds
a filled slot. The lane reads a bank for the last time no later than the cycle
of its slot's ``slot_release`` pulse, so the lane's reads and the top's writes
never meet on one memory.
