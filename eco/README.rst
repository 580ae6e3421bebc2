Earlier ECOs
============

Release 1.1 added IRQ_MASK as a functional ECO on the routed top of release
1.0, and release 2.1 added LOCK as a metal-only ECO on the routed top of
release 2.0. Both changes have since been taken into the RTL, so every later
layout is built from sources that contain them and needs neither ECO.

The two folders keep each ECO's make include, patch series, layout scripts,
support scripts and sign-off configuration as they stood at the release, under
their paths in that checkout. Nothing in this tree's build or CI reads them.
Each runs only from its own commit, where these files sit at those paths:

.. list-table::
   :header-rows: 1

   * - folder
     - release
     - commit
     - run there
     - record
   * - ``release_1_1``
     - 1.1, functional ECO (IRQ_MASK)
     - 050bea2
     - ``make signoff``, which builds release 1.0 and the ECO top
     - runs/release_1_1_eco.rst
   * - ``release_2_1``
     - 2.1, metal-only ECO (LOCK)
     - 8c4a749
     - ``make signoff``, which builds release 2.0 and the ECO top
     - runs/release_2_1.rst
