Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases was later raised against the
same plan. The revised plan, which dematches both sizes in one combining pass
and states the slot rules, was reviewed again in the same way. Each finding below is closed by a change to the plan or the
specification, and each has a test or run that shows it. Bench runs are named
as in the testbench (``+test=NAME``), own checks by their make target and run
records by their number.

Where a fault that brings the failing case back has been seen to fail the
test, the row names it. The sign-off ``faults`` check plants each one in a copy
of the project. They are listed under ``[[fault]]`` in ``signoff/rpdcch.toml``,
with their patches and scripts in ``tests/faults/``.

First review
------------

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-01
     - high
     - Bit collection puts the three streams end to end, so one read-modify-write a cycle takes only 2 LLRs a cycle; the reference slot needed about 6,500 cycles.
     - The dematcher accumulates a whole candidate in register arrays at four LLRs a cycle and writes them out in 32 cycles. Both sizes are dematched in one combining pass.
     - bench ``workload`` and ``sizes`` (``FIGURE slot_cycles``, K = 44 and K = 64) and ``reg_worst`` (REG mode with the CCE table build), all asserting the 6,000-cycle bound. Fault ``dr01_quarter_rate``.
   * - DR-02
     - high
     - Stream-0 sums were lost when a pass ended in stream 1 (E = 152 at K = 64).
     - Every column word is written whole at the end of each candidate.
     - bench ``elens`` (E = 76, 152, 304, 608, 1,216), bit-exact against the model. Fault ``dr02_stream0_flush``.
   * - DR-03
     - medium
     - A one-bit job tag matched stale soft-buffer words after a reset.
     - No tag. All 32 words are rewritten at every candidate.
     - bench ``resets`` (core reset mid-job, then a job with E below 3K), ``elens`` and ``cases``. Fault ``dr03_stale_sums``.
   * - DR-04
     - high
     - A flop behind a closed clock gate kept its value through reset and made a spurious record after it.
     - Each gate's enable is the unit's activity or its synchronized reset; the latch cycle counts in the minimum reset length.
     - gate-level runs of every bench run from random start states (sign-off ``gatesim``) and the own check ``four-state``. Fault ``dr04_gate_reset`` fails bench ``elens`` from random start states, as ``gatesim`` runs it, and ``four_state_queue_count`` fails ``four-state``.
   * - DR-05
     - high
     - Six levels of modulo compare in two cycles missed 889 ps.
     - Three cycles of two levels, first-stage winners registered after the last step.
     - routed timing at SS of the best-state paths, quoted in run record R12, and the own check ``review-paths``, which also fails on an exception on the metric recursion (fault ``review_acs_multicycle``, at a release)
   * - DR-06
     - medium
     - The slot bound was counted from the later of last tone and last estimate.
     - Counted from the slot's last tone word; a candidate waits for its PRBs' estimates; the latest estimate arrival (800 cycles) is stated.
     - bench ``dmrs`` with the last estimate beat 800 cycles after the last tone word in first slots and estimates one PRB at a time in second slots, and the estimate-order check of every run built on the reference cases (a DCI record must follow the estimate beat that completes its candidate's last PRB by at least the decoding time). Fault ``dr06_first_prb_start``.
   * - DR-07
     - medium
     - K at most 64 leaves out format 2 at 20 MHz and format 2C.
     - No hardware change. The supported range is K = 33 to 64, stated in the specification, and a commit outside it is refused.
     - bench ``config`` (refused commit at K = 65) and ``workload`` (K = 64). Fault ``dr07_k65_accepted``.
   * - DR-08
     - medium
     - An APB write during a core reset completed OKAY after the reset.
     - The core reset state crosses into pclk; accesses end with ``apb_slverr`` while it is set and the request is dropped.
     - bench ``resets`` (accesses started in each pclk cycle around a core reset, and one right after it). Fault ``dr08_okay_after_reset``.
   * - DR-09
     - low
     - The kit's memory models OR writes, and two types have no usable model.
     - Plain-overwrite models of our own for all four memory types.
     - bench ``elens`` (a second subframe, survivor banks reused across jobs)
   * - DR-10
     - low
     - ``scan_en`` untimed in every mode.
     - ``func`` holds it at 0; ``shift`` leaves it a free 4 ns input.
     - sign-off timing in mode ``shift``, the scan-enable paths in run record R12 and in the own check ``review-paths``
   * - DR-11
     - low
     - The estimate store above a tone bank does not fit in the core height.
     - Estimate store at the north-west corner beside the tone row; core at least 104 um tall.
     - CI floorplan check on the placed design (``make check-floorplan``) and the own check ``outline``
   * - DR-12
     - low
     - The pass-through has only M6 over the south macro row.
     - M6 strap pitch leaves at least 256 free tracks there.
     - M6 over the south row and routed pass-through timing in run record R12, the pass-through paths in ``review-paths`` and the free M6 tracks in ``make check-floorplan``

Second set of cases
-------------------

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - SR-1
     - high
     - With two fields a cycle and a stall, the reference slot at K = 44 and K = 64 needed about 6,300 cycles.
     - The dematcher updates four positions a cycle with no stall at any K, and both sizes share one combining pass.
     - bench ``sizes`` (K = 44 with K = 64, ``FIGURE slot_cycles`` under 6,000) and ``reg_worst``. Fault ``dr01_quarter_rate``.
   * - SR-2
     - medium
     - The order of ``slot_valid`` against the streams was undefined, so the last symbol of a slot could be stored in the next.
     - ``slot_valid`` must come after the previous slot's last tone word and estimate beat and before the new slot's first ones.
     - every bench run follows the rule. Bench ``overrun`` drives it early and sees the slot dropped, and ``config`` also checks ``STATUS.SLOT_LOST`` after it. Fault ``sr2_early_slot_unflagged``.
   * - SR-3
     - medium
     - Packed CRS pairs need two estimate words, so packing loses accuracy or saves nothing.
     - No packing. Each RE uses its own subcarrier's estimate; the budget is 42 reads a PRB.
     - bench runs bit-exact against the model, which uses per-RE estimates. Fault ``sr3_pair_estimate``.
   * - SR-4
     - high
     - A stalled result port let the next slot's estimates replace those of a slot still being combined.
     - Tone halves and the estimate store belong to a slot until it is combined. New data wins: the older slot is dropped or cut short and flagged, and the streams are held for at most one candidate.
     - bench ``backpressure``, ``overrun``, ``gather`` (new estimates during the REG table build, and an empty candidate list) and ``waiting`` (a slot announced while two earlier slots wait). Fault ``sr4_estimates_replaced``.
   * - SR-5
     - medium
     - A configuration write could change a search while it runs.
     - Writes go to registers; a commit copies them into the working set before an even slot's first tone word is written, with no older search left.
     - bench ``config`` (writes during a search, commit pending). Fault ``sr5_commit_mid_search``.

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - RV-1
     - high
     - A commit made only at an even ``slot_valid`` with no search running never happens when the previous slot's search is still running then.
     - The copy is made before the even slot's first tone word, which waits until older searches are done.
     - bench ``config`` (commit while the previous slot still decodes). Fault ``rv1_commit_when_idle``.
   * - RV-2
     - high
     - A word held across ``slot_valid`` was taken as the next slot's data after the held slot was dropped.
     - Holds are bounded: new data wins, an older slot is dropped or cut short, and the word waits at most one candidate's combining.
     - bench ``backpressure``, ``overrun`` and ``gather``. Fault ``rv2_unbounded_hold``.
   * - RV-3
     - medium
     - A dropped slot freed an estimate store that an older slot was still combining.
     - A dropped slot frees the store only if it holds it.
     - bench ``overrun``. Fault ``rv3_drop_frees_store``.
   * - RV-4
     - medium
     - With all operands at -512 the sum is 2^21, which overflows 22 bits.
     - Sums are 23 bits and the gain product with its rounding term 33 bits.
     - bench ``cases`` (cases ``lowgain`` and ``fullscale``, with pairs reaching 2^21). Fault ``rv4_narrow_power``.
   * - RV-5
     - medium
     - An APB access right after ``rst_n`` rises may end with ``apb_slverr``.
     - No change. The reset state needs up to 4 pclk cycles to cross; the outcome in that window is specified and safe (no effect).
     - bench ``resets`` (access in the first pclk cycle after ``rst_n`` rises). Fault ``rv5_request_in_reset``.
   * - RV-6
     - medium
     - A read acknowledged just as ``rst_n`` takes effect could end OKAY with data 0.
     - The acknowledge and the held read data are not reset; they clear when the request falls.
     - bench ``resets`` (core reset at each clk offset of an access). Fault ``rv6_read_data_reset``.
   * - RV-7
     - low
     - Sixteen level-8 candidates need 6,520 cycles.
     - The bound is stated for configurations within its sum; the reference case has 18% margin.
     - bench ``workload`` (reference case) and ``reg_worst`` (REG-mode worst case, bound asserted)

Review of the SRAM clock gates
------------------------------

After R12 every SRAM clock pin was put behind a ``clock_gate`` whose enable is
the port's access enable (``ce``, or ``wen`` and ``ren`` for the two ports of a
soft buffer), with the test enable tied low. The tree step hangs each gate's
clock pin on the net above the nearest register leaf, and every gate is now
ICGx2. We reviewed the RTL change, the tree step and the memory models against
the plan, in the same way as the plan itself. Every bench run passes on the
RTL with the gates, and R14 is the first routed run with them.

