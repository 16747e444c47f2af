==========================================
sarabande-df design specification
==========================================

.. contents::
   :depth: 2

1. Design
=========

sarabande-df is the direction-finding correlator and bearing engine of a
beacon homing receiver. It captures 1,024 complex samples from each of eight
antenna elements, searches 512 code phases by 4 frequency bins on one
reference element, estimates the carrier phase of every element at the best
hypothesis and fits a bearing to the phase differences. It is delivered as one
flat hard macro, ``sarabande_df``, in IHP SG13G2, with ten single-port SRAMs.

The samples are 12-bit complex baseband at two samples per chip of the
38.4 kchip/s OQPSK beacon signal. The engine runs on ``clk_core`` at
127.5 MHz. The host programs it over AXI4-Lite on ``clk_cfg`` at 63.75 MHz and
receives the results as 64-bit words on a valid/ready stream. Ports and
registers are specified in the interface document (*sarabande-df interface*).

The sizing parameter is ``GROUPS``, the number of frequency groups, with
default 4 and range 2 to 5. Fewer than 4 groups cannot meet the cycle bound of
section 7.

2. Operation
============

Normal operation is a loop of capture, freeze and search.

1. Capture writes every valid sample into the snapshot SRAM of its element,
   circularly, while it is not frozen.
2. The host freezes capture. A search may start once the snapshot holds
   1,024 samples written since the last core reset or resume.
3. The host starts a search. The engine searches 512 code phases by 4 bins on
   the reference element and writes the best bin of every code phase into the
   surface.
4. The peak finder reads the surface and reports the best and the runner-up
   code phase.
5. The phase passes correlate every element at the best code phase and bin.
   Symbol decisions from the reference element remove the data, and a CORDIC
   gives each element its phase.
6. The bearing fitter tests the ambiguity vectors against the phase
   differences and keeps the least residual.
7. Six result words go out on the result stream, the STATUS register shows
   DONE and the interrupt rises if it is enabled.

The capture stays frozen until the host resumes it. The surface of the search
stays readable by the host until the next search completes.

3. Arithmetic
=============

Every rule below is bit-exact. The reference model in ``model/`` follows it,
and the testbench compares every result with the model. ``>>`` is an
arithmetic (flooring) shift of a two's complement value. Chip bits are 0 for
+1 and 1 for -1.

3.1 Samples and snapshot
------------------------

A sample of element e is ``smp_data[24e+23:24e]``: I in the low 12 bits and Q
in the high 12 bits, both two's complement. Capture writes the samples in
pairs. Word w of an element's SRAM holds the even sample at bits [23:0], the
odd sample at bits [47:24] and zero at bits [63:48].

When capture freezes, the word that would be written next is the oldest word,
``start``. Snapshot sample s (0 to 1023) is half ``s mod 2`` of word
``(start + s / 2) mod 512``. All elements share the write pointer.

3.2 Code
--------

Each code is a 24-bit Fibonacci LFSR with a programmable feedback mask F and
initial state S0 (CODE_I_POLY, CODE_I_INIT and CODE_Q_POLY, CODE_Q_INIT). Chip
n of a code is bit 0 of the state after n steps. One step is::

    feedback = parity(state & F)
    state    = {feedback, state[23:1]}

A register shorter than 24 stages is written as its 24-stage equivalent, with
the first 24 chips as initial state.

A code phase h (0 to 511) is counted in half-chips. At snapshot sample s the
I chip is chip ``(s + h + 1) / 2`` of the I code and the Q chip is chip
``(s + h) / 2`` of the Q code, so the Q code is delayed by one sample. A search
uses chips 0 to 767 of both codes.

3.3 Carrier removal
-------------------

Bin b has the 24-bit frequency word BIN_FREQ[b]. The NCO phase at snapshot
sample s is ``theta = (s * BIN_FREQ[b]) mod 2**24``, and the table index is
``i = theta[23:14]``.

The sine/cosine table is built from a quarter wave of 256 entries::

    Q(k) = floor(8191 * sin(2 * pi * (k + 0.5) / 1024) + 0.5),  k = 0 .. 255

    SIN(i) = Q(i)          for i in 0 .. 255
           = Q(511 - i)    for i in 256 .. 511
           = -Q(i - 512)   for i in 512 .. 767
           = -Q(1023 - i)  for i in 768 .. 1023
    COS(i) = SIN((i + 256) mod 1024)

``model/gen_sincos_table.py`` computes Q and writes the table module of the RTL. With
sample (xI, xQ), c = COS(i) and s = SIN(i), the rotator removes the carrier
and rounds half up to 14 bits::

    rI = (xI * c + xQ * s + 2048) >> 12
    rQ = (xQ * c - xI * s + 2048) >> 12

Both results lie in -8191 to 8191.

3.4 Despreading
---------------

OQPSK carries separate symbols on I and Q. Each lane therefore correlates the
rotated samples with both the conjugate code (cI - j cQ), which collects equal
I and Q symbols, and the code itself (cI + j cQ), which collects opposite
ones. With ``S = rI + rQ``, ``D = rI - rQ``, ``x = cI_bit xor cQ_bit`` and
``sigma`` the value (+1 or -1) of the I chip, every valid sample adds::

    P_I += sigma * (x ? D : S)        P_Q += sigma * (x ? S : -D)
    M_I += sigma * (x ? S : D)        M_Q += sigma * (x ? -D : S)

