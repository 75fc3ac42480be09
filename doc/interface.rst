Blencathra-IAD interface
========================

This document gives everything that you see at the block's ports and
registers. The processing behind them is in the specification
(*Blencathra-IAD specification*).

Ports
-----

Every port is registered at the boundary, and no path runs from an input to
an output. All streams use valid/ready: a transfer happens on a rising edge of
``clk_core`` where both are high. A source must hold its data and valid until
the transfer, and a sink may change ready at any edge.

+-----------------------+-----+-------+--------------+-----------------------------------------------+
| Port                  | Dir | Width | Clock        | Function                                      |
+=======================+=====+=======+==============+===============================================+
| ``clk_core``          | in  | 1     |              | Core clock, 689.6 ps                          |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``rst_core_n``        | in  | 1     | async,       | Core reset, active low                        |
|                       |     |       | synchronized |                                               |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``clk_ring``          | in  | 1     |              | Ring clock, 4 ns                              |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``rst_ring_n``        | in  | 1     | async,       | Ring reset, active low                        |
|                       |     |       | synchronized |                                               |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``grid_data``         | in  | 128   | ``clk_core`` | Grid beat                                     |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``grid_valid``        | in  | 1     | ``clk_core`` | Grid beat valid                               |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``grid_first``        | in  | 1     | ``clk_core`` | First beat of a slot                          |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``grid_slot``         | in  | 5     | ``clk_core`` | Slot number in the frame, 0 to 19, with       |
|                       |     |       |              | ``grid_first``                                |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``grid_ready``        | out | 1     | ``clk_core`` | Grid beat accepted                            |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``desc_data``         | in  | 64    | ``clk_core`` | Descriptor                                    |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``desc_valid``        | in  | 1     | ``clk_core`` | Descriptor valid                              |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``desc_ready``        | out | 1     | ``clk_core`` | Descriptor accepted                           |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``llr_data``          | out | 128   | ``clk_core`` | 16 LLRs                                       |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``llr_valid``         | out | 1     | ``clk_core`` | LLR beat valid                                |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``llr_first``         | out | 1     | ``clk_core`` | First beat of a transmission                  |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``llr_last``          | out | 1     | ``clk_core`` | Last beat of a transmission                   |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``llr_ready``         | in  | 1     | ``clk_core`` | LLR beat accepted                             |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``ring_in_data``      | in  | 16    | ``clk_ring`` | Ring word in                                  |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``ring_in_valid``     | in  | 1     | ``clk_ring`` | Ring word in valid                            |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``ring_out_data``     | out | 16    | ``clk_ring`` | Ring word out                                 |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``ring_out_valid``    | out | 1     | ``clk_ring`` | Ring word out valid                           |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``scan_en``           | in  | 1     | both         | Scan shift enable, 0 in ``func``              |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``scan_mode``         | in  | 1     | static       | Test mode, 0 in ``func``                      |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``scan_in``           | in  | 16    | both         | Scan chain inputs                             |
+-----------------------+-----+-------+--------------+-----------------------------------------------+
| ``scan_out``          | out | 16    | both         | Scan chain outputs                            |
+-----------------------+-----+-------+--------------+-----------------------------------------------+

In the RTL the scan outputs are tied low. The chains are stitched in the
layout.

Grid stream
-----------

A beat holds two adjacent subcarriers of both antennas as 16-bit two's
complement I and Q:

+-------------+-------------------------------+
| Bits        | Field                         |
+=============+===============================+
| ``15:0``    | subcarrier 2p, antenna 0, I   |
+-------------+-------------------------------+
| ``31:16``   | subcarrier 2p, antenna 0, Q   |
+-------------+-------------------------------+
| ``47:32``   | subcarrier 2p, antenna 1, I   |
+-------------+-------------------------------+
| ``63:48``   | subcarrier 2p, antenna 1, Q   |
+-------------+-------------------------------+
| ``79:64``   | subcarrier 2p+1, antenna 0, I |
+-------------+-------------------------------+
| ``95:80``   | subcarrier 2p+1, antenna 0, Q |
+-------------+-------------------------------+
| ``111:96``  | subcarrier 2p+1, antenna 1, I |
+-------------+-------------------------------+
| ``127:112`` | subcarrier 2p+1, antenna 1, Q |
+-------------+-------------------------------+

A slot is 14 symbols of 306 beats, pair 0 first, 4,284 beats in all. The
first beat has ``grid_first`` high and ``grid_slot`` set. The block accepts
and drops symbols 0 and 13. A ``grid_first`` in the middle of a slot starts a
new slot at that beat. Beats after the 4,284th and beats before the first
``grid_first`` after a core reset are accepted and dropped. The FFT's grid
should be scaled so that the received signal has an RMS near 2048 per part.

