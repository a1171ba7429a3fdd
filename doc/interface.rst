==========================
Tomintoul-MD interface
==========================

Tomintoul-MD has one clock, one reset and three valid/ready streams: samples
and headers in from the front end on the north edge, coefficient tables in
from the weight computation on the north edge, and soft bits out to the LDPC
decoder on the south edge. Every port is sampled or driven at the rising edge
of clk. The function behind these ports is given in the Tomintoul-MD
specification.

Ports
=====

==========  ===  =====  =====  ==============================================================
Port        Dir  Width  Edge   Meaning
==========  ===  =====  =====  ==============================================================
clk         in   1      west   clock, 1.1 GHz in func, 200 MHz in shift
rst_n       in   1      west   reset, active low, asynchronous at the pin
test_mode   in   1      west   high during scan test, bypasses the reset synchronizer
scan_en     in   1      west   scan shift enable
scan_in     in   8      west   scan chain inputs
scan_out    out  8      west   scan chain outputs
smp_valid   in   1      north  sample or header beat valid
smp_header  in   1      north  the beat is a slot header
smp_data    in   96     north  antenna a at [24a+23:24a], I at [24a+11:24a], Q at
                               [24a+23:24a+12], 12-bit two's complement
smp_ready   out  1      north  beat accepted at an edge where valid and ready are high
coef_valid  in   1      north  coefficient beat valid
coef_last   in   1      north  last beat of one slot's table
coef_data   in   128    north  one SRAM word of one bundle
coef_ready  out  1      north  beat accepted at an edge where valid and ready are high
llr_valid   out  1      south  soft-bit beat valid
llr_data    out  192    south  layer l at [48l+47:48l], LLR of bit j at [48l+6j+5:48l+6j]
llr_slot    out  4      south  slot number of the beat, modulo 16
llr_ready   in   1      south  beat taken at an edge where valid and ready are high
==========  ===  =====  =====  ==============================================================

The three streams follow the usual valid/ready rules. A beat transfers at a
rising edge where valid and ready are both high. A sender keeps valid and the
data stable until the beat transfers. The block holds llr_valid and llr_data
stable until the beat is taken, except at a reset (section Reset).
llr_slot belongs to the beat and follows the same rule, and like llr_data it
has a meaning only while llr_valid is high. smp_ready and
coef_ready may fall at any edge without a transfer.

Header
======

A beat with smp_header high carries a slot header in smp_data:

===========  =====  ===========================================================
Bits         Field  Meaning
===========  =====  ===========================================================
[3:0]        mask   strong point's layer mask, bit l set for layer l, exactly
                    two bits set
[5:4]        mod0   modulation of layer 0
[7:6]        mod1   modulation of layer 1
[9:8]        mod2   modulation of layer 2
[11:10]      mod3   modulation of layer 3
[18:12]      K      bundle count, 1 to 69
[21:19]      rlast  RB count of the last bundle, 1 to 4
[25:22]      nsym   data symbol count, 1 to 14
[29:26]      exp0   LLR gain exponent of layer 0
[33:30]      exp1   LLR gain exponent of layer 1
[37:34]      exp2   LLR gain exponent of layer 2
[41:38]      exp3   LLR gain exponent of layer 3
[95:42]      ...    reserved, ignored
===========  =====  ===========================================================

Modulation codes are 0 for QPSK, 1 for 16QAM, 2 for 64QAM and 3 for 256QAM
(2, 4, 6 and 8 bits per layer). A header with a mask that does not have
exactly two bits set, or with K, rlast or nsym out of range, is malformed and
drops its slot.

Every header starts a new slot number. The first header after a reset is
slot 0, and each later header, good or bad, adds 1 modulo 16.

Sample beats
============

A beat with smp_header low carries one subcarrier: four antennas of 12-bit I
and Q. A slot's beats follow its header symbol by symbol, N_sym N_sc of them,
where N_sc = 48 (K - 1) + 12 rlast. A beat with smp_header high is always a
header. One that arrives before the slot has taken its N_sym N_sc beats ends
the slot short, and the beats already taken still leave as LLR beats. Beats
with smp_header low past N_sym N_sc are outside a slot.

Beats outside a slot are taken at up to one a cycle and never wait for the
slot before them to drain. Such a beat transfers at most 12 edges (two frames)
after the first edge at which it is valid, unless the soft-bit buffer is full.

Coefficient beats
=================

