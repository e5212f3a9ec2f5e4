Harwich-RPDCCH interface
========================

This is what the block shows at its ports and registers. The function behind
them is in the Harwich-RPDCCH specification.

Ports
-----

Every port except the clocks and resets meets a register inside the block.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``tone_valid``
     - in
     - 1
     - clk
     - tone word valid
   * - ``tone_ready``
     - out
     - 1
     - clk
     - tone word accepted when both are high
   * - ``tone_first``
     - in
     - 1
     - clk
     - first word of a symbol
   * - ``tone_data``
     - in
     - 128
     - clk
     - one RE pair, both antennas
   * - ``est_valid``
     - in
     - 1
     - clk
     - estimate beat valid
   * - ``est_ready``
     - out
     - 1
     - clk
     - estimate beat accepted when both are high
   * - ``est_first``
     - in
     - 1
     - clk
     - first beat of a slot's estimate set
   * - ``est_data``
     - in
     - 128
     - clk
     - estimates of one subcarrier
   * - ``slot_valid``
     - in
     - 1
     - clk
     - one-cycle pulse announcing a slot
   * - ``slot_number``
     - in
     - 5
     - clk
     - slot number ns, 0 to 19, with ``slot_valid``
   * - ``pt_in_data``
     - in
     - 256
     - clk
     - pass-through input
   * - ``pt_out_data``
     - out
     - 256
     - clk
     - pass-through output, two cycles later
   * - ``res_valid``
     - out
     - 1
     - clk
     - result record valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - result record taken when both are high
   * - ``res_data``
     - out
     - 64
     - clk
     - result record
   * - ``apb_sel``
     - in
     - 1
     - pclk
     - APB select
   * - ``apb_enable``
     - in
     - 1
     - pclk
     - APB enable (access phase)
   * - ``apb_write``
     - in
     - 1
     - pclk
     - APB write
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - APB byte address
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - APB read data
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - APB ready
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - APB error response
   * - ``scan_en``
     - in
     - 1
     - both
     - scan enable, 0 in normal operation
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs

Streams
~~~~~~~

The tone, estimate and result ports are valid/ready streams. A transfer happens
on a rising ``clk`` edge at which valid and ready are both high. The sender
keeps valid and data unchanged until the transfer. Ready may change whether or
not valid is high. ``slot_valid`` has no ready and is taken on the edge at which
it is high.

A sender must raise valid without waiting for ready. ``tone_ready`` is low
while an older slot holds the tone half, and ``est_ready`` while an older slot
holds the estimate store. Only a presented tone word or ``est_first`` beat makes
that slot give way.

``tone_ready`` and ``est_ready`` are low at the second rising clk edge after
``slot_valid``. Otherwise they are low only for the holds that the
specification lists. With a commit pending, ``tone_ready`` is low from the
second to the fifth rising edge after an even slot's ``slot_valid``, and longer
until no older slot is waiting, combining or decoding. A word that arrives after
the copy is not held. A word that arrives before the slot's first ``tone_first``
is taken in the next cycle during any hold, and dropped.

Tone word (``tone_data``), subcarriers 2w and 2w+1 of a PRB, two's complement:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - I, antenna 0, subcarrier 2w
   * - 31:16
     - Q, antenna 0, subcarrier 2w
   * - 47:32
     - I, antenna 1, subcarrier 2w
   * - 63:48
     - Q, antenna 1, subcarrier 2w
   * - 79:64
     - I, antenna 0, subcarrier 2w+1
   * - 95:80
     - Q, antenna 0, subcarrier 2w+1
   * - 111:96
     - I, antenna 1, subcarrier 2w+1
   * - 127:112
     - Q, antenna 1, subcarrier 2w+1

