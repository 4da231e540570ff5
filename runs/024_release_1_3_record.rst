=================================================
Run 24: release 1.3's record and a third build
=================================================

Run 24 renews the sign-off record for release 1.3 and starts the run with
the release bars on a clean checkout of the commit that holds the record.
That run was stopped in the ECO stage, so release 1.3 is still not signed
off.

Record
======

The sign-off command refuses ``--release`` together with ``--record``, and
the release bars compare the run's figures with ``runs/signoff.csv``, which
still held release 1.2's. The record was therefore renewed in a run of its
own, on build G's final database (run 23) in its clone moved to commit
2612981, whose flow inputs are those of build G::

    signoff run signoff/squall_cfg.toml -j 8 --record --out build/signoff/rec \
      --only design,bench,size,placement,routing,power,slack,constrained,exceptions,record

The nine checks passed, and the run wrote 19 figures, which commit cb27ab3
holds. The figures that changed are listed below.

==================  ===========================  ===========================
Figure              Release 1.2 (run 19)         Release 1.3 (build G)
==================  ===========================  ===========================
Cell area           11,794.7 um2                 11,444.8 um2
Setup slack         +24.7 ps                     +33.5 ps
Hold slack          +15.0 ps                     +14.8 ps
Power               83.09 mW                     83.12 mW
Timed endpoints     65,375                       65,384
Wire length         645,028 um                   656,005 um
==================  ===========================  ===========================

Cell area alone moved by more than the record's 2%, so the release bars
would have failed on release 1.2's record.

Build J
=======

Build J is a clean clone of commit cb27ab3 with empty build and home
folders, started with ``make signoff SIGNOFF_FLAGS=--release``. It shared
the machine with the record run and with ECO 1's layout and sign-off (run
25). Its detailed routing took 86 minutes, against 64 for build G, and at
that pace its sign-off would have ended after the session. It was stopped
in the ECO stage's first round, and the machine was given to run 25.

Every stage that build J finished, from synthesis to detailed routing,
gave the same key and the same outputs as build H (``build/stamps/*.sums``),
so three clean builds now agree up to detailed routing and two to the final
database.

Build G's clone cannot rebuild its later stages from its stamps, because
the tree stage's key takes ``flow/cts.mk``, whose comment was corrected
after commit 042417a. Its outputs are equal to build H's, and build H's
keys are those of the current flow inputs.

Mutant survivors
================

The survivors of run 23's three mutant draws are those that specification
section 8 and its subsection 8.1 already list as not caught, each with its
reason, and none is new. The extra benches of the review draws catch every
other mutant of seeds 2 and 3, as on commit f53133a.

=======  ====================  ======================================================
Draw     Survivors             Specification entry
=======  ====================  ======================================================
Default  8, 11, 20, 22         section 8: ``u_scrubber.row_q[1]``, bit 0 of
                               ``u_status.pick_index``, ``mask_count[3]`` of row
                               writer 1, ``zrun_active_q`` in ``block_close``
Seed 2   10, 12, 17, 101, 104  section 8.1: ``u_status.last_source``,
                               ``u_clock_mux.scan_mode``, row writer 7's read enable
                               (17 and 101), row writer 2's ``mask_hit``
Seed 3   6, 7                  section 8.1: ``u_mask_store.rotated``, bit 52 of the
                               scrubber's parity constant
=======  ====================  ======================================================

Not done
========

- The run with the release bars on a clean checkout of cb27ab3.
- Build J's stages from the ECO stage on, and its views.