Several cases were worked through and hold:

* Every enable comes from registers through a few gates (at most the bank
  compare and ``rd_stall``), never from a port.
* Every consumer takes a memory's word only in the cycle after the access
  (``rd_pending`` in both stores, ``fetch_valid`` after ``rd_on`` in the
  Viterbi decoder, ``tracing`` after ``reading`` in the traceback). These
  qualifiers are reset, so a word left on a macro output through idle cycles or
  a reset is never used.
* The enables are low in reset, so the macros are not clocked then. They have
  no reset to receive.
* The gate's enable latch closes on the rising edge at the net above the leaf,
  one leaf buffer ahead of the registers that launch the enable, so its hold
  check gains that buffer's delay.
* In mode ``shift`` a macro is clocked only when the shifting registers happen
  to raise its enable. The free-running clock already gave such arbitrary
  writes, and no chain passes through a macro.
* The gate is about as fast as the buffer it replaces. Into 5.76 fF with 10 to
  40 ps of input slew, ICGx2 takes 29 to 35 ps from CLK to GCLK at SS, and
  BUFx12 takes 25 to 34 ps.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - CG-1
     - medium
     - The memory models drive ``rd_out`` (``rdata_out`` in the register file) to X at a clock edge with the enable low. A gated clock never rises with the enable low, so that branch can no longer run and a word stays on the output through idle cycles. A consumer that took a word one cycle late would now pass every bench run.
     - No RTL change, since no consumer does this today (see above). The bench needs a check of its own for it.
     - The memory models hold a read word only until half a cycle after the next rising edge of their own clock pin, and give none after a write access. After that they drive the inverted word, since Verilator has two states and a late consumer must then pass a wrong value on. Every bench run fails but ``gather`` when the traceback takes each survivor word one cycle late. Fault ``cg1_late_survivor_word``.
   * - CG-2
     - medium
     - A gate enable stuck at 1 restores the free-running clock and gives identical results, so a mutant or fault of that kind passes the bench and ``gatesim``. With the enable of every SRAM gate tied to 1, bench ``workload``, ``elens`` (then also holding the second-subframe sequence) and ``resets`` still pass. Only the sign-off ``power`` and ``ir`` figures would move.
     - The memory models used by the bench and ``gatesim`` stop the simulation on a clock edge with the enable low.
     - Every bench run. Fault ``cg2_tone_bank_clock_free`` (tone bank gate enable tied high) stops ``workload`` at its first clock edge.
   * - CG-3
     - medium
     - The tree step connects the gate's clock pin to the net above the chosen leaf buffer but leaves the gate where global placement put it, by its macro. The leaf is chosen by its distance from the SRAM clock pin, and the logged "clocked beside" distance is that one. The trunk therefore gets a branch of about that length, although its slew at the leaf buffers is what the useful-skew step limits to 45 ps at SS. The plain buffer that the gate replaces was placed half way to the macro. SRAM clock arrival against the leaf's registers, and with it the SRAM input hold and the read paths out of ``rd_out``, is not known.
     - Place each SRAM gate beside its leaf buffer, or half way as the buffer was, and log its arrival against the leaf.
     - Open. R17: the SRAM clocks arrive 18 to 42 ps after the mean register clock at FF (own check ``port-clock``, survivor banks latest; 17 to 38 ps in R16), clock slew passes, and hold is met at every corner in both modes (+5.4 ps at FF, on an estimate-store input), with two ECO hold cells on estimate-store inputs. In R14 the estimate store came 55 ps late, because the tree had put the buffer above its leaves 47 um away. The gate is still not moved.
   * - CG-4
     - medium
     - The M7 pitch alone left 48 mV on VDD at the soft buffers against 21 mV, so the gates must remove more than half of what remains, and no run shows it. Of a soft buffer's 7.2 mW, 6.05 mW is clock (1.345 pJ on each of two edges of two clocks at 1.125 GHz). At the stated 38% and 10% enables that becomes 1.45 mW, and the buffer draws about 2.6 mW. If the drop scaled with the buffers' current alone it would be about 17 mV, with 4 mV of margin. The share of the neighbouring logic and straps is not known.
     - No change. The figure must come from a routed run, with the workload's activity on the gated clock pins.
     - R14: ``ir`` passes at 2.78% (VDD) and 2.18% (VSS), against 15.3% and 8.5% in R12 (table in R14).
   * - CG-5
     - low
     - The enable path ends at the gate's latch, timed against the net above the leaf, one leaf buffer earlier than the registers. The longest enable, ``rd_stall`` into the estimate store and the tone banks, also fans out to the gather and the combiner.
     - No change.
     - R14: sign-off ``slack`` meets setup, gating checks included, at SS, TT and FF.
   * - CG-6
     - low
     - The two ports of a soft buffer now have clocks from two gates, which can hang on different leaves. A word is read two cycles after its write at the earliest, because ``wo_start`` sets ``job_pending`` a cycle before ``job_load`` can start ``rd_on``, and ``vit_free`` holds the next write-out until the reads end. A read and a write therefore never meet on one word, so skew between the two clocks of a fraction of a cycle does no harm. The plan does not state this separation.
     - The plan's Clocks section states that a word is read no earlier than two cycles after its write and is not written while a job reads the buffer.
     - Bench ``elens`` and ``workload``, bit-exact against the model.
   * - CG-7
     - low
     - The plan's Clocks section says that every gate has its test enable on ``scan_en`` and the synchronized reset in its enable, and the Scan section that every clock-gate test pin is timed in mode ``shift``. The SRAM gates have neither, and their test pins are tied low.
     - The Clocks and Scan sections list the SRAM gates with their enables and the tied test enable, with the reason (no chain passes through a macro, and a macro has no reset).
     - R14: sign-off ``structure`` and ``crossings`` pass.
   * - CG-8
     - low
     - The wrapper still instantiates ICGx1, and the tree step swaps every gate to ICGx2. The synthesized netlist and the final one therefore differ in every gate's master, and the plan's reason for ICGx2 (slew at the field registers) does not apply to a gate that drives one macro pin.
     - No change. The copied gates already differed in R12, and ``equiv`` and ``rtl`` passed there.
     - R14: sign-off ``equiv``, ``rtl``, ``structure``, ``crossings`` and ``gatesim`` pass.

