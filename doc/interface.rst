=======================
Gossau-ILKN interface
=======================

This document gives what is seen at the ports and registers of ``ilkn_rx``
and of its partition ``ilkn_lane``. Formats, rates and derived sizes are those
of the Gossau-ILKN specification.

Port budgets
============

A budget is taken against the mean arrival of the port's clock at the
registers behind the port. An input budget is the latest time after that
clock edge at which the input may still change (and, where given, the
earliest). An output budget is the time that the logic outside needs before
the next edge, so the block must present the output that much before it.

Ports of ilkn_rx
================

SerDes lanes
------------

Bottom edge of the long leg, in lane and bit order.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 20 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``rx_clk[7:0]``
     - in
     - 8
     - (clock of lane i)
     -
   * - ``rx_data[255:0]``
     - in
     - 256
     - rx_clk[i] for bits 32i+31:32i
     - Input 435 ps max, 40 ps min
   * - ``rx_rst_n[7:0]``
     - in
     - 8
     - asynchronous
     - Low at least one rx_clk cycle

Lane i's data are ``rx_data[32i+31:32i]``, and within a lane bit 31 is the
earliest bit on the wire. The data are always taken. While lane i's write side
is in reset, its data are ignored.

Chip clock and reset
--------------------

Outer side of the short leg.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 20 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``core_clk``
     - in
     - 1
     - (1.0625 GHz)
     -
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Low at least one core_clk cycle
   * - ``cfg_phase``
     - out
     - 1
     - core_clk
     - Output 330 ps

Output bus
----------

Top edge of the short leg.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 20 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``pkt_valid``
     - out
     - 1
     - core_clk
     - Output 425 ps
   * - ``pkt_data[255:0]``
     - out
     - 256
     - core_clk
     - Output 425 ps
   * - ``pkt_sop``
     - out
     - 1
     - core_clk
     - Output 425 ps
   * - ``pkt_eop``
     - out
     - 1
     - core_clk
     - Output 425 ps
   * - ``pkt_empty[4:0]``
     - out
     - 5
     - core_clk
     - Output 425 ps
   * - ``pkt_channel[7:0]``
     - out
     - 8
     - core_clk
     - Output 425 ps
   * - ``pkt_error``
     - out
     - 1
     - core_clk
     - Output 425 ps
   * - ``pkt_ready``
     - in
     - 1
     - core_clk
     - Input 470 ps

Transmitter
-----------

Outer side of the short leg. All are outputs on core_clk with an output
budget of 330 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Width
     - Meaning
   * - ``tx_lane_status[7:0]``
     - 8
     - Bit i is 1 while lane i is block- and frame-locked, its BER monitor has
       not tripped, its clock is running and it has not failed hard since the
       last bring-up. Our transmitter sends it as lane_ok in lane i's
       diagnostic words.
   * - ``tx_link_up``
     - 1
     - The link is up (LINK_STATUS.link_up and aligned). Sent as link_ok.
   * - ``tx_local_xoff[15:0]``
     - 16
     - XOFF for channel k from the receive buffer's watermarks. Sent in the
       flow-control field of every control word.
   * - ``tx_peer_xoff[15:0]``
     - 16
     - The far end's XOFF for channel k, for our transmitter to obey
   * - ``tx_map_req``
     - 1
     - Our transmitter sends REQ(``tx_map_lane``)
   * - ``tx_map_ack``
     - 1
     - Our transmitter sends ACK(``tx_map_lane``)
   * - ``tx_map_lane[2:0]``
     - 3
     - Lane of the REQ or ACK, defined only while one of them is 1
   * - ``tx_peer_map_req``
     - 1
     - The far end asks our transmitter to stop using ``tx_peer_map_lane``
   * - ``tx_peer_map_ack``
     - 1
     - The far end acknowledges our transmitter's ANNOUNCE of
       ``tx_peer_map_lane``
   * - ``tx_peer_map_lane[2:0]``
     - 3
     - Lane of the far end's REQ or ACK