A table is at least K and at most 69 bundles of five beats each, beat 5k+a
being SRAM a's word of bundle k, with coef_last high on the table's final
beat. The word layout is given in the Tomintoul-MD specification, section
Coefficient word.

=====  ====================================================================
Beat   coef_data
=====  ====================================================================
5k+a   bits [127:0] of lane a's vector of bundle k (a = 0 to 3)
5k+4   lane a's bits [143:128] at [16a+15:16a] (a = 0 to 3), gain mantissa
       of layer l at [64+16l+15:64+16l] (l = 0 to 3)
=====  ====================================================================

The block counts beats from 0 after a reset and after every coef_last. A table
whose final beat is not beat 5k+4 for some k, or that holds more than 69
bundles, is bad. Beats past the 69th bundle are accepted and discarded.

A slot reads bundles 0 to K-1 of its table, so the weight computation may
write every table at one fixed length. The later bundles are never read, and
the whole table is released with the slot. A table with fewer whole bundles
than K drops its slot, like a bad table. This holds from release 1.2. Release
1.1 and earlier drop the slot whenever the table's whole bundles differ from
K, more as well as fewer.

Soft-bit beats
==============

Each LLR beat carries one subcarrier in the order the samples arrived. Layer l
occupies llr_data[48l+47:48l] and the LLR of its bit j occupies
llr_data[48l+6j+5:48l+6j], a 6-bit two's complement value from -31 to 31,
positive favouring 0. Fields above the layer's modulation order are zero.
llr_slot gives the number of the slot the beat belongs to.

============================  ================================================
Upstream event                What the decoder sees on ``llr_``
============================  ================================================
good slot                     N_sym N_sc beats with the slot's number
bad header, table shorter     no beats, so the slot's number is skipped
than K or bad table
header after fewer than       the beats taken so far with the slot's number,
N_sym N_sc beats              then the next slot's beats with the next number
more than N_sym N_sc beats    N_sym N_sc beats, the extra beats are discarded
reset                         beats in flight lost, numbering from 0 again
============================  ================================================

Throughput
==========

With LANES = 4 the block takes one subcarrier every 6 cycles. With the sample
input always valid, llr_ready high and no beats held back by earlier
back-pressure left in the soft-bit buffer, LLR beats of one slot leave exactly
6 cycles apart. The testbench's workload run reports subcarrier_cycles, the mean
number of cycles between LLR beats over at least 1,000 consecutive subcarriers
of one slot under those conditions, which must be at most 6.0. That is 183
million subcarriers a second at 1.1 GHz and 167 million at 1.0 GHz. A 100 MHz
carrier needs 92 million, one every 12.0 cycles at 1.1 GHz.

Table release
=============

A good slot releases its table at the edge at which its last admitted
subcarrier is written to the soft-bit buffer, whether the slot ended at its
beat count or at an early header. The edge itself is inside the block, but it
shows at the ports when the block holds both tables complete and the weight
computation offers beats of the next table.

Take a slot whose LLR beats all leave with llr_ready high, so that nothing
waits in the soft-bit buffer ahead of its last subcarrier. That subcarrier's
word is read from the buffer at the edge after its write, and the output stage
captures the word at the edge after the read. If the slot's last LLR beat is
first offered after edge n (llr_valid high with that beat), the table was
therefore released at edge n-2.

While the slot runs, the other table is written and completed, and the
weight computation goes on offering the beats of the table after it. One of
those beats transfers after the completed table's coef_last and waits in the
coefficient skid buffer, and coef_ready stays low, because the table to fill
is the one in use. The release frees that table, so coef_ready is high after
edge n-2, and the next beat transfers at edge n-1.

For example, if the last LLR beat of a slot ended by an early header is first
offered after edge 5,000, coef_ready is low after edge 4,997, high after edge
4,998, and the second beat of the waiting table transfers at edge 4,999. The
LLR beat can be taken at edge 5,001 at the earliest. Under back-pressure on
llr_ready the last LLR beat leaves later, and the release comes more than two
edges before it.

Reset
=====

rst_n may change at any time and is sampled at every rising edge of clk. Edge
numbers below count the edges at which it is sampled. A testbench that changes
rst_n between edges sees exactly these cycles. In func mode rst_n passes
through the reset synchronizer. In scan test (test_mode high) it bypasses the
synchronizer and acts directly.

