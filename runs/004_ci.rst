==========================================================
Run 4: continuous integration from a clean checkout
==========================================================

``.ci/run`` was run once on a fresh clone of commit e030b13 in a folder of
its own, with an empty build folder and an empty home, the way CI runs it.
It rebuilt the netlist from the RTL and gave the same figures as run 3::

    33 passed in 5.55s
    PASS  bench        16 of 16 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 53 s
    OPEN  mutants      1 of 2 items passed, 795 s
    worst slack max 15.20
    [INFO GPL-1014] Final placement area: 11480.68 (+4.55%)
    ci_check (func): clean
    ci_check (shift): clean
    check_floorplan: 0 misses

The netlist had 72,468 cells, as in run 3, so synthesis repeats from a clean
checkout. Global placement took 12 min 56 s on four threads and synthesis
7 min 15 s. The mutant check is open on its listed item only (23 of 30
mutants caught over all modules, 18 of 20 in control logic).

The whole run took about 45 minutes, against the 20 minutes that CI aims
at. Synthesis, global placement and the mutant check take most of it.