``grid_ready`` is low only during a core reset and while the writer waits to
overwrite a symbol that the open slot still needs (specification, *Grid store
and slots*). Once low at a held symbol, it stays low until the hold clears,
even where the next beat has ``grid_first``.

Descriptor
----------

+-----------+------+---------------------------------------------------------+
| Bits      | Name | Function                                                |
+===========+======+=========================================================+
| ``4:0``   |      | Slot number in the frame                                |
+-----------+------+---------------------------------------------------------+
| ``7:5``   |      | Desired first subchannel                                |
+-----------+------+---------------------------------------------------------+
| ``10:8``  |      | Desired subchannel count, 0 for nothing to detect       |
+-----------+------+---------------------------------------------------------+
| ``11``    |      | Desired layers: 0 for one, 1 for two                    |
+-----------+------+---------------------------------------------------------+
| ``13:12`` |      | Desired modulation: 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM  |
+-----------+------+---------------------------------------------------------+
| ``16:14`` |      | Interferer first subchannel                             |
+-----------+------+---------------------------------------------------------+
| ``19:17`` |      | Interferer subchannel count, 0 for no interferer        |
+-----------+------+---------------------------------------------------------+
| ``21:20`` |      | Interferer modulation                                   |
+-----------+------+---------------------------------------------------------+
| ``23:22`` |      | Desired DMRS pattern index                              |
+-----------+------+---------------------------------------------------------+
| ``25:24`` |      | Interferer DMRS pattern index                           |
+-----------+------+---------------------------------------------------------+
| ``41:26`` |      | Desired DMRS scrambling identity                        |
+-----------+------+---------------------------------------------------------+
| ``57:42`` |      | Interferer DMRS scrambling identity                     |
+-----------+------+---------------------------------------------------------+
| ``58``    |      | PSFCH present in this slot                              |
+-----------+------+---------------------------------------------------------+
| ``59``    |      | Last descriptor of the slot                             |
+-----------+------+---------------------------------------------------------+
| ``63:60`` |      | Reserved, ignored                                       |
+-----------+------+---------------------------------------------------------+

A slot with nothing to detect gets one descriptor with a desired count of 0
and the last flag set.

Descriptor acceptance
~~~~~~~~~~~~~~~~~~~~~

``desc_ready`` is high while the queue and the register that captures the
port hold fewer than four descriptors together, and the core is out of reset.
It is registered, so it falls in the cycle after the fourth descriptor is
taken and rises in the cycle after a descriptor leaves the queue. The scheduler examines the descriptor at the head of the queue:

- If it belongs to the open slot, it is processed.
- If there is no open slot and it belongs to the writer's slot, that slot
  opens and it is processed.
- If it belongs to the writer's slot while another slot is open, it waits at
  the head until the open slot closes.
- Otherwise, or if its desired allocation ends beyond RB 51 (also with a
  count of 0, where the first subchannel starts beyond it), it is dropped and
  counted in ``DROP_COUNT``.

No descriptor starts, and queued ones wait, until the core holds a committed
configuration (see *Configuration*). A descriptor's slot number need not
match a slot that is still to come. A descriptor is judged when it reaches
the head of the queue, so one whose slot's first beat has not come by then is
dropped.

LLR stream
----------

LLR ``j`` of a beat is in bits ``8j+7:8j``, as 8-bit two's complement,
between -127 and 127. LLRs follow the order of the specification
(*Detection*): symbol, subcarrier, layer, bit. The first beat of a
transmission has ``llr_first`` high and its last beat ``llr_last`` high (both
for a single beat). The unused LLRs of a last beat are 0.

A core reset during a transmission cuts its stream without ``llr_last``. You
should discard a transmission whose ``llr_last`` has not arrived before the
next ``llr_first``.

Configuration ring
------------------

The ring carries 16-bit words in ``clk_ring``. A frame is two words on
successive valid cycles (``ring_in_valid`` may drop between them): a header
and a data word.

+-----------+--------------------------------------+
| Header    | Function                             |
+===========+======================================+
| ``15``    | 1 for write, 0 for read              |
+-----------+--------------------------------------+
| ``14:8``  | Node address; the block is ``0x2A``  |
+-----------+--------------------------------------+
| ``7:0``   | Register address                     |
+-----------+--------------------------------------+

