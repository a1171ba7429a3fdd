RTL freeze
==========

With the RTL frozen, the core outline no longer follows the synthesized area.
It is fixed in the flow settings (``core_width``, ``core_height``) and the
floorplan stage only prints the utilization that the netlist gives in it. The
same run names the SRAM clock buffers apart from their nets, which the first
sign-off run had found.

Outline
-------

The outline is sized from the first placed netlist with the scan flops in, on
the current RTL (LANES = 4). Its standard cells take 4,469.9 um2 and the seven
SRAMs (16.72 by 84 um each) take 9,831.36 um2, so 52% utilization needs a core
of 14,301.3 / 0.52 = 27,502 um2, or 287.24 by 95.75 um at 3:1.

The core height must be a multiple of 2.16 um and the width a multiple of
0.216 um, so that rows, tracks and sites line up with both core edges. The
height rounds to 44 steps (95.04 um). The width that keeps the area, 289.44 um,
would give 3.045:1, so the width is taken as three times the height, 285.12 um
(1,320 steps). A height of 45 steps (97.20 by 291.60 um) would give 50.5%
instead of 52.8%. The die adds 2.16 um above and below and three times that at
the sides, so it keeps the core's ratio.

=================  =====================  =============
Figure             Value                  Rule
=================  =====================  =============
Core               285.12 x 95.04 um      3.000:1
Core area          27,097.8 um2
Utilization        52.8%                  cells and SRAMs at first placement
Die                298.08 x 99.36 um      29,617.2 um2
=================  =====================  =============

The floorplan stage stops if a fixed size is off its grid, and the floorplan
check compares the layout's core with the fixed outline. On the layout from
before the freeze it fails as it should::

    FAIL frozen: core 285.984 x 95.040 um, fixed at 285.120 x 95.040 um

SRAM clock names
----------------

The clock stage gave each SRAM its own clock buffer and named both the
buffer and its output net ``sram_clock_N``. Verilog gives instances and nets
one name space, so the netlist reader of sign-off stopped on ``final.v``
("Cannot add cell `\sram_clock_0' because a signal with the same name was
already created"). The nets were routed and extracted in full (two pins, six or
seven resistors each), but a timer reading ``final.v`` with the SPEF found the
SRAM clock pins of these nets unannotated::

    Found 7 partially unannotated drivers.
     sram_clock_0/Y
      u_coef_mem.g_sram\[0\].u_sram.u_macro/clk

With only the buffer renamed in copies of the same netlist and SPEF, the timer
finds no partial net. The buffers are now ``sram_clock_buffer_N`` on nets
``sram_clock_N``. Every stage checks before it saves that no instance shares
its name with a net or port, and the flow's fault tests plant such a clash
(a scan flop's output net renamed after the flop), which placement stops on::

    1 instances share their name with a net or port: g_lane\[0\].u_lane.coefficient_q\[0\]$_DFF_P_ (net)

Scan enable
-----------

In the new outline, timing-driven placement put a clock inverter (CKINVDCx16)
on scan_en behind an ordinary one. The scan enable tree took only BUF and INV
cells for buffers, so placement stopped with "rebuffer24/A takes scan_en
inverted". CKINVDC cells now count as inverters and are removed with the rest.

Results
-------

Both runs are from synthesis through GDS. The run before the freeze is
route-adjusted in the run table, the run after it is rtl-freeze.

================================  ==================  ==================
Figure                            Before              After
================================  ==================  ==================
Core                              285.984 x 95.04 um  285.12 x 95.04 um
Die                               298.944 x 99.36 um  298.08 x 99.36 um
Utilization at first placement    0.532               0.534
Placed setup WNS (func, SS)       +44.0 ps            +46.2 ps
Placed cells                      27,486              27,483
Setup WNS (func, SS, routed)      +32.3 ps            +28.8 ps
Setup TNS                         0                   0
Hold WNS (FF)                     +8.1 ps             +9.0 ps
Global route overflow             0                   0
Router violations                 0                   0
Cells                             31,806              31,960
Cell area                         4,880.5 um2         4,894.1 um2
Utilization                       0.541               0.543
Instance and net name clashes     7                   0
SRAM clock nets partly annotated  7                   0
================================  ==================  ==================

The utilization at first placement counts every instance of the first
placement (taps, port buffers and SRAMs included). The final netlist is
equivalent to the RTL with scan_en held at 0, and the floorplan, layout and
flow fault checks pass. The whole layout takes 2 minutes 11 seconds on 6
threads.

Not checked
-----------

Sign-off has not run on this layout. The annotation of the SRAM clock nets was
checked with the flow's own extraction, not with the one sign-off makes.