A segment is 64 chips, 128 samples (samples 128k to 128k + 127, k = 0 to 7).
The four accumulators are 22-bit two's complement, start each segment at zero
and cannot overflow. At the segment end the lane keeps the top 16 bits of each
(``v >> 6``) and forms the two magnitudes and the segment figure::

    mP = PI16**2 + PQ16**2        mM = MI16**2 + MQ16**2
    m  = max(mP, mM)                                      (32-bit unsigned)

The total of a task is the sum of its eight segment figures, saturating at
``2**32 - 1`` after each addition. Note that 12-bit samples cannot reach the
saturation: a rotated sample's magnitude is at most 5,793, so a segment figure
stays below ``2**28`` and a total below ``2**31``. The saturating adder is kept
because the customer's requirements ask for it.

3.5 Search and surface
----------------------

The search covers tasks t = 0 to 127: code-phase block ``t / 4``
(code phases ``16 * (t / 4)`` to ``16 * (t / 4) + 15``) at bin ``t mod 4``.
Pass p gives group g the task ``t = p * GROUPS + g``. Tasks of 128 or more do
not exist, and a group without a task neither accumulates nor writes. Lane j
of a group works at code phase ``16 * (t / 4) + j``.

A surface entry is 32 bits: the top 29 bits of the best total (``T >> 3``) at
[31:3] and its bin at [2:0]. A code phase's first task in the search (bin 0)
writes its entry without a compare. Each later task replaces the entry only if
its top 29 bits are greater, so the lower bin wins a tie and the surface does
not depend on GROUPS.

The two surface SRAMs form a ping-pong pair. A search writes the active bank.
When the search completes, the active bank becomes the readable bank, and the
next search writes the other one. Core reset makes bank 1 readable and bank 0
active. A search that is aborted does not swap the banks.

3.6 Peak finder
---------------

The peak finder reads the active bank at code phases 0 to 511 in order. The
best starts as entry 0. The runner-up starts as magnitude 0, code phase 0,
bin 0. For each code phase h from 1 to 511, with magnitude a = entry[31:3]::

    if a > best.magnitude:         runner_up = best;  best = entry h
    elif a > runner_up.magnitude:  runner_up = entry h

The best code phase h* and its bin b* drive the phase passes.

3.7 Phase estimation
--------------------

The phase passes correlate the elements at code phase h* and bin b*, with
every NCO started from phase zero at snapshot sample 0 so that the element
phases compare. With W = min(GROUPS, 4), they run W elements a pass in
ceil(8 / W) passes. Phase pass k takes the elements Wk to Wk + W - 1 that
exist, element Wk + g on group g (lane ``h* mod 16`` of each group, block
``h* / 16``), and groups from W up idle. The pass that holds the reference
element r runs first, and the others follow in increasing k, wrapping.

