Interface of wisun_bb
=====================

``wisun_bb`` is the receive and transmit baseband of a sub-GHz Wi-SUN router.
This page specifies what you see at its ports and in its registers, fully enough
to build a testbench or a driver from it. Every time is in cycles of ``clk_bb``
(8.333 ns) unless it names ``clk_ring`` or microseconds (us).

Ports
-----

Every port is registered at the block's edge. An input goes straight into a
flip-flop and an output comes straight from one.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``clk_bb``
     - 1
     - in
     -
     - baseband clock, 120 MHz
   * - ``rst_bb_n``
     - 1
     - in
     - async
     - baseband reset, active low
   * - ``synth_word``
     - 16
     - out
     - clk_bb
     - synthesizer channel word, valid with ``synth_load``
   * - ``synth_load``
     - 1
     - out
     - clk_bb
     - one-cycle pulse that loads ``synth_word``
   * - ``dac_i``, ``dac_q``
     - 12 each
     - out
     - clk_bb
     - transmit baseband samples, two's complement
   * - ``dac_valid``
     - 1
     - out
     - clk_bb
     - high one cycle in four while a frame is sent
   * - ``adc_i``, ``adc_q``
     - 12 each
     - in
     - clk_bb
     - wideband receive samples, two's complement
   * - ``adc_valid``
     - 1
     - in
     - clk_bb
     - high one cycle in four (30 MS/s)
   * - ``tx_axis_*``
     - 32 data, 4 keep
     - in
     - clk_bb
     - AXI4-Stream slave: frames to transmit
   * - ``rx_axis_*``
     - 32 data, 4 keep, 3 id
     - out
     - clk_bb
     - AXI4-Stream master: received frames and sweep reports
   * - ``clk_ring``
     - 1
     - in
     -
     - register ring clock, 20 MHz, asynchronous to ``clk_bb``
   * - ``rst_ring_n``
     - 1
     - in
     - async
     - register ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - 8, 1
     - in
     - clk_ring
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - 8, 1
     - out
     - clk_ring
     - ring bytes to the next node
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - static
     - scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - scan clock
     - scan chains 0 to 6 on ``clk_bb``, chain 7 on ``clk_ring``

The streams follow AXI4-Stream: a beat moves in a cycle where ``tvalid`` and
``tready`` are both high. ``tkeep`` is all ones except on the last beat of a
packet, where it marks the valid bytes from bit 0 upwards. Bytes are little
endian: byte 0 of a beat is bits 7 to 0.

Outputs while not valid
~~~~~~~~~~~~~~~~~~~~~~~

Every functional output has a defined value in every cycle, also while its
qualifier is low. While ``rst_bb_n`` is asserted every ``clk_bb`` output is 0,
and while ``rst_ring_n`` is asserted both ring outputs are 0. After the reset
each output follows the table below.

.. list-table::
   :header-rows: 1

   * - output
     - qualifier
     - value while the qualifier is low
   * - ``synth_word``
     - ``synth_load``
     - the word of the last load (0 before the first)
   * - ``dac_i``, ``dac_q``
     - ``dac_valid``
     - the last sample, and 0 from the fourth cycle after it until the next
       frame
   * - ``rx_axis_tdata``, ``rx_axis_tkeep``, ``rx_axis_tlast``,
       ``rx_axis_tid``
     - ``rx_axis_tvalid``
     - the last beat offered (0 before the first)
   * - ``ring_out_data``
     - ``ring_out_valid``
     - the byte that ``ring_in_data`` carried two ``clk_ring`` cycles before,
       except in the cycle in which the hop count 0 of a request that the node
       takes would have been forwarded, two ``clk_ring`` cycles after it was
       on ``ring_in_data``, which carries 0xFF
   * - ``scan_out``
     - ``scan_en``
     - no defined value in functional mode, since the chains are stitched
       after placement

The qualifiers themselves (``synth_load``, ``dac_valid``, ``rx_axis_tvalid``,
``ring_out_valid``) and ``tx_axis_tready`` are described with their interfaces
and under Resets.

Resets
------

``rst_bb_n`` and ``rst_ring_n`` are asserted asynchronously and released
through a two-stage synchronizer of their own clock. In test mode the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does
   * - ``rst_bb_n``
     - 8 ``clk_ring`` cycles (400 ns, 48 ``clk_bb`` cycles)
     - clears every ``clk_bb`` register and restarts the time base at 0
   * - ``rst_ring_n``
     - 8 ``clk_ring`` cycles (400 ns, 48 ``clk_bb`` cycles)
     - clears the ring node and the ring half of the bridge

The minimum lengths let the other clock's synchronizers see the reset and let
the bridge's handshake return to idle on both sides.

While ``clk_bb`` is in reset, ``tx_axis_tready``, ``rx_axis_tvalid``,
``synth_load`` and ``dac_valid`` are low, and a ring access to a ``clk_bb``
register completes at once with status ``BB_RESET``. A transmit frame that was
partly received is discarded, and a receive packet that was partly sent is
abandoned without ``tlast``. The host bridge's stream logic must be reset with
``rst_bb_n``, since AXI4-Stream assumes one reset on both sides.

