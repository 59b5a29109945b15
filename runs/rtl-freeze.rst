RTL freeze
==========

The RTL is frozen at commit ``f7ac366``. From here on an RTL change needs a
reason from a sign-off report, a review finding or a failing test, and a
change of function after sign-off comes as an ECO in ``eco/``.

The freeze follows the first full pass of both levels: the lane signed off in
run ``lane-8``, the top reached GDS and its first sign-off run (``top-13s``),
and the bench, mutants and coverage passed at both levels in continuous
integration.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells (final layout)
     - Registers
     - Run
   * - ``mci_lane``
     - 34,505
     - 44,993
     - 11,030
     - ``lane-8``
   * - ``mci_top``, own cells
     - 14,246
     - 32,725
     - 6,518
     - ``top-13s``
   * - six lanes and the top
     - 221,276
     - 302,683
     - 72,698
     - ``flat-3``

.. list-table:: Function checks at the freeze
   :header-rows: 1

   * - Check
     - Top
     - Lane
   * - bench, twelve runs
     - pass
     - pass
   * - line and branch coverage
     - 99.6% and 99.2%
     - 99.5% and 98.9%
   * - mutants, all modules
     - 27 of 30
     - 26 of 30
   * - mutants, control logic
     - 19 of 20
     - 16 of 20

Coverage and mutant figures come from ``signoff run --only
design,bench,mutants,coverage`` at commit ``4e13cee`` (the bench of the
freeze on the frozen RTL). The register counts come from the flat timing run
``flat-3``, which counts the registers of every linked instance. The placed count of six lanes and the top is that of
``make vt-share`` on the final DEFs, taps, fill and decaps left out.