Review of the antenna-selection ECO
-----------------------------------

Release 1.1 adds the antenna-selection mask to release 1.0.1 as an ECO. The RTL
patch adds ``AS`` to each ``RNTIi`` register and to the working set, and
compares a second-slot block at ``K0`` with the masked form of every RNTI that
has ``EN`` and ``AS`` set. The testbench patch adds the cases ``as_ports``,
``as_order`` and ``as_equal`` to bench run ``cases`` and widens the ``RNTIi``
read-back mask to bit 17. The functional ECO script copies the new logic from
the patched RTL's synthesis into the release's routed database. We worked cases
through the plan's section on the mask, the interface tables, the reference
model, the cases, both patches and the script. Every bench run passes on the
patched RTL with the patched testbench. The planted faults of this review are
patches to ``eco/rtl.patch``, listed under ``[[fault]]`` in
``signoff/rpdcch_eco.toml``.

Several cases were worked through and hold:

* ``c_(A+15)`` sits at ``block[15]`` and is compared with bit 0 of the expected
  parity, so the constant ``16'h0001`` inverts exactly that bit. The model and
  the case generator apply the mask as ``RNTI xor 0x0001`` in the same bit order.
* The two forms of one RNTI differ in ``c_(A+15)``, so ``masked``, the masked
  match at the reported index, is the form of that RNTI's match.
