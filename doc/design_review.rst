Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases was later raised against the
same plan. The revised plan, which dematches both sizes in one combining pass
and states the slot rules, was reviewed again in the same way. Each finding below is closed by a change to the plan or the
specification, and each has a test or run that shows it. Bench runs are named
as in the testbench (``+test=NAME``).

First review
------------

=====  ========  ==========================================  ==============================================  ==========================================
id     severity  failing case                                fix                                             test or run
=====  ========  ==========================================  ==============================================  ==========================================
DR-01  high      Bit collection puts the three streams end   The dematcher accumulates a whole candidate in   bench ``workload`` and ``sizes``
                 to end, so one read-modify-write a cycle    register arrays at four LLRs a cycle and         (``FIGURE slot_cycles``, K = 44 and
                 takes only 2 LLRs a cycle; the reference     writes them out in 32 cycles. Both sizes are     K = 64)
                 slot needed about 6,500 cycles.              dematched in one combining pass.
DR-02  high      Stream-0 sums were lost when a pass ended   Every column word is written whole at the end    bench ``elens`` (E = 76, 152, 304, 608,
                 in stream 1 (E = 152 at K = 64).            of each candidate.                               1,216), bit-exact against the model
DR-03  medium    A one-bit job tag matched stale soft-buffer No tag. All 32 words are rewritten at every      bench ``resets`` (core reset mid-job, then
                 words after a reset.                         candidate.                                       a job with E below 3K) and ``short``
DR-04  high      A flop behind a closed clock gate kept its  Each gate's enable is the unit's activity or     gate-level runs of every bench run from
                 value through reset and made a spurious     its synchronized reset; the latch cycle counts   random start states (sign-off gatesim)
                 record after it.                            in the minimum reset length.
DR-05  high      Six levels of modulo compare in two cycles  Three cycles of two levels, first-stage          routed timing at SS of the best-state
                 missed 889 ps.                              winners registered after the last step.          paths, quoted in the run record
DR-06  medium    The slot bound was counted from the later   Counted from the slot's last tone word; a        bench ``dmrs`` with the last estimate
                 of last tone and last estimate.             candidate waits for its PRBs' estimates; the     beat 800 cycles after the last tone word
                                                             latest estimate arrival (800 cycles) is stated.
DR-07  medium    K at most 64 leaves out format 2 at 20 MHz  No hardware change. The supported range is       bench ``config`` (refused commit at
                 and format 2C.                              K = 33 to 64, stated in the specification, and   K = 65) and ``workload`` (K = 64)
                                                             a commit outside it is refused.
DR-08  medium    An APB write during a core reset completed  The core reset state crosses into pclk; accesses bench ``resets`` (accesses started in
                 OKAY after the reset.                       end with ``apb_slverr`` while it is set and the  each pclk cycle around a core reset, and
                                                             request is dropped.                              one right after it)
DR-09  low       The kit's memory models OR writes, and two  Plain-overwrite models of our own for all four   bench ``overwrite`` (a second subframe,
                 types have no usable model.                 memory types.                                    survivor banks reused across jobs)
DR-10  low       ``scan_en`` untimed in every mode.          ``func`` holds it at 0; ``shift`` leaves it a     sign-off timing in mode ``shift``
                                                             free 4 ns input.
DR-11  low       The estimate store above a tone bank does   Estimate store at the north-west corner beside   CI floorplan check on the placed design
                 not fit in the core height.                 the tone row; core at least 104 um tall.
DR-12  low       The pass-through has only M6 over the       M6 strap pitch leaves at least 256 free tracks   global-route congestion over the south
                 south macro row.                            there.                                           row and routed pass-through timing
=====  ========  ==========================================  ==============================================  ==========================================

Second set of cases
-------------------

=====  ========  ==========================================  ==============================================  ==========================================
id     severity  failing case                                fix                                             test or run
=====  ========  ==========================================  ==============================================  ==========================================
SR-1   high      With two fields a cycle and a stall, the    The dematcher updates four positions a cycle     bench ``sizes`` (K = 44 with K = 64,
                 reference slot at K = 44 and K = 64 needed  with no stall at any K, and both sizes share     ``FIGURE slot_cycles`` under 6,000)
                 about 6,300 cycles.                         one combining pass.
SR-2   medium    The order of ``slot_valid`` against the     ``slot_valid`` must come after the previous      every bench run follows the rule; bench
                 streams was undefined, so the last symbol   slot's last tone word and estimate beat and      ``overrun`` drives it early and sees the
                 of a slot could be stored in the next.      before the new slot's first ones.                 slot dropped
SR-3   medium    Packed CRS pairs need two estimate words,   No packing. Each RE uses its own subcarrier's    bench runs bit-exact against the model,
                 so packing loses accuracy or saves nothing. estimate; the budget is 42 reads a PRB.          which uses per-RE estimates
SR-4   high      A stalled result port let the next slot's   Tone halves and the estimate store belong to a   bench ``backpressure`` and ``overrun``
                 estimates replace those of a slot still     slot until it is combined; the streams are held
                 being combined.                             off; a search whose estimates can no longer
                                                             come stops and flags overrun.
SR-5   medium    A configuration write could change a        Writes go to registers; a commit copies them     bench ``config`` (writes during a search,
                 search while it runs.                       into the working set at a subframe start with    commit pending)
                                                             no search running or waiting.
=====  ========  ==========================================  ==============================================  ==========================================

Review of the revised plan
--------------------------

=====  ========  ==========================================  ==============================================  ==========================================
id     severity  failing case                                fix                                             test or run
=====  ========  ==========================================  ==============================================  ==========================================
RV-1   high      A commit made only at an even              The copy is made before the even slot's first     bench ``config`` (commit while the
                 ``slot_valid`` with no search running       tone word, which waits until older searches are  previous slot still decodes)
                 never happens when the previous slot's      done.
                 search is still running then.
RV-2   high      A word held across ``slot_valid`` was       Holds are bounded: new data wins, an older slot   bench ``backpressure`` and ``overrun``
                 taken as the next slot's data after the     is dropped or cut short, and the word waits at
                 held slot was dropped.                      most one candidate's combining.
RV-3   medium    A dropped slot freed an estimate store      A dropped slot frees the store only if it holds   bench ``overrun``
                 that an older slot was still combining.     it.
RV-4   medium    With all operands at -512 the sum is 2^21,  Sums are 23 bits and the gain product with its   bench ``lowgain`` case and a directed
                 which overflows 22 bits.                    rounding term 33 bits.                           combiner test at full scale
RV-5   medium    An APB access right after ``rst_n`` rises   No change. The reset state needs up to 4 pclk     bench ``resets`` (access in the first
                 may end with ``apb_slverr``.                cycles to cross; the outcome in that window is   pclk cycle after ``rst_n`` rises)
                                                             specified and safe (no effect).
RV-6   medium    A read acknowledged just as ``rst_n``        The acknowledge and the held read data are not   bench ``resets`` (core reset at each clk
                 takes effect could end OKAY with data 0.     reset; they clear when the request falls.        offset of an access)
RV-7   low       Sixteen level-8 candidates need about       The bound is stated for configurations within    bench ``workload`` (reference case)
                 6,450 cycles.                               its sum; the reference case has 18% margin.
=====  ========  ==========================================  ==============================================  ==========================================
