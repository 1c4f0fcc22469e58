Flat timing of both levels
==========================

``make flat-timing`` times ``kasai_nc`` flat: the top's routed netlist and
SPEF, with each of the eight cores' routed netlist and SPEF read through
``read_spef -path``, in OpenSTA. Each mode and corner runs in a session of its
own, and a report then reads every section of every session into one summary
and one segment table. A session that leaves a section unwritten fails, and the
report fails on any line it cannot read, on any register that no clock reaches
and on negative slack.

Run flat-r2 used the scripts of the commit that introduced this record, on both
levels built from scratch at commit 946e908. The same layouts were also timed
with the flat-r1 script and by the top's sign-off (``signoff run --only
slack``), so that all three can be compared directly.

Results
-------

Slack in ps. The flat-r1 columns are the old script on the same layouts as
flat-r2, so the differences come from the script alone.

======  ======  ==================  ==================  ==================
Mode    Corner  Setup WNS           Setup TNS           Hold WNS
                flat-r1 / flat-r2   flat-r1 / flat-r2   flat-r1 / flat-r2
======  ======  ==================  ==================  ==================
func    SS      -20.9 / -32.8       -399.0 / -1488.7    26.1 / 26.1
func    FF      156.3 / 151.2       0.0 / 0.0           -26.5 / 8.0
shift   SS      125.8 / 125.8       0.0 / 0.0           22.3 / 26.1
shift   FF      384.9 / 384.9       0.0 / 0.0           -26.5 / 8.0
======  ======  ==================  ==================  ==================

Every session of flat-r2 wrote all its sections, and no register of the
75,830 is left without a clock in either mode. The run fails on the setup
miss in ``func`` at SS, which is real (see below)::

    flat timing func_SS: negative slack (setup -32.8 ps, hold 26.1 ps)
    flat timing: failed

The port budgets now count from a top register at every corner, at the top's
own mean arrival:

======  ======  ===============  ==============  ===============  ==============
Mode    Corner  clk mean, top    clk mean, all   ring_clk mean,   ring_clk mean,
                registers ps     registers ps    top ps           all ps
======  ======  ===============  ==============  ===============  ==============
func    SS      879.2            867.7           557.9            794.1
func    FF      520.6            517.0           318.5            519.7
======  ======  ===============  ==============  ===============  ==============

``shift`` gives the same figures. The reference pins are
``u_station1.u_merge.g_source[2].entry_data[60]`` (clk, SS),
``u_station3.u_merge.g_source[1].entry_data[22]`` (clk, FF) and
``u_ring_head.out_data_q[2]`` (ring_clk, both corners).

Causes and fixes
----------------

**Port reference.** The SDC places each clock's port budget at the register
nearest the mean clock arrival, as its helper measures it. In an OpenROAD
session, as at sign-off, the helper leaves out instances of block masters, so
the cores count for nothing and the mean is the top's own. In a plain OpenSTA
session it has no database to find blocks in and leaves nothing out, so the
flat session took the mean over the top's registers together with every
register and memory clock pin of the eight cores. The reference then fell in a
core (``u_core1`` for clk and ``u_core2`` for ring_clk on these layouts; a
memory clock pin in ``u_core4`` in one flat-r1 session). The flat script now
disables the single clock input behind each core's ``clk`` and ``ring_clk``
port while the SDC is read, and enables them again before any timing is
reported. The mean then covers the top's registers only, and a check fails the
session if a reference pin lies in a core.

On these layouts the cores' registers are clocked about 12 ps before the top's
on average, so the right reference costs the ingress ports 12 ps of setup at SS.
Flat-r1's miss was therefore not produced by the reference. The reference had
also put the FF hold miss of -26.5 ps on the ingress ports, which is gone.

