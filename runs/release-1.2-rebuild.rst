Release 1.2 rebuilt from main
=============================

From release 1.3 the sources on main carry ECO 1, so release 1.2 is rebuilt
from its own commit. ``make release-1.2`` takes commit 684c037 with ``git
archive`` into ``build/r12/tree`` and runs that commit's own make there, at
the release run's eight threads and with none of main's make settings in its
environment: release 1.1's synthesis, layout and views, then ECO 1's patched
copy of the sources, its synthesis, the ECO stage and its views. It then
compares 32 built files with ``runs/release-1.2-files.sha256``, which
``make release-1.2-manifest`` wrote from the build folder of run release-1.2.
The digests leave out only the GDS time stamps and the SPEF date. Last, it
compares ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` on main with ECO
1's patched copy of release 1.1 that the commit's make wrote.
``make release-1.2-signoff`` then runs the commit's own ``make signoff``,
which signs off release 1.1 as frozen and ECO 1, each with its project checks.

Run release-1.2-rebuild was ``make release-1.2-signoff SIGNOFF_FLAGS=--release``
in a checkout of main at commit a1e8475, after the fold of ECO 1. It
took 56.9 minutes, of which about 8 were the rebuild and the comparisons::

    release_files: 32 files equal the release's, by runs/release-1.2-files.sha256
    release-1.2: rtl, model, tb and tests/cases equal ECO 1's patched copy of release 1.1
    SIGNOFF PASS tomintoul: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tomintoul-eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
    PASS  record       16 of 16 items passed, 0 s
    eco1-physical: pass

Both lock checks were not applicable (see below).

Since release 1.3's clock gates changed main's RTL, ``make release-1.2``
compares ECO 1's patched copy with the sources of the commit that folded ECO
1 (0cd5fe2) in place of main's. In run release-1.3, which rebuilt release 1.2
for the comparison of the abstract, it gave::

    release_files: 32 files equal the release's, by runs/release-1.2-files.sha256
    release-1.2: rtl, model, tb and tests/cases of the fold (0cd5fe2a20a0ac9912a1729a5e12a99f0b67936d) equal ECO 1's patched copy of release 1.1

The record check of each configuration compared the run's figures with the
commit's own ``runs/signoff.csv`` and passed, and the figures are those of run
release-1.2 to the last digit shown there: setup +38.5 ps at SS, hold
+8.6 ps at FF, 4,933.87 um2 of cells, 60.0 mW (an estimate), IR drop 1.20%.
Both views checks, both routing checks of the abstract, the ECO's paths
through the spare cells and every project script passed.

What differs from the release run
---------------------------------

The lock check is not applicable here. The sign-off command compares a
project with the locked copy beside its checkout, and ``build/r12/tree`` has
none. Release 1.1's testbench could not pass it anyway, because the locked
testbench is now release 1.2's, which carries ECO 1. The check passes on
main, whose testbench equals the locked one. Each configuration ran 28 or 30
checks where the release run ran 29 and 31, the difference being the lock
check alone. The DRC draws of ECO 1 (``make eco1-drc-draws``) were not run
again.

``make release-1.2`` runs without the sign-off and takes about 8 minutes.
``make release-1.2-bad`` shows the comparison failing on a manifest with one
digest changed, and ``make fold-check`` on main shows the patch coming out of
the sources and going back in with no fuzz.
