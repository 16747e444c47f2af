==========================================
sarabande-df design review
==========================================

The plan was reviewed against the customer's requirements and the locked
limits by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the area, timing, clock and power budgets. A
second review of the plan added cases S1 to S4. Each row gives the failing
case, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it.

.. table:: Review findings

   ====  ========  ==============================================  ====================================================  =========================================================
   Ref   Severity  Failing case                                    Fix or reason                                         Covered by
   ====  ========  ==============================================  ====================================================  =========================================================
   R1    serious   A stall on the edge after the last accumulate   Segment-end stages 9 to 11; the stall rises only      Bench run workload (every pass ends in a stall, results
                   stored seven segments, and the code generator,  when every total is complete; each group's stall     bit-exact); assertions in frequency_group that the NCO,
                   NCO and read counter ran on during the hold     copy gates the whole group, the read copy gates       code state, accumulators and total hold while the stall
                                                                   stages 0 to 4 and drops the read enable               copy is high
   R2    serious   A reset of one domain alone replayed or         Commands are one-cycle pulses taken on their rising   Bench runs reset_core and reset_cfg (mid-search, in each
                   created a toggle command                        edge; both sides reset to no command; each domain     cycle of a command transfer, first access after each
                                                                   masks the other while it is in reset                  reset)
   R3    serious   A registered res_ready lost and repeated words  res_ready drives the output registers' load enable   Bench run backpressure (random ready, held low at every
                                                                   directly                                              word position, each word once and in order)
   R4    serious   At 5 groups blocks wrapped, split blocks        Tasks of 128 and above idle; a code phase's first     Model check (surface at 4 and 5 groups equal); cases
                   compared against stale entries, bin ties        task writes without compare; 29-bit compares, lower   all_zero, saturation and bin_near_tie; bench run surface
                   depended on pass order                          bin wins                                              (512 entries read after a search on other data)
   R5    serious   A resume during a phase pass let capture write  The engine holds the freeze from START to its last    Bench run axi (FREEZE and RESUME during a search:
                   where the engine reads                          phase pass; freeze and resume while busy are refused  SLVERR, REFUSED, results bit-exact)
   R6    serious   Two squarers per lane gave about 145,000 cells  One squarer per lane, used in turn; one per group if  First synthesis's cell count by unit (run record)
                                                                   the count exceeds 104,000 by more than 15%
   R7    minor     The outline was not 2.5:1 and four macros did   Die about 3,720 x 1,488 um, core 3,650 x 1,418 um,    Floorplan check in CI (aspect, utilisation, macro
                   not fit the row                                 102 um gaps, re-derived after synthesis               positions and orientation)
   R8    minor     Band heights did not follow cell area           Lanes band about 680 um, control about 240 um, from   Placed density by band in the run record
                                                                   the first synthesis
   R9    minor     irq had two owners on two clocks                The register file drives irq on clk_cfg from STATUS   Bench run irq (raise, mask, clear, clear with a new event)
                                                                   and IRQ_ENABLE, cleared by writing one
   R10   minor     Clock insertion near the 3.0 ns limit           Planned trunk with strong buffers at long spacing     Skew and insertion script on every routed layout
                                                                   and a non-default rule                                (not built yet)
   R11   minor     The cell ceiling of the limits is twice the     No change: the ceiling allows for synthesis           Cell counts in the run record
                   estimate                                        settings; size is held by the R6 decision
   R12   minor     A sign alone cannot despread when the chips     Each accumulator selects S or D by cI xor cQ, then a  Model check against a floating-point correlation;
                   differ                                          sign                                                  bench bit-exact compare
   R13   minor     Registered AXI ready inputs repeated responses  bready and rready drive the response registers        Bench run axi (bready and rready toggled at random)
                                                                   directly
   R14   minor     Electromigration was unchecked                  A script holds every grid layer and via to the LEF's  Not built yet (needs the sign-off run's current files)
                                                                   DC current limits
   S1    serious   Samples in flight at a pass end were processed  Every sample carries a valid bit; the sequencer       Bench run workload (every later pass and both phase passes
                   with the previous task's code and NCO, then     leaves a gap of invalid cycles between tasks, and     bit-exact against the model)
                   lost; phase passes got unequal NCO starts       the next task starts with its sample 0
   S2    serious   Conjugate despreading cancels the signal when   Each lane also correlates with the plain code and     Cases opposite_symbols and mixed_symbols (model check
                   the I and Q symbols differ                      keeps the larger magnitude per segment; the           finds the true peak; bench bit-exact)
                                                                   reference's choice goes with its decisions
   S3    serious   Configuration written during a search changed   Configuration writes and a second START while busy    Bench run axi (writes during a search refused, results
                   that search without an error                    answer SLVERR with no change                          bit-exact)
   S4    serious   A freeze soon after resume or reset searched a  Capture counts words since reset or resume; START     Bench run surface (START refused after a short fill)
                   snapshot mixing old and new samples             is refused below 1,024 samples (NOT_READY)
   ====  ========  ==============================================  ====================================================  =========================================================
