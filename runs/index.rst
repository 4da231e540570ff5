==========
Run record
==========

1. Runs
=======

Each run of the flow that decided something is listed below, failed ones
too. The stage is the last one the run reached. Slack is at the SS corner
with the 5% derates and the 30 ps setup uncertainty, with ideal clocks
before the clock tree. Hold is at the FF corner. Area is the standard-cell
area the flow reports, without the 7,019 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - two engines, 32-bit GHASH digit
     - synthesis
     - 106,843
     - not run
     - not run
     - not run
     - not run
     - not run
     - 13,175
   * - 2
     - one engine, 32-bit GHASH digit
     - global placement
     - 93,884
     - -69.1
     - -1,532.6
     - not reported
     - not run
     - not run
     - 11,801
   * - 3
     - commit f7cd499 (one engine, 16-bit GHASH digit)
     - detailed placement
     - 72,468
     - +20.6
     - 0
     - -2.1 (ideal clocks)
     - not run
     - not run
     - 9,386

   * - 4
     - commit e030b13, CI from a clean checkout
     - global placement
     - 72,468
     - +15.2
     - 0
     - not run
     - 0.193 (placer)
     - not run
     - 9,387
   * - 5
     - commit f7cd499, stock clock tree stage
     - clock tree (stopped in hold repair)
     - 72,468 plus repair
     - -574 (ports)
     - not reported
     - -767 (ports)
     - not run
     - not run
     - not reported

The records of the runs are in :doc:`001_trial_synthesis`,
:doc:`002_one_engine`, :doc:`003_placed`, :doc:`004_ci` and
:doc:`005_stock_cts`.
