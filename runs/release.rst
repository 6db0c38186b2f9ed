Release run of both revisions
=============================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
``bd8ea2b``, with an empty build folder. It synthesized the RTL, laid out the
base to GDS and views, built the revision from the base's routed database,
ran the sign-off command on each configuration under the release bars (which
compare the figures with ``runs/signoff.csv`` and allow no open item), and ran
every own check on each final layout.

.. list-table::
   :header-rows: 1

   * - step
     - base ``cfpd``
     - revision ``cfpd_eco``
   * - sign-off command, release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed (frozen and the change-count goal included)
   * - record check against ``runs/signoff.csv``
     - 20 of 20 figures within 2%
     - within 2%
   * - lock check
     - passed
     - passed
   * - floorplan and scan targets, or pin check
     - passed (48.9%, nine chains)
     - passed (34 north pins in order, 80 kept); planted faults found
   * - four-state reset check on the final netlist
     - passed
     - passed
   * - scan shift through all nine chains on the final netlist
     - passed
     - passed
   * - flow's timer against sign-off, and its planted gap
     - within 33 ps; gap found
     - within 33 ps at the worst endpoints
   * - change count, equivalence with the base and the RTL
     -
     - 50 added, 0 moved, resized or removed; equal to the base and to the RTL, planted gate found

The base's run gave setup +1.000 ns and hold +0.097 ns, 0 DRC markers, clean
LVS and antennas, 0.344% IR drop fed at the strap ends, 108.1 mW, 99.6% of
lines and 99.3% of branches covered and 27 of 30 mutants caught (the other
three are proved equivalent in ``runs/mutants.rst``). ``runs/signoff_cfpd.txt``
and ``runs/signoff_cfpd_eco.txt`` keep verdict lines of the recording runs,
whose figures this run matched.

The whole run took 80 minutes: about 6 for the base's layout and views, 2 for
the revision's stages and views, 34 and 33 for the two sign-off runs, and the
rest for the own checks. The make target ended with::

    make signoff: both revisions and every own check passed
