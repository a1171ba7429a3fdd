=============================
Tomintoul-MD specification
=============================

Tomintoul-MD detects four MIMO layers on every subcarrier of a two-point
(multi-TRP) downlink. Two transmission points each send two layers of one
codeword on the same resource elements. For each subcarrier the block filters
the four-antenna received vector with the strong point's two MMSE rows, slices
those two layers to constellation points, subtracts their regenerated
contribution from the received vector, filters the residual with the weak
point's two rows, and demaps all four filter outputs to 6-bit LLRs for the LDPC
decoder. The modem carries two instances, one per carrier group.

The block is one flat ASAP7 hard macro clocked at 1.1 GHz (909 ps). The same
layout and views also serve a 1.0 GHz part. Samples and
coefficients arrive on the north edge, soft bits leave on the south edge, and
clock, reset and scan pins sit on the west edge. Ports, header fields,
handshakes and the reset's cycle rules are given in the Tomintoul-MD
interface.

Names
=====

========================  ==================================================
Item                      Name
========================  ==================================================
Top module, level         ``tomintoul``
Module prefix             ``tmd_``, one module per file
Clock                     port ``clk``, SDC clock ``clk``, one domain
Reset                     port ``rst_n``, active low, asynchronous at the pin
Modes                     ``func`` (0.909 ns) and ``shift`` (scan shift, 5.0 ns)
Sizing parameter          ``LANES`` (planned 4, accepted 3 to 4)
Port prefixes             ``smp_`` samples, ``coef_`` coefficient writes,
                          ``llr_`` soft bits, ``scan_`` scan
========================  ==================================================

Operation
=========

Slots
-----

The block works slot by slot. A slot starts with a one-beat header on the
sample stream that gives the strong point's layer mask, the modulation order
and LLR gain exponent of each layer, the bundle count K, the RB count of the
last bundle and the number of data symbols. The slot's sample beats follow,
one beat per subcarrier, symbol by symbol. Each symbol holds K-1 full bundles
of 48 subcarriers and a last bundle of 12 subcarriers per RB, so a symbol has::

    N_sc = 48 (K - 1) + 12 R_last

subcarriers, and subcarrier s of a symbol belongs to bundle floor(s / 48). A
273-RB carrier is K = 69 with R_last = 1, which gives 3,276 subcarriers a
symbol. A slot carries N_sym N_sc sample beats and produces exactly as many
LLR beats, in the same order.

The block numbers the slots. The first header after a reset starts slot 0,
and every later header, good or bad, starts the next number, modulo 16. Each
LLR beat carries its slot's number on llr_slot. A dropped slot produces no
LLR beats, so the decoder sees its number skipped and can realign on the next
one (for example, beats of slot 4 followed by beats of slot 6 mean that slot 5
was dropped). Sixteen or more dropped slots in a row cannot be told from none.

The weight-computation neighbor writes one coefficient table per slot through
the ``coef_`` port. A table holds one 640-bit word per bundle, sent as five
128-bit beats (SRAM 0 first) and ended by coef_last on its final beat. The
block keeps two tables, A and B, and alternates between them with a fill
pointer and a use pointer. Tables are matched to headers in order: every
header, good or bad, takes the next table.

The neighbor writes every table at a fixed length, at least K and at most 69
bundles, whatever the slot's bandwidth. A slot reads bundles 0 to K-1 of its
table, the later bundles are never read, and the whole table is released with
the slot. For example, a 24-RB slot (K = 6, R_last = 4) over a 69-bundle table
reads bundles 0 to 5 in every symbol. This holds from release 1.2 (ECO 1).
Release 1.1 and earlier drop a slot whose table holds any other number of
whole bundles than K, more as well as fewer.

Admission and flow control
--------------------------

The lane schedule never stalls. The unpacker admits a subcarrier only when the
slot's table is complete, the coefficient read register holds the subcarrier's
bundle, and the soft-bit buffer has room counting every subcarrier in flight.
Back-pressure on llr_ready therefore fills the 256-entry soft-bit buffer and
then stops the sample input, and never a pipeline stage. With llr_ready held
low the block takes 260 sample beats of a slot that the decoder has not yet
taken: 256 in the soft-bit buffer, two in its output stage and two in the
sample skid buffer.

At most one slot is in the datapath at a time. A header is taken only after
the previous slot's last admitted subcarrier has been written to the soft-bit
buffer and its table has been released, and it waits until the use pointer's
table is full. This costs 36 cycles between slots. With the next header and
its table waiting, the sample input valid, llr_ready high and no beats held
back by earlier back-pressure, a slot's first LLR beat is offered 42 cycles
after the last beat of the slot before, against 6 within a slot. The unpacker
counts the subcarriers in flight between admission and the soft-bit write, and
a slot has drained when that count is zero.

A header is bad when its layer mask does not have exactly two bits set, when
K is outside 1 to 69, R_last outside 1 to 4 or N_sym outside 1 to 14, when K
is greater than the number of whole bundles in its table, or when the table is
bad. A table is bad when coef_last falls inside a bundle (the beat count is
not a multiple of five) or when more than 69 bundles arrive before coef_last
(the extra beats are accepted and discarded). A bad header drops its slot:
the table is released at once, and the sample beats up to the next header are
accepted without output. Sample beats outside a slot (after a slot has taken
all its beats and before the next header, or after a reset before the first
header) are accepted and discarded. After a bad header no beats are counted,
and every beat up to the next beat with smp_header high is discarded, however
many the header's fields imply.