For each element and segment k the lane gives the four values PI16, PQ16,
MI16 and MQ16 of section 3.4. The reference element decides, at each segment::

    mode_k = 1 if mM > mP else 0           (from the reference's values)
    Z_k    = (MI16, MQ16) if mode_k else (PI16, PQ16)
    s_0    = +1
    s_k    = s_(k-1)  if Re(Z_k * conj(Z_(k-1))) >= 0 else -s_(k-1),  k >= 1

where ``Re(Z_k * conj(Z_(k-1))) = ZI_k * ZI_(k-1) + ZQ_k * ZQ_(k-1)`` uses the
reference's selected values. Every element e, the reference included, then
sums its own values with the reference's mode and sign::

    A_e = sum over k of s_k * Z_(e,k)            (I and Q, 19-bit signed)

3.8 CORDIC
----------

One vectoring CORDIC of 16 iterations serves the eight element phases and the
azimuth. Its input (x, y) is sign-extended to 24 bits and the angle z is
16 bits, 65,536 units to a turn. No step overflows 24 bits::

    if x < 0:  x, y, z = -x, -y, 32768
    else:      z = 0
    for i in 0 .. 15:
        if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:       x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    phase = z mod 65536

``ATAN[i] = floor(atan(2**-i) * 65536 / (2 * pi) + 0.5)``, which gives 8192,
4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. The element
phase is ``phi_e = CORDIC(A_e)``.

3.9 Bearing fit
---------------

The seven elements other than the reference r, in increasing element number,
give the differences ``delta_i = phi_e - phi_r`` (i = 0 to 6), taken modulo
65,536 as 16-bit two's complement. The host writes the 2 x 7 projection
PROJ[k][i] and the 7 x 2 baseline matrix BASE[i][k] as 16-bit two's
complement, VEC_COUNT (1 to 64) and the ambiguity vectors AMBIG[v], each
seven 4-bit two's complement integers n(v, i). For each vector v from 0 to
VEC_COUNT - 1::

    psi_i  = delta_i + 65536 * n(v, i)
    d_k    = clamp16((sum over i of PROJ[k][i] * psi_i + 32768) >> 16),   k = 0, 1
    pred_i = (BASE[i][0] * d_0 + BASE[i][1] * d_1 + 128) >> 8
    R_v    = sum over i of (psi_i - pred_i)**2

``clamp16`` limits to -32768 to 32767. R_v is below ``2**50``. The fitter keeps
the vector with the least R_v, the lower v winning a tie. Its d_0 and d_1 are
the direction cosines (16384 stands for 1.0 when PROJ is scaled as the
integration notes describe), and the azimuth is ``CORDIC(d_0, d_1)``.

3.10 Result words
-----------------

A completed search sends six 64-bit words in order on the result stream. They
are also readable as RESULT registers. Bit 63 is one in word 0 and zero in
every other word, so that a receiver can find the start of a message (the
interface document, section 3). Words 2 and 3 therefore carry three element
phases each, and word 0 carries the direction cosines.

.. table:: Result words

   ====  =========  ==========================================================
   Word  Bits       Contents
   ====  =========  ==========================================================
   0     [8:0]      Best code phase h*
   0     [11:9]     Best bin b*
   0     [20:12]    Runner-up code phase
   0     [23:21]    Runner-up bin
   0     [39:24]    d_0
   0     [55:40]    d_1
   0     [62:56]    Search number, counted from 0 after core reset, modulo 128
   0     [63]       Start of message, always 1
   1     [28:0]     Best magnitude (entry[31:3])
   1     [60:32]    Runner-up magnitude
   2     [47:0]     phi_e of elements 0 to 2, element e at [16e+15:16e]
   3     [47:0]     phi_e of elements 3 to 5, element e at [16e-33:16e-48]
   4     [31:0]     phi_e of elements 6 and 7, element e at [16e-81:16e-96]
   4     [47:32]    Azimuth
   4     [53:48]    Best ambiguity vector v
   5     [55:0]     Least residual R_v
   ====  =========  ==========================================================

All other bits are zero.

4. Units
========

Each unit is one module in one file under ``rtl/``. The top, ``sarabande_df``,
holds the resets, the register file on ``clk_cfg`` and the engine on
``clk_core``.

.. table:: Units

   ===================  =========  ===================================================
   Module               Clock      Function
   ===================  =========  ===================================================
   sarabande_df         both       Ports, reset synchronisers, register file, engine
   register_file        clk_cfg    AXI4-Lite slave, configuration, status, irq
   engine               clk_core   Units below and their connections
   capture              clk_core   Input registers, pairing, circular write, freeze
   snapshot_read        clk_core   Read addressing, read-data registers, element select
   frequency_group      clk_core   NCO, table, rotator, code generator, 16 lanes
   nco                  clk_core   24-bit phase accumulator
   sincos_table         clk_core   Quarter-wave table and fold (generated)
   rotator              clk_core   Complex multiply, round half up to 14 bits
   code_generator       clk_core   LFSR pair and lane tap line
   despread_lane        clk_core   Chip registers, four accumulators, segment holds
   segment_unit         clk_core   Squarer, figure and totals shared by the 16 lanes
   surface_writer       clk_core   Bin merge, surface write, stall
   peak_finder          clk_core   Best and runner-up
   phase_estimator      clk_core   Reference decisions, element sums
   cordic               clk_core   16-iteration vectoring CORDIC
   bearing_fitter       clk_core   Ambiguity search, least residual
   sequencer            clk_core   Search, phase and fit control, cycle count
   result_stream        clk_core   Result words, output registers
   sram_512x64          clk_core   Snapshot SRAM wrapper
   sram_512x32          clk_core   Surface SRAM wrapper
   clock_gate           any        sg13g2_slgcp_1 wrapper
   reset_sync           any        Two-stage reset synchroniser
   domain_reset         any        Domain reset, asserted and released on its clock
   level_sync           any        Two-stage level synchroniser
   ===================  =========  ===================================================

The SRAM wrappers tie the BIST inputs off, A_DLY to 1 and the bit mask to all
ones. ``clock_gate`` opens when test_mode is high. ``reset_sync`` asserts
asynchronously, releases after two edges of its clock and passes its input
through unchanged when test_mode is high. ``domain_reset`` clears both its
stages on the first edge of its clock at which its request is low, releases
two edges after the request rises, and passes the reset port through when
test_mode is high. ``level_sync`` has no reset.

4.1 Snapshot read pipeline
--------------------------

The SRAM read access at the slow corner takes 6.4 to 6.6 ns of the 7.843 ns
period, so its data is registered beside the macro with no logic in front of
the register. The read path takes 9 cycles from address to accumulate.

.. table:: Read pipeline

   =====  ==========================================================
   Cycle  Stage
   =====  ==========================================================
   0      Read address register, in the channel between the SRAM rows
   1      SRAM access
   2      Read-data register beside the SRAM
   3      Word half and column select, register at the column
   4      Register at each group input (the die-wide hop)
   5, 6   Rotator multiply, then sum and round
   7      S and D registers, broadcast to 16 lanes
   8      Lane accumulate register
   9-76   Segment end only: hold, square, add into the total
   =====  ==========================================================

One squarer, one figure adder and one saturating total adder serve the 16
lanes of a group, taking their 64 held values in turn, so the segment-end
work of the table's last row takes cycles 9 to 76. A squarer in every lane
gave 1,656 cells a lane and about 131,000 cells for four groups alone; one
for each four lanes still left the design at 132,549 cells, 27% over the
estimate. One for the group adds 48 cycles to every search pass and brings a
search to 39,297 of its 40,000 cycles.

The NCO and table run in parallel, started by issue markers that leave the
sequencer with the address, and meet the samples at cycle 5. The code
generator steps with the same markers and meets them at cycle 8.

Every sample carries a valid bit. The sequencer issues the 1,024 reads of a
pass and then holds the address until the surface writer has taken the
totals, so that a gap of invalid cycles separates passes. The next task's NCO
and code therefore start with its sample 0 and no sample of one task is
processed with another task's code or carrier.

4.2 Pass end and stall
----------------------

When the last segment figure of a pass is in every total, the surface writer
raises its stall for the cycles that it takes to read the 16 totals of every
group and write the surface. The stall is computed one cycle ahead and
registered in one copy for each group and one for the read pipeline, each
copy placed among its loads. A group's copy gates the whole group (NCO,
table, code generator, rotator, broadcast registers and lanes) through its
clock gates. The read copy gates stages 0 to 4, including the read address
counter, and drops the snapshot SRAMs' read enable, since a macro's output
holds while it is not read. The lanes' totals therefore hold while the writer
reads them, and the accumulators and the next task start on the first edge
after the stall falls.

