Release bars on the layouts of run 13
=====================================

Runs: ``signoff run signoff/dte_lane.toml --release --out build/so_rel_lane``, then the same for
``dte_top`` (``--out build/so_rel_top``), in the main tree at adf9153 and at 2807c08 (the hand-off merge,
which changed no file that sign-off reads), whose layouts are those of runs/r13 byte for byte. Both passed the release bars::

   SIGNOFF PASS dte_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 31 passed; not applicable: frozen, rebuilt, faults

The figures equal those of runs/r13. This is no release: the bench, the top's fault and the mutant
cases changed after it, and release 1.0 needs ``make signoff RELEASE=1`` and ``make handoff`` from a
clean checkout of the release commit.