* With every ``AS`` clear no masked match can occur and each record is the
  release's. The earlier reference cases keep their records, bit 60 included,
  and the own check ``eco-compat`` proves the patched ``crc_check`` with
  ``rnti_as`` at 0 equal to the release's.
* The masked compare is made in the same ``CHECK`` cycle as the unmasked one, so
  no record moves and the slot bound is unchanged. Its few extra gate levels end
  at ``dci_data`` and the check's state registers and are timed by the ECO
  configuration's ``slack``.
* The closing record's count and ``DCIS`` include masked matches (``cases``
  checks both).
* The working set can only change between searches, so ``rnti_as`` is stable
  while a block is checked.
* ``rnti_as`` is the top field of the packed working set, so the release's
  working-set registers keep their bit indices (``u_cand_gather.work[0]`` to
  ``[396]`` in the resynthesized netlist) and the script finds them by name. The
  new bits are 397 to 400.
* The script stops if a register whose input reaches a new register is missing
  from its list of changed registers. The copied logic is proved by the ECO
  configuration's ``equiv`` against the resynthesized RTL and by its ``rtl``
  against the patched RTL.
* ``res_data[60]`` was tied low in the release and is now driven by a new
  register. The ECO configuration no longer allows it as a constant output
  (``structure``).

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - AS-01
     - high
     - A first-slot block is a downlink assignment and is never masked. If it were compared with the masked form, an assignment whose parity differs from RNTI i's in ``c_(A+15)`` alone (an assignment for the RNTI with the other last bit) would be reported as RNTI i's.
     - A block is eligible only with ns odd, stated in the plan. The RTL takes ``slot_number[0]`` into ``eligible``.
     - bench ``cases`` (``as_ports`` sends port-1 blocks for RNTIs with ``AS`` set in slot 2, at ``K0`` and ``K1``, and expects no record; ``as_order`` and ``as_equal`` do the same at ``K0``). Fault ``as_first_slot``.
   * - AS-02
     - high
     - A masked compare for an RNTI without ``AS``, or without ``EN``, reports a grant to the RNTI with the other last bit as this RNTI's, on a relay that has no antenna selection configured.
     - The masked form needs ``EN`` and ``AS`` of the same RNTI.
     - bench ``cases`` (in ``as_order`` RNTI2 and RNTI3 hold one value with ``AS`` on RNTI3 only, and a port-1 grant must name RNTI3. In ``as_equal`` port-1 grants to RNTI0 with ``AS`` clear and to RNTI3 with ``AS`` set and ``EN`` clear give no record). Faults ``as_without_select`` and ``as_without_enable``.
   * - AS-03
     - high
     - The second size carries format 4, which is never masked. Compared at ``K1``, a format 4 grant to the RNTI with the other last bit is reported as a masked grant, and at ``K0 = K1`` a masked grant gives two records.
     - A block is eligible only at size index 0.
     - bench ``cases`` (in ``as_order`` port-1 blocks at ``K1`` give RNTI1 unmasked or nothing, and ``as_equal`` has ``K0 = K1`` with one record for each masked grant). Fault ``as_second_size``.
   * - AS-04
     - high
     - Without the form in the record the MAC cannot tell which antenna port a grant names, so the relay transmits on the wrong port.
     - Bit 60 of the DCI record gives the form of the reported RNTI's match.
     - bench ``cases`` (``as_ports`` sends every RNTI on both ports). Fault ``as_port_bit``.
   * - AS-05
     - medium
     - RNTI0 = 0x4C70 with ``AS`` and RNTI1 = 0x4C71 are both enabled. A port-0 grant to RNTI1 matches RNTI1 unmasked and RNTI0 masked. If unmasked matches of any RNTI came first, the record would name RNTI1, against the plan's lowest-index rule.
     - The lowest matching index is reported, whichever form it matched in, and bit 60 follows it.
     - bench ``cases`` (``as_order`` slot 7, candidates 1 and 7). Fault ``as_unmasked_first``.
   * - AS-06
     - low
     - In the case of AS-05 a port-0 grant to 0x4C71 and a port-1 grant to 0x4C70 are the same block on the air. The block reports RNTI0 masked for both, so one of them is always misread. The plan gives the rule but not the ambiguity.
     - No RTL change. The plan should state that such a pair cannot be told apart, so that software knows that the record may belong to either grant.
     - bench ``cases`` (``as_order``, the record follows the rule)
   * - AS-07
     - medium
     - Software that updates ``RNTIi`` by read, modify and write loses ``AS`` if bit 17 reads back wrong, and masked grants then go missing after the next commit.
     - ``AS`` reads back at bit 17, reserved bits read 0.
     - bench ``config`` (writes of all ones, and of a pattern that sets ``AS`` in RNTI2 and RNTI3 only, read back). Fault ``as_read_back``.
   * - AS-08
     - low
     - If ``AS`` were left out of the core reset, ``RNTIi`` would read with ``AS`` set and ``EN`` clear after a reset, against the interface's reset value 0. No record changes, because ``EN`` and the working set are reset and every write of ``RNTIi`` sets ``AS`` again. The quick bench starts every flop at 0, so none of its runs sees this.
     - ``AS`` is reset with the other configuration registers.
     - ``gatesim`` of the ECO configuration (bench ``config`` reads every register after the first reset, from random and all-ones start states)
   * - AS-09
     - medium
     - ``AS`` must come from the working set. If the check read the live register, a write of ``RNTIi`` during a second-slot search would change which grants match in it, against the rule that a search runs on one committed set. Every case writes ``AS`` before its commit, and the writes that run ``config`` makes during a search leave ``AS`` clear, so every bench run passes with the live register wired in.
     - No RTL change, since the check reads ``work.rnti_as``. The bench must change ``AS`` during a search, for example by writing each ``RNTIi`` with ``AS`` inverted after each case's last stream words in ``run_cases``. The next case's writes restore it.
     - bench ``cases``: ``run_cases`` writes each ``RNTIi`` with ``AS`` inverted once a case's stream words are in (``eco/tb.patch``). Fault ``as_live_select``, which copies ``AS`` into the working set every cycle, fails it; before the change it passed every run.
   * - AS-10
     - medium
     - The ECO configuration had no ``[frozen]`` table, so sign-off ``frozen`` had nothing to judge. An ECO run that moved a pin, changed the outline or moved a release cell would have passed, because ``rebuilt`` compares the ECO's abstract only with ``views/eco``, never with release 1.0.1's.
     - ``signoff/rpdcch_eco.frozen.toml``, written by ``scripts/eco_frozen.py`` from the ECO's cell report, keeps the outline, pins, pin order, placement and clock tree of ``build/rpdcch/6_final.odb``, except the removed cells and the new registers. The configuration also holds ``cells_moved`` and ``cells_resized`` at 0. The removed cells are taken from the script's own report, so which cells it removes is judged by ``equiv`` and ``rtl``, not by ``frozen``.
     - sign-off ``frozen`` and ``goals`` of the ECO configuration. No fault has been planted yet, since one needs the ECO's routed database (for example a release cell moved in it).
   * - AS-11
     - low
     - The block judges eligibility by size index, not by format. With ``K0`` and ``K1`` swapped, format 0 is decoded at ``K1`` and every masked grant is lost, with no status.
     - The plan states that software must set ``K0`` to the format 0/1A size, and ``AS`` only on the RNTI that the base station masks.
     - bench ``cases`` (masked grants at ``K0``, none at ``K1``)
   * - AS-12
     - low
     - Release 1.1 keeps ``ID`` = 0x52504443, so software cannot tell it from release 1.0.1, where ``AS`` is ignored and masked grants are never found.
     - No RTL change. Bit 17 is reserved and reads 0 in release 1.0.1, so software can write ``AS`` and read it back. The interface should say so.
     - bench ``config`` (``AS`` reads back)