``tx_map_req`` and ``tx_map_ack`` are never 1 together, and neither are
``tx_peer_map_req`` and ``tx_peer_map_ack``. Each of these outputs is a level
that holds for as long as the message is due. Our transmitter sends the
message in every control word while the level is 1, subject to the rules in
the Gossau-ILKN integration notes.

AXI4-Lite
---------

Outer side of the short leg, on cfg_clk, with a budget of 850 ps for inputs and
outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Channel
   * - ``axi_awaddr[11:0]``
     - in
     - 12
     - Write address
   * - ``axi_awvalid``
     - in
     - 1
     - Write address
   * - ``axi_awready``
     - out
     - 1
     - Write address
   * - ``axi_wdata[31:0]``
     - in
     - 32
     - Write data
   * - ``axi_wstrb[3:0]``
     - in
     - 4
     - Write data
   * - ``axi_wvalid``
     - in
     - 1
     - Write data
   * - ``axi_wready``
     - out
     - 1
     - Write data
   * - ``axi_bresp[1:0]``
     - out
     - 2
     - Write response
   * - ``axi_bvalid``
     - out
     - 1
     - Write response
   * - ``axi_bready``
     - in
     - 1
     - Write response
   * - ``axi_araddr[11:0]``
     - in
     - 12
     - Read address
   * - ``axi_arvalid``
     - in
     - 1
     - Read address
   * - ``axi_arready``
     - out
     - 1
     - Read address
   * - ``axi_rdata[31:0]``
     - out
     - 32
     - Read data
   * - ``axi_rresp[1:0]``
     - out
     - 2
     - Read data
   * - ``axi_rvalid``
     - out
     - 1
     - Read data
   * - ``axi_rready``
     - in
     - 1
     - Read data

cfg_clk is not a port. The AXI4-Lite master runs on core_clk and treats a
core_clk edge as a cfg_clk edge when ``cfg_phase`` was 1 in the cycle that
the edge ends. It changes its outputs only on those edges and samples the
block's outputs only on them.

Test
----

Outer side of the short leg, but for ``scan_out[3:0]``, the ends of the
chains through the partitions, which stand on the bottom edge in the channel
just right of lane 7. These ports are used in shift mode, where scan_clk is
the only clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 20 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``scan_clk``
     - in
     - 1
     - (100 MHz)
     -
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in shift mode, 0 in func mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift mode, 0 in func mode
   * - ``scan_in[7:0]``
     - in
     - 8
     - scan_clk
     - Input 2.0 ns
   * - ``scan_out[7:0]``
     - out
     - 8
     - scan_clk
     - Output 2.0 ns

Ports of ilkn_lane
==================

