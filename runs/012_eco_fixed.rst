==========================================
Run 12: fixed ECO stage on run 11's routing
==========================================

Run 12 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` at commit
470a129, in a copy of run 11's build folder. The stages up to detailed
routing were kept by their content keys, since none of their inputs changed
between commits ed1dd32 and 470a129; the ECO stage, the final stage, the
sign-off and the own checks ran anew at 12 threads. The ECO stage and its
cause are described in run 11's record, sections 'ECO stage, fixed' and
'Second ECO round'.

Sign-off
========

``signoff run signoff/squall_cfg.toml`` ended ``SIGNOFF FAIL`` with 23 checks
passed. rtl, slack and electrical failed where pending rows of that checkout
no longer failed (those rows are taken off since); the misses left are on
the pending list.

=================  =======  =========================================================
Check              Verdict  Figures
=================  =======  =========================================================
slack              fail     setup +21.8 ps at SS; hold +12.9 / +3.1 / -8.0 ps at SS /
                            TT / FF in both modes, 1 endpoint at FF
electrical         fail     2 pins over the slew limit at SS (worst 362.2 ps), none
                            at TT and FF
clocks             open     clock pin slew at TT 95.6 ps (18 pins of row writer 1)
rtl                fail     every comparison passes; the pending rows had to go
routing, drc, lvs  pass     0 router markers, 0 DRC violations, 0 opens and shorts
power, ir          pass     111.9 mW at TT; drop 1.90% on VDD, 2.57% on VSS
mutants            open     23 of 30 (76.7%)
=================  =======  =========================================================

The own checks: scan shift, four-state, cell report (SLVT 8.27%, 7,332 hold
cells, 6.29% of cell area) and utilization (52.26%) pass; the clock table
fails at 394.9 ps and 136.3 ps of skew, as in run 11.

Against run 11, shift-mode hold went from -20.8 ps to -8.0 ps at FF and
passes at SS and TT, and the slew misses fell from 49 pins to 2. The one hold
miss left is the scan hop in row writer 5 that run 11's record explains,
which the second ECO round (commit 0501101) mended in a trial that has not
been through sign-off.
