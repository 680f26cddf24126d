010: the release re-signed with the lock check judged
=====================================================

Run 009 signed the release off in a clone with no copy of the locked limits
beside it, so its lock check had nothing to compare. Where the limits are
present, the lock check failed on our own configuration::

    FAIL  lock         2 of 3 items passed, 0 s
            fail against: 1 files that are not locked set timing.port.against,
            which moves the locked budgets: signoff/thrush_sdd.toml

The cause was the shift-mode budget of ``scan_en`` that the closure work
added, which named its reference (``against = "pin"``). Only the locked
limits may set the reference of a port budget. At a pad the sign-off's
default reference is the pin, which is what the entry named, so the line was
dropped and the budget and its timing stay as they were. The clock stage's
driver sizing now also names the clock nets that it cannot resize in its
last round (run 009's ECO stage named none), which changes no cell.

Commit 42ec8c7 was built from synthesis in a fresh clone beside the locked
limits, with an empty build folder (``make gds``, 9.5 minutes at six
threads), then ``make -k signoff SIGNOFF_ARGS=--record``, ``make
power-other``, ``make handoff RUN=010`` and ``make check-handoff``. The
final DEF is byte-identical to run 009's. The GDS differs only in the dates
of its cell records.

Results
-------

The verdict is SIGNOFF PASS: 29 checks passed, lock among them (2 of 2
items), and frozen, rebuilt, levels, faults and record had nothing to judge.
The record wrote the same 22 figures that runs/signoff.csv holds, so the file
is unchanged. Of the 145 figures of the sign-off's report, all equal run
009's except the RTL simulation's run time (16.7 s and 17.1 s). Every own
check passed, and ``make power-other`` measured the decode load at 64.7 mW
again. The printed lines are in 010-lock-signoff.txt. The hand-off views read
back as before. Apart from the GDS dates and the timing and IR reports, which
name their run and otherwise equal run 009's, every view has run 009's
SHA-256 (010-handoff.txt).

==============================  ==========================  ==========================
Check                           Run 009                     Run 010
==============================  ==========================  ==========================
lock                            not applicable (no locked   2 of 2 items pass
                                limits beside the clone)
sign-off verdict                PASS, 28 checks             PASS, 29 checks
release run                     PASS, 29 checks             PASS, 30 checks
final DEF                       ddec5f78...                 the same
hand-off views                  23, read back               23, read back; same
                                                            SHA-256 except GDS dates
                                                            and the two reports
kit DRC with extra rules        109 minutes                 83 minutes
==============================  ==========================  ==========================

Release run
-----------

``signoff run signoff/thrush_sdd.toml --release -j 8`` in the same clone and
at the same commit ended with SIGNOFF PASS at the release bars: 30 checks
passed, lock and record among them (24 of 24 figures within the record's
tolerance), and frozen, rebuilt, levels and faults had nothing to judge. At a
release of over 10,000 cells the sign-off leaves the kit's extra DRC rules
out, and this run's full sign-off ran them. It took 42 minutes. The printed
lines are in 010-release.txt.

Not checked or not judged
-------------------------

The items of run 009's record stand as they were, since the layout is the
same: mutants 18 and 29 survive, the via check covers 25 C against limits
rated at 105 C, and the die has no bond pads (integration notes, "Die and
pads").
