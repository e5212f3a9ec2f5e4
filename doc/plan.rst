Harwich-RPDCCH specification
============================

Harwich-RPDCCH searches the R-PDCCH region of one LTE backhaul carrier for
downlink assignments (first slot) and uplink grants (second slot). Tones and
channel estimates arrive from the FFT side on the west edge. For each slot the
block combines the configured candidates, dematches them for two DCI sizes,
decodes them with a tail-biting Viterbi decoder and checks the CRC against up to
four RNTIs. Matching DCIs leave on the east edge as result records. A 256-bit
tone bus from the FFT to the neighbouring PDSCH demodulator passes through the
block with exactly two register stages.

The block is an ASAP7 hard macro closed at 1.125 GHz (889 ps) at SS, 0.63 V,
100 C with 5% OCV. The chip holds two instances, one per backhaul carrier. We
implement it flat, as one level named ``rpdcch``.

Ports, registers and record formats are given in the interface specification
(Harwich-RPDCCH interface). This document gives the function, formats and
rounding, the job pipeline, the clocks and resets, and the floorplan. The Python
reference model in ``model/`` implements the function below bit for bit.

Overview
--------

.. code-block:: text

   tone stream --> tone_store (4 banks) --+
                                          +--> combiner --> dematcher --> soft buffers
   est stream ---> est_store -------------+    (8 cmul)     (2 arrays)    (one per size)
                          ^                                                     |
   slot timing --> cand_gather (sequencer, job list, addresses)                 v
                                                            viterbi --> crc_check --> result_out --> results
   pt_in_data --> pass_through (2 stages) --> pt_out_data
   APB --> apb_regs (pclk) --> cfg_sync --> configuration registers (clk)

A *slot* is announced by ``slot_valid``. Its tones are written into the tone
store, its estimates into the estimate store. Once the slot's last tone word is
in, the block runs the slot's *search*: for each configured candidate in turn
it gathers the candidate's resource elements, combines them into soft bits
(LLRs) and dematches those for both configured DCI sizes at once. The two
resulting *jobs* (candidate, size 0) and (candidate, size 1) are decoded one
after the other. Each decoded block whose CRC matches an enabled RNTI gives a
DCI record. After the slot's last job the block sends a closing record.

Air interface assumptions
-------------------------

* Normal cyclic prefix, 7 symbols a slot, 12 subcarriers a PRB.
* Cell-specific reference signals (CRS) on two antenna ports. CRS symbols are
  symbols 0 and 4 of each slot. In a CRS symbol the CRS subcarriers of a PRB
  are ``k = v + 3j`` (j = 0..3) with ``v = cell_id mod 3``.
* Demodulation reference signals (one-layer mode only) are in symbols 5 and 6
  of each slot on subcarriers 1, 6 and 11 of each PRB.
* The R-PDCCH region is ``PRB_COUNT`` PRB pairs (1 to 8), numbered 0 to
  ``PRB_COUNT - 1`` in the order in which the FFT sends them. In the first slot
  it spans symbols ``START_SYMBOL`` (1 to 3) to 6, in the second slot symbols 0
  to 6.
* A resource element (RE) is a *data RE* if it is in the region and carries
  neither CRS nor, in one-layer mode, DMRS.
* Modulation is QPSK. Two demodulation modes are supported: two-port SFBC on
  CRS (CRS mode) and one layer on DMRS (DMRS mode, estimates supplied for the
  layer in the port-0 fields).

Tone and estimate stores
------------------------

Tone words
~~~~~~~~~~