**Tcl errors.** The flat-r1 logs show two faults, both in the sections after the
summary. ``get_full_name`` was called on a null net or cell (OpenSTA error
2204), and ``insertion`` averaged the early and late arrival of a clock pin that
no clock reached. These read -INF and +INF, so the sum was not a number
(``domain error: argument not in valid range``). The committed script already
guarded both, and on the new layouts it ran to the end. It still skipped such
pins silently, however, and judged a session only by a line in its log. Now
every object lookup is guarded, pins without an arrival are counted in their
own column, and the report reads every section before it judges the slack.

Doing that showed a fault that the old script hid. In ``shift`` mode
``scan_en`` holds the SE pin of every ICG at 1, and OpenSTA then passes no
rising edge through the gate. The registers behind the 424 gates of both levels
were untimed (1,686 entries of the port-register groups among them), so
flat-r1's ``shift`` figures covered only ungated registers. SE only forces the
gate open, and the clock's arc through the gate is the same either way. The
session therefore holds every SE at 0 by case analysis, and OpenSTA reports
warning 1521 at each gate in ``shift``. Note that this also times the gates'
functional enables in ``shift``, at the 10 ns shift period.

**Ring hops inside a pair.** There a single top net joins ``u_core(2k)``'s
``ring_out`` pins to ``u_core(2k+1)``'s ``ring_in`` pins. OpenSTA finds no path
through two hierarchical pins on the same net, although it finds one through
either pin alone (9,517.5 ps, ``u_core0`` to ``u_core1``). Every ring hop is now
timed through the sending core's pins to the receiving core's own input
registers. The segment's nets also take the top net on a core's own pins, which
the flat cones do not contain. The stations' clock gates now count as capture
points too. Without them the ingress row read -25.0 ps while the worst path
ended at the head gate's enable.

Segments
--------

Setup and hold slack in ``func``, in ps. Pair k has ``u_core(2k)`` on the west
and ``u_core(2k+1)`` on the east of the spine. A station row holds every path
between the two stations' registers and gates, so the other bus's ready wires
are included.

============================  ====  ========  =======  ========  =======
Segment                       Nets  Setup SS  Hold SS  Setup FF  Hold FF
============================  ====  ========  =======  ========  =======
ingress port to u_station0    925   -32.8     42.2     151.2     8.0
u_station0 to egress port     262   99.4      179.1    228.1     91.6
u_station0 to u_station1      711   95.2      133.4    331.9     87.2
u_station1 to u_station0      960   -1.8      148.0    288.0     79.8
u_station1 to u_station2      640   72.6      104.7    327.0     69.8
u_station2 to u_station1      922   133.0     74.3     352.9     38.3
u_station2 to u_station3      662   76.5      133.0    357.3     73.5
u_station3 to u_station2      951   125.3     67.5     349.0     41.8
u_station0 to u_core0 (west)  273   87.0      221.4    357.7     112.8
u_core0 to u_station0         591   77.3      153.1    323.4     71.0
u_station0 to u_core1 (east)  272   86.8      216.9    359.7     109.9
u_core1 to u_station0         598   73.0      146.2    316.1     66.0
u_station1 to u_core2 (west)  234   107.1     210.7    350.2     100.1
u_core2 to u_station1         547   135.1     99.5     348.3     59.4
u_station1 to u_core3 (east)  232   100.2     190.1    344.7     82.5
u_core3 to u_station1         596   107.2     94.0     340.8     53.2
u_station2 to u_core4 (west)  237   82.7      192.0    358.4     75.8
u_core4 to u_station2         564   127.2     118.6    350.1     58.9
u_station2 to u_core5 (east)  237   87.5      190.4    358.6     78.1
u_core5 to u_station2         571   83.6      128.0    331.0     62.4
u_station3 to u_core6 (west)  199   118.4     205.2    365.3     95.7
u_core6 to u_station3         507   119.4     99.6     343.5     56.4
u_station3 to u_core7 (east)  198   122.3     225.7    380.9     100.7
u_core7 to u_station3         522   90.4      106.3    339.7     63.5
u_ring_head to u_core0        38    9495.9    231.2    9772.6    84.3
u_core0 to u_core1            9     9517.5    211.6    9762.5    92.4
u_core1 to u_core2            43    9176.7    400.5    9638.6    168.6
u_core2 to u_core3            9     9512.4    213.6    9761.4    94.9
u_core3 to u_core4            221   8519.4    908.7    9374.2    320.3
u_core4 to u_core5            9     9512.1    216.2    9760.6    96.6
u_core5 to u_core6            54    9059.2    550.0    9559.7    259.1
u_core6 to u_core7            9     9516.1    217.5    9762.3    97.2
u_core7 to u_ring_head        133   7888.4    1444.8   8852.2    859.9
============================  ====  ========  =======  ========  =======

