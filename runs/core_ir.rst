Static IR drop of the core
==========================

The core's grid has M1 and M2 rails and M5 straps, and the straps are the
block's supply pins. Sign-off feeds each rail over those straps, so the drop
it reports builds up entirely below M5. Before this change, straps stood at a
5.4 um pitch and the core dropped 1.059% on VDD and 0.998% on VSS against a
limit of 0.75%. The strap pitch is now 2.52 um, with a strap pair centered
over every register-file bank, and the drop is 0.391% and 0.371%.

Cause
-----

Each ``fakeregfile_64x64`` bank draws 9.54 mW at TT (8.04 mW from its Liberty
clock-pin power plus the 1.5 mW estimate), which is 13.6 mA in a macro 8.36 um
wide. Its VDD pins are 19 M4 rows, 0.096 um high, and the solver takes each
row's current at the row's middle. At a 5.4 um pitch the nearest straps over
bank 4 stood 2.6 and 2.8 um from the middle (x = 87.97 and 93.37 um, with the
middle at 90.80 um). Each row took about 0.76 mA, half from either side. The
east half (0.39 mA) came through a V4 via of two cuts (5.9 ohms, 2.3 mV) and
2.6 um of M4 (13 ohms, 5.1 mV), which gives the 7.41 mV seen at sign-off.

The cells were close to the limit on their own: 0.59% on VDD and 0.77% on VSS,
at the clock buffers that drive the banks' clock pins. The rows east of a bank
column start at 66.8 um, past the straps at 66.2 and 66.4 um, which lie in
the halo with no rails under them. These buffers were therefore fed from one side only,
3 to 5 um along the M1 and M2 rails, and through a single via stack of about
20 ohms (V2 three cuts, V3 and V4 two cuts each).

Fix
---

The straps keep their width (0.12 um) and spacing (0.072 um), and the pitch
falls to 2.52 um. The two bank columns stand 30.24 um apart, which is exactly
twelve pitches, so ``pdn.tcl`` takes the offset from the middle of the west
column and a pair then stands over the middle of every bank, VDD and VSS each
0.096 um from it. The script warns when a bank is not under a pair, which is
what will happen if the banks move. Strap width does not matter in this
analysis, because sign-off takes the straps as ideal sources. Denser
straps help both the banks and the cells, and the top's M6 straps get more
places to drop vias onto the core.

Pitches and offsets were compared first on the routed database. The grid was
rebuilt there and solved with OpenROAD's ``analyze_power_grid``, using
sign-off's layer resistances and instance powers (macros included). On the
old grid this gave sign-off's figures to the microvolt.

=====================  =============  =============  ==============
Straps (trial)         banks VDD/VSS  cells VDD/VSS  note
=====================  =============  =============  ==============
5.4 um, as built       1.06 / 1.00%   0.59 / 0.77%   sign-off's run
2.7 um, best offset    0.53 / 0.46%   0.46 / 0.51%   no pitch fits both columns
3.024 um, centered     0.41 / 0.39%   0.64 / 0.69%   cells too far
2.52 um, centered      0.39 / 0.37%   0.32 / 0.39%   chosen
=====================  =============  =============  ==============

Asking pdngen for more V4 cuts onto the macros' pins (``-max_rows 2``,
``-cut_pitch``) still gave a via of one row of two cuts, so the banks' figure
now comes mostly from that via.

Results
-------

Sign-off figures on the routed core, before (commit 946e908) and after. A
rebuild of the final flow gave the same DEF byte for byte as the run that
was checked.

==========================  =====================  =====================
Figure                      before (5.4 um)        after (2.52 um)
==========================  =====================  =====================
IR drop, VDD                1.059% (7.41 mV)       0.391% (2.74 mV)
IR drop, VSS                0.998% (6.98 mV)       0.371% (2.60 mV)
worst place                 bank 4, (90.8, 74.4)   bank 0, (60.6, 74.4)
power at TT                 133.97 mW              133.90 mW
setup slack, func SS        +18.9 ps               +14.8 ps
hold slack, FF              +9.2 ps                +9.0 ps
router violations           0                      0
signal wire length          459,818 um             464,423 um
signal vias                 492,536                519,223
M5 tracks after derating    649,060                570,400
==========================  =====================  =====================

Lines from the after runs::

    PASS  power        4 of 4 items passed, 255 s
    drop/VDD: 0.39114 % (at most 0.75), 2.74 mV at u_scatter.g_bank[0].u_pipe.u_ram.u_macro (60.556, 74.4)
    drop/VSS: 0.37071 % (at most 0.75), 2.6 mV at u_scatter.g_bank[0].u_pipe.u_ram.u_macro (60.556, 74.4)
    PASS  slack        42 of 42 items passed, 298 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  routing      6 of 6 items passed, 183 s
    PASS  macros       19 of 19 items passed, 185 s
    PASS  drc          3 of 3 items passed, 468 s
    PASS  lvs          7 of 7 items passed, 73 s
    PASS  clocks       16 of 16 items passed, 409 s
    PASS  electrical   13 of 13 items passed, 214 s

The ir check itself still reported a fail, but only because the open row for
the core's drop was still listed. That row is now removed.

Unchecked and open
------------------

The straps take more of M5, and the M2 to M5 via stacks take more of M3. The
global router's final congestion count rose from 329 to 916 gcell edges,
mostly around the synapse pin channel near (28, 166) um. The tightest
area there went from 119% to 128% of what detailed routing can fill, and the
share of the die above 100% from 2.5% to 3.2%. Detailed routing still ended
with no violations. Setup lost about 4 ps at SS.

The top has not been rebuilt on the new core. Its routing, timing and drop
with the new core views are therefore unchecked. The drc, lvs, clocks and
electrical checks were also run on the core, and all four pass. DRC sampled
54 of the die's 270 windows. The rest of the core's sign-off (gatesim,
equivalence, crossings and the others) was not run for this change.
