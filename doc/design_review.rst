Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below comes with a
concrete failing case. The plan was corrected for every one, and the table
names the bench run that covers it. A second review of the plan added cases
S1 to S5. Runs are those of ``tb/wisun_bb_tb.sv``, selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four slices listen on other channels and a frame resolves to a fifth. No
       slice is on the transmit channel, so the transmit either waits for a CCA
       result that never comes or uses another channel's.
     - serious
     - The transmit result also goes to the allocator as a CCA request, which
       has its own priority, and the transmit reads the CCA of the slice that
       took it after the settling time.
     - ``tx``, ``alloc``
   * - R2
     - An acknowledgement must go out on the channel its frame came in on, but
       a header with only a neighbor index makes the block hop to that
       neighbor's unicast channel after a CCA.
     - serious
     - The transmit header gives the channel source (neighbor unicast, own
       broadcast, explicit channel) and a flag that skips CCA. The receive
       header gives the channel and the time at the SFD.
     - ``tx``
   * - R3
     - A sweep starts while rx_axis carries a long frame. Results come one a
       cycle and have nowhere to go, the pipeline cannot stall without breaking
       the transmit bound, and a sweep with no valid neighbor has no beat for
       ``tlast``.
     - serious
     - rx_axis is granted to the report before the sweep starts, sweep requests
       are issued only against credits of a report FIFO as deep as the hop
       pipeline, and a trailer beat with the count carries ``tlast``.
     - ``sweep``, ``workload``
   * - R4
     - A plan memory write applied at once meets a pipeline read of the same
       single-port macro. Two ring writes of one neighbor record leave a window
       in which a transmit reads a new timestamp with an old offset.
     - serious
     - Records are collected in holding registers and written to all five banks
       in one slot. A plan write travels as a bubble to the plan-read stage.
     - ``hop``
   * - R5
     - A frame of 2 PHR bytes and 2,047 PSDU bytes does not fit 2,048 bytes.
     - serious
     - The buffer holds the PSDU only, the PHR stays in the slice and goes out in
       the header beat, and an illegal length is dropped and counted.
     - ``rxlong``
   * - R6
     - After a reset of ``clk_bb`` alone the time base restarts at 0 while the
       stored timestamps remain, so every neighbor resolves to a wrong channel.
     - serious
     - The hop engine clears every valid flag in a 512-cycle walk before the
       ports and tables accept traffic, and a sticky bit in the ``clk_ring``
       domain tells the host.
     - ``reset_bb``
   * - R7
     - A ``clk_bb`` reset in the middle of a transmit frame makes the next beat
       a header, and a receive packet loses its ``tlast``.
     - serious
     - The host bridge's stream logic shares ``rst_bb_n``. A partial transmit
       frame is discarded and a partial receive packet is abandoned.
     - ``reset_bb``, ``reset_both``
   * - R8
     - Bit-serial divisions for the slot and the reductions take 24 to 27
       cycles against the bound of 26.
     - serious
     - Both divisions are a multiplication by a reciprocal and one correction
       step, with at least 3 cycles of margin under the bound.
     - ``workload`` (tx_latency_cycles), placed timing
   * - R9
     - A millisecond time base moves slot boundaries by up to 1 ms, thousands of
       times the transmit bound.
     - serious
     - The time base counts microseconds in 40 bits, and so does the stored
       timestamp.
     - ``hop``
   * - R10
     - A list of 16 words per plan holds 128 entries, but a plan can have 194
       allowed channels.
     - moderate
     - Up to 4 plans share the 512 list entries, each from a configured base.
     - ``hop``
   * - S1
     - Two plans number their channels alike. A transmit on plan 1 channel 20
       reuses a slice listening on plan 0 channel 20, 4 MHz away.
     - serious
     - A channel is a plan index and a number everywhere: hop results, slice
       state, allocator compare, NCO word, receive header and explicit channel.
     - ``alloc``
   * - S2
     - A plan is changed by separate ring writes while traffic runs, and a
       request between them mixes a new count with an old reciprocal.
     - serious
     - Each plan has an enable bit. The host clears it before a change, and a
       request on a disabled plan ends with an error.
     - ``alloc``, ``hop``
   * - S3
     - A slice reused for CCA is moved by a unicast slot change during the
       settling time, and the transmit reads the CCA of another channel.
     - serious
     - Each slice has one flag per use. A slice is free only when all are clear,
       and never retuned while its CCA flag is set.
     - ``alloc``
   * - S4
     - The channel of a neighbor's unicast slot is computed at the request, but
       the frame starts after the settling time, in the next slot.
     - serious
     - A neighbor's unicast slot is taken at the time base plus ``TX_LEAD``.
     - ``alloc``
   * - S5
     - CCA is read when the filters have just filled, while the energy average
       still holds the quiet channel's samples.
     - serious
     - The energy average and the preamble detector restart at a retune, and the
       result is taken after ``SETTLE`` and a measurement window ``CCA_WINDOW``
       with a 16-bit microsecond range.
     - ``alloc``, ``tx``