=========  ======================  ==================================================
Mode       rst_n                   Effect
=========  ======================  ==================================================
func       sampled low at edge n   edge n+2 is the last edge at which a transfer can
                                   complete on any port, with the logic still running.
                                   smp_ready, coef_ready and llr_valid are low after
                                   edge n+2, and registers with a reset are cleared at
                                   every edge from n+3 until the reset ends
func       sampled high at edge    registers are cleared for the last time at edge
           m, the first after a    m+2. smp_ready and coef_ready are high after edge
           reset                   m+2, so the first sample or coefficient transfer
                                   can complete at edge m+3. llr_valid stays low until
                                   the first LLR beat of a good slot
scan test  sampled low at edge n,  registers with a reset are cleared at every edge
           the first of a reset    that samples rst_n low. smp_ready, coef_ready and
                                   llr_valid are low after edge n. A beat that
                                   transfers at edge n is lost, because the logic is
                                   cleared at that same edge, so the tester offers no
                                   beat at edge n
scan test  sampled high at edge    smp_ready and coef_ready are high after edge m, so
           m, the first after a    the first transfer can complete at edge m+1
           reset
=========  ======================  ==================================================

For example, with rst_n low at edges 10 to 14 and high again at edge 15, a
beat can still transfer at edge 12 in func mode, the ports are closed after
edge 12, and the first beat can transfer at edge 18. In scan test a beat at
edge 10 is lost, the ports are closed after edge 10 and open after edge 15,
and the first beat can transfer at edge 16.

A reset empties both tables, both skid buffers and the soft-bit buffer, drops
every subcarrier in flight, and leaves the block waiting for a header on the
sample stream and for beat 0 of table A on the coefficient stream. In func
mode a beat that transfers at edge n+1 or n+2 is lost with the rest of the
stream. The LLR beats of the slot in flight and those in the soft-bit buffer
are lost too, and the LLR beat on the port is withdrawn: llr_valid falls with
the other ports even if the beat was not taken, which is the only case in
which llr_valid falls without a transfer. The front end, the weight
computation and the decoder restart their streams with the block's reset.

Requests that meet
==================

=================================================  ===========================================
Case                                               Outcome
=================================================  ===========================================
Coefficient SRAM: bundle read and table write in   the read takes the cycle, the write waits
one cycle                                          in the skid buffer
Coefficient table being filled                     never read, because a table is read only
                                                   after its coef_last
Soft-bit SRAM: demapper write and FIFO read in     the write takes the cycle, the read waits
one cycle
Register file: write ports 0 and 1 on one          allowed on different words (the unpacker's
context                                            words 0 to 3 and a weak filter output in
                                                   word 6 or 7)
Register file: write ports 0 and 1 on one word     never, by the schedule; an assertion in the
                                                   register file checks it
Register file: residual and filter output on       never, because the residual is written in
write port 1 in one cycle                          slot 1, the weak outputs in slots 2 and 3
                                                   and the strong outputs in slots 4 and 5
Register file: read and write of one word in one   the read returns the old value, the new one
cycle                                              is read from the next cycle
Register file: demapper read and pass 1 write of   the demapper reads in slots 0 to 3, before
words 4 and 5 of one context in one frame          pass 1 writes in slots 4 and 5
Tables A and B                                     filled and used in turn. A table is complete
                                                   from its coef_last beat until it is
                                                   released, and coef_ready is low while the
                                                   table to fill is complete, so at most one
                                                   beat of the next table transfers after the
                                                   coef_last that completes the other table,
                                                   and it waits in the skid buffer until a
                                                   table is released
Table release                                      a good slot releases its table when its last
                                                   admitted subcarrier is written to the
                                                   soft-bit buffer, a bad slot when it is found
                                                   bad
Header while a slot drains                         the header waits in the skid buffer until
                                                   the slot's last admitted subcarrier has been
                                                   written to the soft-bit buffer and its table
                                                   is released. Later LLR beats of the slot may
                                                   still be in the soft-bit buffer
Header before its table is complete                the header waits until the table is complete
smp_header high inside a good slot                 the slot ends short. The beat waits in the
                                                   skid buffer as a header until the admitted
                                                   subcarriers have been written to the
                                                   soft-bit buffer and the table is released
Bad header, table shorter than K or bad table      the slot is dropped, its table is released
                                                   at once, and its beats up to the next
                                                   header are accepted with no output
Sample beats outside a slot                        accepted and discarded as they arrive,
                                                   without waiting for a slot in flight to
                                                   drain
Output after back-pressure                         beats leave as llr_ready allows, on
                                                   consecutive edges or with gaps
=================================================  ===========================================