The time base restarts at 0 after a ``clk_bb`` reset, so every stored timestamp
is void. After the release the hop engine walks the neighbor table and clears
every valid flag, one record a cycle (512 cycles). ``STATUS.ready`` then rises,
and only then does ``tx_axis_tready`` rise and do table accesses complete. A
register access that does not touch the tables completes during the walk. The
ring side sees the release through two synchronizers of ``clk_ring`` in turn:
an access to a ``clk_bb`` register whose last byte is sampled at the first
``clk_ring`` edge after ``rst_bb_n`` rises, or earlier, ends with
``BB_RESET``, one sampled at the third edge or later is done, and one sampled
at the second edge ends either way, as the synchronizers resolve. The
sticky bit ``RING_STATUS.bb_reset_seen`` in the ``clk_ring`` domain is set by
every ``clk_bb`` reset and tells the host to rewrite the neighbor table.

While ``clk_ring`` is in reset, ``ring_out_valid`` is low and ring input is
ignored. The ring node leaves reset two ``clk_ring`` edges after
``rst_ring_n`` rises, when its synchronizer releases it. The first byte of a
packet may therefore be sampled at the third rising edge of ``clk_ring`` after
``rst_ring_n`` rises, or at any later one. A packet whose first byte comes
earlier is ignored whole, with nothing forwarded. A register access that was in flight is either completed on the
``clk_bb`` side or dropped there, never half applied. A write to the neighbor
table is applied whole or not at all.

Register ring
-------------

Nodes form a daisy chain. The host sends packets into the first node and
receives them from the last. A packet is 8 bytes on consecutive ``clk_ring``
cycles with ``ring_in_valid`` high. Between packets ``ring_in_valid`` is low for
at least one cycle.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - hop count
     - hop count, unchanged (0)
   * - 1
     - command: bit 0 write, bit 7 = 0
     - bit 0 as received, bits 3 to 1 are 0, bits 6 to 4 status, bit 7 = 1
   * - 2, 3
     - register address, most significant byte first
     - as received
   * - 4 to 7
     - write data, most significant byte first (ignored by a read)
     - read data, or the write data as received

A node forwards every response, and every request whose hop count is not 0
with the hop count decreased by one, one ``clk_ring`` cycle after it arrives.
A request with hop count 0 is taken by the node: nothing is forwarded, the
access is performed, and the node then sends the 8-byte response. The host
keeps one request on the ring at a time and waits for its response before it
sends the next. The first byte of the response to a ``clk_bb`` register
comes within 40 ``clk_ring`` cycles (2 us) after the request's last byte, or
within 160 cycles (8 us) for a table access while a sweep or the reset walk
runs, and its 8 bytes follow on consecutive cycles.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0
     - ``OK``
     - done
   * - 1
     - ``BB_RESET``
     - the ``clk_bb`` domain is in reset, nothing was done
   * - 2
     - ``UNMAPPED``
     - no register at that address, nothing was done

A write to an RO register ends ``OK`` and changes nothing.

Registers
---------

Registers are 32 bits wide, at 16-bit word addresses. Bits not listed read as
0 and must be written as 0. RW registers read back what was written. Registers
below 0x0100 are in the ``clk_ring`` domain, the rest in the ``clk_bb`` domain.

Ring node
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - function
   * - 0x0000
     - ``RING_ID``
     - 31:0
     - RO
     - 0x5753_0001
   * - 0x0001
     - ``RING_STATUS``
     - 0 ``bb_reset_seen``
     - W1C
     - set with ``bb_in_reset`` by every ``clk_bb`` reset, and by a ``clk_ring`` reset (a ``clk_bb`` reset during it cannot be seen), cleared by writing 1
   * -
     -
     - 1 ``bb_in_reset``
     - RO
     - the ``clk_bb`` domain is in reset, through a two-stage synchronizer of ``clk_ring``: set at the second or third ``clk_ring`` edge after ``rst_bb_n`` falls, cleared at the fourth or fifth after it rises

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - function
   * - 0x0100
     - ``STATUS``
     - 0 ``ready``
     - RO
     - the reset walk is over
   * -
     -
     - 1 ``tx_busy``
     - RO
     - a transmit frame is held
   * -
     -
     - 2 ``sweep_busy``
     - RO
     - a sweep runs
   * - 0x0101
     - ``TIME_LO``
     - 31:0
     - RO
     - time base, bits 31 to 0, in us; a read latches ``TIME_HI``
   * - 0x0102
     - ``TIME_HI``
     - 7:0
     - RO
     - time base, bits 39 to 32, as latched
   * - 0x0103
     - ``SCHED_CTRL``
     - 0 ``uc_enable``
     - RW
     - listen on the node's own unicast schedule
   * -
     -
     - 1 ``bc_enable``
     - RW
     - listen on the node's own broadcast schedule. Clearing ``uc_enable`` stops the unicast results, and the slice keeps its unicast flag and channel until the next unicast result. Clearing ``bc_enable`` ends the broadcast dwell at once.
   * - 0x0104
     - ``OWN_EUI_HI``
     - 31:0
     - RW
     - own EUI-64, bytes 0 to 3 (byte 0 in bits 31 to 24)
   * - 0x0105
     - ``OWN_EUI_LO``
     - 31:0
     - RW
     - own EUI-64, bytes 4 to 7
   * - 0x0106
     - ``UC_SCHED``
     - 7:0 ``dwell_ms``
     - RW
     - own unicast dwell, 1 to 255 ms
   * -
     -
     - 9:8 ``plan``
     - RW
     - own unicast channel plan
   * - 0x0107
     - ``BC_SCHED``
     - 23:0 ``interval_ms``
     - RW
     - broadcast interval, ms
   * - 0x0108
     - ``BC_DWELL``
     - 7:0 ``dwell_ms``
     - RW
     - broadcast dwell, 1 to 255 ms, shorter than the interval
   * -
     -
     - 9:8 ``plan``
     - RW
     - broadcast channel plan
   * -
     -
     - 31:16 ``bsi``
     - RW
     - broadcast schedule identifier
   * - 0x0109
     - ``SLOTS``
     - 15:0 ``uc_slot``, 31:16 ``bc_slot``
     - RO
     - own slot numbers now; each counts from 0 at the enable of its schedule, whose first listen starts then, and holds while the schedule is disabled
   * - 0x010A
     - ``TX_LEAD``
     - 15:0
     - RW
     - us added to the time base for a neighbor's unicast slot, see Transmit
   * - 0x010B
     - ``SETTLE``
     - 15:0
     - RW
     - us from the retune of a slice to the start of its CCA window; also the wait from ``synth_load`` to the first sample of a ``no_cca`` transmit (see Transmit)
   * - 0x010C
     - ``TX_STATUS``
     - 3:0 ``code``, 31:16 ``count``
     - RO
     - outcome of the last transmit request and the number of requests, modulo 2^16
   * - 0x010D
     - ``ALLOC_STAT``
     - 1:0 ``commit_cycles``
     - RO
     - most cycles from a hop result at the allocator to its commit, since the last read; 0 when no result was committed since the last read
   * -
     -
     - 15:8 ``rejects``
     - RO
     - requests that found no slice, saturating, cleared by the read
   * -
     -
     -
     -
     - the read clears both fields in the cycle whose values it returns, so that each commit and each reject is reported by exactly one read