The partition's core_clk ports are registered inside it, and their other ends
are registered in the top, so every path between the levels runs from one
register to one register. The partition keeps 200 ps of each such path at its
end: an input may arrive up to 741 ps after the clock edge, and an output is
valid 200 ps after it.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 16 48

   * - Port
     - Dir
     - Width
     - Clock and edge
     - Meaning
   * - ``rx_clk``
     - in
     - 1
     - bottom
     - Recovered clock
   * - ``rx_rst_n``
     - in
     - 1
     - asynchronous, bottom
     - Lane reset
   * - ``rx_data[31:0]``
     - in
     - 32
     - rx_clk, bottom
     - Bit 0 at the left; input 435 ps max, 40 ps min
   * - ``core_clk``
     - in
     - 1
     - top
     -
   * - ``core_rst``
     - in
     - 1
     - core_clk, top
     - Core reset, active high, synchronous
   * - ``rd_pop``
     - in
     - 1
     - core_clk, top
     - Pop the head word on this edge
   * - ``rd_data[64:0]``
     - out
     - 65
     - core_clk, top
     - {control, payload} of the word popped on the last edge that saw
       ``rd_pop`` at 1
   * - ``lane_level[4:0]``
     - out
     - 5
     - core_clk, top
     - Words in the elastic buffer as the read side sees them, completed pops
       subtracted
   * - ``lane_block_lock``
     - out
     - 1
     - core_clk, top
     - Block-locked
   * - ``lane_frame_lock``
     - out
     - 1
     - core_clk, top
     - Frame-locked
   * - ``lane_ber_trip``
     - out
     - 1
     - core_clk, top
     - BER monitor result of the last complete window
   * - ``lane_clock_ok``
     - out
     - 1
     - core_clk, top
     - rx_clk seen running within the last 16 core_clk cycles
   * - ``lane_overflow``
     - out
     - 1
     - core_clk, top
     - One-cycle pulse for each word dropped on a full buffer
   * - ``lane_diag_mask[7:0]``
     - out
     - 8
     - core_clk, top
     - Mask of the last diagnostic word whose CRC32 passed
   * - ``lane_diag_seq``
     - out
     - 1
     - core_clk, top
     - Toggles when ``lane_diag_mask`` is renewed
   * - ``lane_crc32_errors[15:0]``
     - out
     - 16
     - core_clk, top
     - Wrapping count of failed diagnostic CRC32
   * - ``lane_header_errors[15:0]``
     - out
     - 16
     - core_clk, top
     - Wrapping count of invalid sync headers while block-locked
   * - ``cfg_mf_len[10:0]``
     - in
     - 11
     - core_clk, top
     - Metaframe length less one
   * - ``cfg_ber_window[4:0]``
     - in
     - 5
     - core_clk, top
     - Window of 2^w blocks
   * - ``cfg_ber_threshold[15:0]``
     - in
     - 16
     - core_clk, top
     - Trip at this many invalid headers in a window
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - side
     - As at the top
   * - ``scan_in[3:0]``
     - in
     - 4
     - scan_clk, side
     - Scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - scan_clk, side
     - Scan chain outputs

Output bus
==========

A beat moves on a core_clk edge at which ``pkt_valid`` and ``pkt_ready`` are
both 1. While ``pkt_valid`` is 1 and the beat has not moved, the beat and its
sideband do not change. ``pkt_valid`` never waits for ``pkt_ready``, and
``pkt_ready`` may fall or rise in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Rule
   * - ``pkt_data``
     - Four lane words, word 0 (first in the packet) in bits 255:192, the
       first byte of a packet in bits 255:248
   * - ``pkt_sop``
     - 1 on the first beat of a packet
   * - ``pkt_eop``
     - 1 on the last beat of a packet
   * - ``pkt_empty``
     - Unused bytes at the end of an EOP beat (0 to 31), 0 on every other beat.
       An EOP beat closed with the error EOP format counts its last word
       whole
   * - ``pkt_channel``
     - Channel of the packet, on every beat. ``pkt_channel[7:4]`` is always 0,
       and a channel above 15 is delivered under its low four bits
   * - ``pkt_error``
     - Only on an EOP beat: the packet is in error

A beat never holds bytes of two packets. The beats of one channel leave in
stream order. Packets of different channels may interleave on the bus at
burst boundaries (eight beats), as they did on the link. A beat of a
non-final burst is always full, except that in the last beat of a short
non-final burst the words after its end hold no defined value.

A packet ends with ``pkt_error`` on its EOP beat when the far end marked it
with the error EOP format, when a control word failed CRC24 while it was open,
when one of its words came from the slot of a hard-failed lane, or when its
channel number is above 15. After a control word fails CRC24, the packet of
the burst before it ends at once, and anything more that the far end sends of
it arrives as a packet of its own, with ``pkt_sop`` on its first beat and
``pkt_error`` on its last. A burst with SOP on a channel whose packet is open first closes that packet
with a one-byte EOP beat (``pkt_empty`` 31) and ``pkt_error``, so every packet
ends with an EOP beat. Beats dropped on a full buffer, or beyond the packer's
queue after a run of failed control words, are counted in DROPPED and are not
flagged.

AXI4-Lite behaviour
===================