Estimate beat (``est_data``), one subcarrier, H(r, p) for receive antenna r and
port p, two's complement. In DMRS mode the port-1 fields are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - I of H(0, 0)
   * - 31:16
     - Q of H(0, 0)
   * - 47:32
     - I of H(0, 1)
   * - 63:48
     - Q of H(0, 1)
   * - 79:64
     - I of H(1, 0)
   * - 95:80
     - Q of H(1, 0)
   * - 111:96
     - I of H(1, 1)
   * - 127:112
     - Q of H(1, 1)

A word or beat that is still waiting for ready when the chip announces the
next slot belongs to the slot that was dropped. The chip must withdraw it
(lower valid) at ``slot_valid``, because the block takes whatever it sees after
``slot_valid`` as the new slot's data. This is the one case in which valid may
fall before a transfer.

The order of the tone and estimate words within a slot, the slot rules and the
conditions under which ``tone_ready`` and ``est_ready`` are low are given in the
specification, in Tone and estimate stores, Slot sequence and flow control, and
Configuration and its working set.

Result records
~~~~~~~~~~~~~~

Records leave in job order. A slot's closing record follows all its DCI records.

DCI record (bit 63 = 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - DCI payload a_0 .. a_(A-1), right-aligned, a_0 at bit A-1, upper bits 0
   * - 52:48
     - slot number ns
   * - 56:53
     - candidate index in the slot's list
   * - 57
     - size index (0 for ``K0``, 1 for ``K1``)
   * - 59:58
     - index of the matching RNTI
   * - 60
     - antenna port of that RNTI's match (0 unmasked, 1 masked), release 1.1
   * - 62:61
     - 0
   * - 63
     - 0

In release 1.0.1 bit 60 is 0.

Closing record (bit 63 = 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - number of DCI records of the slot (0 to 32)
   * - 47:6
     - 0
   * - 52:48
     - slot number ns
   * - 61:53
     - 0
   * - 62
     - overrun: at least one candidate was skipped, because a later slot cut the search short or its estimates were missing
   * - 63
     - 1

Pass-through
~~~~~~~~~~~~

``pt_out_data`` equals ``pt_in_data`` of two rising ``clk`` edges earlier. It has
no enable and no reset, and a core reset does not interrupt it.

APB
~~~

The slave follows AMBA APB (setup phase with ``apb_sel``, access phase with
``apb_sel`` and ``apb_enable``, ended by ``apb_ready``). Every access crosses into
the clk domain. Outside resets, ``apb_ready`` rises at most 4 pclk cycles after
the access phase starts, with clk at its rated period. The master must keep
address, control and write data stable until ``apb_ready``. Accesses are 32
bits wide; ``apb_addr[1:0]`` are ignored.

Registers
---------

All configuration registers are in the clk domain and reset to 0 by ``rst_n``.
Reads return what was last written, not the working set. Reserved bits read 0
and ignore writes. A write to a read-only register is ignored without error. An
address that is not in the table reads 0 and ends with ``apb_slverr``, and a write
to it has no effect.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - type
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52504443
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ENABLE, [1] DMRS (one-layer mode), [2] REG0 (first slot REG candidates), [3] REG1 (second slot REG candidates)
   * - 0x008
     - ``COMMIT``
     - WO
     - [0] write 1 to request a commit of the working set; reads 0
   * - 0x00C
     - ``REGION``
     - RW
     - [8:0] CELL_ID, [13:12] START_SYMBOL (1 to 3), [18:16] PRB_COUNT minus 1
   * - 0x010
     - ``SIZES``
     - RW
     - [6:0] K0, [14:8] K1 (33 to 64)
   * - 0x014
     - ``SCALE``
     - RW
     - [2:0] TONE_SHIFT, [6:4] EST_SHIFT, [11:8] LLR_GAIN
   * - 0x018
     - ``NOISE``
     - RW
     - [20:0] NOISE
   * - 0x020
     - ``RNTI0``
     - RW
     - [15:0] RNTI, [16] EN, [17] AS (antenna-selection mask, release 1.1)
   * - 0x024
     - ``RNTI1``
     - RW
     - as ``RNTI0``
   * - 0x028
     - ``RNTI2``
     - RW
     - as ``RNTI0``
   * - 0x02C
     - ``RNTI3``
     - RW
     - as ``RNTI0``
   * - 0x030
     - ``CAND_COUNT``
     - RW
     - [4:0] COUNT0 (first slot), [12:8] COUNT1 (second slot)
   * - 0x040
     - ``CAND0_0``
     - RW
     - [5:0] START (PRB or CCE), [9:8] LEVEL (0: 1, 1: 2, 2: 4, 3: 8); ``CAND0_i`` at 0x040 + 4i, i = 0 to 15
   * - 0x080
     - ``CAND1_0``
     - RW
     - as ``CAND0_0``; ``CAND1_i`` at 0x080 + 4i, i = 0 to 15
   * - 0x100
     - ``STATUS``
     - mix
     - [0] COMMIT_PENDING (RO), [1] COMMIT_REFUSED (write 1 to clear), [2] BUSY (RO, a search runs or waits), [3] SLOT_LOST (write 1 to clear)
   * - 0x104
     - ``SLOTS``
     - RO
     - [15:0] closing records taken at the result port, wrapping; cleared by ``rst_n``
   * - 0x108
     - ``DCIS``
     - RO
     - [15:0] DCI records taken at the result port, wrapping; cleared by ``rst_n``

Release 1.0.1 has no ``AS`` field, so bit 17 of ``RNTI0`` to ``RNTI3`` is
reserved there.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tone write and combiner read, same bank
     - the write goes first, the read waits a cycle; results unchanged
   * - estimate write and combiner read
     - the write goes first, the read waits a cycle; results unchanged
   * - a new slot's ``est_first`` beat or tone word while an older slot holds the estimate store or the tone half
     - the older slot is dropped if it waits, or cut short after its current candidate if it combines (closing record with overrun if a candidate was skipped); ready is low until then, at most 687 cycles (one level-8 candidate's combining, lengthened by the new slot's tone writes)
   * - ``res_ready`` low
     - records wait in order; the decoder and then the combiner stop; later slots cut the stalled search short or are dropped, as above
   * - ``slot_valid`` before the current slot's last tone word
     - current slot dropped, ``STATUS.SLOT_LOST`` set
   * - ``slot_valid`` before a combining slot's estimates are in
     - its search stops; the closing record has the overrun bit set
   * - ``COMMIT`` while a search runs or waits
     - the copy is made from the second to the fifth clk edge after the next even slot's ``slot_valid``, or once no older slot is waiting, combining or decoding; ``tone_ready`` is low until then, and a first tone word in the input register is written after the copy. A ``COMMIT`` written while that copy waits is served by it
   * - write to a register during a search
     - the search goes on with the working set
   * - APB access during a core reset, or one waiting when it starts
     - ends with ``apb_slverr`` and has no effect
   * - APB access in flight when ``rst_n`` falls
     - order free: ends OKAY if the clk side had already acknowledged it (a write is then cleared by the reset), else with ``apb_slverr``
   * - APB access starting within 4 pclk cycles after ``rst_n`` rises
     - order free: either ends with ``apb_slverr`` and no effect, or is served normally
   * - APB access during an APB reset
     - ``apb_ready`` stays low; the access is served once the slave leaves reset (at most 3 pclk cycles after ``presetn`` rises)
   * - APB reset during an access
     - the access is abandoned; a write that had reached the clk side may or may not take effect
   * - core reset during stream transfers
     - transfers on the first three edges after ``rst_n`` falls are accepted and lost; then ready and ``res_valid`` are low, and the first transfer after the reset is on the fourth edge after ``rst_n`` rises at the earliest

Reset lengths
~~~~~~~~~~~~~

``rst_n`` must stay low for at least 100 ns and ``presetn`` for at least 60 ns, with
both clocks running. The specification, in Resets, gives what each length covers.