A beat with smp_header high is always a header. When one arrives before a good
slot has taken its N_sym N_sc beats, the slot ends short. The subcarriers
already admitted leave as LLR beats with the slot's number, the table is
released once they have drained, and the header is then taken as usual and
starts the next slot number. A front end that sends too few beats therefore
costs the decoder only the missing beats of that slot, which it sees as a
short run of one slot number. Beats with smp_header low past the slot's
N_sym N_sc are beats outside a slot and are discarded. Note that a sample
beat wrongly flagged as a header is a header to the block, so it takes a slot
number and the next table like any other.

Reset
-----

rst_n is sampled by a two-flop synchronizer and used as a synchronous reset,
because the ASAP7 scan flops have no asynchronous reset. A third register
holds the synchronized reset, and smp_ready, coef_ready and llr_valid have
their flop inputs forced low one cycle ahead of it, so the ports close at the
same edge at which the reset reaches the logic. No transfer therefore
completes at an edge where the logic behind the port is in reset. The exact
cycles are given in the Tomintoul-MD interface, section Reset. In scan test
(test_mode high) the synchronizer is bypassed and rst_n acts directly. The
ports still come straight from their flops in that mode.

A reset empties both coefficient tables (fill and use pointers return to A),
the skid buffers and the soft-bit buffer, drops every subcarrier in flight,
returns the unpacker to waiting for a header and restarts the slot numbers
at 0. Datapath registers are not
reset. After a reset the block takes the next coefficient beat as beat 0 of
table A and expects a header as the first sample beat, so the front end and
the weight computation restart their streams with the block's reset. Because
tables are matched to headers in order, a reset of the block without its
neighbors could match the next header to a later slot's table, and every later
slot would then stay one table off. The front end and the weight computation
must therefore be reset with the block.

Arithmetic
==========

Number formats
--------------

======================  =========  ===============================================
Quantity                Bits       Format
======================  =========  ===============================================
Sample (I, Q)           12         two's complement integer, sign-extended to 14
Register-file word      28         I at [13:0], Q at [27:14], 14-bit two's complement
Filter coefficient W    12 (I, Q)  two's complement, 10 fractional bits
Channel coefficient H   12 (I, Q)  two's complement, 2 fractional bits
Filter output z         14         two's complement integer
Decision d              5 (I, Q)   odd integer in -15 to 15
Layer gain mantissa G   16         unsigned, 16 fractional bits
Layer gain exponent e   4          unsigned, 0 to 15
LLR                     6          two's complement, -31 to 31
======================  =========  ===============================================

Rounding is to nearest with ties toward plus infinity: add half an LSB of the
result, then shift right arithmetically (floor). Saturation to 14 bits clamps
to -8192 and 8191.

Layers
------

The strong point's layers are the two set bits of the header's mask, s0 < s1.
The weak point's layers are the other two, w0 < w1. W1 rows 0 and 1 and H
columns 0 and 1 belong to s0 and s1, and W2 rows 0 and 1 to w0 and w1. Each
layer l has its own modulation order Q_m(l) (2, 4, 6 or 8 bits), gain
mantissa G_l and exponent e_l.

Filtering
---------

For a row w of four complex coefficients and a vector v of four complex
14-bit words, the filter output is::

    z = sat14( floor( (sum_a w[a] v[a] + 2^9) / 2^10 ) )

computed separately on the real and imaginary parts, with the complex product
(wr + j wi)(vr + j vi) = (wr vr - wi vi) + j (wr vi + wi vr) taken exactly.
Pass 1 gives z_s0 and z_s1 from W1 and the samples y. Pass 2 gives z_w0 and
z_w1 from W2 and the residual r.

The neighbor scales the filter rows so that the constellation points of every
modulation fall on odd multiples of 256 in z. For example a 16QAM point at
(3, -1) in the units of TS 38.211 appears as z = (768, -256).

Slicer
------

Each dimension of z_s0 and z_s1 is sliced separately::

    d = clamp( 2 floor(z / 512) + 1, -L, L )

with L = 1, 3, 7 or 15 for QPSK, 16QAM, 64QAM or 256QAM of that layer. The
clamp keeps every decision a constellation point of its layer (for QPSK an
output of 600 gives 1, not 3).

Cancellation
------------

The residual on antenna a is::

    r[a] = sat14( floor( (4 y[a] - H[a][0] d_s0 - H[a][1] d_s1 + 2) / 4 ) )

with complex products taken exactly and the rounding applied to the real and
imaginary parts separately. H holds the strong layers' channel columns in the
same scale as the samples, with two fractional bits.

Demapper
--------

The demapper follows the NR Gray mapping of 3GPP TS 38.211, section 5.1
(Modulation mapper): the even bits b0, b2, b4, b6 select the real level and
the odd bits b1, b3, b5, b7 the imaginary level. Modulation orders are 2, 4, 6
and 8 bits (Channel Coding in 5G New Radio, section 2.5.7). In units of odd
integers the level of one dimension, for bits c0, c1, c2, c3 (b0, b2, b4, b6
on I, b1, b3, b5, b7 on Q), is:

==========  ==================================================================
Order       Level
==========  ==================================================================
QPSK        (1 - 2 c0)
16QAM       (1 - 2 c0) (2 - (1 - 2 c1))
64QAM       (1 - 2 c0) (4 - (1 - 2 c1) (2 - (1 - 2 c2)))
256QAM      (1 - 2 c0) (8 - (1 - 2 c1) (4 - (1 - 2 c2) (2 - (1 - 2 c3))))
==========  ==================================================================

The LLR follows the decoder's soft-input convention, LLR = ln P(b = 0) /
P(b = 1), so a positive value favours 0 (Channel Coding in 5G New Radio,
section 2.2.4). The detector uses the max-log form. For one dimension with filter output
x and bit c, let o0 and o1 be the levels with c = 0 and c = 1 nearest to
x / 256 (nearest in the distance from x to 256 o). The raw LLR is::

    L_raw = (|x - 256 o1|^2 - |x - 256 o0|^2) / 1024 = ((o0 - o1) / 2) (x - 128 (o0 + o1))

which is an exact integer. When two levels with the same bit value are equally
near x, either can be taken, because L_raw depends only on the two distances.
For QPSK it is simply x. Its magnitude is at most
51,200, so it fits 17 bits in two's complement. The scaled LLR is::

    LLR = clamp( floor( (L_raw G_l + 2^(15 + e_l)) / 2^(16 + e_l) ), -31, 31 )

Saturation is symmetric so that the decoder can negate any LLR. The demapper
works on the filter output of each layer: z_s0, z_s1, z_w0 and z_w1 for layers
s0, s1, w0 and w1.

Output word
-----------

Layer l occupies llr_data[48l+47:48l], and the LLR of its bit j occupies
llr_data[48l+6j+5:48l+6j] (j = 0 to 7, bit j as numbered by TS 38.211). LLR
fields for j >= Q_m(l) are zero. llr_slot carries the slot number of the beat.

Coefficient word
----------------

Each bundle's word carries W1 (2 by 4), H (4 by 2) and W2 (2 by 4) as 24
complex coefficients, and four 16-bit gain mantissas. Every coefficient is 24
bits, with I at [11:0] and Q at [23:12]. The six coefficients that lane a
needs form a 144-bit lane vector, coefficient j at [24j+23:24j]:

===  =================  ================================
j    Coefficient        Used in
===  =================  ================================
0    W1[0][a]           pass 1, layer s0
1    W1[1][a]           pass 1, layer s1
2    H[a][0]            regeneration, layer s0
3    H[a][1]            regeneration, layer s1
4    W2[0][a]           pass 2, layer w0
5    W2[1][a]           pass 2, layer w1
===  =================  ================================

SRAM a (a = 0 to 3) holds bits [127:0] of lane a's vector. SRAM 4 holds bits
[143:128] of lane a's vector at [16a+15:16a] and the gain mantissa of layer l
at [64+16l+15:64+16l]. Beat 5k+a of a table is SRAM a's word of bundle k.
Table A occupies addresses 0 to 68 and table B addresses 128 to 196 of all
five SRAMs, so bundle k of table B is at address 128+k. Each SRAM's read
register feeds one lane, and SRAM 4's feeds all lanes and the demapper.

Architecture
============

Units
-----

=====================  ===================  =================================================
Unit                   Module               Contents
=====================  ===================  =================================================
Input unpacker         tmd_unpacker         sample skid buffer, header decode and checks,
                                            slot configuration, admission, sample writes
                                            through register-file write port 0
Coefficient memory     tmd_coef_mem         write skid buffer, five SRAMs, fill and use
                                            pointers, bundle reads, 640-bit read register
Sequencer              tmd_sequencer        frame counter, per-context valid and
                                            bundle-start flags, phase schedule,
                                            register-file addresses
Operand register file  tmd_regfile          4 contexts x 8 words x 28 bits in flops,
                                            5 read and 2 write ports
MAC lane (x LANES)     tmd_lane             coefficient registers for three phases,
                                            operand register, two-stage complex multiplier
                                            (12-bit coefficient by 14-bit operand),
                                            regeneration accumulator, residual rounding
Combiner               tmd_combine          cross-lane adder tree, rounding, saturation,
                                            slicer and decision registers, write port 1
Demapper               tmd_demapper         max-log per dimension, gain scaling,
                                            rounding, saturation, LLR packing
Soft-bit buffer        tmd_softbit_buf      two SRAMs as a 256-entry FIFO, output stage
Wrappers               tmd_sram_256x128,    the only modules that instantiate kit cells
                       tmd_clock_gate,      or macros
                       tmd_reset_sync
=====================  ===================  =================================================

Register file and schedule
--------------------------

A context holds one subcarrier. Words 0 to 3 hold the antenna samples y and are
overwritten by the residual r. Words 4 and 5 hold z_s0 and z_s1, words 6 and 7
hold z_w0 and z_w1. Lane a only ever reads word a, so lane read port a is a
4-to-1 multiplexer over the contexts, and the demapper's port selects one of
words 4 to 7 of any context. Write port 0 (unpacker) writes words 0 to 3 of
one context in one cycle. Write port 1 writes either the four residual words
of one context or one filter output word. A word written in cycle t is read
from the flop in cycle t+1, and a read in cycle t returns the value before
that cycle's write, so the file needs no bypass.