The node passes every word to ``ring_out`` one ``clk_ring`` cycle later. In a
frame addressed to ``0x2A``, a write stores the data word in the register and
passes the frame on unchanged, and a read replaces the data word with the
register's value. Other frames pass unchanged. A ring reset returns the node
to expect a header. Send no ring word before the fourth rising edge of
``clk_ring`` after ``rst_ring_n`` rises. The node drops earlier words and can
lose the framing.

Registers
~~~~~~~~~

Unused bits read 0 and ignore writes. Writes to read-only or unlisted
addresses are ignored, and reads of unlisted addresses return 0.

+----------+------------------+---------+-----------+------------------------------------------------+
| Address  | Name             | Bits    | Reset     | Function                                       |
+==========+==================+=========+===========+================================================+
| ``0x00`` | ``IDENT``        | ``15:0``| ``0x1AD1``| Read only                                      |
+----------+------------------+---------+-----------+------------------------------------------------+
| ``0x01`` | ``SUBCH_SIZE``   | ``5:0`` | 10        | RBs per subchannel, 10 to 50                   |
+----------+------------------+---------+-----------+------------------------------------------------+
| ``0x02`` | ``PSSCH_LEN``    | ``3:0`` | 12        | PSSCH symbols from symbol 1, 6 to 12           |
+----------+------------------+---------+-----------+------------------------------------------------+
| ``0x03`` | ``PSCCH_RB``     | ``5:0`` | 10        | PSCCH RBs, 0 to 25                             |
+----------+------------------+---------+-----------+------------------------------------------------+
| ``0x04`` | ``PSCCH_SYM``    | ``1:0`` | 3         | PSCCH symbols from symbol 1, 0 to 3            |
+----------+------------------+---------+-----------+------------------------------------------------+
| ``0x05`` | ``LLR_SHIFT``    | ``3:0`` | 2         | Right shift of the metric difference           |
+----------+------------------+---------+-----------+------------------------------------------------+
| ``0x06`` | ``RELEASE_WAIT`` | ``15:0``| 256       | Wait before an open slot without its last      |
|          |                  |         |           | descriptor closes, in 256 ``clk_core`` cycles  |
+----------+------------------+---------+-----------+------------------------------------------------+
| ``0x08`` | ``DMRS_PATTERN0``| ``12:1``| symbols   | DMRS symbol mask, bit ``l`` for symbol ``l``   |
|          |                  |         | 3, 10     |                                                |
+----------+------------------+---------+-----------+------------------------------------------------+
| ``0x09`` | ``DMRS_PATTERN1``| ``12:1``| 1, 6, 11  |                                                |
+----------+------------------+---------+-----------+------------------------------------------------+
| ``0x0A`` | ``DMRS_PATTERN2``| ``12:1``| 1, 4, 7,  |                                                |
|          |                  |         | 10        |                                                |
+----------+------------------+---------+-----------+------------------------------------------------+
| ``0x0B`` | ``DMRS_PATTERN3``| ``12:1``| 4, 8      |                                                |
+----------+------------------+---------+-----------+------------------------------------------------+
| ``0x0F`` | ``COMMIT``       | ``2:0`` | 0         | Write with bit 0 set: commit. Read: bit 0      |
|          |                  |         |           | committed, bit 1 transfer pending, bit 2 the   |
|          |                  |         |           | core holds the committed snapshot              |
+----------+------------------+---------+-----------+------------------------------------------------+
| ``0x10`` | ``DROP_COUNT``   | ``15:0``| 0         | Read only: descriptors dropped since the last  |
|          |                  |         |           | core reset, saturating                         |
+----------+------------------+---------+-----------+------------------------------------------------+

The core counts the drops and sends the count to the ring node by the status
transfer, so ``DROP_COUNT`` shows a drop some ``clk_ring`` cycles after it
happens. Count the rising edges of ``clk_ring`` after the ``clk_core`` edge at
which the dropped descriptor leaves the queue (with four descriptors held,
``desc_ready`` rises in the cycle after that edge). A read whose data word the
node takes at the 11th of these edges or later includes the drop. The 5th edge
is enough for the first drop after a core reset, and for a drop with no other
drop in the 14 ``clk_ring`` cycles before it. Both bounds hold for a drop
that comes 14 ``clk_ring`` cycles or more after ``rst_ring_n`` rises. A ring
reset clears the node's copy, which reads 0 until the core has sent the count
again. The core sends it again as soon as the ring reset ends, and a read
whose data word the node takes at the 7th ``clk_ring`` edge after
``rst_ring_n`` rises, or later, returns it.

