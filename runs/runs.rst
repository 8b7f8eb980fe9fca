Foglia-CCP runs
===============

Each row is one run of the flow or of the bench that decided something. Times
are in ps at SS, 0.63 V, 100 C in the func mode with 5% OCV and 36 ps setup
uncertainty, with ideal clocks before the clock tree. A dash means the stage
did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 9 9 10 9 8 19

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - util.
     - area (die, um)
   * - ``place-01``
     - placement
     - +1.4
     - 0
     - +20.7 (no repair)
     - -
     - -
     - 54.4%
     - 212.112 x 152.280
   * - ``place-02``
     - placement
     - +74.0
     - 0
     - +20.7 (no repair)
     - -
     - -
     - 54.2%
     - 211.248 x 152.280

Each run has its record in this folder (place-01.rst, place-02.rst), and the
bench runs are in bench-01.rst.