Receiver
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - function
   * - 0x0110
     - ``RX_MODE``
     - 2:0 ``rate``
     - RW
     - 0 = 50, 1 = 100, 2 = 150, 3 = 200, 4 = 300 kb/s
   * -
     -
     - 15:8 ``preamble_bits``
     - RW
     - alternating bits that make a preamble, 8 to 64; another value is not allowed. Write ``RX_MODE`` and ``SFD`` before you enable a schedule or send a frame with CCA.
   * -
     -
     - 31:16 ``sfd_timeout``
     - RW
     - bits after the preamble in which the SFD must follow
   * - 0x0111
     - ``SFD``
     - 15:0
     - RW
     - start-of-frame delimiter, first bit in bit 15
   * - 0x0112
     - ``ENERGY_CFG``
     - 3:0 ``window``
     - RW
     - energy average over 2^window decimated samples, 2 to 12; a change takes effect at a slice's next retune or next block of the average
   * - 0x0113
     - ``CCA_CTRL``
     - 15:0 ``threshold``
     - RW
     - energy above which the channel is busy (energy is the mean of (I^2 + Q^2) / 2^13 of the slice's filter output: a full-scale carrier on the channel reads about 32,900, no signal 0)
   * -
     -
     - 16 ``carrier_sense``
     - RW
     - revision B: 1 selects carrier-sense CCA (see Revisions). In the base and revision A the bit reads 0 and a write to it is ignored.
   * - 0x0114
     - ``CCA_WINDOW``
     - 15:0
     - RW
     - us of energy measurement after ``SETTLE`` before the CCA result is taken. The CCA takes the last whole block of the energy average, which restarts at the retune. ``CCA_WINDOW`` must be at least two blocks (2^window decimated samples, ten a symbol), or the figure may come from the settling time or be 0.
   * - 0x0118 + k
     - ``SLICE_STATE`` k
     - 9:0 ``channel``, 12:10 ``uses``, 13 ``receiving``, 14 ``held``, 23:16 ``drops``
     - RO
     - slice k's channel (plan in 9:8), its uses (bit 10 unicast, bit 11 broadcast, bit 12 CCA), a frame in progress, its preamble hold (revisions A and B, 0 in the base), dropped frames (saturating at 255, cleared by ``rst_bb_n``)

Transmitter
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - function
   * - 0x0120
     - ``TX_MODE``
     - 7:0 ``preamble_bytes``
     - RW
     - bytes of 0x55 before the SFD, 4 to 255; each byte is sent least significant bit first, so the preamble starts with 1
   * -
     -
     - 31:16 ``deviation``
     - RW
     - frequency deviation as a phase step per sample, 2^16 = a full turn; the output phase resolves 1/1024 turn

Channel plans
~~~~~~~~~~~~~

Plan p (0 to 3) has its registers at 0x0140 + 8p.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - function
   * - 0
     - ``PLAN_CFG``
     - 8:0 ``count``, 24:16 ``allowed``, 31 ``enable``
     - RW
     - channels in the plan (1 to 256), allowed channels (0 = no exclusions), plan in use
   * - 1
     - ``PLAN_RECIP_COUNT``
     - 31:0
     - RW
     - min(floor(2^32 / count), 2^32 - 1)
   * - 2
     - ``PLAN_RECIP_ALLOWED``
     - 31:0
     - RW
     - min(floor(2^32 / allowed), 2^32 - 1)
   * - 3
     - ``PLAN_LIST_BASE``
     - 8:0
     - RW
     - first entry of the plan's allowed-channel list
   * - 4
     - ``PLAN_SYNTH``
     - 15:0 ``base``, 31:16 ``step``
     - RW
     - synthesizer word of channel 0 and its step per channel
   * - 5
     - ``PLAN_NCO_BASE``
     - 23:0
     - RW
     - slice NCO word of channel 0, 2^24 = 30 MHz
   * - 6
     - ``PLAN_NCO_STEP``
     - 23:0
     - RW
     - NCO step per channel

Clear ``enable`` before you change a plan, wait 1 us for the hop pipeline to
drain, and set it again when every register, mask word and list entry of the
plan is written. A request on a disabled plan ends with an error and reaches
neither the synthesizer nor the allocator.

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - function
   * - 0x0180 to 0x0184
     - ``NBR_DATA`` 0 to 4
     - 31:0
     - RW
     - holding registers of one neighbor record, one per bank
   * - 0x0185
     - ``NBR_CMD``
     - 8:0 ``index``, 16 ``write``
     - WO
     - write 1: copy the holding registers into record ``index``; write 0: read record ``index`` into them
   * - 0x0188, 0x0189
     - ``PLAN_DATA_LO``, ``PLAN_DATA_HI``
     - 31:0
     - RW
     - holding registers of one 64-bit plan memory word
   * - 0x018A
     - ``PLAN_CMD``
     - 5:0 ``word``, 8 ``list``, 16 ``write``
     - WO
     - as ``NBR_CMD``, on the mask memory (``list`` = 0) or the list memory
   * - 0x0190
     - ``SWEEP``
     - 0 ``start``
     - WO
     - write 1: start a sweep (ignored while one runs)

A write of ``NBR_CMD`` or ``PLAN_CMD`` completes when the memory access is
done. A record is written to all five banks in one cycle, so a hop request
reads either the whole old record or the whole new one. A hop request accepted
before the cycle of the write reads the old record, a later one the new.
Transmit and listen requests take precedence over table accesses, and a table
access takes precedence over the next sweep request.

Neighbor record
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bank
     - bits
     - field
   * - 0
     - 31:0
     - EUI-64 bytes 0 to 3 (byte 0 in bits 31 to 24)
   * - 1
     - 31:0
     - EUI-64 bytes 4 to 7
   * - 2
     - 31:0
     - ``ts``, bits 31 to 0: time base when the schedule was heard, us
   * - 3
     - 23:0
     - ``phase``: us from the start of slot ``slot_at_ts`` to ``ts``
   * -
     - 31:24
     - ``dwell``: unicast dwell interval, 1 to 255 ms
   * - 4
     - 1:0
     - ``plan``
   * -
     - 7
     - ``valid``
   * -
     - 15:8
     - ``ts``, bits 39 to 32
   * -
     - 31:16
     - ``slot_at_ts``: the neighbor's unicast slot number at ``ts``

Bits 6 to 2 of bank 4 are spare: they are stored and read back.

Plan memories
~~~~~~~~~~~~~

The mask memory holds 4 words per plan. Bit b of word 4p + w is set when
channel 64w + b of plan p is excluded. The list memory holds 512 entries of 8
bits, 8 per word, entry e in bits 8(e mod 8) + 7 to 8(e mod 8) of word
floor(e / 8). The allowed list of plan p is the entries ``list_base`` to
``list_base + allowed - 1``, modulo 512.

Hop computation
---------------

A channel is a plan index and a channel number in that plan. Everywhere it is
carried (hop results, slice state, receive header, explicit transmit channel),
both are given, and two channels are the same only when both agree.

Slot. For a neighbor's unicast schedule, with ``now`` the time base in us when
the request is accepted::

  elapsed = (now + TX_LEAD - ts) mod 2^40       # TX_LEAD only for transmit requests
  t       = phase + elapsed
  slot    = (slot_at_ts + floor(t / (1000 * dwell))) mod 2^16

For the node's own schedules the slot number is ``SLOTS.uc_slot`` or
``SLOTS.bc_slot`` at the time of the request.

Hash. DH1CF is the direct hash channel function of the Wi-SUN FAN Technical
Profile Specification (its section on the direct hash channel function),
built on the final mixing round of Bob Jenkins' lookup3 ``hashword`` with a
three-word key and an initial value of 0::

  a = b = c = 0xDEADBEEF + 12
  a += slot
  b += EUI-64 bytes 4 to 7      (unicast)    or  bsi << 16  (broadcast)
  c += EUI-64 bytes 0 to 3      (unicast)    or  0          (broadcast)
  c ^= b; c -= rot(b,14);  a ^= c; a -= rot(c,11);  b ^= a; b -= rot(a,25)
  c ^= b; c -= rot(b,16);  a ^= c; a -= rot(c,4);   b ^= a; b -= rot(a,14)
  c ^= b; c -= rot(b,24)
  hash = c

Arithmetic is modulo 2^32 and ``rot`` rotates left. For the node's own unicast
schedule the EUI-64 is ``OWN_EUI``. For the broadcast schedule ``bsi`` is
``BC_DWELL.bsi``.

Channel. With the plan's ``count`` and ``allowed``::

  c0 = hash mod count
  if allowed != 0 and c0 is excluded in the mask:
      channel = list[(list_base + hash mod allowed) mod 512]
  else:
      channel = c0

A request ends with an error instead of a channel when the plan is disabled,
its ``count`` is 0, the neighbor's record is not valid, or its ``dwell`` is 0.

Synthesizer word. ``synth_word = (base + channel * step) mod 2^16`` with the
plan's ``PLAN_SYNTH``. ``synth_load`` pulses for one cycle with it.

Latency. ``synth_load`` rises at most 26 cycles after the cycle in which the
tx_axis beat with ``tlast`` is accepted, when no other request is pending. The
design takes at most 23: 3 cycles of intake and transmit control, and 20 from
the hop engine's accepted request to ``synth_load``.

Slices and the allocator
------------------------

Each slice listens on one channel. It has three use flags: unicast listen,
broadcast listen and CCA. A slice is free when no flag is set and no frame is
in progress (the SFD was found and the frame is not yet written). The
allocator takes one hop result a cycle and commits it in that cycle:

1. A slice whose channel equals the result's channel and that is not free
   gets the result's use flag.
2. Otherwise a free slice takes the channel and the flag. The lowest free
   index is taken.
3. Otherwise a slice may be preempted: one with no frame in progress and no
   flag of the result's priority or higher. The priority is CCA over
   broadcast over unicast. Among those, one without a detected preamble is
   taken first, and then the lowest index. A preempted slice loses its flags.
4. Otherwise the request is rejected and counted in ``ALLOC_STAT.rejects``.
   A rejected CCA request ends the transmit with ``NO_SLICE``.

A new unicast result first clears the unicast flag wherever it is set, and the
end of the broadcast dwell clears every broadcast flag. The CCA flag is cleared
when the transmit has taken its CCA result. A slice whose CCA flag is set is
never retuned. A slice with a frame in progress keeps its channel until the
frame is written, even when its flags are cleared.

When a slice takes a new channel, its NCO word ``nco_base + channel * nco_step``
of the plan (modulo 2^24) is formed by shift and add and is complete 21 cycles
after the commit, and its filters, energy average and preamble detector
restart. The NCO word is a signed frequency: a carrier at
``word * 30 MHz / 2^24`` from the converter's centre frequency (``word`` read
as a 24-bit two's complement number) is moved to 0 Hz in the slice.

The 24-bit NCO phase is 0 after a reset, and it holds while the slice has no
use flag and no frame, which leaves a slice at phase 0 when it takes its first
channel. A retune does not clear the phase. It carries on, and each converter
sample in the 20 cycles in which the word is formed advances it by the partial
word, so the carrier phase after a retune depends on the phase before it, the
channel and the cycle of the retune.

Receiving
---------

The demodulator of each slice mixes its channel to baseband, decimates to ten
samples per symbol, discriminates the frequency, recovers symbol timing and
slices bits. The symbol timing follows the sender's clock, so a frame whose bit
rate differs from the one that ``RX_MODE.rate`` selects by up to 300 ppm either
way is received over its whole length, 2047 bytes included. A positive frequency deviation is a 1 (I = cos, Q = sin of a
rising phase). Signals on other channels do not disturb a slice when their
offset from its channel is an integer multiple, 2 or more, of ten times the
bit rate, since the decimator has its nulls there. The block neither adds nor
checks the FCS, which is part of the PSDU. A preamble is ``RX_MODE.preamble_bits`` alternating bits. After
it the SFD must follow within ``sfd_timeout`` bits. Then comes the PHR (16 bits,
first bit in bit 15) and the PSDU, whose length in bytes is PHR bits 10 to 0.
Bits of the PSDU are sent least significant first. A frame whose length is 0
or above 2047 is dropped and counted, as is a frame that finds the slice's
buffer still holding an unread frame.

The SFD timeout counts bits from the first bit that breaks the alternation, so
a preamble longer than ``preamble_bits`` never times out while it lasts. After
a timeout the slice searches again without clearing its count of alternating
bits, so a new preamble can be detected one bit later. With ``sfd_timeout`` at
0 the search ends at the first bit after the preamble is detected, and a frame
is found only when its SFD ends on that bit. During a long preamble the slice
then detects the preamble again in every other bit. A frame whose preamble
begins while an SFD search runs may be lost, because the timeout runs on from
the earlier break and the symbol timing keeps tracking the earlier signal until
the search ends. Choose ``sfd_timeout`` shorter than the gap that you need after
a frame with another SFD.

Each received frame goes out on rx_axis as one packet with ``tid`` = slice
index:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - 2:0
     - packet type, 1 = frame
   * -
     - 5:3
     - slice index
   * -
     - 15:6
     - channel (plan in 15:14, number in 13:6)
   * -
     - 31:16
     - PHR
   * - 1
     - 31:0
     - time base at the end of the SFD, bits 31 to 0
   * - 2
     - 7:0
     - time base at the end of the SFD, bits 39 to 32
   * -
     - 23:8
     - energy at the end of the SFD
   * - 3 onwards
     -
     - PSDU, little endian, ``tkeep`` on the last beat, which carries ``tlast``

Receiver performance
--------------------

The figures below hold for 2-FSK with a modulation index of 0.5 (a deviation
of a quarter of the bit rate) in white Gaussian noise at the converter input.
Eb/N0 is taken at the converter. For a carrier of amplitude A (LSB) and noise
of standard deviation sigma in each of I and Q::

  Eb/N0 = A^2 * (30 MHz / bit rate) / (2 * sigma^2)

A carrier of amplitude 200 at 300 kb/s is thus at 40 dB with sigma = 14.1.
The slice runs with ``RX_MODE.preamble_bits`` = 16 and ``sfd_timeout`` = 100.
Frames have a 32-bit preamble and a random PSDU unless the table says
otherwise. A frame is in error when it is lost or its PHR or PSDU differs from
what was sent.

.. list-table::
   :header-rows: 1

   * - figure
     - condition
     - 50 kb/s
     - 300 kb/s
   * - frame error rate
     - Eb/N0 40 dB, 256-byte PSDU
     - below 2%
     - below 2%
   * - frame error rate with timing steps
     - as above, with the sender's symbol phase a quarter symbol later every 256 PSDU bits (7 steps)
     - below 10%
     - below 2%
   * - acquisition
     - Eb/N0 40 dB, a preamble of exactly 16 bits, any symbol phase
     - no frame lost
     - no frame lost
   * - bit-rate offset
     - Eb/N0 40 dB, 2,047-byte PSDU at +300 ppm and at -300 ppm
     - received
     - received
   * - late timing step
     - a quarter symbol, no noise
     - recovered within 19 symbols
     - recovered within 18 symbols
   * - early timing step
     - a fifth of a symbol, no noise
     - recovered within 18 symbols
     - recovered within 15 symbols

A step is recovered when the timing loop sees a sign change of the
discriminator at phase 0 of its ten samples per symbol again, as it did before
the step. The loop does not correct a sign change that falls on the middle
three of the ten samples. A larger step can leave the sign changes there, and
the slice then samples next to the symbol edges, where noise causes errors.
Errors set in a few dB below 40 dB, where the timing loop begins to slip bits.
At 32 dB about a third of the 256-byte frames are in error.

``model/rx_performance.py`` derives every figure from the reference model
(``model/demod_model.py``) with a fixed seed. Run it from the repository root::

  python3 model/rx_performance.py

It takes about three minutes, prints each result as it goes and ends with the
table and ``figures hold`` (exit status 0), or ``FIGURES FAIL`` when a result
misses it. An error rate is the 95% upper bound after 150 frames without an
error (30 frames for the steps at 50 kb/s). The top-level testbench checks the
300 kb/s figures in its run ``rxlong``, with all four slices receiving at once,
and the frame error rate at 50 kb/s on a short frame.

Sweep
-----

A write of 1 to ``SWEEP.start`` resolves the current unicast channel of every
valid neighbor, in index order, one a cycle, with ``TX_LEAD`` not applied.
The results go out as one rx_axis packet with ``tid`` = 7, one beat per valid
neighbor and a trailer beat with ``tlast``. A packet on rx_axis that has begun
is finished first, and no frame packet starts while the sweep's packet runs.
With ``rx_axis_tready`` held high and no other request, the 512 results of a
full table leave on 512 consecutive cycles.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - result
     - 8:0
     - neighbor index
   * -
     - 25:16
     - channel (plan in 25:24)
   * -
     - 31
     - error: the plan is disabled or the record's dwell is 0; the channel is 0
   * - trailer
     - 9:0
     - number of result beats, 0 to 512

Bits not listed are 0, and every beat's ``tkeep`` is 0xF.

Transmit
--------

A frame on tx_axis is a header beat followed by the PSDU, 1 to 2047 bytes.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - channel source: 0 = neighbor's unicast schedule, 1 = own broadcast schedule, 2 = explicit channel. Source 3 is reserved.
   * - 2
     - ``no_cca``: skip the clear-channel assessment (acknowledgements)
   * - 3
     - ``gfsk``: Gaussian filter on (2-GFSK, BT = 0.5) or off (2-FSK); the Gaussian pulse spans three bits, and the first bit is taken as repeated before the frame and the last after it
   * - 6:4
     - rate, as ``RX_MODE.rate``
   * - 7
     - ``fcs32``: the PHR's FCS type bit
   * - 17:8
     - explicit channel (plan in 17:16), which must be below the plan's count
   * - 26:18
     - neighbor index
   * - 31:27
     - must be 0

``tx_axis_tready`` is high while no frame is held. It falls in the second
cycle after the ``tlast`` beat and rises when the frame is released (at once
for ``LENGTH``). A beat taken in the cycle after ``tlast`` starts the next
frame. After ``tlast`` the block holds the frame and asks the hop engine for
the channel. A frame refused with ``LENGTH`` makes no hop request and no
``synth_load``. The block loads the synthesizer, and unless ``no_cca`` is set
it has a slice tuned to the channel as CCA. It takes the slice's energy on the
first microsecond tick of the time base after ``SETTLE`` and then
``CCA_WINDOW`` us from the load, 2 to 121 cycles after the load when both are
0: above ``CCA_CTRL.threshold`` the channel is busy and the frame is discarded.
Otherwise the modulator sends ``TX_MODE.preamble_bytes`` of 0x55, the SFD
register's value, the PHR (FCS type in bit 12, length in bits 10 to 0) and the PSDU, at 4 cycles a
sample on ``dac_i`` and ``dac_q``. ``SETTLE`` is also the wait from
``synth_load`` to the first sample of a ``no_cca`` transmit. The first sample
leaves 120 W + 14 to 120 W + 133 cycles after ``synth_load``, where W is
``SETTLE`` in us, plus ``CCA_WINDOW`` unless ``no_cca`` is set. A neighbor's
unicast slot is taken at ``now + TX_LEAD``, so the host sets ``TX_LEAD`` to the
expected time to the first transmitted sample.

.. list-table::
   :header-rows: 1

   * - ``TX_STATUS.code``
     - name
     - meaning
   * - 0
     - ``NONE``
     - no request since reset
   * - 1
     - ``SENT``
     - the frame was sent
   * - 2
     - ``INVALID``
     - the neighbor's record is not valid or its dwell is 0
   * - 3
     - ``PLAN_OFF``
     - the plan is disabled or has no channels
   * - 4
     - ``BUSY``
     - CCA found the channel busy
   * - 5
     - ``NO_SLICE``
     - no slice could take the CCA
   * - 6
     - ``LENGTH``
     - the PSDU was empty or longer than 2047 bytes

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a ring write to record n and a hop request on neighbor n
     - the request reads the whole old or the whole new record, by the order of the two in the hop engine's input slot
   * - a plan memory write and a request that reads the plan
     - the write travels with its bubble to the plan-read stage, so the request reads the memory before or after the write, by their order at the input
   * - transmit, listen and sweep requests in one cycle
     - transmit first, then the slot timer (unicast before broadcast), then a table access, then the sweep
   * - two slices on one channel
     - cannot happen: the allocator reuses the slice that is on the channel
   * - unicast listen and CCA request on one channel
     - the CCA reuses the listening slice, whose channel then stays until the CCA result is taken
   * - sweep and frame packets on rx_axis
     - a started packet is finished first; while the sweep runs no frame packet starts
   * - transmit and sweep
     - a transmit request takes the input slot and the sweep waits a cycle

Revisions
---------

The block exists in three revisions. The base is the design described above.
Revision A is the base with a preamble hold in the allocator, and revision B
is revision A with carrier-sense CCA. Both changes are made on the routed base,
so the ports, their timing and every register bit not named below behave as in
the base, except for the effects described below. The allocator still commits a
result in the cycle it arrives in, and ``ALLOC_STAT.commit_cycles`` never
exceeds 1.

.. list-table::
   :header-rows: 1

   * - revision
     - contains
     - register bits added to the base
   * - base
     - the design above
     -
   * - A
     - the base and the preamble hold
     - ``SLICE_STATE.held`` (bit 14)
   * - B
     - revision A and carrier-sense CCA
     - ``SLICE_STATE.held`` (bit 14), ``CCA_CTRL.carrier_sense`` (bit 16)

No register holds the revision number. You can tell revision B from the others
by writing 1 to ``CCA_CTRL.carrier_sense`` and reading it back. The base and
revision A cannot be told apart by a register.

Preamble hold (revision A)
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base a broadcast listen result may preempt a slice that has found a
preamble and is searching for the SFD, and the frame is lost. In revision A
such a slice is protected from broadcast results until its SFD search ends.
Unicast and CCA results are judged as in the base.

A slice reports a preamble to the allocator (the slice's ``preamble_seen``
output, which a testbench can probe) from the cycle after the bit that
completes ``RX_MODE.preamble_bits`` alternating bits up to and including the
cycle in which the SFD search ends. The search ends when the SFD is found, when
``sfd_timeout`` bits pass without it (see Receiving), or when the slice stops
listening or is retuned. A report therefore lasts through the rest of the
sender's preamble and up to ``sfd_timeout`` bits after it, so a 255-byte
preamble at 50 kb/s (40.8 ms) gives one report that covers nearly all of it.
Two reports are always at least one bit apart. With ``sfd_timeout`` at 0 a
report lasts one bit, so during a preamble the slice reports in every other bit
and is protected only in the first cycle of each gap.

Each slice has a hold flag, ``held``. It is 1 in cycle t + 1 exactly when, in
cycle t, the slice reported a preamble, was not in its first cycle after a
retune, was not loaded with a channel by rule 2 or 3 of the allocator, and kept
at least one use flag after the allocator's commit. A slice that gains a flag
by rule 1 is not loaded and keeps its hold. ``rst_bb_n`` clears the flag at
once. For the events that start and end a hold, this means:

.. list-table::
   :header-rows: 1

   * - event in cycle t
     - ``held`` in cycle t + 1
   * - first cycle of a report, on a slice that keeps a use flag
     - 1
   * - first cycle after a report that ended with the SFD found, the slice showing a frame in progress
     - 0, and the frame in progress protects the slice from cycle t on
   * - first cycle after a report that ended with the SFD search timed out or the frame dropped
     - 0, and the flag still protects the slice in cycle t
   * - the commit clears the slice's last use flag (a unicast result on another channel, the end of the broadcast dwell, the CCA result taken)
     - 0
   * - the commit gives the slice a flag by rule 1 (a unicast, broadcast or CCA result on its channel) while the report goes on
     - 1
   * - the commit loads the slice with a channel by rule 2 or 3 (a unicast result that moves to it, a CCA preemption)
     - 0, and the report in cycle t + 1, which still comes from the old channel, is ignored
   * - ``rst_bb_n`` asserted
     - 0 at once, without a clock edge

A slice is protected in cycle t when ``held`` is 1, or when it reports a
preamble in cycle t and that cycle is not its first after a retune. The
protection therefore starts in the first cycle of a report and lasts one cycle
beyond it, unless a frame in progress follows. ``SLICE_STATE.held``
shows the flag in the cycle in which the register is read.

A broadcast result that finds no busy slice on its channel and no free slice
may preempt only a slice that is also not protected. Otherwise rule 3 of the
allocator applies as in the base. When no slice is left, the result is
rejected. No slice changes, and the reject is counted in
``ALLOC_STAT.rejects`` like every other. A listen has no status code, since
``TX_STATUS`` reports transmits only, and the slot timer does not repeat the
request, so the node does not listen in that broadcast dwell.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a broadcast result while every slice it could preempt is protected
     - rejected and counted in ``ALLOC_STAT.rejects``. No slice changes, a slice with the CCA flag included
   * - a broadcast result on the channel of a held slice
     - the slice gains the broadcast flag without a retune and stays held
   * - a unicast result on the channel of the held unicast slice
     - rule 1 is judged on the flags before the unicast clear, so the slice keeps the unicast flag without a retune and stays held
   * - a unicast result on another channel while the unicast slice is held
     - the unicast flag is cleared as in the base. If it was the slice's last flag, the hold ends at the same edge and the slice leaves its SFD search, and the new channel may take that slice as a free one
   * - a CCA result while a slice is held
     - the CCA may preempt a held slice and prefers one without a preamble, as in the base. The hold ends with the preemption
   * - transmit, unicast and broadcast listen requests in one cycle
     - the hop engine passes them on one a cycle in that order, so the broadcast result is judged on the state after the earlier commits
   * - a broadcast result in the cycle of a broadcast or CCA release
     - judged on the flags and holds before the release, as in the base
   * - ``rst_bb_n`` during a hold
     - the hold and every flag are cleared at once
   * - ``rst_ring_n`` during a hold
     - the hold is kept, and a ``SLICE_STATE`` read in flight is completed or dropped like any access

Carrier-sense CCA (revision B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CCA_CTRL.carrier_sense`` (bit 16) is RW and cleared by ``rst_bb_n``. At 0
the CCA decision is revision A's energy-only one, cycle for cycle. At 1 the
channel is busy only when the slice's energy exceeds ``CCA_CTRL.threshold``
and the slice has reported a preamble in its CCA window, so the bit never turns
a clear channel into a busy one. In the base and revision A the bit reads 0 and
a write to it is ignored.

Let C be the cycle in which the allocator commits the transmit's CCA result
to slice k, which is the cycle of ``synth_load``, and T the cycle in which the
transmit takes the CCA result, on the first microsecond tick of the time base
after ``SETTLE`` and then ``CCA_WINDOW`` us from the load, 2 to 121 cycles
after C when both are 0 (see Transmit). In either setting the decision in cycle T uses the energy, the
threshold and ``carrier_sense`` of cycle T - 1.

A carrier is a cycle of the window in which the slice reports a preamble (as
defined for revision A). A frame in progress (``SLICE_STATE.receiving``) is
not a carrier, because only a preamble seen within the window counts. The CCA
window is the cycles C + 1 to T - 1. It includes the settling time, because the
slice's preamble detector restarts when the commit retunes it and from then on
sees only the channel under assessment. Cycle C + 1 is left out when the commit
retuned the slice, since the slice still reports its old channel in that cycle.
When the CCA reuses a slice that already listens on the channel, nothing is
retuned, and cycle C + 1 counts like the others. A report in cycle C or before
never counts.

A slice that holds the CCA flag is never retuned, so no retune falls inside the
window and every carrier in it was seen on the assessed channel. The record of
a carrier is kept only while a slice holds the CCA flag, so every window starts
empty. ``rst_bb_n`` in the window ends the transmit, clears the record and
clears ``carrier_sense``, which you must then write again. ``rst_ring_n``
leaves both.

.. list-table::
   :header-rows: 1

   * - case
     - outcome with ``carrier_sense`` at 1
   * - energy above the threshold, no carrier in the window
     - clear, and the frame is sent
   * - a preamble whose SFD search timed out within the window
     - busy if the energy is above the threshold
   * - a preamble whose SFD was found within the window
     - busy if the energy is above the threshold
   * - a frame received through the whole window, its preamble reported in cycle C or before
     - clear
   * - a report only in cycle C + 1, after a retune by the commit
     - not counted
   * - a report that ends in cycle C or before
     - not counted
   * - a report that starts in cycle T
     - not counted
   * - ``carrier_sense`` written in the window
     - the value of cycle T - 1 decides