With four lanes, lane a handles antenna a in every phase, and one frame of
24/LANES = 6 cycles (slots 0 to 5) carries one subcarrier through each phase.
Contexts follow the frame counter, not the subcarrier count: in frame f the
unpacker writes context (f+1) mod 4 whether or not it admits a subcarrier, and
a valid bit and a bundle-start flag travel with each context.

=========  ===========================================  ============  ====================
Slots      Phase                                        Context       Reads
=========  ===========================================  ============  ====================
0, 1       pass 1, W1 rows 0 and 1 times y              f mod 4       lane a reads y[a]
2, 3       regeneration, y minus H d, terms 0 and 1     (f-1) mod 4   lane a reads y[a]
4, 5       pass 2, W2 rows 0 and 1 times r              (f-2) mod 4   lane a reads r[a]
0 to 3     demapper, words 4 to 7                       f mod 4       demapper port
=========  ===========================================  ============  ====================

The demapper reads the context loaded in frame f-5. Write port 1 takes the
residual of the (f-2) mod 4 context in slot 1, z_w0 and z_w1 of the
(f-3) mod 4 context in slots 2 and 3, and z_s0 and z_s1 of the f mod 4
context in slots 4 and 5. The demapper reads words 4 and 5 before pass 1
overwrites them later in the same frame. The two write ports never meet on
one word, and an assertion in the register file checks that.

Cancellation loop
-----------------

