PKTZ Design Review
==================

The plan of PKTZ was reviewed before design work by working concrete cases
through it, and again after its first fixes. Each row gives a case that
failed, the fix now in the PKTZ Specification, and the testbench run
(``+test=`` name) or record that covers it. Rows R1 to R11 come from the
first review and rows S1 to S5 from the second.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 28 20 12

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Passing in
   * - R1
     - Seven idle cycles a packet give 39 / 46 = 84.8%, below seven beats in
       eight, while still meeting the 46-cycle packet limit.
     - serious
     - At most five idle cycles a 39-beat packet, gaps included (44 cycles).
       The next packet waits in the descriptor register while the previous
       one is issued, and follows it without an idle cycle.
     - workload (``beat_rate_pct``, ``packet_cycles``), backpressure
       (back-to-back packets on one stream), formal/bank_slice.sby (a read
       is granted in the cycle of its request)
     - sign-off run r25, bench check; CI step ``formal``
   * - R2
     - A 2,700-octet line: the packet at octet 2,400 needs octets 2,694 to
       2,699 of one line and 0 to 25 of the next in one beat, and a single
       byte shift puts padding in the beat.
     - serious
     - The read window at a line end is the tail and head words without the
       padding, and the rotator shifts and merges them separately.
     - line_end, formats, and the model tests of every line length residue
       modulo 32
     - sign-off run r25, bench check; CI step ``model``
   * - R3
     - The ring has no ready, so a second write 20 ns after the first was
       lost while the node was busy.
     - serious
     - Every request is answered exactly once, with RETRY when the node is
       busy, and no ring word is dropped.
     - registers
     - sign-off run r25, bench check
   * - R4
     - A reset asserted just before a core edge let the DMA see
       ``s_raster_tready`` high while the ingress cleared, losing a beat,
       and dropped ``m_packet_tvalid`` in mid-cycle.
     - serious
     - Reset synchronizers synchronize assertion and release, and every
       ready and valid output is a flop cleared at a clock edge.
     - core_reset, ring_reset, all_resets
     - sign-off run r25, bench check
   * - R5
     - A core reset in mid-packet merged two packets into one, and after
       re-enable the DMA's line 620 was taken as row 0 for good.
     - serious
     - ``m_packet_tuser[3]`` marks first beats, ``s_raster_tuser[4]`` marks
       frame starts, and a new stream drops beats until its frame start.
     - core_reset, stream_errors
     - sign-off run r25, bench check
   * - R6
     - A disabled stream whose DMA kept sending filled its ring and stopped
       all eight streams, and a 9-row ring could never hold a 1,200-octet
       payload.
     - serious
     - Beats of a disabled or unsynchronized stream are counted and
       dropped. A ring below ⌈(payload + 62) / 32⌉ beats is refused.
     - stream_errors, core_reset, ring_wrap (refused small ring)
     - sign-off run r25, bench check
   * - R7
     - A core reset 3 ns after the core acknowledged a write made the ring
       side keep its request, and the write was replayed after the reset.
     - serious
     - The node sees the core reset and ends the access with ERROR, also
       when it sees the reset together with the acknowledge. The core serves
       only a request it has first seen low after its reset.
     - reset_handshake
     - sign-off run r25, bench check
   * - R8
     - A four-cycle fabric reset cleared at least eight completions that the
       fabric counted as delivered.
     - serious
     - The through-bus has no reset and flushes in two cycles of the idle
       control word. The fabric reset port is removed.
     - all_resets (through-bus checked through core and ring resets)
     - sign-off run r25, bench check
   * - R9
     - The sizing rule compared synthesized cells with placed instances, so
       it would have chosen 20 banks and pushed the macro rows into the
       east strip.
     - serious
     - The 50,000 instances count the routed cells and macros without tap,
       fill and decap. The first synthesis with hold, port and clock buffers
       added gives the estimate.
     - first synthesis record in runs/, with the estimate in the PKTZ
       Specification, section Size
     - record r01; the instance count of sign-off run r25
   * - R10
     - The pin channels held two write queues, slice logic, mouth registers
       and 740 hold buffers, about 430 um² in 504 um² of rows.
     - serious
     - The write queues move to the central channel at the channel mouths,
       the channels are 16 um wide, and the bus port buffers go into the bus
       bands.
     - ``make check-floorplan`` on the placement of the first synthesis
       (pin channels 28% to 40% full)
     - CI steps ``check_floorplan`` and ``check_floorplan_bad``
   * - R11
     - The crossbar's 640 flops could not hold the five 64-bit lanes at the
       rotator (320) and the mouth registers (1,024).
     - minor
     - The size table counts the mouth registers and the lanes.
     - first synthesis record in runs/
     - record r01
   * - S1
     - A frame start could not resynchronize the gather, which went on
       reading the old frame's rows into the new frame.
     - serious
     - The ingress records the cut position. The gather discards the rest of
       the old frame there, restarts at row 0 and steps the timestamp.
     - stream_errors (frame cut)
     - sign-off run r25, bench check
   * - S2
     - Beats in flight between G0 and the output had nowhere to go when
       ``m_packet_tready`` fell.
     - serious
     - An output queue of eight beats ahead of the output register, with
       credits taken at G0 for at most nine beats in flight.
     - backpressure
     - sign-off run r25, bench check
   * - S3
     - A whole-tick timestamp step drifts by half a tick a frame at 59.94
       frames a second.
     - serious
     - A 34-bit accumulator with two fractional bits, stepped by ``TS_STEP``
       in quarter ticks (6,006 at 59.94).
     - ring_wrap (59.94 timestamps), and the model test over 1,000 frames
     - sign-off run r25, bench check; CI step ``model``
   * - S4
     - A core reset during a register read could return a cleared read data
       register as READ_OK.
     - serious
     - ``reg_rdata`` and ``reg_err`` have no reset and are loaded only when a
       request is served. A read cut by the reset ends with ERROR.
     - reset_handshake
     - sign-off run r25, bench check
   * - S5
     - The throughput window could pass with raster writes at under half
       pace, while the rings were still draining their initial fill.
     - serious
     - The window opens after four total ring capacities (131,072 octets)
       have been sent, lasts at least 2,000 cycles, and reports raster
       octets accepted beside payload octets sent.
     - workload
     - sign-off run r25, bench check

The last column names where each covering test last passed. The bench
check of sign-off run r25 (commit f1ec408) ran the bench's twelve runs,
``workload``, ``formats``, ``line_end``, ``backpressure``, ``ring_wrap``,
``registers``, ``core_reset``, ``ring_reset``, ``reset_handshake``,
``all_resets``, ``stream_errors`` and ``random``, and each ended with BENCH
PASS. The CI steps named run on every landing (``make ci``); they passed on
the landing of commit 29af962. Rows R9 and R11 are covered by the record of
run r01, which is an estimate and no test. No row is open.
