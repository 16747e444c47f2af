==========================================
sarabande-df design review
==========================================

The plan was reviewed against the customer's requirements and the locked
limits by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the area, timing, clock and power budgets. A
second review of the plan added cases S1 to S6. Before the release 1.1
change (STATUS[11] FILLED and IRQ_ENABLE[3]) was made, its reset, crossing
and same-cycle cases were worked through the interface text, which added
rows E1 to E18. The plan of the 140 MHz speed grade (release 1.2) was
reviewed against the grade's limits, the SDC, the clock check and the SRAM
Liberty, which added rows G1 to G5. The plan of the low-power derivative
(release 1.3) was reviewed once, for faults in normal operation, at limits
and mode changes, and against the budgets, which added rows L1 to L7. Each
row gives the failing case, its
severity, the fix now in the specification or the reason for none, and the
test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - Ref
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R1
     - serious
     - A stall on the edge after the last accumulate stored seven segments, and the code generator, NCO and read counter ran on during the hold
     - Segment-end stages after the accumulate; the stall rises only when every total is complete; each group's stall copy gates the whole group, the read copy gates stages 0 to 4 and drops the read enable
     - Bench run workload (every pass ends in a stall, results bit-exact); assertions in frequency_group that the NCO, code state, accumulators, squarer registers and totals hold while the stall copy is high
   * - R2
     - serious
     - A reset of one domain alone replayed or created a toggle command
     - Commands are one-cycle pulses taken on their rising edge; both sides reset to no command; each domain masks the other while it is in reset
     - Bench runs reset_core and reset_cfg (mid-search, in each cycle of a command transfer, first access after each reset)
   * - R3
     - serious
     - A registered res_ready lost and repeated words
     - res_ready drives the output registers' load enable directly
     - Bench run backpressure (random ready, held low at every word position, each word once and in order)
   * - R4
     - serious
     - At 5 groups blocks wrapped, split blocks compared against stale entries, and bin ties depended on pass order
     - Tasks of 128 and above idle; a code phase's first task writes without compare; 29-bit compares, the lower bin wins
     - Model check (surface at 2 to 5 groups equal); cases all_zero, saturation and bin_near_tie; bench run surface (512 entries read after a search on other data)
   * - R5
     - serious
     - A resume during a phase pass let capture write where the engine reads
     - The engine holds the freeze from START to its last phase pass; freeze and resume while busy are refused
     - Bench run axi (FREEZE and RESUME during a search: SLVERR, REFUSED, results bit-exact)
   * - R6
     - serious
     - Two squarers per lane gave about 145,000 cells
     - One squarer per lane, used in turn; one per group if the count exceeds 104,000 by more than 15%
     - Cell counts by unit in the size run record: 132,549 at one squarer for four lanes, so one squarer for each group
   * - R7
     - minor
     - The outline was not 2.5:1 and four macros did not fit the row
     - Die and core derived from the synthesised area at 63% at RTL freeze, then fixed in the flow's settings; equal column gaps
     - Floorplan check in CI (outline equal to the frozen one, aspect, inset, utilisation, macro positions and orientation); seen to fail on a die 10 um wider
   * - R8
     - minor
     - Band heights did not follow cell area
     - Band heights from the synthesised areas at a similar density
     - The placement stage sizes the lanes band for the control cells' density (placement fences run record); the floorplan check prints placed density by band and fence, and the specification, section 5.1, gives it for run R3
   * - R9
     - minor
     - irq had two owners on two clocks
     - The register file drives irq on clk_cfg from STATUS and IRQ_ENABLE, cleared by writing one
     - Bench run irq (raise, mask, clear, clear with a new event)
   * - R10
     - minor
     - Clock insertion near the 3.0 ns limit
     - The builder's tree, whose upper levels are a trunk of strong buffers about 1 mm apart, from a ``sg13g2_buf_16`` beside each clock pin; the clock nets above the leaves on Metal3 to Metal5, those of 200 um and more at twice the width and spacing. A hand-placed trunk to nine taps was routed on the same placement and not kept: no lower insertion, 0.645 ns of skew and a hold miss
     - make clock-check at every corner and mode, in CI after the tree and in make signoff on the routed layout with the sign-off extraction (final layout, run R8: clk_core 0.392 ns skew and 2.145 ns insertion at the slow corner; run C4 of the clock structure record: 0.370 ns and 2.568 ns); seen to fail on a tightened limit
   * - R11
     - minor
     - The cell ceiling of the limits is twice the estimate
     - No change: the ceiling allows for synthesis settings; size is held by the R6 decision
     - Cell counts in the size run record
   * - R12
     - minor
     - A sign alone cannot despread when the chips differ
     - Each accumulator selects S or D by cI xor cQ, then a sign
     - Model check against a floating-point correlation; bench bit-exact compare
   * - R13
     - minor
     - Registered AXI ready inputs repeated responses
     - bready and rready drive the response registers directly
     - Bench run axi (bready and rready toggled at random)
   * - R14
     - minor
     - Electromigration was unchecked
     - A script holds every grid layer and via to the LEF's DC current limits
     - make em-check in make signoff, from the sign-off run's current files, with the TopMetal1 straps rated between the chip's TopMetal2 feeds at 150 um (final layout, run R8: worst 0.185 of the limit, on Metal1; TopMetal1 0.0087); seen to fail on a via current raised over its limit and on TopVia1 currents of one strap scaled up
   * - S1
     - serious
     - Samples in flight at a pass end were processed with the previous task's code and NCO, then lost, and the phase passes got unequal NCO starts
     - Every sample carries a valid bit; the sequencer leaves a gap of invalid cycles between tasks, and the next task starts with its sample 0
     - Bench run workload (every later pass and both phase passes bit-exact against the model)
   * - S2
     - serious
     - Conjugate despreading cancels the signal when the I and Q symbols differ
     - Each lane also correlates with the plain code and keeps the larger magnitude per segment; the reference's choice goes with its decisions
     - Cases opposite_symbols and mixed_symbols (model check finds the true peak; bench bit-exact)
   * - S3
     - serious
     - Configuration written during a search changed that search without an error
     - Configuration writes and a second START while busy answer SLVERR with no change
     - Bench run axi (writes during a search refused, results bit-exact)
   * - S4
     - serious
     - A freeze soon after resume or reset searched a snapshot that mixed old and new samples
     - Capture counts words since reset or resume; START is refused below 1,024 samples (NOT_READY)
     - Bench run surface (START refused after a short fill)
   * - S5
     - serious
     - After an engine reset alone in the middle of a result message the receiver held part of it, and since words 2 and 3 filled all 64 bits nothing marked the next word 0, so every later message was misaligned. A register-file reset alone had to let a message already offered complete
     - Bit 63 is one in word 0 and zero in every other word, so a receiver drops a partial message at the next start of message (interface document, section 3); the phases take three to a word and the search number seven bits to make room. A register-file reset does not touch the result stream once its first word is offered
     - Bench run framing: the engine reset at each of the six word positions, the next search's message recognised whole by a receiver that follows the rule, and a plain six-word counter shown misaligned at positions 1 to 5; rst_cfg_n asserted with res_valid high and res_ready low at each word position, all six words once and in order
   * - S6
     - serious
     - Each reset cleared its own domain straight from the port while the other domain learned of it through a synchroniser, so a RESULT, CYCLES, STATUS or SURFACE read captured just after rst_core_n fell answered OKAY with changing bits, and rst_cfg_n could cut a command pulse at a clk_core edge. Static timing cannot see it
     - Each reset port is sampled only by a two-stage synchroniser in the other clock, which masks the crossing first; the reset then asserts in its own domain from that register on its own clock, a timed path (specification, section 4.5). Minimum reset length four clk_cfg cycles, latencies in the interface document, section 6
     - Bench run crossing: each reset alone at every clk_core offset around the answer of a RESULT, CYCLES, STATUS, SURFACE read and a START, each answer SLVERR or the true value and no command cut or replayed, and START and FREEZE written as rst_cfg_n falls held to the engine's mask latency; reset runs at the four-cycle minimum; assertions in the top that each domain's reset asserts only after the other side's mask; make reset-structure (no reset port reaches an asynchronous pin with test_mode low), seen to fail on the RTL before the change with 10 findings
   * - E1
     - minor
     - The copy of FULL taken at the edge where the register file starts or stops treating the engine as in reset was not defined
     - The copy taken at an edge is FULL as it was just before that edge, or zero if the engine was treated as in reset just before it (interface document, section 4.2)
     - Model check FULL rise at the end of the core mask; bench run filled, refill after rst_core_n sets FILLED again
   * - E2
     - minor
     - FULL rising in the last clk_cfg cycle before the engine mask sets FILLED for one cycle, so irq can pulse with no sticky bit left set
     - Stated in the table of requests that meet; DONE behaves the same in release 1.0
     - Bench run meeting: rst_core_n swept over seven clk_core offsets before the FILLED edge, irq high for 0, 1, 2 or 3 clk_cfg cycles and the one-cycle pulse placed; the FILLED monitor of every run accepts the mask at the second or third clk_cfg edge after the fall and nothing else
   * - E3
     - minor
     - When FILLED and irq clear after rst_core_n was not given
     - Latency row added: sticky bits cleared and irq low at most 4 clk_cfg edges after the port falls
     - The FILLED monitor of every run: FILLED and its irq clear by the fourth clk_cfg edge after rst_core_n falls (bench runs filled and meeting reset the engine with FILLED set and enabled)
   * - E4
     - serious
     - What the copy does during the register file's own reset, and so whether a capture full at the end of rst_cfg_n sets FILLED, was ambiguous
     - The register file's reset leaves the copy set: a FULL set just before the edge that leaves reset sets nothing, a rise after it sets FILLED at the next edge
     - Model check FULL at the edge that leaves rst_cfg_n; bench run filled: rst_cfg_n alone while capture is full and frozen, twice, FILLED and IRQ_ENABLE[3] zero after it and FILLED still clear 24 cycles later
   * - E5
     - minor
     - The reset table said that rst_cfg_n returns the register file to its reset values, but STATUS bits 0 to 5 keep showing the engine's state (so also in release 1.0)
     - Reset table reworded: the register file's own registers reset, STATUS bits 0 to 5 keep the engine's state
     - Bench run filled checks the level bits 24 cycles after the reset; the first read after it is checked for the sticky and unused bits only
   * - E6
     - serious
     - A fill that completes while the register file is in reset never sets FILLED, so a driver that waits for irq after a reset can wait for ever
     - The interface document tells a driver to read FULL after either reset before it waits for FILLED
     - Model check FULL rising in rst_cfg_n; bench run fill_in_cfg_reset: 1,024 sample sets fed while rst_cfg_n is held low for 1,200 clk_core cycles, then FULL set, FILLED clear, irq low for 60 clk_cfg cycles, and the driver's sequence from a read of FULL raises irq; and a reset of minimum length ending from 6 clk_core cycles after to 14 cycles before the rise of FULL
   * - E7
     - serious
     - Both resets, and power-up where rst_cfg_n ends long after rst_core_n, were not covered: the first fill may set no FILLED
     - Section 6 states the outcome of both resets
     - Bench run power_up: power-up with rst_cfg_n ending 1,100 clk_core cycles after rst_core_n while samples flow (no FILLED, FULL read, driver's sequence, one rise), then both resets at their minimum length, after which the first fill raises irq once; bench run reset_both under the FILLED monitor
   * - E8
     - minor
     - The phrase 'the first edge at which FULL is seen set after RESUME or an engine reset' contradicted the copy rule (RESUME without a freeze changes nothing, and rst_cfg_n was left out)
     - Phrase removed
     - Text only
   * - E9
     - serious
     - The advice to wait for irq after RESUME failed three ways: a FILLED left from an earlier fill keeps irq high, RESUME without a freeze does nothing, and a clear after RESUME can erase the rise
     - The driver sequence is FREEZE if not frozen, clear FILLED, RESUME, wait for irq; FULL cannot rise while frozen
     - Bench run filled follows it (FREEZE, RESUME, fill to 1,024 sample sets) and checks RESUME while FILLED is set
   * - E10
     - minor
     - A write of one to FILLED at the edge where it is set
     - Defined: the bit stays set, as for bits 8 to 10
     - Bench run filled: the clear swept over five clk_cfg edges around the rise, one landing on it; model check of one edge; seen to fail on a clear that wins
   * - E11
     - minor
     - The rule that a read accepted with a write returns the written value makes no sense for STATUS
     - Reworded to the register's value after the write (sections 4.1 and 5)
     - Bench run axi for configuration registers; bench run meeting: a clear of NOT_READY and one of FILLED, each with a STATUS read accepted in the same cycle, the read showing STATUS after the write
   * - E12
     - minor
     - A STATUS read at the edge of the rise, and 'the next read shows both', were not tied to the bus timing
     - A read whose RDATA is registered at the edge where FILLED is set shows FULL set and FILLED clear; a later one shows FILLED until cleared or reset
     - The FILLED monitor of every run: each STATUS read shows FILLED as predicted before the edge that registers it; bench run filled: one read with FULL set and FILLED clear is allowed, the next must show FILLED
   * - E13
     - minor
     - An IRQ_ENABLE write at the edge of the rise
     - Defined: irq follows the new enable and the new FILLED at the same edge, as in release 1.0
     - Bench run meeting: IRQ_ENABLE written one clk_cfg edge before, at and after the FILLED edge, irq rising at the later of the two, and a write of zero at the edge leaving irq low
   * - E14
     - minor
     - Nothing says that an access after a command's response sees the command's effect, FILLED set by a FULL that rose with FREEZE included
     - No change; release 1.0 behaves so, since the earliest B handshake follows the edge
     - Bench run meeting: FREEZE offered over 12 clk_core cycles around the rise of FULL at both alignments of FULL against clk_cfg, the STATUS read after its answer showing FROZEN and FILLED equal to FULL, unchanged 30 clk_cfg cycles later; the engine's own take of the command is not visible at the ports
   * - E15
     - minor
     - What the copy is, and its latency from FULL, were not stated
     - One clk_cfg register on a timed synchronous path without a synchroniser; FILLED is set one or two clk_core cycles after FULL rises
     - Sign-off slack and crossings of the ECO level; bench run filled measures the rise to irq
   * - E16
     - minor
     - The latency from the sample pins to FULL is not given, which a testbench needs to place a clear at the rise
     - No change, since release 1.0 is unchanged there
     - Bench run filled measures the latency from irq before it places the clear
   * - E17
     - minor
     - Software cannot tell release 1.0 from 1.1
     - IRQ_ENABLE[3] reads back in release 1.1 and as zero in release 1.0
     - Bench run filled: IRQ_ENABLE reads 0xF after a write of all ones; bench run axi of release 1.0 reads 0x7
   * - E18
     - minor
     - The first AXI access after each reset ends
     - Defined by the reset tables
     - Bench run filled: a STATUS read and an IRQ_ENABLE write in the first clk_cfg cycle after each reset, both OKAY
   * - G1
     - serious
     - The SRAM read budget at 7.142 ns left out the capture scan flop's setup of about 0.3 ns, so 6.74 + 0.30 + 0.235 ns were gone before wire and skew, and a 0.2 ns clock offset on release 1.1's tree of 0.410 ns gave 0.61 ns of skew
     - Budget restated with the scan flop's setup (plan, section 9.2); capture flops on sg13g2_sdfbbp_1 (0.21 ns); each SRAM clocked 0.35 ns ahead of its capture flops from a shared point up the tree, so that the derates take little of it; the surface SRAMs fed from higher up their branch, with their capture flops on their own leaves, so that the advance does not end any flop after the rest of the tree (section 9.3)
     - make sram-read-report and make clock-check on the routed layout of each run (run record *Speed grade 140 MHz*, runs G1 to G11: skew 0.738 ns in G9, 0.555 ns in G11, reads +0.083 ns and more in G11); the grade's sign-off slack and clocks checks
   * - G2
     - serious
     - A two-cycle snapshot read would put the accumulate at cycle 9 and break the 9-cycle bound from address to accumulate
     - No two-cycle read: the read stays in one cycle at 140 MHz, and the RTL is release 1.1's
     - make read-latency: 9 cycles measured on the RTL, and 10 with FAIL on a copy with one more read stage
   * - G3
     - serious
     - A miss cannot be carried by a run with --release, which allows nothing open
     - A signed-off grade ends SIGNOFF PASS with --release; a target missed after three attempts ends the whole run without --release in SIGNOFF OPEN, with the grade stated as not signed off, while releases 1.0 and 1.1 keep PASS. The locked pending row * stands, since the lock check takes rows of the new level under it
     - The release run of all three levels (make signoff SIGNOFF_FLAGS=--release), one command in a clean clone of commit a7ac025: SIGNOFF PASS with --release on releases 1.0 and 1.1 and on the grade, every project check passed (run record *Speed grade 140 MHz*, section 8)
   * - G4
     - serious
     - CI held only the lock, design and bench of the grade, so a router violation or an unlisted negative slack on its layout would land
     - The grade's lane in CI: the flow through detailed routing and the ECO rounds, route and floorplan checks, equivalence of the synthesised and routed netlists, read latency, placement, grid, slack and electrical checks on the routed layout, --early, clocks, and the bench with coverage; no mutants, since the RTL is release 1.1's
     - CI record (README)
   * - G5
     - minor
     - The periods stood as literals in design.json, sdc/func.sdc and the flow that releases 1.0 and 1.1 are built from
     - The grade's periods stand in flow/grade_140.tcl; its design file and SDC are written under build/grade_140, and the 127.5 MHz files keep their text
     - CI's release 1.0 checksum; release 1.0's and 1.1's routed DEFs rebuilt byte-equal (62e6044c... and e9b1e4ec...) after the grade's flow changes; their committed views in the release run's rebuilt check
   * - L1
     - serious
     - A spare flop that has no clock of its own domain, or is not in a chain, cannot take a register change in the metal alone without losing the clock limits or full scan
     - Spare flops are scan flops with reset (sg13g2_sdfrbp_1), clocked from the ungated net of clk_core or clk_cfg before the tree is built, so that the tree builder gives them leaves of their own domain within the fanout limit of 8, and stitched into the chains by location; the FILLED change is worked through spare by spare with its clock and scan connections (ECO notes, section 8.4)
     - make spare-check GRADE=lp on the routed layout (kinds, domains, reach, ties, clock root, scan enable and chain of every spare flop; seen to fail on a copy with one spare clock pin open and on one with a cluster deleted); the scan shift through all 32 chains on the routed netlist of run L19
   * - L2
     - serious
     - The release run over four levels, the kit's extra DRC rules on the new GDS and CI measured alone take about 8 hours together, more than a session can land
     - The design work, the derivative's whole sign-off run and its project checks land first; the extra DRC rules and the CI measurement follow in a session of their own, and the release run is the only run of a session after that
     - Open: the derivative's whole run and project checks on run L19 are recorded in the run record *Low-power derivative: layout runs*, and CI was measured alone in the same session (README); the extra DRC rules and the release run are not yet run (release notes, section 3)
   * - L3
     - minor
     - A mutant of a power-saving enable can change nothing that a port sees, and a clock gate that runs under stall or while its data is unused wastes power without failing the bench
     - The power intent stands as RTL assertions that every bench run evaluates: an SRAM is read only for a group that takes its element and once a word; the read-data and column gates are closed under stall, on a word's second half and while unused, and their registers hold; each new gate's registers hold while its unit is idle. Survivors are read and listed
     - Every bench run on the RTL; hand-made faults in scratch copies (every SRAM read, the read gate without the stall term, the read gate on both halves, the column gate without the use term) each failed the bench on an assertion; the mutant check of the derivative's whole run on L19 (run record *Low-power derivative: layout runs*)
   * - L4
     - minor
     - A power window or corner of the derivative's own would make 173 mW a figure of another run than release 1.1's 203.5 mW
     - The derivative's configuration has no [power] section; the locked limits give mode func, corner typ_1p20V_25C and the workload run, as release 1.1's run used
     - The derivative's whole run on L19: power_mw and workload_ns beside release 1.1's (1,581,007.6 ns) in the record *Workload power*
   * - L5
     - minor
     - The SRAM access count alone does not reproduce the analysed SRAM power, so a change judged by counts would be misjudged
     - The power record states how the analysis forms the SRAM figure (the product of the enable duties, read 13.5% low for release 1.1) and gives both the analysed figure and the reads at the Liberty energy; each change was judged by the same power analysis on a routed layout of the flow
     - Record *Workload power*, sections 1 and 2
   * - L6
     - minor
     - Spare clusters add area that the floorplan's utilisation bound may not hold
     - 144 clusters of 4,464 cells and 91,707 um2 (1.7% of the core), with the power changes' few new cells
     - make grade-check-floorplan GRADE=lp on the placed layout
   * - L7
     - minor
     - A fourth layout in CI can oversubscribe the cores, fill the disk and leave the step count behind
     - The derivative's layout is pinned to 7 threads and runs beside the macro's 8; the grade's follows the macro's ECOs; the disk guard asks for 40 GB; the step count is 46
     - CI alone on a clean clone of commit 830aa0a with an empty HOME: 45 passed, 1 listed miss (the derivative's clock check), 32 min 11 s, at most 22.7 GB of memory in use (README)