4.3 Surface writer
------------------

At 4 groups the four tasks of a pass share one block, so the writer merges the
four bins of each code phase in logic and writes each entry once, 16 writes a
pass. At other sizes a block's tasks can fall in two passes, and the writer
reads the entry, compares and writes back, as section 3.5 states.

4.4 Clocking and the cross-clock interface
------------------------------------------

``clk_core`` and ``clk_cfg`` come from one source with aligned rising edges,
and ``clk_cfg`` has twice the period. They are timed as synchronous clocks and
every path between them has one ``clk_core`` period.

.. table:: Signals between the register file and the engine

   ===================  ========  =====================================================
   Signal               From      Form
   ===================  ========  =====================================================
   command              clk_cfg   start, freeze, resume: pulses one clk_cfg cycle long
   command answer       clk_core  taken, refused busy, refused not ready: held 2 cycles
   configuration        clk_cfg   levels, unchanged while the engine is busy
   ambiguity index      clk_core  6-bit index, word returned in the same cycle
   surface request      clk_cfg   pulse one clk_cfg cycle long, with a 9-bit address
   surface answer       clk_core  32-bit word, held 2 cycles
   status               clk_core  busy, frozen, full, aborted: levels
   done event           clk_core  held 2 cycles
   results              clk_core  six 64-bit words and the cycle count: levels
   engine released      clk_core  level, high once every engine region has released
   register file reset  clk_cfg   level, the register file's own reset
   ===================  ========  =====================================================

The register file drives a command's pulse from the ``clk_cfg`` edge after
the one that completes the CONTROL write, and the engine takes it on the
rising edge of its pulse. Answers held for two ``clk_core`` cycles are
sampled by exactly one ``clk_cfg`` edge.

4.5 Resets
----------

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous to both
clocks. Each port is sampled only by a two-stage synchroniser in the other
domain's clock, so that the domain that reads across the boundary stops
reading before anything that it reads changes.

1. ``rst_core_n`` is synchronised into ``clk_cfg``. From the ``clk_cfg`` edge
   at which the synchronised level falls, the register file treats the
   engine as in reset and reads nothing from it. That register asserts the
   engine's reset on the next ``clk_core`` edge.
2. ``rst_cfg_n`` is synchronised into ``clk_core``. From the ``clk_core``
   edge at which the synchronised level falls, the engine takes no command
   or surface request and reads no configuration. That register asserts the
   register file's reset on the next ``clk_cfg`` edge.

A reset therefore asserts inside its own domain from a register of the other
clock, on a path that static timing checks, and never from the port. It
releases through the two stages of ``domain_reset`` in its own clock. Inside
the engine every frequency group, the read pipeline and the control units
each release through a further ``reset_sync`` of their own, so that the
reset's recovery paths stay inside a region of the die. The register file
keeps treating the engine as in reset until every region of the engine has
released, and the engine keeps ignoring the register file until the register
file's reset has released. In test mode the resets come straight from the
ports. The outcome of each reset alone, its latency and its minimum length
are in the interface document.

4.6 Scan and clock gating
-------------------------

Scan is full scan with 32 chains, each on one clock, of balanced length and
none ending on a synchroniser's first stage. test_mode forces every clock gate
open and selects the raw resets. The scan ports stand in the RTL with
scan_out tied low, and the flow stitches the chains.

4.7 Planned size
----------------

The planned size at GROUPS = 4 is the synthesised count of the frozen RTL
(section 8): 123,105 cells in the flow's flat netlist, ten of them SRAMs,
and 121,372 by unit in the synthesis that keeps every module. That is 18%
over the requirements' estimate of 104,000 cells. Three groups would give
about 99,000 cells but miss the 40,000-cycle bound (43 search passes), so
the count is corrected, not the function. The table below compares each
unit with the architecture's budget.