The loop of one subcarrier is counted from its first sample read in cycle 0 to
the write of its residual. Rows 0 and 1 are read in cycles 0 and 1, multiplied
in two stages, summed across lanes, rounded, saturated and sliced, so the
second decision is registered at the end of cycle 6. The regeneration reads
come in cycles 8 and 9, are multiplied in two stages and accumulated in
cycles 11 and 12, and the rounded residual is written in cycle 13. That is 14
cycles against the limit of 15, counting both the cycle of the first read and
the cycle of the write. A stage in the residual path would move the residual
write into slot 2, onto z_w0 on write port 1. A read stage would delay every
phase alike and keep the writes apart, but it would use the last cycle of the
15. Neither is added, so the register-file read (flop, multiplexer, wire to
the lane's operand register) and the residual write-back must each close in
one cycle across the floorplan.

With three lanes the frame is 8 cycles, antennas no longer map onto lanes, and
the phases must share lanes through a schedule table that has not been shown
to keep the 15-cycle loop. LANES = 3 is therefore built only if trial
synthesis puts four lanes far above the planned size.

Bundles
-------

Each phase's coefficient registers in the lanes, and the demapper's gain
register, load in that phase's first read slot of a bundle's first
subcarrier, and the lanes capture the coefficient together with the operand,
so a bundle change costs no cycle and never changes a coefficient under a
multiply in flight. Bundle k+1's word is read into the read register only
after the demapper has loaded bundle k's gains. A symbol starts again at
bundle 0.

Memories
--------

A bundle read and a coefficient write can meet on a single-port coefficient
SRAM. The read takes the cycle and the write waits in the skid buffer. The
skid buffer's head drives the SRAMs' write bus and loads only when a beat
enters it, so the bus holds still while no table is written. The
soft-bit SRAMs drive rd_out for one cycle, so the output stage captures it in
the cycle after the read, and a FIFO read is issued only when the output stage
has room counting reads in flight. The demapper's write takes the soft-bit
port when both want it. A FIFO entry is one LLR beat. The first SRAM holds
llr_data[127:0], and the second holds llr_data[191:128] at [63:0] and the
slot number at [67:64], which the unpacker holds for the whole slot.

Ports and handshakes
--------------------

Each input goes straight into a flop and each output comes straight from one,
with one exception: llr_ready drives the load enables of the output stage in
its own cycle, because a sender that sees ready a cycle late loses or repeats
beats. smp_ready and coef_ready come from flops, with two-entry skid buffers
on those streams. No combinational path runs from an input port to an output
port.

Clocks and test
===============

There is one functional clock. Clock gates (tmd_clock_gate around the kit's
ICG, with SE driven by scan_en) cover only datapath and slot configuration
registers. Port registers are never gated. Control, valid and count registers
are never behind a clock gate, and a gate whose group holds a reset register
has the reset in its enable. The 58 gates are these.

=======================================  =====  ======  ==========================================
Gates                                    Count  Flops   Open when
=======================================  =====  ======  ==========================================
u_regfile.contexts[c].low_gate           4      112     either port writes words 0 to 3 of c
u_regfile...filter_words[w].word_gate    16     28      port 1 writes word 4+w of c
g_lane[a].u_lane.{w1,h,w2}_gate          12     48      load_w1, load_h, load_w2
g_lane[a].u_lane.sample_gate             4      28      slot 2
g_lane[a].u_lane.term0_gate              4      38      slot 5
g_lane[a].u_lane.term1_gate              4      34      slot 0
u_combine.decision0_gate                 1      10      slot 5
u_combine.decision1_gate                 1      10      slot 0
u_demapper.gain_gate                     1      64      slot 0 with demap_first
u_demapper.gather[l].layer_gate          4      48      layer5_q is l
u_coef_mem.g_word[s].u_gate              5      128     read_pending
u_unpacker.header_gate                   1      49      take_header (slot number, configuration)
u_softbit_buf.spare_gate                 1      196     read_pending, and the spare or head is full
=======================================  =====  ======  ==========================================

Every enable is computed from flops only: the slot counter, the bundle-start
flag, the demapper's layer tag, the unpacker's state and the soft-bit
buffer's valid flags. A gate either opens exactly when its registers load,
and then they have no hold multiplexer, or opens on a wider condition and
keeps the rest of the load enable as a multiplexer behind it. The soft-bit
buffer's spare gate is of the second kind, so that llr_ready stays off its
enable. The lanes' term registers load only in the slot that forms their
term and hold a value in the other slots that no output reads.

Every flop is scanned except the spare flops, which have their clock tied low
(Floorplan, Spare cells). Scan flops are swapped in after the floorplan, and eight
chains, balanced within one flop, are stitched by placement after a first
global placement, which guides the placer. From release 1.3 the chains are
stitched again after the clock tree, by clock leaf: the flops of one leaf net
are linked in a row, so that a link takes the skew between two leaves, or a
clock gate's delay, only where a chain passes from one leaf to the next. The
leaves are cut into eight bands by height, each chain runs east through the
lower half of its band and back west through the upper half, and both ends of
every chain lie near the west pins. In shift mode scan_en and test_mode are 1
by case analysis, in func both are 0. scan_en gets its own buffer tree, with
one buffer under the port at its top. No chain ends on the reset
synchronizer's first stage.

A capture cycle (test_mode high, scan_en low) is not a constrained mode of its
own. With scan_en low every scan flop takes its D input and every clock gate
follows its enable, so registers, gates, SRAMs and ports work exactly as in
func. test_mode reaches only the reset multiplexer of tmd_reset_sync (a NAND2
and two OA21 cells after synthesis), which with test_mode high blocks the
synchronizer and passes rst_n to the reset logic. The paths of a capture
cycle are therefore timed as follows.

=================================  =================================  ===============================
Path in a capture cycle            Timed by                           Covers capture when
=================================  =================================  ===============================
Register to register, clock-gate   func setup at 0.909 ns, func hold  the capture period is 0.909 ns
enables, SRAM in and out                                              or more
Ports smp\_, coef\_, llr\_          func budgets                       the tester keeps them
scan_in, scan links, scan_out      shift and func                     always (SI is not taken)
rst_n through the bypass           shift, 2,500 ps, no hold check     rst_n is steady from 2.5 ns
                                                                      before the capture edge
scan_en switching                  neither (constant in both modes)   never, a tester rule
=================================  =================================  ===============================

Hold does not depend on the period, so func hold covers every register path
at the first capture edge after shift. Two paths are timed by neither mode. The
hold of rst_n is never checked, and a change at the capture edge can reach the
synchronizer's first flop, which is on a chain, too early, so rst_n must be
steady from 2.5 ns before the capture edge until the next shift edge. scan_en
is held constant by case analysis in both modes, so its fall before the
capture edge and its rise after it are not timed at the 5,549 scan flops or
the 58 clock gates. The tester must switch it well away from the clock edges,
for example at the middle of a 5.0 ns capture cycle. test_mode stays high for
the whole test, and the spare flops have no clock and take no part.

The clock enters at the west pin and is carried to the centre of the strip,
where a balanced tree with a skew bound fans out, so that the port registers at
both ends of the strip arrive within 45 ps (5% of the period) of the mean
arrival at SS and FF.
The SRAM clock pins hang on the register tree.

Floorplan
=========

Outline
-------

The outline is 3:1 with the long side east-west. The core area is the
standard-cell area of the first placed netlist, with scan flops in, plus the
SRAM area, divided by the starting utilization of 0.52. Seven SRAMs of
16.72 by 84 um give 9,831.36 um2. The 32,000 cells of the size estimate grow
to about 44,000 with scan, the clock tree and hold buffers. At about
0.135 um2 a cell that is about 5,900 um2, so::

    core area = (5,900 + 9,831) / 0.52 = 30,250 um2
    height = sqrt(30,250 / 3) = 100.4 um, width = 3 x 100.4 = 301 um

The west end is then 5 x (16.72 + 7) = 118.6 um wide and the east end about
2 x (16.72 + 7) = 47.4 um, which leaves about 135 um for the centre. The strip
above the SRAMs is about 16 um tall. The 131 ``coef_`` pins spread over the west
end at under 1 um pitch, the 99 ``smp_`` pins over the centre, and the 194 ``llr_``
pins need the whole south edge east of the centre and part of the centre at
M5 and M7 track pitch.

The outline is fixed at RTL freeze from the measured netlist.

Placement of units
------------------

An SRAM is 16.72 by 84 um with every signal pin on one long side on M4 and
obstructions on M1 to M4, so M5 to M7 route over it. In a core about 98 um tall
the SRAMs stand as columns, and the strip is laid out west to east:

==============  ==========================================================================
Region          Contents
==============  ==========================================================================
West end        the five coefficient SRAMs, flush with the south core edge, pins facing
                east, each followed by a channel of about 7 um that holds its part of the
                read register; above them, under the ``coef_`` pins, the coefficient skid
                buffer, whose head drives the write bus
West edge pins  clk, rst_n, test_mode, scan_en, scan_in and scan_out, in the strip above
                the coefficient SRAMs, clear of their obstruction
Centre          lanes 0 and 1 west of the register file, lanes 2 and 3 east of it, the
                combiner and the demapper south of it, the unpacker north of it under the
                ``smp_`` pins
East end        the two soft-bit SRAMs, flush with the north core edge, with a channel
                beside each pin side; below them, over the ``llr_`` pins, the output stage
==============  ==========================================================================

The longest single-cycle wires are the coefficient fan-out from the read
registers to the lanes (up to about 260 um, crossing SRAMs on M6) and the
register-file read ports (up to about 80 um). Neither gets a timing exception.
The coefficient fan-out's M6 track use over the SRAMs is checked at global
route.

Spare cells
-----------

The block carries spare cells, so that a functional fix found after hand-off
can be made in the metal layers alone. A group holds the cells below, all LVT,
with every input tied low by the group's own tie cell, the flop's clock pin
included, and every output left open. The kit has no 2:1 mux cell, so the AO22
serves as one with one of the group's inverters on its select.

==================  =====================
Role                Cell
==================  =====================
flop                DFFHQNx1
nand                NAND2x1
nor                 NOR2x1
aoi                 AOI21x1
oai                 OAI21x1
mux                 AO22x1
inv1, inv2, inv4    INVx1, INVx2, INVx4
buf2, buf4          BUFx2, BUFx4f
tie                 TIELOx1
==================  =====================

There are 26 groups of 12 cells, 312 cells or about 1% of the routed block,
and they count in the utilization. They are placed after the first global
placement among the registers of the units that a fix is most likely to touch:
three groups in each lane, three in the register file, four in the demapper,
one in the combiner, two in the unpacker, two in the coefficient read register
and two in the output stage. A unit's registers are cut into equal slices
along its longer side, a group goes to the median of each slice, and detailed
placement legalizes it with the rest. Cells are named ``spare_NN_ROLE`` (for
example ``spare_07_nand``) and the tie net ``spare_NN_low``. Every spare cell
but the flop is dont_touch, so repair and resizing leave it alone. The flop is
left free, because the tree builder stops on a dont_touch flop. Spare flops
are unclocked and on no scan chain, and they are the only registers that
timing set-up may report as unclocked.

Release 1.2 uses 19 spare cells of groups 7, 8, 12, 20 and 21 for ECO 1's new
table-count term (Tomintoul-MD ECO 1, section Layout change). Every other
spare cell, the 26 flops included, is still free, with its inputs on its tie
net.

Power grid
----------

The grid has M1 and M2 followpins, M5 vertical and M6 horizontal straps (M5
also over the SRAMs to reach their M4 supply pins), sparse M7 straps, at a
cut pitch that keeps V6 spacing, that join M6 to M8, and M8 horizontal and M9 vertical straps. The M9 straps are the
block's supply pins. Signals route up to M7. Static IR drop is at most 3% on
each rail, with each SRAM drawing 3 mW.

Derivative in a 2:1 outline
---------------------------

Release 1.5 lays the same block out a second time, for a slot of the same
area with a 2:1 shape, long side east-west. It is level ``tomintoul_2x1``
with its own sign-off configuration and build folder (``build/2x1/``), while
the RTL top and the constraints stay ``tomintoul``. RTL, testbench, SRAMs,
clock, modes, ports and every budget below are the 3:1 block's, and so are
the supply grid's layers and pitches, the eight scan chains and the 26 spare
groups.

A 2:1 core of the 3:1 core's area (285.12 x 95.04 = 27,098 um2) is
sqrt(27,098 / 2) = 116.4 um tall, which the 2.16 um step makes 116.64 um
(432 cell rows). With a width of 2 x 116.64 = 233.28 um and the flow's margins (2.16 um
at top and bottom, twice that at the sides so that the die keeps the core's
shape) the die is 241.92 x 120.96 = 29,262.6 um2, below the locked 29,320 um2.
Six more grid steps give the outline that is built:

==================  ====================  =====================
Item                2:1 derivative        3:1 block
==================  ====================  =====================
Core                234.576 x 116.64 um   285.12 x 95.04 um
                    (27,361 um2)          (27,098 um2)
Die                 243.216 x 120.96 um   298.08 x 99.36 um
                    (29,419 um2, 2.011:1) (29,617 um2, 3:1)
Side margin         4.32 um               6.48 um
Cell rows           432                   352
==================  ====================  =====================

Both core sides are multiples of 0.216 um and 2.16 um, so rows, sites and
the SRAMs' M4 pins stay on their tracks. The frozen netlist filled 53.4% of
the 3:1 core at first placement (run release-1.4), so the same cells fill
53.4 x 27,098 / 27,361 = 52.9% of the derivative's core, within the 52% plus
or minus 2% that holds for both outlines.

The SRAMs keep their orientations, because a quarter turn would lay their M4
pins across the M4 tracks. The five coefficient SRAMs stand at the west end,
flush with the south core edge, each with its 7 um channel (5 x 23.76 =
118.8 um). The two soft-bit SRAMs stand at the east end, flush with the north
edge (47.5 um). That leaves a centre column of about 66 um by the full core
height for the lanes, the register file, the combiner, the demapper and the
unpacker. The strips above the coefficient SRAMs and below the soft-bit SRAMs
are 31.6 um tall. The ``coef_`` pins spread over the west end, the ``smp_``
pins over the centre, the ``llr_`` pins from the east end along the south
edge at 0.384 um, and clk, rst_n, test_mode, scan_en, scan_in and scan_out on
the west edge above the coefficient SRAMs. The coefficient fan-out reaches
about 150 um, against 260 um in the 3:1 block.