The ``shift`` table, with the same rows, is written beside it. Its worst row is
the ingress ports, at 5,557 ps of setup at SS and 8.0 ps of hold at FF. Each
ring hop inside a pair is nine top nets across the spine, none of them 50 um
long, so the layer count has nothing to report for them.

The setup miss
--------------

The 20 worst endpoints, which the report lists, all lie in ``u_station0``
(TNS -1,488.7 ps; the number of endpoints that miss was not counted). The worst
is the enable of the ingress buffer's head gate, reached from
``ingress_data[25]`` through ten cells::

    931.5  931.5   clock network delay (propagated)
    270.0 1201.5 v input external delay
          1415.2 v u_station0.u_fork.u_buffer.u_head_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)
    774.2 1454.2   clock network delay (propagated)
          -32.8   slack (VIOLATED)

The gate's clock arrives 157 ps before the reference's, as it does for a gate
ahead of its registers. The top's sign-off on the same layout misses at the
same place (``setup/func/SS: -0.026576 ns``, ``ingress_data[23]`` to the same
enable, 89 endpoints), so flat timing and sign-off agree. The miss belongs to
the design of the ingress path and is not caused by the flat run.
``u_station1`` to ``u_station0`` also misses, by 1.8 ps.

Unchecked
---------

* Sign-off's clk reference is another ``u_station1`` register
  (``u_merge.main_data[3]`` at SS), which in the flat session is clocked 2.8 ps
  after the flat reference. Sign-off extracts its own parasitics, and flat
  timing reads the flow's SPEF. Flat timing's ingress setup (-32.8 against
  -26.6 ps) and FF hold (+8.0 against sign-off's +0.2 ps at ``egress_ready``)
  differ by that much, and the remainder was not traced further.
* SS and FF read the same SPEF, because the platform holds one RC corner.
* The flat-r1 errors were taken from that run's logs. They did not recur here,
  and the layout they came from was not rebuilt.
* These layouts are the RTL freeze's (946e908). Changes to the core's grid made
  after it have not been timed flat.

Run flat-r3: the final layouts
------------------------------

Run flat-r3 timed the layouts of commit 421234d, the ones of the recorded
whole sign-off runs (the core's denser straps and constant-output ties, the
top's spine trunk, new grid and clock gates without the DC variants), with the
scripts of flat-r2. Every section of every session was read::

    mode   corner  setup_wns  setup_tns  hold_wns  hold_tns
    func   SS            5.7        0.0      21.7       0.0
    func   FF          161.8        0.0       8.4       0.0
    shift  SS          118.5        0.0      21.7       0.0
    shift  FF          385.6        0.0       8.4       0.0
    flat timing: met, every section read

The ingress segment has +9.3 ps of setup at SS and +8.4 ps of hold at FF, the
least of the spine. The top's own sign-off on the same layout gave +5.1 ps of
setup and +3.3 ps of hold. The bus plan's segment table now comes from this
run.

Run flat-r4: sign-off's parasitics
----------------------------------

Up to flat-r3, both corners read the flow's ``6_final.spef`` of each level,
while sign-off extracts afresh and times its slow corner with maximum RC and
its fast corner with minimum RC. Flat timing now reads sign-off's SPEFs: SS
reads ``parasitics/SS.spef`` and FF reads ``parasitics/FF.spef`` from the
folder of each level's sign-off run (``build/signoff/neuron_core`` and
``build/signoff/kasai_nc`` unless ``FLAT_CORE_SIGNOFF`` and
``FLAT_TOP_SIGNOFF`` say otherwise). A whole run and a run of ``--only
slack`` both leave them there. ``make flat-timing`` stops before any session
when a file is missing or older than its level's DEF. ASAP7 has one set of
extraction rules, so sign-off extracts each level once and writes equal SS, TT
and FF files (``cmp`` finds no difference). No spread of RC between corners is
timed, here or at sign-off, and the typical corner is not timed flat.

Each session also lists the drivers that the SPEFs leave without parasitics.
On these layouts there are 313, all on nets without a load (the unused carry
outputs of 39 full adders in each core, and one buffer of the top's clock
return whose output has no load). The flow's SPEFs leave out exactly the same
drivers. The report
fails on any driver of a loaded net without parasitics.

Both runs timed copies of the routed core and of the routed top from before
the top's current RTL change. ``signoff run signoff/neuron_core.toml --only
slack`` and the same for ``kasai_nc``, each with its own ``--out``, gave the
SPEFs and the same slack as the recorded whole runs (core +10.9 ps setup and
+9.9 ps hold, top +5.1 ps and +3.3 ps), and the old script on the same copies
gave flat-r3's figures to the tenth. These are therefore flat-r3's layouts,
and the differences below come from the parasitics alone. Both ran with
``FLAT_JOBS=2 FLAT_THREADS=2``, and every section of every session was read.

======  ======  ===============  ===============  ===============
Mode    Corner  Setup WNS ps     Hold WNS ps      clk mean, top
                flat-r3 / r4     flat-r3 / r4     flat-r3 / r4 ps
======  ======  ===============  ===============  ===============
func    SS      5.7 / 5.1        21.7 / 17.7      838.3 / 857.5
func    FF      161.8 / 153.9    8.4 / 3.3        510.5 / 532.9
shift   SS      118.5 / 127.3    21.7 / 17.7      838.3 / 857.5
shift   FF      385.6 / 389.5    8.4 / 3.3        510.5 / 532.9
======  ======  ===============  ===============  ===============

TNS is 0.0 in every session of both runs. With sign-off's parasitics the
clock reaches the top's registers about 20 ps later at both corners, and
segment slacks move by up to 20 ps either way (``u_station0`` to
``u_station1`` from 32.0 to 14.7 ps of setup, ``u_station2`` to
``u_station1`` from 38.8 to 19.6 ps). The worst setup moves from a path
inside the cores (``u_scatter.g_bank[4].u_pipe.value0_q[9]``, 5.7 ps) to the
top's reset synchronizer into ``u_station1`` (5.1 ps). For each of the top's
sign-off items below, flat timing now finds the same worst path with the same
slack::

    flat-r4   setup func SS  5.1 ps   u_rst_sync/stage4_q to u_station1.u_merge.g_source[0].entry_valid
    sign-off  setup/func/SS: 0.005107 ns, the same path
    flat-r4   hold  func SS  17.7 ps  ingress_data[63] to u_station0.u_fork.u_buffer.head_data[35]
    sign-off  hold/func/SS:  0.017676 ns, the same path
    flat-r4   hold  func FF  3.3 ps   ingress_data[63] to u_station0.u_fork.u_buffer.skid_data[37]
    sign-off  hold/func/FF:  0.003302 ns, the same path

The ingress segment has 13.5 ps of setup at SS (9.3 before) and 3.3 ps of hold
at FF (8.4 before). The cores' own worst setup in the flat session is 12.9 ps
(``u_scatter.g_bank[1].u_pipe.sum_q[23]``), against 10.9 ps in the core's
sign-off alone. The bus plan's tables now come from flat-r4.

Not checked: the spread of RC between corners, which the platform cannot
give; the typical corner; paths through the memories, whose single typical
view serves both corners.