.. table:: Cells by unit, budget and synthesis at GROUPS = 4

   ==========================================  ========  ========  ==========================================
   Units                                       Budget    Cells     Reason for the difference
   ==========================================  ========  ========  ==========================================
   64 lanes with their segment units           64,000    58,820    Four accumulators a lane for case S2 of
                                                                   the review, offset by one squarer a group
   4 groups without lanes (NCO, table,         24,000    23,220
   rotator, code generator)
   Capture and snapshot read                   3,500     2,009
   Surface writer and peak finder              1,500     1,649
   Phase estimator and CORDIC                  3,000     7,606     Eight complex element sums of the full
                                                                   segment width, held decisions
   Bearing fitter                              4,000     11,013    Residual of 56 bits and the 2 x 7
                                                                   projection of each vector in full width
   Register file with 64 ambiguity vectors     5,000     12,016    The vectors, projection and baselines
                                                                   are registers (2,240 flops) with their
                                                                   read multiplexers
   Sequencer, result stream, engine, resets,   2,000     4,679     Result words held for the RESULT
   clock gates                                                     registers, cycle count, regional resets
   SRAM wrappers                               -         360       Tie cells of the BIST and delay inputs
   Total                                       107,000   121,372
   ==========================================  ========  ========  ==========================================

The unit counts come from ``make synth`` (``build/units/units.rpt``) at the
commit of the freeze. After scan, the clock trees, repair and the tie cells
of the reset pins the routed layout of run R8 holds 153,123 placed cells,
25% more than the synthesised netlist.

5. Floorplan
============

The floorplan follows the data flow from south to north: samples enter on
the south edge, the snapshot SRAMs and the read pipeline fill the south band,
the frequency groups stand above their columns, and the control units, the
surface SRAMs and the host ports lie along the north edge.

.. table:: Bands, south to north

   ==========  ===========  ===========================================================
   Band        Height (um)  Contents
   ==========  ===========  ===========================================================
   Snapshot    502.7        Elements 0 to 3 on the south core edge (MX, pins up),
                            120 um channel, elements 4 to 7 (R0, pins down). Capture,
                            read-data and column registers in the channel and the gaps
   Lanes       638.8        Group g above column g, in a fence about a quarter of the width
   Control     298.7        Surface SRAMs at the north edge centre (R0, pins down), writer,
                            peak finder, phase estimator, CORDIC, fitter, sequencer,
                            register file, result stream
   ==========  ===========  ===========================================================

.. table:: Pin edges

   =====  =============================================================
   Edge   Ports
   =====  =============================================================
   West   clk_core, clk_cfg, rst_core_n, rst_cfg_n, test_mode, scan_*
   South  smp_valid, smp_data
   North  s_axi_* (west half), res_*, irq (east half)
   =====  =============================================================

5.1 Derived sizes
-----------------

The figures below are those of the frozen RTL (section 8): the synthesis of
commit d5796ad at GROUPS = 4 with one squarer a group, and the floorplan and
placement that the flow builds from it (run R3 of the run table).

Outline. Synthesis gives 1,989,738 um2 of cells (scan flops not yet
swapped) and the ten SRAMs 1,360,259 um2. At 63% starting utilisation the
core needs 5.317 mm2. A die of aspect 2.5 with a 35 um inset on every side
then has height h with (2.5 h - 70)(h - 70) = 5.317 mm2, which gives
h = 1,510.18 um after rounding the core to whole rows of 3.78 um: a die of
3,775.60 x 1,510.18 um and a core of 3,705.60 x 1,440.18 um (62.77%).

Snapshot band. Two rows of 191.34 um macros and a 120 um channel give
502.7 um. Four macros of 784.48 um leave five equal gaps of
(3,705.60 - 4 x 784.48) / 5 = 113.5 um at the core's ends and between the
columns. The gaps carry every vertical route past the SRAM rows, since the
macros block Metal1 to Metal4, and a 40% placement density keeps them open.
The channel holds the read pipeline's 2,034 cells (read-data registers beside
each macro's pins, column registers and capture), and the macros' pins face
it from both rows.

Lanes and control bands. Above the snapshot band the rows hold the groups
and the control cells at one density: 0.673 of the free area after the
surface SRAMs and their halos. The largest group (396,552 um2) at that
density over a quarter of the core's width needs 636.5 um, and the band runs
from y = 540.5 to 1,179.3 um in whole rows (638.8 um). That leaves 298.7 um
for the control band, whose surface SRAMs take 191.34 um of it at the
centre. The group fences split the band at the middle of each column gap,
so groups 0 and 3 also take the gaps at the core's ends and are placed less
densely.

.. table:: Placed density by band, run R3

   =============  ===========  ===========  ========
   Band           Cells (um2)  Free (um2)   Density
   =============  ===========  ===========  ========
   Snapshot       97,740       661,912      0.148
   Group 0        404,419      609,945      0.663
   Group 1        404,147      573,558      0.705
   Group 2        404,170      573,711      0.704
   Group 3        401,926      609,996      0.659
   Control        733,087      947,349      0.774
   =============  ===========  ===========  ========

The free area is the band less its macros. Partial blockages in the column
gaps and the closed slot between the surface SRAMs are counted as free, so
the snapshot and control figures understate the density where cells may go.
The floorplan check prints this table for every placed layout.

