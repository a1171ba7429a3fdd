Scan links out of gated registers in shift
==========================================

Release 1.1 has 37 instances of ``tmd_clock_gate``, each an integrated clock
gate of the kit (``ICGx1_ASAP7_75t_L``), and 2,112 of the 5,549 scan flops
are clocked through them:

=============================================  =====  ===============
Gates                                          Count  Flops behind each
=============================================  =====  ===============
``g_lane[n].u_lane.{h,w1,w2}_gate``            12     48
``u_coef_mem.g_word[n].u_gate``                5      128
``u_regfile.contexts[n].low_gate``             4      112
``u_regfile.contexts[n].filter_words[m]...``   16     28
=============================================  =====  ===============

``scan_en`` drives the SE pin of every gate as well as the SE pin of every
flop. The shift SDC holds ``scan_en`` at 1 by case analysis, so in shift each
gate is held open and its GCLK should follow clk on both edges. A plain
OpenROAD session on the final DEF nevertheless found 2,688 unconstrained
endpoints in shift, all on scan links launched by these flops, while
sign-off's constrained check passes the same mode. This record gives the
cause of the difference and whether sign-off times these links at SS and FF.

What was run
------------

The release 1.1 layout is the one that ``make layout`` built in ``build/flow``
(``final.def`` and ``final.odb``). rtl/, constraints/ and the frozen flow
scripts are unchanged since 82c201f.

The two sign-off runs were::

    signoff run signoff/tomintoul.toml --only slack,clocks,constrained --out build/signoff-shift-gated -j 4
    signoff run signoff/tomintoul-eco1.toml --only slack --out build/signoff-shift-gated-eco1 -j 4

The second read the ECO 1 layout in ``build/eco1/flow``, as the ECO stage
had written it at 10:40.

====================================  ======================================  =======
Run                                   Result                                  Time
====================================  ======================================  =======
``build/signoff-shift-gated``         slack 36 of 36, constrained 19 of 19,   6.6 min
                                      clocks 10 of 10, SIGNOFF PARTIAL
``build/signoff-shift-gated-eco1``    slack 36 of 36, SIGNOFF PARTIAL         3.2 min
Plain OpenROAD session                2,688 unconstrained endpoints           32 s
====================================  ======================================  =======

The plain session reads the technology and cell LEFs, the final DEF, the
kit's SS Liberty and the shift SDC, with the file lists of ``flow/config.mk``.
Its clock is ideal and it has no parasitics::

    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) { read_lef $lef }
    read_lef $::env(SRAM_LEF)
    foreach lib [concat $::env(LIB_SS_CELLS) $::env(LIB_SS_DRIVER) $::env(LIB_SRAM)] { read_liberty $lib }
    read_def build/flow/final.def
    read_sdc constraints/tomintoul_shift.sdc
    check_setup -verbose -unconstrained_endpoints

It gave ``Warning: There are 2688 unconstrained endpoints.`` These are:

==============================================================  =====
Endpoints                                                       Count
==============================================================  =====
SI of a gated flop, launched by a gated flop                    2,010
SI of a free flop, launched by a gated flop                     95
D of the lane flops ``h_q``, ``w1_q``, ``w2_q`` (gated)         576
``scan_out[0]`` to ``scan_out[6]``, launched by a gated flop    7
==============================================================  =====

Paths in sign-off's shift timing
--------------------------------