The kit's OA332x1 and AO332x1 draw their first gate 1.5 nm short, and the
kit's deck marks GATE.S.1 where no row of cells lies beyond it. In the
derivative the flow makes each of them that stands at a row's open edge (the
core's top and bottom rows and the rows along an SRAM) its x2 twin after every
detailed placement, so that its layout has no GATE.S.1 site.

Derivative with wide SRAMs
--------------------------

Release 1.6 gives the 1.1 GHz block the kit's 256x256 SRAM where the
memories are written and read 256 bits at a time. It is level
``tomintoul_w256`` with its own design file (``design_w256.json``), sign-off
configuration, constraints and build folder (``build/w256/``), and it drops
into the 3:1 block's slot. Its ports, port budgets, pins, supply straps,
outline, clock, modes and every target of this specification are release
1.4's. Its smp_ready, coef_ready and llr_valid, and llr_data and llr_slot while
llr_valid is high, equal the 3:1 block's in every cycle from the first reset
on. The RTL top stays ``tomintoul``. The coefficient memory and the soft-bit
buffer are new units with the released module names in ``rtl_w256/``, and
every other unit is the 3:1 block's.

The fakeram7_256x256 has the 256x128's timing, pin names and per-access
energy in its Liberty, 256-bit data with no write mask, and its 523 signal
pins on one long side on M4 at 0.144 um pitch. Four SRAMs replace seven:

=====================  =================================  =================================
Memory                 3:1 block                          Wide-SRAM derivative
=====================  =================================  =================================
Coefficient lanes      four 256x128, SRAM a holding       two 256x256 pairs, pair p holding
                       lane a's bits [127:0]              lane 2p's bits at [127:0] and lane
                                                          2p+1's at [255:128]
Coefficient SRAM 4     one 256x128                        the same 256x128
Soft-bit buffer        two 256x128, llr_data[127:0] in    one 256x256, llr_data[191:0] at
                       the first, llr_data[191:128] and   [191:0], the slot number at
                       the slot number in the second      [195:192], zeros above
SRAM area              9,831.36 um2                       9,783.48 um2 (three 33.25 x 84 um,
                                                          one 16.72 x 84 um)
=====================  =================================  =================================

Both tables keep their addresses (table A at 0 to 68, table B at 128 to 196),
so bundle k of table B is word 128+k of both pairs and of SRAM 4. The write
port still takes one 128-bit beat a cycle in the order of section
Coefficient word. Beat 5k+2p of a table (lane 2p) waits in a 128-bit hold
register, and beat 5k+2p+1 (lane 2p+1) writes pair p whole with the held
beat at [127:0] and its own at [255:128]. Both pairs share the hold
register, because beats 5k and 5k+2 never wait at the same time. A bundle
read still takes the SRAMs for its cycle, and the beat at the skid buffer's
head waits, with the hold register unchanged. Only the partner beat writes a
pair, so a held beat whose table ends before its partner arrives (a bad
table, coef_last inside a bundle, a reset in the middle of a table) is never
written, and its table is dropped as a half-written table of the 3:1 block
is. Each
pair's 256-bit read register is gated like the 3:1 block's slices and feeds
its two lanes, and SRAM 4's read register feeds all lanes and the demapper as
before.

The floorplan keeps the 3:1 block's regions. Pair 0, pair 1 and SRAM 4 stand
from west to east at the west end, flush with the south core edge, pins east,
each followed by a read-register channel of 7 um. The soft-bit SRAM stands at
the east end, flush with the north edge, pins west. The SRAMs take the
orientations of the 3:1 block's, which keep their M4 pins on the M4 tracks.

======================  ================  ==========================
West end                3:1 block         Wide-SRAM derivative
======================  ================  ==========================
Columns                 5 x 23.76 um      2 x 40.392 + 23.76 um
SRAM edges (x, um)      7.56 to 119.32    7.56 to 105.064
Centre (about)          117 um            138 um
East end                47.5 um           40.4 um
======================  ================  ==========================

A pair channel carries twice the pins of a 256x128 channel on the same edge
length. The router's own figures on the placed floorplan chose its width
between 7 and 14 um (run record Release 1.6 paths at the first placement):
neither width overflows in global routing, and after the first detailed
iteration the strips along the two pair edges hold 10 markers with 7 um
channels against 29 with 14 um channels. The pins are release 1.4's, given
as numbers in the level's outline settings rather than derived from the SRAM
columns, and so are the supply straps, whose M5 straps also run over each
SRAM to reach its M4 supply pins.

For IR drop and power each 256x128 draws 3 mW and each 256x256 6 mW beyond
its Liberty power, because the wide SRAM moves twice the bits an access while
its Liberty gives it the 256x128's energy. The SRAMs then add 21 mW in both
the 3:1 block and the derivative. The derivative's power at TT on the
workload must be at most 54.0 mW. Both masters have a typical-only view and
take the 10% derate of section Timing budgets. As in the 2:1 derivative, the
flow makes each OA332x1 and AO332x1 at a row's open edge its x2 twin, so the
layout has no GATE.S.1 site.