Pins. The 193 sample inputs stand on the south edge in the five gaps
(558 um of edge, over 1,100 Metal2 tracks), so that they reach the capture
registers in the channel without crossing a macro. The 107 AXI pins take the
west half of the north edge and the 67 result and interrupt pins the east
half, outside the surface SRAMs. The 70 clock, reset, test and scan pins
stand at the middle of the west edge, clk_core at its centre.

Stall. The stall is computed one cycle ahead in the surface writer at the
north centre and registered in five copies: one in each group's fence and
one in the channel. The farthest copy lies about 1.9 mm across and 1.0 mm
down, a whole clk_core period of 7.61 ns after uncertainty for a buffered
wire of under 2 ns. Each copy then drives only the clock gates of its own
region, within one fence.

Broadcast. A group's S and D registers (30 bits) drive the 16 lanes inside
a fence of about 924 x 617 um, at most about 1.5 mm of wire before a 22-bit
accumulate. The column registers drive the group input registers across the
die, up to 2.9 mm between column 0 and group 3, which the read pipeline gives
a whole cycle (stage 3 to 4). Run P4 meets both at the slow corner with
ideal clocks.

6. Clocks and power
===================

.. table:: Clocks

   ========  ==========  ====================
   Clock     Mode        Period (ns)
   ========  ==========  ====================
   clk_core  func        7.843 (127.5 MHz)
   clk_cfg   func        15.686 (63.75 MHz)
   both      shift       40.0 (25 MHz)
   ========  ==========  ====================

The timing corner is slow (1.08 V, 125 C) for setup and fast (1.32 V, -40 C)
for hold, with 235 ps setup and 50 ps hold uncertainty and 5% OCV. Signals
route on Metal2 to Metal5; Metal1 serves the cells' pins and rails.

The block is one flat level with no hardened partition, so the sign-off
run's timing of the routed block is its flat timing, and no lower level has
timing views of its own.

6.1 Clock trees
---------------

The clock tree must keep skew below 0.6 ns and insertion delay below 3.0 ns.
clk_core has 17,976 register and SRAM clock pins, 14,488 of them behind 100
clock gates, and clk_cfg 2,562, 29 of them behind 6 gates. Both ports stand
at the middle of the west edge, 4.1 mm (Manhattan) from the farthest group
pins and 4.4 mm from the farthest control pins. Each group's 22 gates drive
all but one of its 3,503 pins, up to 1,408 from one gate, so the latest
sinks are those of the large gated trees in the east groups. At IHP's
fan-out limit of 8 a tree of 18,000 sinks needs five levels of clusters.

