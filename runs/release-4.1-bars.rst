release-4.1-bars
================

The release bars of release 4.1 with the mended ``make release-check``,
whose exit status now fails on any level's ``signoff run --release`` that
does not exit 0. ``make -j2 signoff`` ran from a clean clone of commit "make
release-check fails when a level fails the release bars" (120774b) with an
empty build folder, in one run, and ``make release-check`` then ran on the
databases that it built. The layout, constraints, RTL and patches of that
commit are release 4.1's (commit 151d62e); only the Makefile's
release-check target and the README differ.

Course of the run
-----------------

- ``make -j2 signoff`` ran from 00:09:19 to 02:17:48 UTC and ended with exit
  status 0 (build/release/status: the three sign-offs, the frozen list,
  ``make checks`` on the ECO'd top and the hand-off from it, all exit 0).
  The run took longer than release-4.1's 90 minutes because a second build
  of the lane and a Verilator probe ran beside it for its first 40 minutes;
  the thread counts of every stage are pinned, so the results do not
  depend on that load.
- The first sign-off, grd_lane with ``--record``, found no locked limits to
  compare (no ``../shared/lock`` beside the clone), so its lock check was not
  applicable and it passed 28 checks against release-4.1's 29. The locked
  limits were in place for the top's and the ECO'd top's sign-offs and for
  all three levels of ``make release-check``, where lock passed.
- ``make release-check`` ran from 02:17:48 to 02:58:01 UTC and ended with
  exit status **0**. build/release/release_check/status:

  ::

     grd_lane release exit 0
     grd_top release exit 0
     grd_top_eco release exit 0

  ::

     SIGNOFF PASS grd_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF PASS grd_top: 31 passed; not applicable: frozen, rebuilt, faults
     SIGNOFF PASS grd_top_eco: 32 passed; not applicable: rebuilt, faults

- ``make pictures`` rewrote the five committed pictures unchanged, ``make
  integration-doc`` on the ECO'd top (``TOP_BUILD=build/grd_top_eco``) gave
  the committed pin table byte for byte, and ``make cell-reports`` exited 0.

Results
-------

Every figure that the sign-off gives equals release-4.1's (cell areas from
build/LEVEL/reports/6_final_summary.txt, dies from the outlines):

==============  ========================  ========================  ========================
Figure          grd_lane                  grd_top (release 4.0)     grd_top_eco
==============  ========================  ========================  ========================
setup           +0.389 ns                 +0.087 ns                 +0.072 ns
hold            +0.051 ns                 +0.095 ns                 +0.091 ns
power           53.81 mW                  231.2 mW                  231.3 mW
cell area       478,287 um2               375,300 um2               376,708 um2
die             2,067,690 um2             9,271,326 um2             9,271,326 um2
throughput      438 (421 whole run)       438 (421)                 438 (421)
==============  ========================  ========================  ========================

``signoff run --record`` left runs/signoff.csv unchanged.
