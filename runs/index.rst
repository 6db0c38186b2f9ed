Runs
====

One row for each run that decided something. Slack is at the slow corner in the
functional mode unless the record says otherwise. Figures before the clock tree
use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis, LANES 4 to 6
     - ``cdbcc95``
     - synthesis
     - met (estimate)
     - 0
     - not run
     - not run
     - not run
     - 42,711 cells at LANES 4
     - trial_synthesis.rst
   * - placed
     - ``e7a0ace``
     - detailed placement
     - +0.278
     - 0
     - +0.088
     - not run
     - not run
     - 48.8%, 54,213 cells
     - placed.rst
