Release runs
============

Release 1.3
-----------

After the closing run of commit ebd319c (``runs/closing.rst``), the sign-off
command ran once more at each level with ``--release`` on that run's clone and
build, with the ``runs/signoff.csv`` that the closing run had just written and
an empty ``signoff/pending``: the core first with ``-j 4``, beside the hand-off
views, and the top after it with ``-j 6``, with the commands of release 1.1
below. Verdicts::

    SIGNOFF PASS neuron_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    kasai_nc: not finished (26 checks passed, DRC still running when the session ended)

The core's run took 30 minutes and gave the closing run's figures. The top's
run, started after it, had passed every check but DRC after 63 minutes and had
not ended; its verdict is not recorded. Release 1.3 is not declared in any
case, because ``make handoff`` fails its port comparison on one port
(``runs/handoff.rst``).

Release 1.2
-----------

After the closing run of commit b72c542 (``runs/closing.rst``), the sign-off
command ran once more at each level with ``--release`` on that run's clone and
build: the same layouts, the ``runs/signoff.csv`` that the closing run had just
written, and an empty ``signoff/pending``. The core ran first with ``-j 4``,
beside the hand-off views, and the top after it with ``-j 6``, with the same
commands as for release 1.1 below. Verdicts::

    SIGNOFF PASS neuron_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kasai_nc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against the closing run's whole runs, ``record`` passes at each level, and
every other check gives the same figures: the core's setup +13.4 ps, hold
+9.5 ps and power 43.5 mW, the top's setup +19.0 ps, hold +15.3 ps, IR drop
0.822% and power 353.1 mW. The core's run took 27 minutes and the top's
57 minutes.

Release 1.1
-----------

After the closing run of commit e895b6d (``runs/closing.rst``), the sign-off
command ran once more at each level with ``--release`` on that run's clone
and build: the same layouts, the ``runs/signoff.csv`` that the closing run had
just written, and an empty ``signoff/pending``. Each run had a folder of its
own, the core first with ``-j 4`` and the top after it with ``-j 6``::

    signoff run signoff/neuron_core.toml -j 4 --release --out build/signoff/neuron_core.release
    signoff run signoff/kasai_nc.toml -j 6 --release --out build/signoff/kasai_nc.release

Verdicts::

    SIGNOFF PASS neuron_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kasai_nc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against the closing run's whole runs, ``record`` passes at each level, and
every other check gives the same figures: the core's setup +10.9 ps and hold
+9.9 ps, the top's setup +20.5 ps, hold +15.2 ps, IR drop 1.436% and power
1,078.9 mW. The core's run took 38 minutes, beside the closing run's flat
timing and the hand-off views, and the top's 64 minutes. The same checks are
not applicable as for release 1.0 below.

Release 1.0
-----------

After the closing run (``runs/closing.rst``), the sign-off command ran once
more at each level with ``--release``, which applies the release bars and
fails on any open item. Both runs used the closing run's clone of commit
074f09b and its build: the same layouts, the ``runs/signoff.csv`` that the
closing run had just written, and an empty ``signoff/pending``. Each run had a
folder of its own (``--out build/signoff/NAME.release``), so the closing run's
folders, whose parasitics flat timing and the hand-off views read, were kept.
The core ran first with ``-j 4`` and the top after it with ``-j 6``, one whole
run at a time.

::

    signoff run signoff/neuron_core.toml -j 4 --release --out build/signoff/neuron_core.release
    signoff run signoff/kasai_nc.toml -j 6 --release --out build/signoff/kasai_nc.release

Verdicts
~~~~~~~~

::

    SIGNOFF PASS neuron_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kasai_nc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``report.json`` of each run says ``"release": true``. Against the closing
run's whole runs, ``record`` now passes at each level (20 figures at the core,
17 at the top, each within 2% of ``runs/signoff.csv``, a slack within
2% of the period), and every other check gives the same figures: the core's
setup +10.9 ps and hold +9.9 ps, the top's setup +2.8 ps, hold +0.4 ps, port skew 20.9 ps, IR drop 1.435% and power 1,078.8 mW.

The core's run took 31 minutes, beside the closing run's flat timing and the
hand-off views on the same machine. The top's took 66 minutes (its last check ended at 3,970 s), beside a run of ``.ci/run`` on a clean clone of commit a131b27, and its ``levels`` check passed.

Not applicable at both levels, with the command's reasons: ``rebuilt`` (no
``[[rebuilt]]`` view is listed, since no view is committed), ``frozen`` (the
configuration freezes nothing, as there is no ECO), ``antenna`` (the kit has no
antenna rules) and ``faults`` (no ``[[fault]]`` is listed). At the core
``levels`` is not applicable too, because no macro of the core is a hardened
block.