Timing budgets
==============

==================  =======================================================
Item                Value
==================  =======================================================
clk, func           0.909 ns (1.1 GHz) at SS (0.63 V, 100 C), 5% OCV, setup
                    uncertainty 30 ps, hold uncertainty 8 ps, hold also at FF
clk, shift          5.000 ns with the same derates and uncertainty
smp and coef ports  input and output delay 450 ps from the mean clock arrival
llr ports           input and output delay 400 ps from the mean clock arrival
Port registers      within 45 ps (5% of the period) of the mean clock arrival
SRAM                typical-only Liberty derated by 10%, with 65 ps of setup
                    slack kept beyond sign-off on SRAM paths, and 23 ps of
                    hold slack at SS (0 ps at FF) on SRAM inputs (figures
                    are estimates)
Threshold           LVT as the base, SLVT on at most 35% of cells
==================  =======================================================

The port delays are the outside world's share of the cycle and stay as they
were at 1.0 GHz, so the block's share shrinks by the whole 91 ps. A north input
leaves 909 - 450 - 30 = 429 ps, less the flop's setup and up to 45 ps of early
clock at its register, so about 355 ps for the wire from the pin to its flop.
A north output has the same 429 ps, less up to 45 ps of late clock, for clock
to output and the wire. llr_ready leaves 909 - 400 - 30 = 479 ps, less setup
and the 45 ps window, so about 405 ps for the enable tree of the 192-bit output
stage. At 1.0 GHz the same ports had 520 and 570 ps. The minimum input and
output delay is 0 ps from the mean clock arrival.

The SRAM model gives 218 ps clock to output. The cells are 1.38 to 1.40 times
slower at SS than at TT, which leaves 61 to 65 ps of slowdown that the 10%
derate does not cover, so SRAM paths keep 65 ps of slack beyond sign-off.
That slowdown is the SRAM's own and does not scale with the period, so the
65 ps stands at 909 ps.

The SRAM model asks for 50 ps of hold on every input (ce_in, we_in, addr_in
and wd_in), at TT only, and the 10% derate scales cell delays, not checks, so
sign-off checks 50 ps at SS and at FF alike. An SRAM's hold time comes from
its own internal delays, which move with the corner as the cells' delays do.
In the kit's LVT Liberty, at input slews of 10 to 40 ps and loads of 0.72 to
2.88 fF, the delays of DFFHQNx1 (clock to QN), INVx1, BUFx2, AO22x1 and
HB1xp67 to HB4xp67 are 1.31 to 1.45 times their TT delays at SS (DFFHQNx1
1.39 to 1.43) and 0.74 to 0.79 times at FF (DFFHQNx1 0.74 to 0.76):

======  ===============  =================  ====================  ======
Corner  Ratio to TT      SRAM hold, scaled  Checked at sign-off   Margin
======  ===============  =================  ====================  ======
SS      1.31 to 1.45     66 to 73 ps        50 ps                 23 ps
FF      0.74 to 0.79     37 to 40 ps        50 ps                 0 ps
======  ===============  =================  ====================  ======

At SS the largest ratio gives 50 x 1.45 = 72.5 ps, 22.5 ps more than sign-off
checks, so SRAM inputs keep 23 ps of hold slack beyond sign-off at SS. At FF
the scaled hold is below the 50 ps that sign-off checks, so the FF margin is
0 ps: sign-off's own FF check already covers it. The flop's own hold
constraint is no guide: DFFHQNx1's is -2.5 to +15.5 ps at TT over the same
slews, and its ratios swing from 1.07 to 1.70 at SS on a few ps, but even its
larger (falling) constraint is at most 1.00 times its TT value at FF, so it
does not raise the FF margin either.

The shortest paths into the SRAMs are a flop and an inverter (the soft-bit
write data from the demapper's gathered word, the coefficient write bus from
the skid buffer's head), about 50 ps at FF, short of the 50 ps hold and 8 ps
uncertainty when the SRAMs are clocked with their registers. The SRAM clock
pins therefore hang higher up the clock tree than the registers' leaves, at
least 20 ps at FF ahead of the earliest register that launches into them on
placement estimates (26 to 29 ps at FF and 55 to 61 ps at SS routed, run
release-1.4-sram-hold), and the
inputs need no hold buffers. The lead counts in the SRAMs' setup budget, which
the 65 ps margin above still holds.

Size
====

Our estimate before scan and buffering, in ASAP7 cells, was four lanes of
about 4,000, the register file 3,000, the demapper 6,000, the combiner 1,500,
the coefficient memory 2,000, the soft-bit buffer 1,500 and the unpacker and
sequencer 1,500, about 32,000 against the roughly 50,000 cells the block was
sized for. Trial synthesis at LANES = 4, the larger accepted value, gave
25,470 cells (run first-placement). The lanes came out at 2,375 cells each,
and the register file and the control units also came in under their
estimates, so no accepted LANES comes near 50,000.

The planned size is therefore corrected, not padded or cut: about 26,000
cells at synthesis and 32,000 routed, at LANES = 4. The routed block of run
slot-numbers has 25,398 cells at synthesis and 31,226 after routing. The cell
ceiling of the sign-off limits is 52,000, twice the corrected estimate,
because synthesis settings alone move the count by about half.
