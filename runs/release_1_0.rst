Release 1.0
===========

Release 1.0 of ``woad_tpr`` is run 11's final database, built by the flow and RTL of commit adf812d.

What was run
------------

#. A clean clone of the repository at commit adf812d, at the path of the build folder's stamps, with ``build/`` a link to a folder under ``/var/cache``; the folder held run 11's stages, and no stage was rebuilt.
#. ``make signoff``: ``make final``, ``scripts/xcheck``, ``scripts/scan_flush``, ``scripts/clock_report`` and ``signoff run signoff/woad_tpr.toml -j 8 --record --out build/signoff/full``. Verdict SIGNOFF PASS; the figures are in ``r11_signoff.rst``.
#. ``make views`` in the same clone, after ``make final`` and before the release run: every view written from ``final.odb`` and read back (``READBACK PASS`` for LEF, abstract and GDS, and timing at SS, TT and FF).
#. ``signoff run signoff/woad_tpr.toml -j 6 --release --out build/signoff/release`` in the same clone, started once the views were built, while the sign-off run of step 2 was still running.
#. Commit e4758c7, which adds the run's records and ``runs/signoff.csv``, passed ``bash .ci/run`` in a clean clone with an empty HOME (``CI PASS make ci``).

Release run
-----------

The tool's own lines, in the order the checks ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  bench        14 of 14 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 97 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  grid         7 of 7 items passed, 401 s
    PASS  placement    4 of 4 items passed, 523 s
    PASS  gatesim      22 of 22 items passed, 602 s
    PASS  lvs          7 of 7 items passed, 622 s
    PASS  rtl          7 of 7 items passed, 782 s
    PASS  macros       7 of 7 items passed, 928 s
    PASS  mutants      2 of 2 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 2193 s
    PASS  power        3 of 3 items passed, 2541 s
    PASS  crossings    6 of 6 items passed, 2576 s
    PASS  ir           2 of 2 items passed, 3591 s
    PASS  parasitics   3 of 3 items passed, 3987 s
    PASS  electrical   25 of 25 items passed, 3988 s
    PASS  slack        72 of 72 items passed, 3991 s
    PASS  corners      17 of 17 items passed, 3991 s
    PASS  exceptions   3 of 3 items passed, 4997 s
    PASS  constrained  33 of 33 items passed, 4998 s
    PASS  clocks       20 of 20 items passed, 4998 s
    PASS  sdc          38 of 38 items passed, 4999 s
    PASS  routing      6 of 6 items passed, 5337 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 153 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_prior_latency_cycles=2066 bench_sector_cycles=2048 bench_iteration_cycles=4096 bench_bist_cycles=7692 synth_cells=64238 die_area_um2=1.2422e+05 core_area_um2=1.2111e+05 cell_area_um2=10926 wire_length_um=8.0555e+05 power_mw=137.09 period_ns=0.943 setup_slack_ns=0.000913 hold_slack_ns=0.001666 timed_endpoints=1.4689e+05 exceptions=8 excepted_endpoints=0
    SIGNOFF PASS woad_tpr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its ``record`` check compared the 16 figures with ``runs/signoff.csv`` as step 2 wrote it: every figure within its tolerance, none missing.
``report.json`` of the run gives ``release: true`` and no check left out.

What the release leaves thin or open is listed in ``r11_signoff.rst`` (Weaknesses) and in the README.