Sign-off's own hold reports in shift show gated scan links at both corners.
At SS the worst gated link is the second path of
``build/signoff-shift-gated/timing/shift/SS/hold.rpt`` (clock tree lines
above the gate left out)::

    Startpoint: g_lane[0].u_lane.h_q[17]$_DFF_P_
    Endpoint: g_lane[0].u_lane.w1_q[17]$_DFF_P_
    Path Type: min
                                  0.0000    0.0000   clock clk (rise edge)
         4    9.8852    0.0168    0.0233    0.2218 ^ clkbuf_leaf_7_clock_trunk_03171/Y (BUFx12f_ASAP7_75t_L)
         1    2.1990    0.0304    0.0241    0.2459 ^ g_lane[0].u_lane.h_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
         6   11.3957    0.0192    0.0242    0.2700 ^ clkbuf_0__06476_/Y (BUFx12f_ASAP7_75t_L)
        10    5.6236    0.0165    0.0250    0.2950 ^ clkbuf_leaf_0__06476_/Y (BUFx6f_ASAP7_75t_L)
                        0.0166    0.0005    0.2955 ^ g_lane[0].u_lane.h_q[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.3110    0.0302    0.0572    0.3528 v g_lane[0].u_lane.h_q[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0302    0.0001    0.3529 v g_lane[0].u_lane.w1_q[17]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.3529   data arrival time
                                  0.0000    0.0000   clock clk (rise edge)
         1    3.3256    0.0438    0.0339    0.2920 ^ g_lane[0].u_lane.w1_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
                        0.0201    0.0003    0.3497 ^ g_lane[0].u_lane.w1_q[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.3285   data required time
                                            0.0244   slack (MET)

At FF the first path of ``build/signoff-shift-gated/timing/shift/FF/hold.rpt``
is a gated link, and it sets the mode's worst hold slack at FF (the item
``hold/shift/FF``, 0.008606 ns)::

    Startpoint: u_regfile.contexts[0].filter_words[0].word_q[2]$_DFF_P_
    Endpoint: u_regfile.contexts[0].filter_words[1].word_q[4]$_DFF_P_
    Path Type: min
                                  0.0000    0.0000   clock clk (rise edge)
         5   11.1694    0.0143    0.0163    0.1434 ^ clkbuf_leaf_5_clock_trunk_03171/Y (BUFx6f_ASAP7_75t_L)
         1    2.6092    0.0166    0.0144    0.1578 ^ u_regfile.contexts[0].filter_words[0].word_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
        28   17.8506    0.0140    0.0145    0.1723 ^ clkbuf_0__06449_/Y (BUFx12f_ASAP7_75t_L)
                        0.0146    0.0014    0.1737 ^ u_regfile.contexts[0].filter_words[0].word_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.4424    0.0151    0.0300    0.2037 v u_regfile.contexts[0].filter_words[0].word_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0151    0.0002    0.2039 v u_regfile.contexts[0].filter_words[1].word_q[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2039   data arrival time
                                  0.0000    0.0000   clock clk (rise edge)
         1    3.0454    0.0191    0.0179    0.1829 ^ u_regfile.contexts[0].filter_words[1].word_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
                        0.0175    0.0029    0.2026 ^ u_regfile.contexts[0].filter_words[1].word_q[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.1953   data required time
                                            0.0086   slack (MET)

The same FF report holds the lane link of the SS excerpt as its third path,
at +8.9 ps. Sign-off's setup reports show only the five worst paths of each
corner, which start at ``rst_n`` and ``scan_in``, so the setup slacks of the
two links below are the rows of ``sta.tsv`` in the same run. All figures in
ps, from ``build/signoff-shift-gated``:

============  =====================================================  ========  =======  ========  =======
Link          Startpoint, endpoint and gates                         Setup SS  Hold SS  Setup FF  Hold FF
============  =====================================================  ========  =======  ========  =======
Lane          ``g_lane[0].u_lane.h_q[17]`` to ``w1_q[17]/SI``,       4,866.4   24.4     4,914.6   8.9
              through ``h_gate`` and ``w1_gate``
Register      ``u_regfile.contexts[0].filter_words[0].word_q[2]``    4,867.5   28.5     4,916.4   8.6
file          to ``filter_words[1].word_q[4]/SI``, through the
              ``word_gate`` of words 0 and 1
============  =====================================================  ========  =======  ========  =======

Every one of the plain session's 2,688 endpoints has a setup row and a hold
row in sign-off's ``sta.tsv`` at SS and at FF. The worst of them:

==============  =====  ========  =======  ========  =======
Endpoints       Count  Setup SS  Hold SS  Setup FF  Hold FF
==============  =====  ========  =======  ========  =======
SI              2,105  4,761.6   24.4     4,866.4   8.6
D (lane flops)  576    4,745.5   32.7     4,855.0   12.1
``scan_out``    7      3,767.4   117.8    3,866.4   58.3
==============  =====  ========  =======  ========  =======

On ECO 1 (``build/signoff-shift-gated-eco1``) the same 2,688 endpoints have
setup and hold rows at SS and FF, and both links above have the same slacks.

Why the plain session differed
------------------------------

The kit's Liberty gives the ICG three arcs from CLK to GCLK. The only arc that
carries the rising edge has no ``when``. The two falling arcs have
``when : "(ENA) + (!ENA * SE)"`` and ``when : "(!ENA * !SE)"``. OpenSTA
treats an arc without a ``when`` as the default of its pin pair, and disables
it as soon as another arc of the same pair has a condition that the case
analysis makes true. With ``scan_en`` at 1, ``ENA + !ENA*SE`` is 1, so the
rising arc goes and only the falling arc under that condition is left. In the
plain session::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 21.45:24.72
      v -> v 19.76:22.56
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 19.92:22.78
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 19.76:22.56

``report_arrival`` on ``g_lane[0].u_lane.h_q[17]$_DFF_P_/CLK`` then shows only
``(clk v) r ---:--- f 2735.77:2777.63``. The 2,112 gated flops receive the
falling edge of clk and no rising edge, so as rising-edge flops they neither
launch nor capture. Every link that starts at one of them is left without a
launch, and every SI or D that ends at one is left without a capture, which
makes the 2,688 endpoints. ``report_disabled_edges`` lists the same two arcs
on each of the 37 gates (74 lines).

In functional mode ``scan_en`` is 0, neither condition is constant, the
default arc stays on, and the plain session with the functional SDC finds no
unconstrained endpoint. The ``asap7`` notes of ``signoff help closing`` state
this trap.

Sign-off reads the SEQ libraries from copies in its own folder
(``build/signoff-shift-gated/liberty``) in which the first falling arc of
each ICG cell has lost its ``when``. No condition can then be 1, the rising
arc stays, and the gated flops are timed on the rising edge through the gate,
as in the reports above. The plain session, run again with those copies in
place of the kit's SEQ libraries, left no unconstrained endpoint in shift. The layout tool's timer keeps the default arc with the
kit's Liberty as it is, and the same plain session run in it found no
unconstrained endpoint either. This is why the flow's own
``check_constrained`` in the shift repair stage was clean.

==================================================  ========================
Session (shift SDC unless stated)                   Unconstrained endpoints
==================================================  ========================
OpenROAD, kit Liberty, release 1.1 DEF              2,688
OpenROAD, kit Liberty, ECO 1 DEF                    2,688
OpenROAD, kit Liberty, functional SDC               0
OpenROAD, sign-off's SEQ copies                     0
Layout tool, kit Liberty                            0
Sign-off ``constrained``, item ``endpoints/shift``  0
==================================================  ========================

Conclusion
----------

The scan links out of gated registers are timed in shift at SS and FF on
release 1.1 and on ECO 1, with the clock through the gate on its rising edge,
and they meet setup and hold. The worst of them (+8.6 ps hold at FF) is the
mode's worst hold path. The constraints are not at fault, and nothing in
constraints/ needs to change. Holding ``scan_en`` at 1 describes shift
correctly. The unconstrained endpoints come from the timer's handling of the
kit's ICG arcs under that case analysis.

A project timing script that times shift in OpenROAD with the kit's Liberty
would see none of these 2,112 flops, so it must not take their absence from
its reports as a pass.

Not checked
-----------

The TT corner was timed by sign-off but is not reported here. The ECO 1 run
covered slack only, not the constrained check, on the ECO layout as another
session had built it. The plain session was taken only in the form above
(ideal clock, no parasitics), because the count does not depend on delays. No
project script was written, since sign-off's own reports show the links, so
there is no bad case.