The slave holds one write and one read at a time. The write and read channels
are independent of each other. Every response is OKAY (2'b00), except that
an access to an address outside the register map gets SLVERR (2'b10).

* ``axi_awready`` is 1 while the slave holds no write address, and
  ``axi_wready`` while it holds no write data. Address and data may arrive in
  either order or on the same edge. The write is performed on the first
  cfg_clk edge after both are held on which no write response is pending, or
  on which the pending one is accepted. ``axi_bvalid`` rises after that edge
  and holds until ``axi_bready``. Each ready returns to 1 after the write is
  performed, so the next address and data can be taken while the response
  waits.
* ``axi_arready`` is 1 while no read address is held. The read is performed,
  and the register sampled, on the first cfg_clk edge after the AR handshake
  on which no read data is pending, or on which the pending data are
  accepted. ``axi_rvalid`` rises after that edge and holds, with its data,
  until ``axi_rready``.
* Address bits 1:0 are ignored. Every byte lane whose ``axi_wstrb`` bit is 0
  is left unchanged, for RW and W1C fields alike.
* A read of an address outside the register map returns 0 with SLVERR, and a
  write to one has no effect and gets SLVERR. A write to a read-only register
  has no effect and gets OKAY.
* Reserved bits read 0 and ignore writes.

Registers
=========

All registers are 32 bits on cfg_clk. Configuration registers are kept on
cfg_clk, and status, sticky bits and counters on core_clk, where they are
read whole. Counters wrap, and read 0 after a core reset. The lane error
counts are the lanes' own counts, which counter_clear does not clear.

.. list-table::
   :header-rows: 1
   :widths: 10 16 44 14 16

   * - Address
     - Name
     - Fields
     - Reset
     - Access
   * - 0x000
     - ID
     - [31:0] 32'h494C_4B4E
     - 0x494C4B4E
     - RO
   * - 0x004
     - CONTROL
     - [0] link_enable; [1] counter_clear (write 1 clears CRC24_ERRORS,
       PACKETS and DROPPED, reads 0)
     - 0x00000001
     - RW
   * - 0x008
     - METAFRAME
     - [10:0] metaframe length less one (63 to 2047)
     - 0x000000FF
     - RW
   * - 0x00C
     - MIN_LANES
     - [3:0] REQ is sent only while more lanes than this are active
     - 0x00000004
     - RW
   * - 0x010
     - BER
     - [15:0] threshold; [20:16] window log2
     - 0x00100061
     - RW
   * - 0x014
     - WATERMARK
     - [9:0] per-channel watermark in beats; [25:16] total watermark in lines
     - 0x0140016E
     - RW
   * - 0x020
     - LINK_STATUS
     - [7:0] active mask (the lane map); [8] link_up (lane map set from the
       far end's mask); [9] aligned (rows are popped); [10] switch armed;
       [13:11] lane of our last REQ, 0 after a change of the map or while no
       map is set; [14] protocol error
     - 0x00000000
     - RO, [14] W1C
   * - 0x024
     - LANE_LOCK
     - [7:0] block lock; [15:8] frame lock; [23:16] BER trip; [31:24] clock ok
     - 0x00000000
     - RO
   * - 0x028
     - LANE_FAIL
     - [7:0] hard failure; [15:8] overflow seen
     - 0x00000000
     - W1C
   * - 0x040 + 8i
     - LANE_i_ERRORS
     - [15:0] CRC32 errors; [31:16] header errors of lane i, counted from the
       last core reset or reset of lane i
     - 0x00000000
     - RO
   * - 0x080
     - CRC24_ERRORS
     - [31:0] core_clk cycles in which at least one control word failed
       CRC24, so failures in one cycle's group of words (the first four
       active lanes of a data row, or its other lanes) count once
     - 0x00000000
     - RO
   * - 0x084
     - PACKETS
     - [31:0] EOP beats that moved on the output bus
     - 0x00000000
     - RO
   * - 0x088
     - DROPPED
     - [31:0] beats dropped on a full buffer or beyond the packer's queue
     - 0x00000000
     - RO
   * - 0x08C
     - XOFF
     - [15:0] ``tx_local_xoff``; [31:16] ``tx_peer_xoff``
     - 0xFFFF0000
     - RO

The LANE_i_ERRORS registers are at 0x040, 0x048 and so on to 0x078, and the
words between them are outside the map. LANE_FAIL bit i is set when active
lane i fails hard, and bit 8+i when lane i reports an overflow while no other
active lane has been empty in that core_clk cycle or the two before it. Writes to METAFRAME and BER reach the lanes
through their configuration handshake, and a change of the metaframe length
can cost frame lock, so METAFRAME is written while link_enable is 0. Writing
0 to link_enable takes the link down at once and drops an armed switch.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write and a read of one register are performed on one cfg_clk edge
     - The read returns the value before the write, and the write takes
       effect
   * - A counter is read while it counts
     - The read returns the value before or after the increment, never a mix,
       because the counter is sampled whole on the core_clk edge on which the
       read is performed
   * - A W1C write or counter_clear
     - Acts on the core_clk edge one core_clk cycle after the cfg_clk edge on
       which the write is performed. A read performed on that cfg_clk edge
       returns the value before the clear, and a read on the next cfg_clk edge
       the value after it
   * - A sticky bit is set again on the edge where its W1C acts
     - The bit stays 1
   * - A counter counts on the edge where counter_clear acts
     - The counter reads 1 afterwards
   * - A W1C write with a 0 in a bit, or a 0 byte strobe
     - That bit is left as it is
   * - A write to WATERMARK while XOFF is raised
     - The new watermarks are compared from the next core_clk edge
   * - A second lane trips while a REQ is pending or a switch is armed
     - The REQ keeps its lane. The second lane is requested after the first
       has left the lane map, if more than MIN_LANES lanes are then active
   * - Several lanes trip on one edge
     - The lowest-numbered lane is requested
   * - The requested lane stops tripping before it is announced (its BER
       monitor clears)
     - ``tx_map_req`` falls
   * - An ANNOUNCE is accepted for a lane other than the requested one
     - That lane is armed and acknowledged. The requested lane is requested
       again after the switch if it still trips
   * - An ANNOUNCE of the armed lane is accepted while a switch is armed
     - Its target replaces the armed one, so the far end's restarted
       countdown is followed
   * - An ANNOUNCE of another lane is accepted while a switch is armed
     - Protocol error, and the ANNOUNCE is ignored
   * - The diagnostic mask drops a lane while no switch is armed, or a
       switch is armed and the mask equals the map
     - The map follows the mask: the lane is removed at the next first data
       row, or the armed switch is cleared
   * - The far end's REQ or ACK arrives while our own REQ or ACK is due
     - The two directions are independent and both are driven
   * - MIN_LANES is changed while a REQ is pending or a switch is armed
     - Neither is affected. MIN_LANES is checked when a request starts
   * - A hard failure and the switch edge fall on one edge
     - The switch takes place. The failed lane's slots carry error words under
       the map that is in force for each row
   * - A beat is written into and read from the receive buffer
     - Cannot meet: lines are written on even cycles and read on odd ones. The
       occupancy counts a write and a read in one cycle both
   * - A core reset while ``axi_awvalid``, ``axi_wvalid`` or ``axi_arvalid``
       is 1
     - Not accepted during the reset, since the readies are 0 at once. If the
       master holds it, it is accepted on the first functional cfg_clk edge
       (edge 7 after ``core_rst_n`` rises)
   * - A core reset while ``axi_bvalid`` or ``axi_rvalid`` is 1
     - The response is withdrawn at once and lost. The master must treat that
       transaction as aborted
   * - A core reset after the AW or W handshake of a write but before the
       other
     - The half write is discarded
   * - A core reset while ``axi_bready`` or ``axi_rready`` is 1
     - No effect
   * - A core reset while ``pkt_valid`` is 1
     - The beat is withdrawn at once and lost with the buffer's contents
   * - A lane reset while the lane's words are in flight to the top
     - The lane's words after the reset are all-zero words with control 0, and
       the lane fails hard if it is active