The bounds follow from the four-phase handshake of the status transfer
(specification, *Clocks, resets and modes*). The core raises its request two
``clk_core`` cycles after the count changes. Four ``clk_core`` cycles are
shorter than one ``clk_ring`` cycle, so the request enters the node's first
synchronizer stage at the first or second edge, and the node loads the count
two edges later, where a read at the next edge sees it. A drop while a
transfer is under way waits for that transfer, whose request can have risen
one ``clk_core`` cycle after the drop. It is acknowledged at the 4th edge at
the latest, the core lowers the request before the 5th, the node lowers the
acknowledge at the 7th, and the new request is up before the 8th, so the new
count is loaded at the 10th edge. That transfer ends when the core sees its
acknowledge fall, before the 14th edge, and a core reset clears both sides of
the handshake.

Configuration
~~~~~~~~~~~~~

Registers ``0x01`` to ``0x0B`` are working copies. Writing ``COMMIT`` takes a
snapshot of all of them at once and sends it to the core. The core uses only
a committed snapshot, and applies a new one only between transmissions, so a
transmission never sees a mixture of old and new settings. Software should
write every register it needs and then ``COMMIT``. A commit while a transfer
is under way is sent when that transfer ends.

A ring reset clears the snapshot, so after a ring reset or at power-up the
core starts no transmission until software commits. After a core reset alone,
the ring node sends the committed snapshot again as soon as both sides are
out of reset, and the core starts no transmission until it has arrived.

Resets
------

+------------------------+------------------------------------------------+-------------------------------------------+
| Reset                  | Cleared                                        | Seen by the other domain                  |
+========================+================================================+===========================================+
| ``rst_core_n`` alone   | Grid writer, symbol tags, queue, scheduler,    | The ring node clears its handshake side,  |
|                        | estimators, lanes, packer, ``DROP_COUNT``, the | then resends the committed snapshot after |
|                        | core's configuration                           | the reset ends                            |
+------------------------+------------------------------------------------+-------------------------------------------+
| ``rst_ring_n`` alone   | Ring node, registers and snapshot,             | The core clears its handshake side and    |
|                        | ``ring_out_valid``                             | its configuration-valid flag. A running   |
|                        |                                                | transmission finishes; no other starts    |
|                        |                                                | until the next commit                     |
+------------------------+------------------------------------------------+-------------------------------------------+
| Both                   | Everything                                     |                                           |
+------------------------+------------------------------------------------+-------------------------------------------+

The grid macros keep their contents through a reset, but their tags are
cleared, so no old word is used. While a domain is in reset its ready and
valid outputs are low. ``grid_ready`` and ``desc_ready`` rise in the first
cycle after the synchronized core reset releases, and a transfer in that
cycle is taken.

Each reset must be held low for at least 20 ns and for at least 8 cycles of
each clock, with both clocks running (32 ns at the specification's clocks),
at power-up too. A reset acts at clock edges only. It takes effect at the
second rising edge of each clock after the port falls, and a transfer at that
edge or earlier is taken and then lost with the reset. This covers the
two-stage synchronizer in each domain, the clock-gate latency and both sides
of each handshake.

Where requests meet
-------------------

+--------------------------------------------+--------------------------------------------------------+
| Case                                       | Outcome                                                |
+============================================+========================================================+
| Grid writer and a reader on one grid macro | The writer goes first; the reader waits one cycle      |
+--------------------------------------------+--------------------------------------------------------+
| Writer reaches a symbol that the open slot | ``grid_ready`` low until the slot passes the symbol or |
| still needs                                | closes                                                 |
+--------------------------------------------+--------------------------------------------------------+
| Descriptor queue full                      | ``desc_ready`` low                                     |
+--------------------------------------------+--------------------------------------------------------+
| ``llr_ready`` low                          | The beat is held; REs stop being issued once the       |
|                                            | packer's 16 credits are spent                          |
+--------------------------------------------+--------------------------------------------------------+
| Commit or configuration transfer during a  | The running transmission keeps its configuration; the  |
| transmission                               | new one applies from the next                          |
+--------------------------------------------+--------------------------------------------------------+
| Two commits during one transmission        | The next transmission uses the first or the second     |
|                                            | snapshot, and every later one the second               |
+--------------------------------------------+--------------------------------------------------------+
| Ring write to a register while a snapshot  | The snapshot is unchanged; the write is in the next    |
| is in transfer                             | commit                                                 |
+--------------------------------------------+--------------------------------------------------------+
| Ring read of ``DROP_COUNT`` while the core | The old or the new count; the order is free            |
| updates it                                 |                                                        |
+--------------------------------------------+--------------------------------------------------------+
