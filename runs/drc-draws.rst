DRC draws
=========

Sign-off's DRC deck runs on 60 of the die's 300 windows (a grid of 30 by 10
squares of 9.936 um), and ``--seed`` draws others. The drc check ran on the
layout with spare cells (run spare-cells) eleven times: the default draw and
ten further draws, seeds 1 to 10, each with its own output folder, two to four
side by side at ``-j 4``. The draws ran on a copy of the configuration whose
files pointed at build/flow-spares, which is equal byte for byte to the layout
that build/flow later rebuilt and signed off. ``make drc-draws`` runs the same
draws on build/flow, and ``make drc-windows`` counts what they cover.

Every draw passed, with no marker outside the rules that stock blocks break
too. The windows that each draw covered were read from its cut GDS files by
``scripts/drc_windows.py``:

=====  ===========  =============  =================  ==============  ========
Seed   Covered      New windows    Windows in all     Stock markers   Time (s)
=====  ===========  =============  =================  ==============  ========
0      60           60             60                 31,213          1,184
1      60           32             92                 29,510          1,269
2      60           22             114                29,694          1,078
3      60           14             128                31,563          1,240
4      60           5              133                31,178          1,365
5      60           9              142                28,552          1,257
6      60           9              151                30,401          1,460
7      60           3              154                30,830          1,498
8      60           5              159                28,408          1,509
9      60           5              164                29,292          1,046
10     60           7              171                28,404          1,099
=====  ===========  =============  =================  ==============  ========

The eleven draws cover 171 of the 300 windows (57.0%), short of the four
fifths aimed at, and no draws beyond these ten were run. The
draw favours windows that hold many signal wires, so later draws mostly
repeat the centre of the die. The windows never drawn lie over the five
coefficient SRAMs at the west end and the two soft-bit SRAMs at the east end,
where only a few M5 to M7 wires cross the SRAMs' empty cells. Covered windows
by row, north at the top, west at the left (``#`` drawn)::

    ##############...##.######.#..
    ....#.#..#...######.#####....#
    ..#.....#...#.##...######..##.
    ..#.##....##..###########.#...
    ..####......##############....
    ..#..#.#..#.############...#.#
    ..#..#.#.#..#######...##...#..
    ..####.#.##.#######.....####..
    ....####.##.######...#....##..
    ....##.#.##########..#######..

Stock markers by rule, the fewest and most in one draw. None is judged, and
the rules are the same in every draw:

================  ======  ======
Rule              Fewest  Most
================  ======  ======
LIG.LISD.S.7      104     364
LIG.S.4-5         2,260   2,818
M1.S.2            2,244   2,795
M4.S.3            13      23
M4.S.4            3       12
M4.S.5            755     1,000
M5.S.5            92      152
V0.S.1            39      116
V1.S.4            10      16
V2.M3.AUX.2       3,248   3,579
V4.M5.AUX.2       7,250   7,710
V5.M6.AUX.2       3,520   4,124
V6.M7.AUX.2       2,917   3,534
V7.M8.AUX.2       4,701   7,119
================  ======  ======

Not checked: 129 windows, most of them over the SRAMs, have never been through
the deck, and the SRAMs themselves have no layout in the kit, so the deck sees
them only as their LEF pins.
