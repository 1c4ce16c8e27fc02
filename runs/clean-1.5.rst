clean-1.5: make signoff from a clean clone
==========================================

``make signoff`` from a clean clone of commit 417a263 with an empty HOME and
no environment beyond PATH, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and
``TMPDIR``, as ``.ci/run`` sets them. It built the three levels from their
sources, ran each level's whole sign-off run at ``-j 8`` with ``--record``,
its own checks, its views check and its equivalence check, and ended with
status 2 (make's status for a failed recipe) after 201 min 5 s. The layouts
are release 1.5's: the 18 figures that each level's run wrote to the
clone's ``runs/signoff.csv`` (slacks, power, cells, wire length, bench
figures and more) left that file byte for byte as committed, and the final
DEFs of ``nebo_vwr`` and ``nebo_vwr_1600`` equal those that the working tree
built from the same files (MD5 ``63a794539fbe...`` and ``5d3face4fc64...``;
``nebo_vwr_1500``'s, ``3b9ecf847882...``, was not built in the working
tree).

The summary that ``make signoff`` printed at its end::

    make signoff, by level and part:
    nebo_vwr own checks: passed (check-floorplan-routed clock-report crossing-report slvt-share scan-flush reset-xcheck hold-buffers)
    nebo_vwr: passed (base-signoff-run base-own-checks views-check base-equivalence)
    nebo_vwr_1500 own checks: passed (check-floorplan-routed clock-report crossing-report slvt-share scan-flush reset-xcheck hold-buffers unit-area reset-xcheck-netlist)
    nebo_vwr_1500: passed (repair-signoff-run repair-own-checks repair-views-check repair-equivalence)
    nebo_vwr_1600 own checks: FAILED: clock-report
    nebo_vwr_1600: FAILED: grade-own-checks
    make signoff: FAILED: grade-signoff

Sign-off
--------

================ ============ ========== ========= ====== ========== ========== ============
Level            Verdict      Checks     Setup     Hold   IR drop    Power      Clock slew
================ ============ ========== ========= ====== ========== ========== ============
nebo_vwr         SIGNOFF PASS 27 passed  +45.6 ps  +8.6   1.57%      288.2 mW   34.3 ps
nebo_vwr_1500    SIGNOFF PASS 28 passed  +63.3 ps  +9.3   1.70%      288.4 mW   33.0 ps
nebo_vwr_1600    SIGNOFF PASS 28 passed  +30.7 ps  +6.4   1.64%      307.4 mW   59.9 ps
================ ============ ========== ========= ====== ========== ========== ============

Setup is the worst slack at SS in both modes, hold the worst at every corner,
IR drop the worse rail, power at TT on the workload, clock slew the worst
clock-pin slew at TT (figures of each run's ``report.json``). Not applicable
in all three: lock (the clone stands outside the workspace, so there is no
lock to compare), antenna, rebuilt, levels, faults, and record (each run
wrote its figures to the clone's ``runs/signoff.csv`` and compared none);
release 1.1's level also has no frozen table. The release-1.5 runs in the
working tree passed record and lock as well (29 checks each).

Lines from the grade's run::

    PASS  frozen       4 of 4 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 460 s
    PASS  slack        42 of 42 items passed, 832 s
    PASS  clocks       28 of 28 items passed, 2441 s
    PASS  drc          3 of 3 items passed, 3231 s
    PASS  gatesim      24 of 24 items passed, 3275 s
    PASS  mutants      2 of 2 items passed, 3499 s
    SIGNOFF PASS nebo_vwr_1600: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Own checks
----------

Every own check, views check and equivalence check of ``nebo_vwr`` and
``nebo_vwr_1500`` passed; on the grade every one passed but the clock
report, whose transmit register rows read::

    corner  transmit registers  earliest from mean  latest from mean  limit  result
    SS      528                 -4.5                7.4               10     met
    TT      528                 -5.1                8.4               10     met
    FF      528                 -6.1                10.1              10     MISSED

This is the miss of release 1.5 (port 2's transmit registers at FF), and it
alone fails ``make signoff``.

Mutants
-------

The draws differ from the release-1.5 runs. ``nebo_vwr_1500`` and the grade
caught 28 of 30 (93%) and 16 of 20 control mutants (80%), as in release 1.5;
their survivors were 11 and 15 of all and 93, 104, 108 and 110 of control.
110 (``config_ctrl``, the condition ``is_port && offset == 4'd0`` stuck at
1) is new to the draw, and no test was written for it in this run.
Release 1.1's level caught 90% of all and 85% of control mutants.