A tone word holds one RE pair (subcarriers 2w and 2w+1 of a PRB) for both
receive antennas at 16-bit I/Q (two's complement). The FFT sends, for every
slot, all 7 symbols of the slot in order, each symbol as ``6 x PRB_COUNT``
words in PRB order and subcarrier order. ``tone_first`` marks the first word
of each symbol.

The tone store holds one subframe (14 symbols of up to 8 PRBs, 672 words) in
four 256 x 128 banks interleaved by PRB:

* bank = PRB mod 4
* address = (PRB div 4) x 84 + (symbol in subframe) x 6 + word in PRB

The symbol in the subframe is the symbol in the slot plus 7 for an odd slot
number. Writes of the first slot therefore never touch the words that the
search of the previous second slot reads, and the reverse.

Word counting: a word with ``tone_first`` set starts a symbol. The first such
word after ``slot_valid`` is symbol 0, each further one the next symbol. Words
of a symbol are counted from 0. A word that arrives after ``slot_valid`` and
before the slot's first ``tone_first``, a word beyond symbol 6 and a word
beyond ``6 x PRB_COUNT - 1`` of a symbol are accepted and dropped. The slot's
*last tone word* is word ``6 x PRB_COUNT - 1`` of symbol 6.

Estimate words
~~~~~~~~~~~~~~

The estimate stream sends one 128-bit beat per subcarrier, holding the channel
estimate H(r, p) for receive antennas r = 0, 1 and ports p = 0, 1 at 16-bit I/Q.
``est_first`` marks the first beat of a slot's estimates. A slot's estimate set
is ``12 x PRB_COUNT`` beats in PRB and subcarrier order. Two beats (subcarriers
2w and 2w+1) form one 256-bit word, written at address ``6 x PRB + w`` of the
64 x 256 estimate store. The estimates are constant over the slot, so the store
is rewritten each slot. The *estimate words in* count is the number of whole
words written since the set's ``est_first``.

Read and write conflicts
~~~~~~~~~~~~~~~~~~~~~~~~

Both stores are one-port SRAMs. A write always wins. The combiner's read of a
bank (or of the estimate store) in a cycle in which that memory is written
waits one cycle. Results do not depend on this order. Only the cycle count
changes.

Slot sequence and flow control
------------------------------

``slot_valid`` announces a slot and gives its number ``ns`` (0 to 19). The chip
must assert it after the previous slot's last tone word and last estimate beat
and before the slot's first tone word and first estimate beat. The announced
slot becomes the *current* slot, and the tone and estimate writers work on it.

Each announced slot passes these states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - receiving
     - its tones are arriving
   * - waiting
     - its last tone word is in, its search has not started
   * - combining
     - its search runs and not all its candidates are combined yet
   * - decoding
     - all its candidates are combined and its closing record is not yet queued
   * - done
     - its closing record is queued
   * - dropped
     - the next ``slot_valid`` came before its last tone word

* Searches run one at a time in slot order. A waiting slot's search starts
  when no other slot is combining or decoding.
* A search ends when its closing record enters the record queue. The next
  search can therefore start while up to five records (four in the queue and
  one in the port register) wait at a stalled result port. Records still leave
  in order.
* A tone half (the slot number's parity) is held by a slot that is receiving,
  waiting or combining. The estimate store belongs to the slot whose
  ``est_first`` beat was taken last, and is held by it while that slot is
  waiting or combining.
* New data wins over an older slot's search. When a tone word of the current
  slot would go into a half that an older slot holds, or a beat with
  ``est_first`` arrives while an older slot holds the estimate store:

  - an older slot that is waiting is dropped,
  - an older slot that is combining is cut short: the candidate that is being
    combined finishes and the remaining candidates are skipped. The slot's
    closing record has its overrun bit set if at least one was skipped.

  The word or beat is held (ready low) until this is done. The hold lasts at
  most 687 cycles, which is the rest of one level-8 candidate's combining (351
  cycles) plus one cycle for each tone write that delays one of its reads. The
  new slot's tone words bound those writes (at most 336). A first tone word may
  instead be taken into the block's input register, and the word after it is
  then held.
* A candidate starts combining only when the estimate words of all its PRBs
  are in (for a REG candidate, all ``6 x PRB_COUNT`` words) and belong to its
  slot. If a later slot is announced before they are in, they can no longer
  come, and the search is cut short in the same way.
* If ``slot_valid`` arrives while the current slot is receiving, the current
  slot is dropped.
* A dropped slot gets no search and no closing record, and ``STATUS.SLOT_LOST``
  is set. It frees its tone half, and the estimate store if it holds it.
* With ``CTRL.ENABLE`` low, slots are received and then dropped without a
  search, a record or ``SLOT_LOST``.

A stalled result port therefore holds the streams for at most one candidate's
combining. A new slot's estimates never replace those of a candidate that is
being combined, and no slot's search reads another slot's tones. At most one
slot combines or decodes and at most two wait, and the block never deadlocks.

Configuration and its working set
---------------------------------

APB writes go to the configuration registers. The search uses a *working set*,
a copy of those registers. Writing 1 to ``COMMIT`` requests a copy, and
``STATUS.COMMIT_PENDING`` reads 1 until it is made. If a commit is pending
when an even slot's ``slot_valid`` is taken, the copy is made from the second
to the fifth clk edge after it, or once no older slot is waiting, combining or
decoding. A ``COMMIT`` that arrives before the copy is made is served by it.
One that arrives after the copy, or after an even slot's ``slot_valid`` that
was taken with no commit pending, waits for the next even slot, and so does one
whose slot is dropped before the copy. Meanwhile ``tone_ready`` is low, and a
first tone word already taken into the block's input register is written only
after the copy. A search therefore always runs on one consistent set, and both
slots of a subframe use the same set. Without a pending commit no word is held.

The copy is refused, and ``STATUS.COMMIT_REFUSED`` is set with the working set
unchanged, if any of these holds:

* ``K0`` or ``K1`` outside 33 to 64, or ``START_SYMBOL`` 0,
* a candidate count above 16,
* a VRB candidate among the slot's first ``COUNT`` entries with
  ``start + L > PRB_COUNT``, where L is the level (1, 2, 4 or 8), not its
  ``LEVEL`` code,
* a REG candidate among the slot's first ``COUNT`` entries with
  ``start + L > N_CCE`` of its slot,
* ``CTRL.DMRS`` set with ``REG0`` or ``REG1``, whatever the counts.

Supported DCI sizes
~~~~~~~~~~~~~~~~~~~

K is the DCI payload plus 16 CRC bits. The soft buffer word holds two interleaver
rows, so K is at most 64, and the sub-block interleaver then has exactly two
rows, so K is at least 33. Every payload from 17 to 48 bits is covered. Among
the formats that R-PDCCH carries, format 2 at 20 MHz with two CRS ports (51 bits,
K = 67) and format 2C (50 bits, K = 66) are larger. A commit that asks for them
is refused.

Candidates
----------

Each slot parity has its own candidate list (``CAND0`` for the first slot,
``CAND1`` for the second) of up to 16 entries, each a start and a level
L = 1, 2, 4 or 8, and its own mode bit (``CTRL.REG0``, ``CTRL.REG1``).

VRB candidates (non-interleaved)
   The candidate occupies PRBs ``start`` to ``start + L - 1``. Its data REs are
   taken symbol by symbol over the slot's region, within a symbol PRB by PRB,
   within a PRB in subcarrier order.

REG candidates (interleaved, CRS mode only)
   The slot's region is divided into resource-element groups (REGs). In a
   symbol without CRS, REG r (r = 0, 1, 2) of a PRB covers subcarriers 4r to
   4r+3. In a CRS symbol, REG r (r = 0, 1) covers subcarriers 6r to 6r+5, of
   which its four data REs are those without CRS. REGs are numbered z = 0 to
   ``N_REG - 1`` symbol by symbol, within a symbol PRB by PRB, within a PRB by
   r.

   The REG numbers are permuted by the sub-block interleaver below with
   ``R = ceil(N_REG / 32)`` rows and ``N_D = 32R - N_REG`` leading dummies, and
   the null-free output w' is shifted cyclically by the cell identity:
   ``w_i = w'_((i + cell_id) mod N_REG)``. CCE n is made of the REGs
   ``w_9n`` to ``w_9n+8``, and ``N_CCE = floor(N_REG / 9)``. A candidate with
   start n and level L takes the REGs ``w_9n`` to ``w_9(n+L)-1`` in order, each
   REG's four data REs in subcarrier order.

   ``N_REG`` is ``PRB_COUNT x (3 x (6 - START_SYMBOL) + 2)`` in the first slot
   and ``19 x PRB_COUNT`` in the second.

The data REs of a candidate, in the order above, are numbered i = 0 to
``N_RE - 1``. ``N_RE`` is even for every configuration. The candidate carries
``E = 2 N_RE`` bits. For example, one PRB in the second slot in CRS mode has
``5 x 12 + 2 x 8 = 76`` data REs (E = 152), and one PRB in the first slot in DMRS
mode with ``START_SYMBOL = 3`` has ``12 + 8 + 9 + 9 = 38`` (E = 76).

Combiner
--------

The data REs are taken in pairs (2i, 2i+1), called a and b below. Each RE uses
its own subcarrier's estimate. In CRS mode a pair always lies within one PRB
and one symbol. In DMRS mode a pair may span two PRBs or two symbols.

1. **Operand rounding.** Every 16-bit tone component x becomes
   ``sat10((x + 2^(s-1)) >> s)`` with ``s = TONE_SHIFT`` (for s = 0, ``sat10(x)``).
   Estimates use ``EST_SHIFT`` alike. ``>>`` is an arithmetic shift and
   ``sat10`` clamps to -512..511.
2. **Products.** With y(r) the rounded tone of receive antenna r and h(r, p) the
   rounded estimate:

   CRS mode (SFBC)::

      z0 = sum over r of  conj(h(r,0,a)) y(r,a) + h(r,1,b) conj(y(r,b))
      z1 = sum over r of  conj(h(r,0,b)) y(r,b) - h(r,1,a) conj(y(r,a))

   DMRS mode (one layer)::

      z0 = sum over r of  conj(h(r,0,a)) y(r,a)
      z1 = sum over r of  conj(h(r,0,b)) y(r,b)

   All sums are exact. They need 23 bits signed (all operands at -512 give
   2^21), and the gain product with its rounding term needs 33.
3. **Channel power.** ``P = (sum of |h|^2 over the estimates used above) >> 1``,
   that is over h(r,0,a), h(r,1,a), h(r,0,b), h(r,1,b) in CRS mode and over
   h(r,0,a), h(r,0,b) in DMRS mode, with ``|h|^2 = re^2 + im^2``.
4. **Gain.** ``D = P + NOISE``, with D = 1 if the sum is 0. Let e be the
   position of D's leading one (0 to 21) and m the five bits below it
   (``m = floor(D x 32 / 2^e) - 32``). The gain is ``G = RECIP[m]`` with
   ``RECIP[m] = round(32768 / (32 + m))``, 1024 down to 520. The table is held in
   logic.
5. **LLRs.** Each of Re z0, Im z0, Re z1, Im z1 (in that order) is multiplied by
   G. With ``sh = max(0, e + 10 - LLR_GAIN)`` the product v becomes
   ``(v + 2^(sh-1)) >> sh`` (for sh = 0, v) and is clamped to -31..31. A
   positive LLR favours bit 0.
6. **Descrambling.** The four LLRs of pair j are the candidate's bits 4j to
   4j+3. Bit n is negated where ``c(n0 + n) = 1``. c is the Gold sequence of
   TS 36.211 section 7.2 with ``c_init = floor(ns / 2) x 2^9 + cell_id``. For a
   VRB candidate ``n0 = 0``. For a REG candidate ``n0 = 72 x start`` (the
   candidate's first CCE).

The combiner takes one pair a cycle. Eight complex multipliers serve the eight
SFBC products. In DMRS mode four are used.

Rate dematcher
--------------

The dematcher undoes the rate matching of TS 36.212 section 5.1.4.2 for both
configured sizes at once. For a size K:

* Sub-block interleaver: 32 columns, ``R = 2`` rows, ``N_D = 64 - K`` dummies.
  The column permutation is P = 1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7,
  23, 15, 31, 0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30.
  Interleaver output position k (0 to 63) reads matrix position
  ``y(k) = P(k div 2) + 32 (k mod 2)``, which holds coded bit ``y(k) - N_D`` of
  the stream, or a dummy where ``y(k) < N_D``.
* Bit collection puts the three streams end to end (w = v0, v1, v2). Bit
  selection takes the non-dummy positions of w cyclically from position 0.
* Soft bit e of the candidate (e = 0 to E-1) therefore lands on non-dummy
  position ``e mod 3K`` of w: stream ``s = (e mod 3K) div K`` and the
  ``((e mod 3K) mod K)``-th non-dummy position k of that stream.

Each size has an accumulator array laid out like the soft buffer: 32 columns x 3
streams x 2 rows of 7-bit values, cleared at the start of each candidate. Each
arriving LLR is added to its position with saturation to -63..63 after each
addition. The four LLRs of a cycle always land on four different positions, and
the dematcher takes four a cycle at every K without a stall.

At the candidate's end both arrays are written out in 32 cycles, array 0 to soft
buffer 0 and array 1 to soft buffer 1, word c (column c) at address c. Word c
holds, from bit 0 up, the row-0 values of streams 0, 1, 2 (matrix position c),
the row-1 values of streams 0, 1, 2 (position c + 32), each 7 bits, and four
zero bits. Positions that no LLR reached, dummies included, are 0. Every word is
written at every candidate, so no value of an earlier candidate, or from before
a reset, can be decoded.

Viterbi decoder
---------------

The code is the tail-biting rate-1/3 code of TS 36.212 section 5.1.3.1 with
constraint length 7 and generators 133, 171 and 165 (octal).

* **State.** Before data bit c_d is coded the state is
  ``σ = (c_(d-1), ..., c_(d-6))`` as a 6-bit number with c_(d-1) as bit 5.
  Input c_d leads to ``σ' = c_d x 32 + (σ >> 1)``. The two predecessors of σ'
  are ``2 (σ' mod 32) + b`` for b = 0, 1.
* **Branch metric.** For the three code bits x_j of a transition and soft values
  s_j of the step, ``BM = sum over j of |s_j|`` where x_j differs from the hard
  decision (``s_j < 0`` means 1). BM is at most 189.
* **Add-compare-select.** Path metrics are 12-bit numbers modulo 4096. The
  candidate through predecessor b has metric ``(M(pred_b) + BM_b) mod 4096``.
  Predecessor 1 wins only if its candidate is smaller, judged by bit 11 of the
  12-bit difference. The decision bit of σ' is b.
* **Step order.** A step takes one data bit. The decoder takes the steps in the
  order t = 0 to K-1 with data bit ``d(t) = (t + K - 32) mod K``. Step t reads
  row 1 of buffer word t for t < 32, and row 0 of word ``t + 32 - K`` after that.
  The write-out's first 32 words are thus read in address order.
* **Passes.** Pass 1 runs the K steps from all-zero metrics. Pass 2 runs them
  again from pass 1's metrics and writes the 64 decision bits of step t to
  survivor word t of the size's survivor bank.
* **Best state.** After pass 2 the state with the smallest metric is taken, the
  lowest state number on a tie. Metrics are compared modulo 4096, by bit 11 of
  their difference, as in the add-compare-select. The search takes three cycles of two compare
  levels.
* **Traceback.** From that state σ, for t = K-1 down to 0: decoded bit
  ``c_d(t) = bit 5 of σ``, then ``σ = 2 (σ mod 32) + decision(t, σ)``.

One trellis step takes one cycle. A job takes 2K steps plus about eight cycles.
Traceback of one job overlaps the add-compare-select of the next.

CRC and result records
----------------------

The decoded block is ``c_0 .. c_(K-1)``: the payload ``a_0 .. a_(A-1)`` with
``A = K - 16``, then 16 parity bits. The CRC is CRC16 of TS 36.212 section 5.1.1
(generator ``D^16 + D^12 + D^5 + 1``, register cleared), computed over the payload.
The block matches RNTI i if ``RNTI_EN`` of i is set and, for k = 0 to 15,
``c_(A+k) = p_k xor x_k``, where p is the computed parity and x_k bit 15 - k of
``RNTI[i]``. If several RNTIs match, the lowest i is reported. A match gives one
DCI record. After the last job of a slot the block sends the slot's closing
record. Both formats are in the interface specification. Records leave in job
order, and a slot's closing record follows all of its DCI records.

Antenna-selection mask
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the antenna-selection mask of TS 36.212 (Multiplexing and
channel coding), section 5.3.3.2 (CRC attachment), as an ECO. Release 1.0.1 does
not have it. In that release bit 17 of ``RNTIi`` is reserved and bit 60 of a DCI
record is 0.

With transmit antenna selection configured, the base station scrambles the
parity of a format 0 uplink grant with the mask of the transmit antenna port as
well as with the RNTI. The mask of port 0 is all zeros. The mask of port 1 has
only its last bit set (x_AS,15 = 1), so it inverts ``c_(A+15)``. No other format
is masked.

A decoded block is *eligible* for the mask when its slot number ns is odd and it
was decoded at size index 0 (``K0``). R-PDCCH carries uplink grants in the second
slot only, and format 0 has the size of format 1A, which is configured as
``K0``. The other size carries format 4, which is never masked, and first-slot
blocks are downlink assignments.

Each RNTI then has two forms. The rule above is the *unmasked* form (antenna
port 0). With m_k = 1 for k = 15 and 0 otherwise, RNTI i matches in the *masked*
form (antenna port 1) if ``RNTI_EN`` and ``RNTI_AS`` of i are set, the block is
eligible and ``c_(A+k) = p_k xor x_k xor m_k`` for k = 0 to 15.

* A block matches RNTI i if it matches i in either form. The lowest matching i is
  reported, whichever form each RNTI matched in, and bit 60 of the record gives
  the form of that RNTI's match (0 unmasked, 1 masked).
* The two forms of one RNTI differ in ``c_(A+15)``, so a block never matches both
  forms of the same RNTI.
* Two enabled RNTIs that differ only in their last bit (x_15) can both match one
  block, one unmasked and the other masked. The lower index is reported, and
  bit 60 follows it.
* With every AS bit clear the block behaves exactly as release 1.0.1 and gives
  the same records, bit for bit.

Software must set ``K0`` to the format 0/1A size and ``AS`` only on the RNTI that
the base station masks (the C-RNTI with antenna selection configured), because
the block judges eligibility by size index, not by format. Each RNTI with ``AS``
set accepts two parity patterns on an eligible block, so its false detection rate
there doubles, from 2^-16 to 2^-15 a decoded block.

Job pipeline and throughput
---------------------------

A candidate passes four stages: gather and combine, dematch (into both arrays),
write-out to the two soft buffers, and decode (size 0, then size 1).

* The combiner starts a candidate when the dematcher's arrays are free. The
  arrays are free once the previous candidate's write-out has ended.
* The write-out starts when the decoder has finished the previous candidate's
  size-1 job. The decoder starts the size-0 job two cycles after the write-out
  starts, and the size-1 job when the size-0 job ends.
* The size-s job writes survivor bank s and starts only when the traceback of
  the bank's previous job has finished.
* Result back-pressure stops the traceback, then the decoder, the write-out, the
  combiner and finally the streams.

Per candidate the block needs ``42 L + 15`` cycles of combining at one read a
cycle (7 symbols of 6 words a PRB, plus the pipeline), 34 more to write the
arrays out (32 words and two cycles of hand-over) before the next candidate
may start, and ``2 x (2K + 8)`` cycles of decoding, one job a size. A
candidate therefore takes at most ``max(42 L + 49, 2 (K0 + K1) + 16)`` cycles.

Slot bound
~~~~~~~~~~

The slot bound counts from the slot's last tone word to its closing record, with
``res_ready`` held high. It must be at most 6,000 cycles (5.3 us).

The reference worst case is the second slot in CRS mode, 8 PRB pairs, 16 VRB
candidates (6, 6, 2 and 2 at levels 1, 2, 4 and 8) and both sizes at K = 64:

.. list-table::
   :header-rows: 1

   * - term
     - cycles
   * - 12 candidates at levels 1 and 2 (decode bound)
     - 12 x 272
   * - 2 candidates at level 4 (decode bound)
     - 2 x 272
   * - 2 candidates at level 8 (combining bound)
     - 2 x 385
   * - fixed part for any candidate order (start of the first candidate; decoding, traceback, CRC check and records of the last)
     - 360
   * - total
     - about 4,900

With 8 PRBs both level-8 candidates start at PRB 0, so a DCI sent there is
found by both, and at K0 = K1 it gives four records. The bound leaves about 18% of margin, and it holds for every K, because the
dematcher never stalls. It holds for every VRB configuration whose sum of
``max(42 L + 49, 2 (K0 + K1) + 16)`` over the slot's candidates, plus 360, is
at most 6,000, in any order of the candidates. Sixteen level-8 VRB candidates
(16 x 385 + 360 = 6,520 cycles) exceed it. The testbench measures it (``FIGURE slot_cycles``) on the
reference case and on sizes K = 44 and K = 64.

A REG candidate combines 18 pairs a CCE, so a level-8 REG candidate takes
about 150 cycles of combining and is decode bound. The REG worst case is 16
level-8 candidates at K0 = K1 = 64 on the largest region, with the longest
CCE table build (bench run ``reg_worst``). It takes 4,764 cycles.

In DMRS mode the estimates follow the tones. The delay of the slot's last
estimate beat after its last tone word adds to the rule's total, so the
reference case keeps its bound with that beat up to 800 cycles late.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` (889 ps) clocks the datapath, the stores, the configuration registers
and the clk side of the APB handshake. ``pclk`` (10 ns, asynchronous) clocks the
APB slave only. Clock gates (``ICG`` behind the ``clock_gate`` wrapper, test
enable on ``scan_en``) stop the combiner pipeline, the dematcher arrays, the
add-compare-select array and the traceback when idle. Each gate's enable is the
unit's activity or its synchronized reset, so a reset always reaches the gated
flops. The pass-through is never gated.

Every SRAM clock has a gate of its own, enabled by the access enable of its
port (``ce``, or ``wen`` and ``ren`` for the two ports of a soft buffer). These
gates have their test enable tied low and no reset in their enable, because a
macro has no reset and no chain passes through one. A soft buffer's word is
read two cycles after its write at the earliest and is never written while a
job reads the buffer, so its two port clocks may hang on different leaves.

APB crossing
~~~~~~~~~~~~

The APB slave turns an access phase into a four-phase request to the clk side:
it raises ``request`` with address, write flag and write data held stable. The
clk side sees the request through a two-flop synchronizer, performs the access
once, holds the read data stable and raises ``acknowledge``. The APB side sees it
through a two-flop synchronizer, ends the transfer with ``apb_ready`` and drops
the request. The clk side then drops the acknowledge, and the APB side waits for
it to fall before the next request. The held data is qualified by the
synchronized request or acknowledge, so it is stable when it is sampled.

The core's reset state also crosses into ``pclk`` through a two-flop
synchronizer. While it is set, an access that is waiting or new ends with
``apb_slverr`` and has no effect, and the request is dropped.

Resets
~~~~~~

Both resets are active low and asynchronous at the pins. Each passes a two-flop
synchronizer in its own domain and then acts synchronously.

``rst_n`` (core)
   Resets the clk domain: configuration registers and working set (to zero,
   so ``CTRL.ENABLE`` is 0), the record counters ``SLOTS`` and ``DCIS``, stores'
   counters, the sequencer, all pipelines and the result port. Records not yet
   sent are lost. Memory contents are not cleared, and need not be (see Rate
   dematcher). ``tone_ready``, ``est_ready``
   and ``res_valid`` fall at the third rising clk edge after ``rst_n`` falls, so
   a transfer on the first three edges is accepted and then lost. They can rise
   again at the third edge after ``rst_n`` rises, so the first transfer after
   the reset is on the fourth edge at the earliest. After power-up the stream
   and result outputs are undefined until the first reset has reached the
   logic at the third edge. APB accesses end with
   ``apb_slverr``, as above. The pass-through keeps passing data.
   Minimum length: 100 ns (at least 10 pclk cycles and 112 clk cycles). This
   covers the clk synchronizer and one clock-gate latch cycle, the crossing of
   the reset state into ``pclk`` (three cycles) and the drop of a waiting
   request before the core leaves reset.

``presetn`` (APB)
   Resets the APB slave and its side of the handshake. Configuration registers
   keep their values. An access in flight is abandoned. A write that had
   already reached the clk side may or may not take effect. Minimum length:
   60 ns (6 pclk cycles), long enough for the clk side to see the request fall
   and drop its acknowledge, and for that to reach the APB side's synchronizer,
   which is not reset.

Reset in the middle of traffic: after either reset, a stream transfer in the
first cycle after the reset ends is served normally. The APB side sees the
end of a core reset up to 4 pclk cycles late, so an APB access that starts in
that window may still end with ``apb_slverr`` and no effect. An access during
an APB reset waits and is served once the slave leaves reset.

Scan
~~~~

Full scan with mux-D flops, 16 chains: 15 on ``clk`` and 1 on ``pclk``, stitched
by placement, with no chain ending on a synchronizer's first stage. The scan
ports stand in the RTL with ``scan_out`` tied low and are listed as inserted. In
mode ``func`` ``scan_en`` is 0 by case analysis. In mode ``shift`` both clocks run at
10 ns and ``scan_en`` is a free 4 ns input, so its tree to every scan-enable and
clock-gate test pin is timed. The SRAM clock gates' test pins are tied low and
are not part of that tree.

Implementation notes
--------------------

Units and memories
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - memories
   * - ``tone_store``
     - tone writer, four banks, registered 4:1 read mux
     - 4 x ``fakeram_256x128``
   * - ``est_store``
     - beat pairing, estimate words, words-in count
     - 1 x ``fakeram7_64x256``
   * - ``cand_gather``
     - slot sequencer, job list, read addresses, RE masks
     - none
   * - ``combiner``
     - RE pairing, 8 complex multipliers, power, gain, LLRs, Gold
     - none
   * - ``dematcher``
     - two accumulator arrays, write-out
     - 2 x ``fakeregfile_32x46``
   * - ``viterbi``
     - branch metrics, 64 ACS, best state, traceback
     - 2 x ``fakeram_256x64``
   * - ``crc_check``
     - CRC16, RNTI compare
     - none
   * - ``result_out``
     - record queue and result port
     - none
   * - ``pass_through``
     - two register stages, no enable, no reset
     - none
   * - ``apb_regs``
     - APB slave and request side of the handshake (pclk)
     - none
   * - ``cfg_sync``
     - acknowledge side, configuration registers, working set
     - none

Memories, clock gates and synchronizers sit behind wrappers. The kit's memory
models OR a write into the old word, and the 64 x 256 and the register file ship
none usable, so we simulate with plain-overwrite models of our own for all four
types.

Metric recursion
~~~~~~~~~~~~~~~~

The add-compare-select loop is one cycle with no exception: metric register,
add, modulo compare, select, metric register. The compare uses the sum of the
metric difference and the branch-metric difference, so add and compare run side
by side. Branch metrics are registered before their broadcast to the 128 adders,
and decisions are registered before the survivor write. The best-state search
registers its 16 first-stage winners in the cycle after the last step, so the
next job can overwrite the metrics at once. The metric bound holds: spread at
most ``6 x 189 = 1,134``, plus one branch metric 1,323, inside 2,047.

From the routed timing of R17 (``make review-paths``), the recursion's 768
metric registers form 18,432 timed register pairs with no exception. Its worst
setup slack is +16.8 ps at SS and its worst hold slack +32.5 ps at FF.

Floorplan
~~~~~~~~~

The die is about 1.5:1, long side east-west, sized from the first synthesis at
52% utilization. The core is at least 104 um tall (an 84 um tone bank plus a
20 um logic band).

.. code-block:: text

      north: apb_*, clk, rst_n, pclk, presetn
     +----+--------+----------------------+--SB0-SB1--+-------------+----+
     | W  |  EST   |  combiner            | dematcher |  ACS array  | E  |
     | in | 64x256 |                      | config    |  (region)   | res|
     | PT1+--------+----------------------+ gather    +-------------+ PT2|
     |    | writers| T0 | T1 | T2 | T3    |           | SV0 | SV1   | CRC|
     +----+--------+----------------------+-----------+-------------+----+
      south: scan_*     pass-through bus on M6 over the south macro row

* A west column of about 10 um holds the tone, estimate and slot input
  registers and the first pass-through stage. The second stage sits in an east
  column with the result port registers.
* The estimate store is at the north-west corner, beside the tone row. The tone
  banks stand along the south edge under the combiner. Their read data is
  registered at the combiner's south edge.
* The soft buffers are on the north edge above the dematcher. The ACS array is
  in a region of about 50 x 50 um east of centre, with the survivor banks below
  it on the south edge.
* Macros are never rotated by 90 degrees (R0, MY, MX or R180 only), face their
  logic with their pins, sit flush with a core edge and get a 6 to 8 um pin
  channel.
* The 256 pass-through wires cross about 190 um east-west and can only use M6
  over the south macro row, so the M6 strap pitch leaves at least 256 free
  tracks there.

Power grid
~~~~~~~~~~

M1 and M2 rails, M5 and M6 straps over the whole core (M5 over the macros to
reach their M4 pins), M7 straps as the block's power pins. Signal routing uses
M2 to M7. The chip's M8 and M9 feed the M7 straps, so static IR drop is judged
with sources where the chip's M8 straps cross them. We assume M8 straps every
40 um east-west, VDD and VSS alternating 20 um apart. The limit is 3% per rail
(21 mV).
Memory power for the drop analysis is 4 mW per 256 x 128, 6 mW for the
64 x 256, 3 mW per 256 x 64 and 1 mW per 32 x 46, added to what the macros'
own views give.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch (VDD to VDD)
     - spacing VDD to VSS
   * - M5
     - 0.120 um
     - 10.8 um (2.16 um over macros)
     - 0.072 um
   * - M6
     - 0.288 um
     - 10.8 um
     - 0.096 um
   * - M7
     - 0.544 um
     - 5.4 um
     - 0.128 um

The drop is set by the distance from a macro to the nearest M8 row of its
rail, not by the density of the logic. An M7 strap of 0.544 um has about
0.74 ohm/um, and between two M8 rows of one rail a point can lie 20 um from
both. The soft buffers on the north edge are the worst case: their VDD row is
14 to 28 um away. The kit's view of the 32 x 46 register file charges
1.345 pJ on every edge of each of its two clocks, so a soft buffer clocked
every cycle draws 7.2 mW (10 mA a rail) in about 100 um2, some 25 times the
logic's power density. Two changes bring it down.

* Every SRAM clock is gated by the access enable of its port. The workload
  enables the soft buffers' read ports 38% and their write ports 10% of the
  cycles, the survivor banks 38%, the estimate store 27% and the tone banks
  8%, so the memories' clock power falls by about two thirds.
* M7 has a 5.4 um pitch instead of 21.6 um, so that more straps carry the
  current from each M8 crossing into the north band. M7 carries little
  signal wiring (1.7% of its tracks in R12), so the straps cost no routing.

On R12's routed database the M7 pitch alone took the worst drop from 107 to
48 mV on VDD and from 60 to 22 mV on VSS (at the soft buffers), and the ACS
array and the estimate store from 21.5 and 20.1 mV to 11.9 and 12.9 mV. M6
keeps its pitch, so the pass-through's tracks over the south macro row stay
free (DR-12).

The core straps stop at the macro grid's halo. Above and below a macro that
halo is 1 um, inside the 2 um placement halo, so that the last rail that
carries cells under or over a macro has its vias to M5 like any other row.
With the grid's halo at 2 um the M5 straps ended 5 nm short of the VDD rail
under the estimate store, and that rail was fed along M1 and M2 from beyond
the macro's ends: 3.25% of drop at a clock buffer there in R15, against 0.8%
one row lower. In R16 that buffer sees 1.32%, and the worst drop on VDD is
2.59% at a soft buffer's SRAM. Beside a macro's pin edge the halo stays 2 um, so no strap
crosses the pin access.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT first (flops and clock buffers), SLVT only where slack needs it, at most
28% of cells.

Clock tree
~~~~~~~~~~

The tree for ``clk`` is built from the placed registers with the gates at the
depth of a register leaf. A gate that drives more than 24 registers is copied
for each group of nearby registers before the tree is built, so that no gate
needs a subtree of its own. The dematcher's field gates (seven registers each)
drive their registers directly. Every gate is the kit's two-fold cell
(ICGx2), because the smallest one gave the field registers 61 ps of slew at
TT in R12. The SRAM clock gates are hung on the nearest register leaf after
the tree is built, fed from the net above the leaf buffer, so that an SRAM is
clocked at the depth of the registers. The clock wires are estimated on M5.

The builder may place buffers over the macros, and the tree is legalized
before any repair reads its timing. Kept off the macros, the builder moved the
buffer above the leaves around the estimate store 47 um back along its branch,
and those registers came 40 ps after the mean at FF in R14 (R15 has the
figures).

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - ``clk`` insertion delay, mean at SS
     - at most 400 ps
   * - port registers of ``clk``, from the mean arrival
     - within 30 ps at SS and FF
   * - clock-pin slew at typical
     - at most 60 ps

A register whose own input has at least 150 ps of slack may be clocked one
buffer earlier than its leaf when it launches a failing path. The global-route
step does this, and hold repair follows it. The net above a leaf is a long
trunk, so a register is moved only where that net's slew at the leaf buffer
is at most 55 ps at SS. A register whose D input is a constant (a bit that
synthesis tied off) has no timed input and is never moved.

The routed ECO works from the other end. A register that still captures a
failing path at SS after detailed routing is clocked later, through a delay
cell of its own (HB3xp67, 45 to 55 ps at SS and 25 to 30 ps at FF) before its
clock pin, where it has at least 100 ps of setup on its outputs and 70 ps of
hold on the failing input. The ECO's hold repair follows and covers the
register's scan input, whose hop from the chain's last register is short.
Threshold swaps cannot help a path that is SLVT already, which is the case for
the combiner's product rows, captured some 60 ps before their launching
product registers.

SRAM input hold
~~~~~~~~~~~~~~~

The SRAMs have a typical view only. We scale it to the other corners by the
ratio of the kit's own sequential delays, since a memory's input latch and
output stage are built from the same devices. The clock-to-output delay of the
LVT flop (DFFHQNx1, middle of its table) is 50.9 ps at TT, 71.4 ps at SS and
38.1 ps at FF, ratios of 1.40 and 0.75.

The constraints derate every SRAM arc by 1.40 late and 0.75 early, with the
5% OCV derate on top (1.47 and 0.71), and every SRAM setup requirement by
1.40. At SS a read then takes 320 ps from ``clk`` to ``rd_out`` (218 ps in the
views) and an input needs 70 ps of setup (50 ps). One SDC serves both corners
of a flow session, so each side takes the corner where it binds. The late side
is then pessimistic at FF and the early side at SS, where neither decides a
path.

Hold checks keep the views' 50 ps, because the same derate would apply at
both corners:

=======  =====  ===========================  ===========================
corner   ratio  requirement, scaled from 50  view against the scaled one
=======  =====  ===========================  ===========================
SS       1.40   70 ps                        20 ps short
FF       0.75   37.5 ps                      12.5 ps over
=======  =====  ===========================  ===========================

At SS the views understate the requirement by about 20 ps, so the SRAM inputs
need a guard band there. At FF they overstate it by about 12 ps, so a hold
slack read at FF against the view already holds that much in hand, and the
fast corner needs no guard band of its own. The flow still gives every SRAM
input the 20 ps guard band against the worse of the two corners, which costs
nothing where the fast corner is the worse. Hold repair gives every register
and SRAM input a margin of 10 ps at both corners after the tree and 20 ps at
global route, where R14 lost 17 ps between the repair and the routed result.
At global route each SRAM input whose hold slack is still under the 20 ps
guard band gets a hold cell (HB2xp67) of its own. The routed ECO adds a hold
cell where an endpoint is still under 5 ps at FF, in front of every load of
that net within 15 ps, since a cell before one load alone leaves the others
faster. R12 used 40 ps, a figure taken from a routed timing
report that had not read the extracted parasitics back, and placed 841 such
cells.

Data-pin slew
~~~~~~~~~~~~~

Every data pin keeps the cells' own transition limit (320 ps) at SS, TT and
FF. The global-route step repairs slew on its wire estimates with a margin of
15%, once before the timing repairs and once more after the repaired design
has been routed again in full, since that pass takes some nets longer: in R15
two-pin nets of 100 to 170 um from placement buffers read up to 557 ps at SS
there, and nothing repaired them after it. Detailed routing can still move a
net to another layer or a detour, so the routed ECO reads the extracted
parasitics and buffers every net whose slew is over 90% of the limit, in the
same session and incremental route as its hold cells. A pin that is still over
the limit after that repair, which sizes its buffers on its own wire estimate,
gets a buffer of its own halfway between it and its driver.

RTL freeze
~~~~~~~~~~

The RTL is frozen. The outline that the frozen RTL gives at 52% starting
utilization is a die of 237.168 x 159.840 um (37,909 um2, 1.484:1, long side
east-west) with a core of 232.848 x 155.520 um. A later RTL change needs a
reason from a run report, a review finding or a failing test.

Two changes have been made since, both for reasons from R12 and R14:

* R12's static drop at the soft buffers (107 mV) came from SRAM clock power
  charged on every edge, so each SRAM clock is now gated by its access enable
  (see Power grid).
* The working set's shift fields fanned out to all 24 operand rounders of the
  combiner, and their buffer tree took 170 ps of the worst path at global route
  in R14. Each group of rounders now has its own copy of the fields, loaded
  every cycle, since the working set only changes between searches.

With them the synthesized netlist has 74,887 cells of 9,970 um2 at the
floorplan and the nine macros 8,783 um2, which fill 51.8% of the core, and the
outline is unchanged. The half-rate combiner was measured and not taken
(R13), so ``MULTIPLIERS`` is 8.

Release 1.1 ECO
~~~~~~~~~~~~~~~

Release 1.1 adds the antenna-selection mask (see CRC and result records) to the
routed database of the release design, which ``make`` rebuilds from release
1.0.1's locked RTL and the scripts. The RTL and testbench changes are the patches in ``eco/``;
``make eco-src`` applies them to a copy in ``build/eco/src``, and the release's
own synthesis script turns the patched RTL into the netlist that the new logic
is taken from. ``make eco-design`` runs the ECO stage (``flow/functional_eco.py``)
on ``build/rpdcch/6_final.odb`` and then the release's final stage and views in
``build/eco/rpdcch``.

Logic
   Registers are matched by name. The resynthesised netlist has 14 registers
   that the release lacks: the four ``AS`` bits of the configuration
   (``u_cfg_sync.cfg[400:397]``) and of the working set
   (``u_cand_gather.work[400:397]``), ``dci_data[60]``, bit 60 of the four
   record queue entries and ``res_data[60]``. Six release registers change their
   next state: ``dci_valid``, ``dec_ready`` and ``job_retired`` of the check's
   state machine, the index bits ``dci_data[59:58]`` and the read-back bit
   ``u_apb_regs.xfer_rdata[17]``. The stage stops if a register whose input
   reaches a new register is not in that list (``ECO_CHANGED``). Synthesis
   leaves nine registers unnamed in both netlists; they are paired by their
   order and none of them is touched.

   The input cones of the 20 registers and of the port ``res_data[60]`` are
   copied from the resynthesised netlist down to registers, macros and ports,
   whose release nets they are then wired to. The changed registers' D pins move
   to the copies, and the old cone cells that nothing else reads are removed
   (172 cells in R19 and R20), as is the tie cell of ``res_data[60]``, which gets an output
   buffer like every other port. The old check logic goes almost whole, because
   the state machine and the index were its only readers. Copying whole cones
   rather than patching the old gates keeps the ECO's logic the resynthesised
   logic, which the sign-off ``equiv`` check compares register by register.

Placement
   Each new cell starts at the mean of the pins it connects to, solved by
   repeated averaging so that a chain of new cells spreads between its fixed
   ends. The fill is removed, every release cell is locked, and detailed
   placement puts the new cells into the gaps. The fill is then placed again;
   its cells are named by row and site, so every gap that the ECO does not use
   keeps its fill as it was.

Clock and scan
   A new register takes the clock leaf and scan enable of the nearest release
   register on the same clock and joins that register's chain right after it.
   ``res_data[60]`` takes them from a release port register (``res_valid``), so
   that its clock arrival stays with the other port registers. The clock tree
   itself is unchanged, and every chain keeps its ends.

Hold and routing
   Hold is estimated at FF on placement parasitics at every new or moved
   endpoint (the new registers' D and SI, the changed D pins and the scan inputs
   after the new registers), with the scan enable left free, and an HB2 cell
   goes before each one under 5 ps (eight in R19, none in R20). The wires of every net with a new or moved
   pin are removed, and the global and detailed routers route them again
   incrementally, with the routed ECO's fallback for DRT-1231.

The ``[frozen]`` table of ``signoff/rpdcch_eco.toml`` keeps the outline, the
pins and their order, the placement of every release cell and the clock tree,
except the removed cells and the new clock sinks, which
``scripts/eco_frozen.py`` writes from the stage's cell report. Its goals bound
the cells added and removed and allow no release cell to move or change size.