The trees are the tree builder's, with the leaves bounded to clusters of 8
within 60 um and the skew to half the budget. A ``sg13g2_buf_16`` beside
each clock pin drives the wire to the builder's root. The builder's upper
levels form the trunk, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` cells 0.8 to
1.1 mm apart that reach both halves of the die in about 0.9 ns. The builder
balances every branch to the latest, so the insertion is that trunk and
about 1.5 ns below it through the gates and their trees. Every clock net
above the leaves routes on Metal3 to Metal5, and those that span 200 um or
more (279 nets, the trunk and the long upper levels) route at twice the
width and spacing. The leaf nets keep the default rule and reach the pins on
Metal2. The fences are lifted while the trees are built.

A hand-placed trunk of ``sg13g2_buf_16`` to nine taps, with the builder
below the taps, was built and routed on the same placement and not kept. It
reached the taps no sooner than the builder's upper levels do, and most of
the insertion lies below it, in the gated group trees. Routed, it gave 0.645
ns of skew and missed hold at the fast corner, with 57% more clock power.
The comparison is in the run record *Clock structure: hand trunk and tree
builder*.

clk_cfg gets delay cells between its pin and its root buffer until its mean
insertion matches clk_core's, so that paths between the two clocks keep
their full clk_core period. The SRAM clock pins sit among the earliest
sinks, which the read path can use.

The table below gives the trees of the final routed layout (run R8 of the
run table) with the sign-off command's extracted parasitics, as ``make
clock-check`` reads them. The shift mode gives the same figures. On the
placement of the comparison in that record, the same structure gave
clk_core 2.198 to 2.568 ns and 0.370 ns of skew at the slow corner.

.. table:: Clock trees of the routed layout, func mode, run R8

   ========  ======  ==================  ===========
   Clock     Corner  Insertion (ns)      Skew (ns)
   ========  ======  ==================  ===========
   clk_core  slow    1.753 to 2.145      0.392
   clk_cfg   slow    2.024 to 2.126      0.102
   clk_core  fast    0.829 to 0.998      0.169
   clk_cfg   fast    0.901 to 0.992      0.091
   ========  ======  ==================  ===========

6.2 Power grid
--------------

The grid is Metal1 rails (0.44 um), Metal5 horizontal straps of 2 um at a
60.48 um pitch, each over a rail of its own net, and TopMetal1 vertical
straps of 4 um at a 75.6 um pitch, which are the block's supply pins. Metal5
straps of 2 um at a 20 um pitch cross each SRAM's Metal4 supply pins.
Nothing is drawn on TopMetal2.

Static IR drop is held to 3% of the 1.2 V supply per rail (36 mV). The block
is fed at every crossing of its TopMetal1 straps with the chip's TopMetal2
straps, so the drop is that of the Metal5 straps and Metal1 rails between two
TopMetal1 straps (37.8 um each way) and of the vias. The sign-off command's
power and IR checks measure it on the routed layout with the workload's
activity: 203.4 mW and 0.77 mV (0.064%) of drop on the final layout (run
R8).

The electromigration check holds every grid layer and via to the technology
LEF's DC limits with the currents of that analysis. The analysis feeds each
TopMetal1 strap along its whole length, which leaves no current in the
strap itself, so TopMetal1 is rated on a model of its own. Each strap is
taken as a uniform resistive line that draws the currents of its TopVia1
vias and is fed only where the chip's TopMetal2 straps cross it. The block
assumes one TopMetal2 strap of each net in every 150 um (sarabande-df
integration notes, section 3). Since their positions are not known, eight
offsets across one pitch are tried and the worst is kept. The table below
gives the electromigration check on the final layout (run R8), with the
currents of the sign-off command's first whole run on it.

.. table:: Electromigration check on the layout of run R8

   ============  ============  ==================  ===========
   Layer         LEF limit     Worst current (mA)  Worst ratio
   ============  ============  ==================  ===========
   Metal1        1 mA/um       0.062               0.185
   Via1 to Via3  0.4 mA/cut    0.060               0.015
   Metal4        2 mA/um       0.075               0.013
   Via4          0.4 mA/cut    0.067               0.015
   Metal5        2 mA/um       0.091               0.023
   TopVia1       1.4 mA/cut    0.131               0.023
   TopMetal1     15 mA/um      0.520               0.009
   ============  ============  ==================  ===========

The worst TopMetal1 segment lies at the south end of a VSS strap, where the
nearest TopMetal2 strap falls just beyond the end, so that the strap's
first 150 um draw from the next one. It carries 0.52 mA of the 60 mA that a
4 um strap may carry.

The LEF's DC limits hold at 105 C, and the slow corner is at 125 C. The worst
segment uses 0.185 of its limit, so the limits could be derated to 0.185 of
their LEF values before any segment fails. Black's equation, with an
activation energy of 0.9 eV and a current exponent of 2 that are assumed and
not given by the PDK, gives the lifetime at 125 C that the limits give at
105 C for exp(-(0.9 eV / 2k) (1/378.15 K - 1/398.15 K)) = 0.50 of the
current density. That derating leaves the worst segment at 0.37 of its limit.

7. Cycle budget
===============

The limit is 40,000 clk_core cycles from the command that starts a search to
the last result word. The budget at 4 groups, with one squarer a group, is
below. A search pass is its 1,024 issued reads and a gap of about 93 cycles:
the pipeline to the lanes, the 64 squares of the last segment and the 16
totals read under the stall.

.. table:: Cycle budget, 4 groups

   ============================================  ========
   Phase                                         Cycles
   ============================================  ========
   START to the first read                       5
   Search, 32 passes of about 1,117              35,744
   Peak finder, one read of 512 entries          537
   Phase passes, 2 x (1,024 + about 28)          2,105
   Last four CORDIC runs                         57
   Bearing fitter, 64 vectors at 12 each + 14    782
   Azimuth CORDIC run                            20
   Result words                                  9
   Total                                         39,259
   ============================================  ========

The bench's workload run measures at most 39,361 cycles over its five
searches from the AXI write of START to the last word taken (FIGURE
bearing_cycles at commit d5796ad), which adds the command's crossing into
clk_core.

8. RTL freeze
=============

The RTL is frozen at commit d5796ad, the last change to the RTL and its
parameters. The outline that 63% starting utilisation and the 2.5:1 aspect
give for its synthesis is a die of 3,775.60 x 1,510.18 um with a core inset
of 35 um on every side (section 5.1). A later change to the RTL needs a
reason from a report, a review finding or a failing test, and the run table
records it.

The RTL changed after that freeze for two review cases (commit 853be16),
and once more for a finding of the layout (commit c6d8876), at which it is
frozen again. For the framing of the result stream after an
engine reset, bit 63 now marks word 0 alone, because words 2 and 3 filled all
64 bits and a receiver that held part of a message cut short by the reset
could not find the next word 0 (section 3.10). For the assertion of a reset
across the synchronous crossing, each reset now asserts from a register of
the other clock once that side has stopped reading, because a reset that
cleared its domain straight from the port let a read captured just after
``rst_core_n`` fell answer OKAY with changing bits, and let ``rst_cfg_n`` cut
a command pulse at a ``clk_core`` edge (section 4.5). The test-mode select
of each reset wrapper then became a kit mux cell, because synthesis had
built the plain select with a consensus term through which ``rst_cfg_n``
reached 1,961 register clears with test_mode low (run R5 of the run table).
The flat netlist grows by 0.3%, and the outline is kept: it is fixed in the
flow's settings, and the floorplan check fails on any other.

9. Speed grade 140 MHz
======================

Release 1.2 adds a faster speed grade of the same macro. It is release
1.1's function (the RTL with eco/filled.patch, unchanged) built anew at
clk_core 140 MHz, with the pins, outline, supply layers and port budgets of
release 1.1, so that it replaces release 1.1 on the chip without a change to
the chip's layout. Its level is ``sarabande_df_140``. Results, cycle counts
and the bench are those of release 1.1, and GROUPS stays 4.

9.1 Build settings
------------------

The grade's two periods are set once, in flow/grade_140.tcl. ``make
grade-TARGET`` makes any target of the flow for the grade in
build/grade_140, from a patched copy of the sources, a design file that
carries the grade's periods and an SDC that flow/grade_sdc.py writes from
sdc/func.sdc with them. Every other setting is that of the 127.5 MHz macro
unless the grade's file sets it. The table below lists what differs.

.. table:: 127.5 MHz macro and 140 MHz grade

   ==========================  ==============================  ===================================
   Item                        127.5 MHz (releases 1.0, 1.1)   140 MHz grade (release 1.2)
   ==========================  ==============================  ===================================
   clk_core, clk_cfg           7.843 ns, 15.686 ns             7.142 ns, 14.284 ns
   Scan shift                  40 ns                           40 ns
   Port budgets                as in section 6                 the same delays in ns
   Pins                        placed by edge                  placed from release 1.1's pin table
   SRAM capture flops          sg13g2_sdfrbpq_1                sg13g2_sdfbbp_1
   SRAM clock                  as the tree builder leaves it   0.35 ns ahead of its capture flops
   Last timing ECO             on the router's extraction      two more rounds on sign-off's
   ==========================  ==============================  ===================================

9.2 SRAM read budget
--------------------

An SRAM read leaves no room at 7.142 ns unless the capture clock comes
later than the SRAM's. The budget below is the slow corner's with the
smallest load on the output pin.

.. table:: SRAM read at the slow corner (ns)

   ================================================  ========  ========
   Term                                              512 x 64  512 x 32
   ================================================  ========  ========
   A_CLK to A_DOUT                                   6.42      6.38
   The same with the 5% late derate                  6.74      6.70
   Setup of sg13g2_sdfrbpq_1 (sg13g2_sdfbbp_1)       0.32      0.32
                                                     (0.21)    (0.21)
   Setup uncertainty                                 0.235     0.235
   Sum with sg13g2_sdfbbp_1                          7.185     7.145
   Left of 7.142 ns before wire and clock            -0.043    -0.003
   ================================================  ========  ========

The 5% early derate on the capture clock path and the late one on the SRAM's
act only on the part of the two paths that they do not share. Where they
part near the root of the tree, as the tree builder leaves them, about 2 ns
of each path is derated, and a planned advance of 0.2 ns gives little.

9.3 Read design
---------------

The read stays in one cycle, so the snapshot read keeps its 9 cycles from
address to accumulate (section 4.1) and the search its cycle count.
``make read-latency`` measures those 9 cycles on the RTL and fails above 9.
A two-cycle surface read would have added about 512 cycles to the 39,361 of
the workload, and a two-cycle snapshot read would have broken the 9-cycle
bound.

Each flop that captures an SRAM output takes the scan twin of least setup,
sg13g2_sdfbbp_1, with its set pin on the tie that holds its reset pin. Each
SRAM is clocked 0.35 ns ahead of its capture flops from a point up the tree
that both clock paths share, so that the derates act only on the cells
below it:

- The 48 capture flops of a snapshot SRAM sit behind the clock gate of its
  read stage, which serves them alone. The SRAM's clock pin takes a delay
  cell and a sg13g2_buf_4 fed from the gate's clock net, and the gate and its
  leaves make the advance.
- The 32 capture flops of a surface SRAM have no gate of their own and stay
  on the leaves that the tree builder gives them. The SRAM's clock pin
  takes a delay cell and a sg13g2_buf_4, placed at the pin, fed from the
  clock net one to four levels above the SRAM's own leaf, and the tree
  levels between make the advance.
- Each delay cell is sg13g2_buf_1, sg13g2_buf_2, sg13g2_dlygate4sd1_1 or
  sg13g2_dlygate4sd3_1, and for a surface SRAM each of the four nets is
  tried too; the flow keeps the choice that brings the advance nearest 0.35
  ns with the slow-corner slew at the SRAM pin at most 0.2 ns. The sign-off
  command holds clock pins to 150 ps of slew at the typical corner.

Paths into an SRAM lose the advance. ``make sram-read-report`` gives, for
each SRAM, the advance on the routed layout and the worst slack of its read,
of the paths into it and of those out of its capture flops. The SRAM pins
are the earliest sinks of clk_core, so the advance adds to the skew what
they lead the earliest register by. Clocking the surface capture flops
behind their SRAM instead (run G9) made them the latest sinks, 0.2 ns after
every other register, and the skew 0.738 ns; with the SRAM fed from higher
up (run G11) it is 0.555 ns against the 0.6 ns limit.

9.4 Closure
-----------

The router's extraction reads long wires up to 0.45 ns faster than the
sign-off command's at 7.142 ns, so the grade's flow ends with two timing
ECO rounds on the sign-off command's own extraction of the stage before,
after the flow's usual timing ECO. The pins are placed from release 1.1's
pin table (views/filled/sarabande_df_pins.csv), and the sign-off
configuration's [frozen] table holds the ports, pins, pin order, outline and
TopMetal2 to release 1.1's routed DEF. The runs and their figures are in
the run record *Speed grade 140 MHz: SRAM read and closure*.
